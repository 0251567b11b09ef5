set corners {SS FF}
set ::clock_tree_built 1
source flow/frc_slice/setup.tcl
set stage_in $build/6_cts.odb
source flow/common/load_stage.tcl
set reports $build/reports

# GLOBAL ROUTE
# A few gcell edges near the pin rows stay over capacity at this start; the detailed router is
# left to clear them, and its marker count decides.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports/7_congestion.rpt -allow_congestion

# REPAIR ON GLOBAL ROUTES
# Detours on the global routes push some slews over the limit, so the limits are repaired before timing.
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/7_congestion_repair.rpt -allow_congestion

# DETAILED ROUTE
# The router's stop rule can leave a few knots, and it says when a further call from the same wires
# may close them: up to two more calls are made while its marker file lists violations. A call that
# leaves none writes the file empty; a missing file stops the stage.
proc route_violations {file} {
  if {![file exists $file]} {
    error "route: the router wrote no marker file $file"
  }
  set chan [open $file]
  set count [regexp -all -line {^violation type:} [read $chan]]
  close $chan
  return $count
}
set drc_report $reports/7_route_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $drc_report
for {set call 2} {$call <= 3 && [set left [route_violations $drc_report]] > 0} {incr call} {
  puts "route: $left violations left, detailed routing call $call from the same wires"
  detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $drc_report
}
if {[route_violations $drc_report] > 0} {
  puts "route: [route_violations $drc_report] violations left after three calls"
}
# Each threshold has fillers of its own implant, so all three are offered.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/7_route_slack.rpt
report_tns -digits 1 >> $reports/7_route_slack.rpt
report_worst_slack -min -digits 1 >> $reports/7_route_slack.rpt
report_tns -min -digits 1 >> $reports/7_route_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/7_route_slack.rpt
report_design_area >> $reports/7_route_slack.rpt

write_db $build/7_route.odb
write_def $build/7_route.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $build/7_route.v
