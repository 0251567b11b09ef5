set design peel_frc
set build build/peel_frc_pd
if {[info exists ::env(FLOW_BUILD)] && $::env(FLOW_BUILD) ne ""} {
  set build $::env(FLOW_BUILD)
}
set view build/view
if {[info exists ::env(FLOW_VIEW)] && $::env(FLOW_VIEW) ne ""} {
  set view $::env(FLOW_VIEW)
}
set netlist build/peel_frc/synth/synth.v
if {[info exists ::env(FLOW_NETLIST)] && $::env(FLOW_NETLIST) ne ""} {
  set netlist $::env(FLOW_NETLIST)
}
# The slice's views: frc_slice.lef and frc_slice_CORNER.lib for each corner.
set slice_view build/frc_slice/views
if {[info exists ::env(SLICE_VIEW)] && $::env(SLICE_VIEW) ne ""} {
  set slice_view $::env(SLICE_VIEW)
}
if {![info exists corners]} {
  set corners SS
}
file mkdir $build/reports

# ROUTING LAYERS
# The top routes to M7; over the slices it keeps to M6 and M7.
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT DENSITY
# The spine holds the top's logic at low cell density, so the target is set for room to route
# rather than for short wires; the east-west traffic, not the cell area, sets the spine's height.
# At 0.55 the pool's selects packed around the middle of the die, and setup at the first global
# route was 20 ps worse.
proc place_density {} {
  if {[info exists ::env(PLACE_DENSITY)] && $::env(PLACE_DENSITY) ne ""} {
    return $::env(PLACE_DENSITY)
  }
  return 0.40
}

# Settings that only one router takes stand in the tool folder, one file a hook point.
proc layout_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)]} {
    return
  }
  set file [file join $::env(LAYOUT_HOOKS) $name.tcl]
  if {[file exists $file]} {
    puts "hook: $file"
    uplevel #0 [list source $file]
  }
}

# Options of the hold repair that only one router takes; the hold_repair hook sets them.
set hold_repair_options {}

# The common loader takes no hardened block, so its steps are repeated here with the slice's views
# read between the kit's and the design.
proc load_stage {stage_in} {
  uplevel #0 [list set stage_in $stage_in]
  uplevel #0 {
    source flow/common/read_view.tcl
    read_lef $slice_view/frc_slice.lef
    if {[llength $corners] == 1} {
      read_liberty $slice_view/frc_slice_[lindex $corners 0].lib
    } else {
      foreach corner $corners {
        read_liberty -corner $corner $slice_view/frc_slice_$corner.lib
      }
    }
    if {[file extension $stage_in] eq ".v"} {
      read_verilog $stage_in
      link_design $design
    } else {
      read_db $stage_in
    }
    read_sdc $::env(FLOW_SDC_DIR)/$design.sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
    source flow/common/rc.tcl
    set_dont_use $dont_use
  }
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# SLICE LAYERS
proc slice_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "frc_slice"} {
      lappend insts $inst
    }
  }
  return $insts
}

# The slices own M1 to M5. The top's M5 is closed over them for the global router, down to the
# port edge, where the slice pins stand; the stacked supply vias land on their M5 pins.
proc reserve_slice_layers {} {
  set die [[ord::get_db_block] getDieArea]
  set die_centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach inst [slice_insts] {
    set box [$inst getBBox]
    set x1 [ord::dbu_to_microns [$box xMin]]
    set y1 [ord::dbu_to_microns [$box yMin]]
    set x2 [ord::dbu_to_microns [$box xMax]]
    set y2 [ord::dbu_to_microns [$box yMax]]
    if {[$box yMin] > $die_centre_y} {
      set y1 [expr {$y1 + 1.0}]
    } else {
      set y2 [expr {$y2 - 1.0}]
    }
    set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer M5 -adjustment 1.0
  }
}
