source scripts/sta_session.tcl

# Sign-off times each corner in a session of its own, where the port budgets count from that
# corner's mean clock arrival. The router's sessions hold two corners, and there the inputs' hold
# checks count from another register, so its hold repair pads input paths that sign-off finds
# 100 ps or more inside their hold limit at FF (run top-final-4). This session looks at those
# paths as sign-off does, one mode and corner at a time.
set candidates [setting PORT_HOLDS_CANDIDATES]
set out [open [setting PORT_HOLDS_OUT] w]

proc hold_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    set name [get_full_name $inst]
    if {[string match hold* $name] && [$pin is_driver]} {
      lappend cells $name
    }
  }
  return $cells
}

# CANDIDATES
# At SS in functional mode: input paths with less than PORT_HOLDS_SLACK of setup slack that pass
# hold cells. A cell qualifies only if its input and its output net each have that one load, so
# that taking it out leaves every other path's net as it was: on top-final-4 a first version also
# took out cells fed by a net that other flops share, the rerouted net reached those flops sooner,
# and 12 of them missed hold at FF by up to 7.0 ps.
if {[setting PORT_HOLDS_PHASE hold] eq "candidates"} {
  set limit [setting PORT_HOLDS_SLACK 45]
  foreach path_end [find_timing_paths -path_delay max -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {![$start is_top_level_port]} {
      continue
    }
    set cells {}
    foreach name [hold_cells $path_end] {
      set private 1
      foreach pin [get_pins -of_objects [get_cells $name]] {
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        if {[llength $loads] != 1 || [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
          set private 0
        }
      }
      if {$private} {
        lappend cells $name
      }
    }
    if {[llength $cells]} {
      puts $out [list [get_full_name [$path_end pin]] [format %.1f [get_property $path_end slack]] $cells]
    }
  }
  close $out
  puts "port_holds: [llength [split [string trim [read [open [setting PORT_HOLDS_OUT]]]] \n]] candidates"
  exit 0
}

# MISSES AFTER THE PORTS ROUND
# Ends that miss PORT_HOLDS_END_MARGIN of hold slack in this mode and corner, with their setup
# slack, on the ports round's own netlist and extraction.
if {[setting PORT_HOLDS_PHASE hold] eq "misses"} {
  set limit [setting PORT_HOLDS_END_MARGIN 6]
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [$path_end pin]] [get_property $path_end slack]]
  }
  foreach end $ends {
    lassign $end pin hold
    set setup_end [lindex [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1] 0]
    set setup [expr {$setup_end eq "" ? "untimed" : [format %.1f [get_property $setup_end slack]]}]
    puts $out [list $pin [format %.1f $hold] $setup]
  }
  close $out
  puts "port_holds: $mode $corner, [llength $ends] ends under $limit ps of hold slack"
  exit 0
}

# HOLD AT THIS MODE AND CORNER
# For each candidate: the endpoint's hold slack, and the delay of each of its hold cells on the
# worst hold path through them.
set chan [open $candidates]
set lines [split [string trim [read $chan]] \n]
close $chan
foreach line $lines {
  lassign $line endpoint setup cells
  set path_end [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1] 0]
  # In shift mode the scan enable holds the flop's data input off, so it has no hold check.
  if {$path_end eq ""} {
    puts $out [list $endpoint untimed]
    continue
  }
  set slack [get_property $path_end slack]
  # A path end is gone once the next search runs, so each slack is read at once.
  set through [lindex [find_timing_paths -path_delay min -through [get_pins [lindex $cells 0]/A] -to [get_pins $endpoint]] 0]
  set through_slack [get_property $through slack]
  with_output_to_variable text [list report_checks -path_delay min -through [get_pins [lindex $cells 0]/A] \
    -to [get_pins $endpoint] -digits 3]
  set delays {}
  foreach name $cells {
    if {![regexp -line "^\\s*(\[-0-9.\]+)\\s+\[-0-9.\]+ \[\\^v\] [string map {[ \\[ ] \\] . \\.} $name]/Y " $text -> cell_delay]} {
      fail "no delay of $name on the hold path to $endpoint"
    }
    lappend delays $name [format %.1f $cell_delay]
  }
  puts $out [list $endpoint [format %.1f [expr {min($slack, $through_slack)}]] $delays]
}
close $out
puts "port_holds: $mode $corner, [llength $lines] candidates timed"
