# Lists each flop input that misses the hold margin in any mode and corner after the ports round,
# once, and fails if one of them has too little setup slack there for a hold cell.
lassign $argv out_file report_file setup_limit
set views [lrange $argv 3 end]

set ends [dict create]
foreach view_file $views {
  set view [file rootname [file tail $view_file]]
  set chan [open $view_file]
  foreach line [split [string trim [read $chan]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line pin hold setup
    if {$setup ne "untimed" && $setup < $setup_limit} {
      error "port_holds_ends: $pin misses hold by [expr {-$hold}] ps in $view with only $setup ps of setup slack"
    }
    dict lappend ends $pin "$view $hold $setup"
  }
  close $chan
}

set report [open $report_file w]
dict for {pin rows} $ends {
  puts $report "$pin: [join $rows {; }]"
}
close $report
set chan [open $out_file w]
puts $chan [join [dict keys $ends] \n]
close $chan
puts "port_holds_ends: [dict size $ends] flop inputs get a hold cell"
