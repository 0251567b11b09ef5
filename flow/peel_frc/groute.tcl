source flow/peel_frc/setup.tcl
source flow/peel_frc/reports.tcl
load_stage $build/5_place.odb

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
reserve_slice_layers
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
# Overflow is accepted here so that the congestion report shows where the spine falls short.
global_route -congestion_report_file $build/reports/groute_congestion.rpt -allow_congestion -verbose
write_guides $build/groute.guide
estimate_parasitics -global_routing

# REPORTS
report_east_west $build/reports/groute_east_west.rpt
report_cuts $build/reports/groute_cuts.rpt {0.25 0.5 0.75}
report_tns
report_wns

save_stage 5_groute
