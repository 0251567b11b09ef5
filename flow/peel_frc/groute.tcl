source flow/peel_frc/setup.tcl
source flow/peel_frc/reports.tcl
load_stage $build/5_place.odb

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
reserve_slice_layers
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
# Overflow is accepted here so that the congestion report shows where the spine falls short.
global_route -congestion_report_file $build/reports/groute_congestion_first.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_wns
report_tns

# REPAIR ON GLOBAL ROUTES
# The pool's selects to the slices lose up to 120 ps from the placement estimate to the global
# routes, so setup is repaired on the routes' parasitics. Design repair stays at placement: here it
# buffered some 31,000 nets against coupling, which no limit asks for, and the overflow doubled.
repair_timing -setup -setup_margin 0
detailed_placement

# The repaired design is routed again in full; the guides and the congestion report come from
# this route.
global_route -congestion_report_file $build/reports/groute_congestion.rpt -allow_congestion -verbose
write_guides $build/groute.guide
estimate_parasitics -global_routing

# REPORTS
report_east_west $build/reports/groute_east_west.rpt
report_cuts $build/reports/groute_cuts.rpt {0.25 0.5 0.75}
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/groute_checks.rpt

save_stage 5_groute
