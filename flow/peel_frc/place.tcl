source flow/peel_frc/setup.tcl
source flow/peel_frc/reports.tcl
load_stage $build/4_scan.odb

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
reserve_slice_layers

# Hold buffers are kept for hold repair after the clock tree. As repeaters they were chosen for wires
# of 25 fF and gave slews of 600 ps.
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# PORT BUFFERS
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density [place_density]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_east_west $build/reports/place_east_west.rpt
report_cuts $build/reports/place_cuts.rpt {0.25 0.5 0.75}
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/place_checks.rpt
report_checks -path_delay max -group_path_count 200 -format end > $build/reports/place_ends.rpt

save_stage 5_place
