set corners {SS FF}
set ::clock_tree_built 1
source flow/peel_frc/setup.tcl
source flow/peel_frc/reports.tcl
load_stage $build/6_cts.odb
set_propagated_clock [all_clocks]
set reports $build/reports

# Paths into the slices keep the extra hold uncertainty of the clock-tree stage.
set_clock_uncertainty -hold 14 [get_pins u_slice*/clk]

# ROUTING LAYERS
# The same layers and reserves as the placement's global route, so that its congestion map holds.
set_routing_layers -signal $signal_layers -clock $clock_layers
reserve_slice_layers
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_report_file $reports/7_congestion.rpt -allow_congestion -verbose

# REPAIR ON GLOBAL ROUTES
# Detours on the global routes break some slew limits, so the limits are repaired before timing.
# Hold is left to the ECO stage on the extracted routes: the global routes' estimate puts the
# top's registers 55 to 80 ps later behind the tree than extraction does, while the slices' clock
# pins, two buffers from the root, barely move, so hold repaired here pads thousands of paths that
# meet once routed.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
layout_hook route_repair
repair_design
repair_timing -setup
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/7_congestion_repair.rpt -allow_congestion

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/7_groute_slack.rpt
report_tns -digits 1 >> $reports/7_groute_slack.rpt
report_worst_slack -min -digits 1 >> $reports/7_groute_slack.rpt
report_tns -min -digits 1 >> $reports/7_groute_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/7_groute_slack.rpt
report_east_west $reports/7_groute_east_west.rpt
write_guides $build/7_route.guide

# DETAILED ROUTE
# Signals stop at M7; over the slices the abstract's obstructions leave only M6 and M7.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/7_route_drc.rpt

# FILL
# Each threshold has fillers of its own implant, so all three are offered.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage 7_route
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $build/7_route.v

# REPORTS
# Extraction drops the router's patches from the database, so it comes after the database is
# written. ASAP7 has one set of extraction rules, so the one file is read into each corner; the
# ECO stage reads it too.
extract_parasitics -ext_model_file $view/rcx_patterns.rules
write_spef $build/7_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/7_route.spef
}
report_worst_slack -max -digits 1 > $reports/7_route_slack.rpt
report_tns -digits 1 >> $reports/7_route_slack.rpt
report_worst_slack -min -digits 1 >> $reports/7_route_slack.rpt
report_tns -min -digits 1 >> $reports/7_route_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/7_route_slack.rpt
report_design_area >> $reports/7_route_slack.rpt
report_clock_skew -include_internal_latency -digits 1 > $reports/7_route_clock.rpt
report_clock_latency -include_internal_latency -digits 1 >> $reports/7_route_clock.rpt
report_east_west $reports/7_route_east_west.rpt
