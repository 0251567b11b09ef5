source flow/eco/common.tcl
set corners {SS TT FF}
set ::clock_tree_built 1
source flow/peel_frc/setup.tcl
load_stage $build/eco_repair.odb
set_propagated_clock [all_clocks]
set reports $build/reports

# FILL
# The stages before fill every gap that they open. This pass closes any left, under a prefix of its own.
filler_placement -prefix ECO_FINAL_FILLER_ $eco_fillers
global_connect
check_placement -verbose

# FROZEN CELLS
set changes [read_changes [list $build/eco_place_changes.txt $build/eco_repair_func_changes.txt \
  $build/eco_repair_changes.txt]]
write_frozen_except $build/start_cells.txt [dict get $changes removed] $build/frozen_except.txt

# FINAL DATABASE
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $eco_fillers] $build/final.v

# PARASITICS
# ASAP7 has one set of extraction rules, so the three corners' files hold the same extraction.
extract_parasitics -ext_model_file $view/rcx_patterns.rules
file mkdir $build/spef
foreach corner $corners {
  write_spef $build/spef/${design}_$corner.spef
  read_spef -corner $corner $build/spef/${design}_$corner.spef
}

# REPORTS
set_case_analysis 0 [get_ports {scan_en test_mode}]
set chan [open $reports/final_slack.rpt w]
puts $chan [format "%-6s %10s %10s %10s %10s" corner setup_ps setup_tns hold_ps hold_tns]
foreach corner $corners {
  puts $chan [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
puts $chan "slew violations [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
close $chan
puts [exec cat $reports/final_slack.rpt]
report_clock_skew -include_internal_latency -digits 1 > $reports/final_clock.rpt
report_clock_latency -include_internal_latency -digits 1 >> $reports/final_clock.rpt
report_design_area

# GDS
# The cells' and the slice's layouts are merged into the stream of the final DEF, as for the top of
# release 1.0, and the memories stay empty cells. The stream takes its place only once it is whole, since
# make takes an existing final.gds for a finished stage.
set slice_gds [eco_env SLICE_GDS build/frc_slice/final.gds]
set python [eco_env PYTHON_EXE python3]
set platform $::env(FLOW_HOME)/platforms/asap7
set stream_lefs [list $view/lef/asap7_tech_1x_201209.lef]
foreach tag {R L SL} {
  lappend stream_lefs $view/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend stream_lefs {*}[lsort [glob $view/lef/fakeram*.lef]] $slice_view/frc_slice.lef
set stream_gds {}
foreach tag {R L SL} {
  lappend stream_gds $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
lappend stream_gds $slice_gds
exec $python scripts/stream_gds.py --def $build/final.def --top $design --lyt $platform/KLayout/asap7.lyt \
  {*}[concat {*}[lmap lef $stream_lefs {list --lef $lef}]] {*}[concat {*}[lmap gds $stream_gds {list --gds $gds}]] \
  --allow-empty {fakeram.*} --out $build/final_stream.gds >@ stdout 2>@ stderr
file rename -force $build/final_stream.gds $build/final.gds
