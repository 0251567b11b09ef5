# One corner a session: with several loaded, every view would get the slow corner's clock to output.
set corners [list $::env(VIEW_CORNER)]
set ::clock_tree_built 1
# The views carry no driver at the ports, or its delay would enter every arc.
set ::env(SDC_NO_DRIVERS) 1
source flow/frc_slice/setup.tcl
set stage_in $build/final.odb
source flow/common/load_stage.tcl
set out $::env(VIEW_OUT)
file mkdir $out

# PARASITICS
extract_parasitics -ext_model_file $view/rcx_patterns.rules -for_timing

# TIMING VIEW
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $out/${design}_$::env(VIEW_CORNER).lib

# ABSTRACT
# The abstract does not depend on the corner; the slow session writes it.
if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
