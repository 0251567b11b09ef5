set corners {SS FF}
set ::clock_tree_built 1
source flow/peel_frc/setup.tcl
source flow/eco/common.tcl
load_stage $build/eco_place.odb
set_propagated_clock [all_clocks]
set reports $build/reports
set changes [read_changes $build/eco_place_changes.txt]

# ROUTING LAYERS
# The route stage's layers and reserves, so that the new global routes keep off the slices' M5.
set_routing_layers -signal $signal_layers -clock $clock_layers
reserve_slice_layers
set_global_routing_layer_adjustment M2-M7 0.25

# ROUTE
global_route -start_incremental
set cells [lmap item [dict get $changes cell] {lindex $item 0}]
set routed [route_touched_nets [lmap item [dict get $changes net] {lindex $item 0}] $cells $reports/eco_route]
puts "eco_route: [llength $routed] nets routed"

# PARASITICS
extract_parasitics -ext_model_file $view/rcx_patterns.rules
write_spef $build/eco_route.spef
write_db $build/eco_route.odb
