source flow/common/read_view.tcl

if {[file extension $stage_in] eq ".v"} {
  read_verilog $stage_in
  link_design $design
} else {
  read_db $stage_in
}

# Stages after the clock tree set ::clock_tree_built first, so port budgets count from the mean
# arrival at the registers. FLOW_SDC_DIR names the folder of the constraints: constraints/built for
# the layout stages, constraints for the views of the hand-off set and the checks.
read_sdc $::env(FLOW_SDC_DIR)/$design.sdc
# Scan enable and test mode stay free in the flow, so the scan enable gets a buffer tree and the
# shift paths get hold repair; sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source flow/common/rc.tcl
set_dont_use $dont_use
