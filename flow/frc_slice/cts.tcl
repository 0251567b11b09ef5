set corners {SS FF}
source flow/frc_slice/setup.tcl
set stage_in $build/5_place.odb
source flow/common/load_stage.tcl
set reports $build/reports
file mkdir $reports
# CLOCK TREE
# The memories stay on the register tree. Skew is bounded, because port budgets count from the
# mean arrival at the registers.
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 30

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_DIR)/$design.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# REPAIR
# Hold is met with 6 ps in hand, which flat timing of the top takes from a block.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew > $reports/6_cts_clock.rpt
report_clock_latency >> $reports/6_cts_clock.rpt
report_worst_slack -max -digits 1 > $reports/6_cts_slack.rpt
report_tns -digits 1 >> $reports/6_cts_slack.rpt
report_worst_slack -min -digits 1 >> $reports/6_cts_slack.rpt
report_tns -min -digits 1 >> $reports/6_cts_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_cts_slack.rpt
report_design_area >> $reports/6_cts_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_cts_hold.rpt

write_db $build/6_cts.odb
write_def $build/6_cts.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/6_cts.v
