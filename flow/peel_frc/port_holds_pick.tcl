# Picks, for each candidate input path, the hold cells that can go while every mode and corner keeps
# PORT_HOLDS_MARGIN of hold slack, taking out as much delay at SS as that allows.
lassign $argv candidates_file margin out_file report_file
set views [lrange $argv 4 end]

set chan [open $candidates_file]
set candidates [split [string trim [read $chan]] \n]
close $chan

# VIEWS
# {view {endpoint {slack {cell delay ...}}}}; an endpoint without a hold check in a view is left out.
set timed [dict create]
foreach view_file $views {
  set view [file rootname [file tail $view_file]]
  set chan [open $view_file]
  foreach line [split [string trim [read $chan]] \n] {
    lassign $line endpoint slack delays
    if {$slack eq "untimed"} {
      continue
    }
    dict set timed $view $endpoint [list $slack $delays]
  }
  close $chan
}
if {![dict exists $timed hold_func_SS]} {
  error "port_holds_pick: no functional SS view among $views"
}

# SUBSETS
set removed {}
set report [open $report_file w]
puts $report [format "%-52s %8s %6s %8s %s" endpoint setup cells gain_SS "worst hold after, view"]
foreach line $candidates {
  lassign $line endpoint setup cells
  set best {}
  set best_gain 0.0
  set best_after {}
  set count [llength $cells]
  for {set mask 1} {$mask < (1 << $count)} {incr mask} {
    set subset {}
    for {set bit 0} {$bit < $count} {incr bit} {
      if {$mask & (1 << $bit)} {
        lappend subset [lindex $cells $bit]
      }
    }
    set fits 1
    set worst {}
    dict for {view endpoints} $timed {
      if {![dict exists $endpoints $endpoint]} {
        continue
      }
      lassign [dict get $endpoints $endpoint] slack delays
      set after $slack
      foreach cell $subset {
        if {![dict exists $delays $cell]} {
          error "port_holds_pick: no delay of $cell in $view"
        }
        set after [expr {$after - [dict get $delays $cell]}]
      }
      if {$after < $margin} {
        set fits 0
        break
      }
      if {$worst eq "" || $after < [lindex $worst 0]} {
        set worst [list $after $view]
      }
    }
    if {!$fits} {
      continue
    }
    set gain 0.0
    set ss_delays [lindex [dict get $timed hold_func_SS $endpoint] 1]
    foreach cell $subset {
      set gain [expr {$gain + [dict get $ss_delays $cell]}]
    }
    if {$gain > $best_gain} {
      set best $subset
      set best_gain $gain
      set best_after $worst
    }
  }
  lappend removed {*}$best
  puts $report [format "%-52s %8s %3d/%-2d %8.1f %s" $endpoint $setup [llength $best] $count $best_gain \
    [expr {[llength $best_after] ? [format "%.1f %s" {*}$best_after] : "--"}]]
}
close $report

set chan [open $out_file w]
puts $chan [join $removed \n]
close $chan
puts "port_holds_pick: [llength $removed] hold cells to take out on [llength $candidates] input paths"
