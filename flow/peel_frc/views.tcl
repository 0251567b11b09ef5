# One corner a session: with several loaded, every view would get the slow corner's clock to output.
set corners [list $::env(VIEW_CORNER)]
set ::clock_tree_built 1
# The views carry no driver at the ports, or its delay would enter every arc.
set ::env(SDC_NO_DRIVERS) 1
source flow/peel_frc/setup.tcl
load_stage $build/final.odb
set_propagated_clock [all_clocks]
file mkdir $build/views

# PARASITICS
read_spef $build/spef/${design}_$::env(VIEW_CORNER).spef

# TIMING VIEW
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $build/views/${design}_$::env(VIEW_CORNER).lib

# ABSTRACT
# The abstract does not depend on the corner; the slow session writes it.
if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
