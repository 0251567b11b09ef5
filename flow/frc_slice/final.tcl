set corners {SS TT FF}
set ::clock_tree_built 1
source flow/frc_slice/setup.tcl
set stage_in $build/8_eco.odb
source flow/common/load_stage.tcl
set reports $build/reports
file mkdir $build/spef

# DATABASE, DEF AND NETLIST
# Written before the extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $build/final.v

# PARASITICS
# ASAP7 has one set of extraction rules, so the three corners' files hold the same wires.
extract_parasitics -ext_model_file $view/rcx_patterns.rules
foreach corner $corners {
  write_spef $build/spef/${design}_$corner.spef
  read_spef -corner $corner $build/spef/${design}_$corner.spef
}

# REPORTS
set file $reports/final.rpt
file delete $file
report_worst_slack -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_tns -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_design_area >> $file
