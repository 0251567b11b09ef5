# Setup and hold at the memories' inputs, and hold from the slice's quad inputs, in one session of one
# level, mode and corner (the hand-off session of scripts/sta_session.tcl: that corner's libraries,
# the final netlist and SPEF, the SDC named by HANDOFF_SDC, clocks propagated).
#
# For every memory type it reports the library's setup and hold requirement on the worst path into
# that type's inputs as timed (after derates), the worst setup and hold slack there and the inputs
# that miss. At the slice it also reports the worst hold slack from q_valid and from the other quad
# inputs. A type with no timed input path, or a report line that does not parse, fails the run.
source scripts/sta_session.tcl

proc fail {message} {
  puts "memory_timing: FAIL $message"
  exit 1
}

set out [open $report w]
puts $out "$level, mode $mode, corner $corner"
puts $out "netlist $netlist"
puts $out "parasitics $spef"
puts $out "constraints $sdc (SIGNOFF_MODE=$mode), clocks propagated"
puts $out "times in ps\n"

# $side is max (setup) or min (hold). Returns {slack requirement endpoint} of the worst path to pins.
proc worst_path {pins side} {
  with_output_to_variable text [list report_checks -to $pins -path_delay $side -format full -digits 2 \
    -group_path_count 1 -endpoint_path_count 1]
  if {[string match "*No paths found*" $text]} {
    return {}
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)} $text -> slack]} {
    puts $text
    fail "no slack in the $side report to [llength $pins] pins"
  }
  set word [expr {$side eq "max" ? "setup" : "hold"}]
  if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)?\\s*library $word time" $text -> first second]} {
    fail "no library $word time in the $side report"
  }
  if {![regexp -line {^Endpoint:\s+(\S+)} $text -> endpoint]} {
    fail "no endpoint in the $side report"
  }
  # The line gives the requirement's increment and then the required time; the increment is the
  # check's value (negative for setup, positive for hold in the timer's convention).
  return [list $slack [expr {abs($first)}] $endpoint]
}

proc failing_count {pins side} {
  set count 0
  foreach pin $pins {
    set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    foreach path $paths {
      if {[get_property $path slack] < 0} {
        incr count
      }
    }
  }
  return $count
}

puts $out "MEMORY INPUTS"
puts $out [format "%-18s %5s %6s %9s %9s %6s %9s %9s %6s  %s" type insts inputs setup_req setup_wns failed \
  hold_req hold_wns failed "worst endpoints (setup; hold)"]
set types {}
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {[string match fakeram* $master]} {
    dict lappend types $master $inst
  }
}
if {[dict size $types] == 0} {
  fail "no memory instance in $netlist"
}
foreach master [lsort [dict keys $types]] {
  set insts [dict get $types $master]
  set pins {}
  foreach inst $insts {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "clk"} {
        lappend pins $pin
      }
    }
  }
  set setup [worst_path $pins max]
  set hold [worst_path $pins min]
  if {$setup eq "" || $hold eq ""} {
    fail "$master has no timed input path in mode $mode"
  }
  lassign $setup setup_slack setup_req setup_end
  lassign $hold hold_slack hold_req hold_end
  set setup_failed [failing_count $pins max]
  set hold_failed [failing_count $pins min]
  set line [format "%-18s %5d %6d %9.2f %9.2f %6d %9.2f %9.2f %6d  %s; %s" $master [llength $insts] [llength $pins] \
    $setup_req $setup_slack $setup_failed $hold_req $hold_slack $hold_failed $setup_end $hold_end]
  puts $out $line
  puts "memory_timing: $level $mode $corner $line"
}

if {$level eq "frc_slice" && $mode eq "func"} {
  puts $out "\nQUAD INPUTS, HOLD"
  foreach {name ports} [list q_valid [get_ports q_valid] \
      "q_data q_tile q_quad q_mask" [get_ports {q_data[*] q_tile[*] q_quad[*] q_mask[*]}]] {
    with_output_to_variable text [list report_checks -from $ports -path_delay min -format full -digits 2 \
      -group_path_count 1 -endpoint_path_count 1]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)} $text -> slack]} {
      fail "no hold slack from $name"
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+input external delay} $text -> delay]} {
      fail "no input external delay on the hold path from $name"
    }
    regexp -line {^Endpoint:\s+(\S+)} $text -> endpoint
    set line [format "from %-26s hold_wns %8.2f  (input delay %.2f, to %s)" $name $slack $delay $endpoint]
    puts $out $line
    puts "memory_timing: $level $mode $corner $line"
    puts $out $text
  }
}
close $out
puts "memory_timing: wrote $report"
