set corners {SS TT FF}
set ::clock_tree_built 1
source flow/peel_frc/setup.tcl
load_stage $build/8_eco_ends.odb
set_propagated_clock [all_clocks]
set reports $build/reports
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# FILL
# The route and ECO stages fill the rows; this pass closes any gap left and joins every supply pin.
filler_placement $fillers
global_connect
check_placement -verbose

# FINAL DATABASE
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build/final.v

# PARASITICS
# ASAP7 has one set of extraction rules, so the three corners' files hold the same extraction;
# each is read into its own corner for the reports below.
extract_parasitics -ext_model_file $view/rcx_patterns.rules
file mkdir $build/spef
foreach corner $corners {
  write_spef $build/spef/${design}_$corner.spef
  read_spef -corner $corner $build/spef/${design}_$corner.spef
}

# REPORTS
# The test controls are held as sign-off holds them in functional mode.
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
# The cells' and the slice's layouts are merged into the stream of the final DEF. The tile-state
# banks have no layout in the kit, so they stay empty cells, as do the slices' own banks.
set slice_gds build/frc_slice/final.gds
if {[info exists ::env(SLICE_GDS)] && $::env(SLICE_GDS) ne ""} {
  set slice_gds $::env(SLICE_GDS)
}
set python python3
if {[info exists ::env(PYTHON_EXE)] && $::env(PYTHON_EXE) ne ""} {
  set python $::env(PYTHON_EXE)
}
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
  --allow-empty {fakeram.*} --out $build/final.gds >@ stdout 2>@ stderr
