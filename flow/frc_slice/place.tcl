source flow/frc_slice/setup.tcl
set stage_in $build/4_scan.odb
source flow/common/load_stage.tcl
set reports $build/reports
file mkdir $reports

# GLOBAL PLACEMENT
# Timed with the constraints' 5% derates and 35 ps uncertainty, ports against the tree to come.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -virtual_cts -density 0.6

# REPAIR
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design
repair_timing -setup -setup_margin 0

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/5_place_slack.rpt
report_tns -digits 1 >> $reports/5_place_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_place_slack.rpt
report_design_area >> $reports/5_place_slack.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/5_place_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/5_place_ends.rpt

write_db $build/5_place.odb
write_def $build/5_place.def
# Tap cells carry no logic and no timing view, so the netlist leaves them out.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/5_place.v
