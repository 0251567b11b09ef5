source scripts/sta_session.tcl

# SUMMARY
puts "handoff_timing: constraints read after [expr {[clock seconds] - $started}] s"
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set setup_failing [sta::endpoint_violation_count max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set hold_failing [sta::endpoint_violation_count min]
set slew_failing [sta::max_slew_violation_count]
set cap_failing [sta::max_capacitance_violation_count]
# Neither Liberty nor the SDC limits fanout, and the timer's fanout check stops on a design without
# a limit, so the highest fanouts are listed from the database instead.
set fanouts {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend fanouts [list [expr {[$net getITermCount] + [$net getBTermCount] - 1}] [$net getName]]
  }
}
set fanouts [lrange [lsort -integer -decreasing -index 0 $fanouts] 0 9]
set summary [format "%-9s %-5s %-6s %9.1f %10.1f %6d %9.1f %10.1f %6d %6d %6d %10d" $level $mode $corner \
  $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing $slew_failing $cap_failing \
  [lindex $fanouts 0 0]]

# REPORT
proc heading {text} {
  set chan [open $::report a]
  puts $chan $text
  close $chan
}

file delete $report
heading "$level, mode $mode, corner $corner"
heading "netlist $netlist"
heading "parasitics $spef (every driver with loads annotated; $unloaded without loads are not)"
heading "constraints $sdc (SIGNOFF_MODE=$mode), clocks propagated"
heading "libraries [llength $libraries] from $library_list[expr {[llength $block_libs] ? ", and $block_libs" : ""}]"
heading "times in ps\n"
heading "SUMMARY"
heading [format "%-9s %-5s %-6s %9s %10s %6s %9s %10s %6s %6s %6s %10s" level mode corner \
  setup_wns setup_tns failed hold_wns hold_tns failed slew cap max_fanout]
heading "$summary\n"
heading "SETUP, WORST PER PATH GROUP"
report_check_types -max_delay -digits 1 >> $report
heading "\nHOLD, WORST PER PATH GROUP"
report_check_types -min_delay -digits 1 >> $report

foreach {side title} {max "WORST SETUP PATH" min "WORST HOLD PATH"} {
  heading "\n$title"
  set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  if {$worst ne ""} {
    report_checks -path_delay $side -to [$worst pin] -format full -fields {slew cap fanout} -digits 1 >> $report
  }
}

heading "\nCLOCKS"
report_clock_latency -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report

heading "\nSLEW, CAPACITANCE AND FANOUT"
heading "worst pin of each limit, met or not:"
report_check_types -max_slew -max_capacitance -digits 1 >> $report
heading "violators:"
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $report
heading "highest fanouts (no limit in Liberty or the SDC):"
foreach entry $fanouts {
  heading [format "%8d  %s" {*}$entry]
}

heading "\nSETUP PATHS ($paths per path group, clocks expanded)"
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -format full_clock \
  -fields {slew cap fanout} -digits 1 >> $report
heading "\nHOLD PATHS ($paths per path group, clocks expanded)"
report_checks -path_delay min -group_path_count $paths -endpoint_path_count 1 -format full_clock \
  -fields {slew cap fanout} -digits 1 >> $report

puts "handoff_timing: $summary"
puts "handoff_timing: done after [expr {[clock seconds] - $started}] s"
