set corners {SS FF}
set ::clock_tree_built 1
source flow/frc_slice/setup.tcl
set stage_in $::env(TRIAL_START)
source flow/common/load_stage.tcl
set reports $build/reports
file mkdir $reports

# CLOCK NETS SPACED
# The clock port's net and every clock net whose driver pin matches the pattern get the rule.
set clock_nets [list [get_full_name [get_nets -of_objects [get_ports clk]]]]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[get_property $pin clocks] ne "" && [regexp $::env(TRIAL_CLOCK_NETS) [get_full_name $pin]]} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend clock_nets [get_full_name $net]
    }
  }
}
set clock_nets [lsort -unique $clock_nets]
puts "clock_spacing_trial: [llength $clock_nets] clock nets at spacing $::env(TRIAL_SPACING)"
create_ndr -name clock_spaced -spacing $::env(TRIAL_SPACING)
foreach name $clock_nets {
  assign_ndr -ndr clock_spaced -net $name
}

# GLOBAL ROUTE
# A few gcell edges near the pin rows stay over capacity at this start; the detailed router is
# left to clear them, and its marker count decides.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports/7_congestion.rpt -allow_congestion

# REPAIR ON GLOBAL ROUTES
# Detours on the global routes push some slews over the limit, so the limits are repaired before timing.
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/7_congestion_repair.rpt -allow_congestion

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $reports/7_route_drc.rpt
# Each threshold has fillers of its own implant, so all three are offered.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# DATABASE AND COUPLINGS
# The router may leave shorts here, so the extraction keeps the layout's faults.
write_db $build/7_route.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $build/7_route.v
set extract_pair_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/coupling_extract.tcl]} {
  source $::env(LAYOUT_HOOKS)/coupling_extract.tcl
}
extract_parasitics -ext_model_file $view/rcx_patterns.rules -coupling_threshold 0.002 {*}$extract_pair_options \
  -allow_connection_faults
write_spef $build/coupling.spef
