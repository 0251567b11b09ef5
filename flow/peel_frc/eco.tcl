# MODE
# The first round repairs the functional mode on the routed database. A second round repairs hold
# in shift mode, where clk and pclk carry the one scan clock and paths between the core and APB
# registers meet on one clock; the functional mode bounds those paths without a hold check. A last
# round (ECO_ROUND=last) repairs the functional mode again: the second round's hold cells and new
# wires can take a setup path that the first left with 10 ps in hand below zero (-5.0 ps at SS on
# an L2 response input, whose driver feeds both response registers, in the first route of the
# 2.0 um M8 grid).
set eco_mode func
if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) ne ""} {
  set eco_mode $::env(ECO_MODE)
}
set eco_round first
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne ""} {
  set eco_round $::env(ECO_ROUND)
}
set ::env(SIGNOFF_MODE) $eco_mode
if {$eco_round eq "ports"} {
  set eco_in 8_eco_last
  set eco_out 8_eco_ports
} elseif {$eco_round eq "ends"} {
  set eco_in 8_eco_ports
  set eco_out 8_eco_ends
} elseif {$eco_mode eq "func" && $eco_round eq "last"} {
  set eco_in 8_eco_shift
  set eco_out 8_eco_last
} elseif {$eco_mode eq "func"} {
  set eco_in 7_route
  set eco_out 8_eco
} else {
  set eco_in 8_eco
  set eco_out 8_eco_$eco_mode
}

set corners {SS FF}
set ::clock_tree_built 1
source flow/peel_frc/setup.tcl
source flow/peel_frc/reports.tcl
load_stage $build/$eco_in.odb
set_propagated_clock [all_clocks]
set reports $build/reports
set block [ord::get_db_block]
set_clock_uncertainty -hold 14 [get_pins u_slice*/clk]
# Shift mode holds the test controls as sign-off does; free, their tree would be padded for hold
# paths that exist in neither mode.
if {$eco_mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
# The route stage's extraction, read into each corner. Extracting here would drop the router's
# patches from the database before it is written.
foreach corner $corners {
  read_spef -corner $corner $build/$eco_in.spef
}

proc violations {} {
  return [dict create \
    setup [expr {[worst_slack -max] < 0}] \
    hold [expr {[worst_slack -min] < 0}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

proc report_eco {path} {
  report_worst_slack -max -digits 1 > $path
  report_tns -digits 1 >> $path
  report_worst_slack -min -digits 1 >> $path
  report_tns -min -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}

report_eco $reports/${eco_out}_before.rpt
set found [violations]
puts "eco: $eco_mode mode, before the round $found"
set failing [expr {[dict get $found setup] || [dict get $found hold] || [dict get $found slew] > 0 || [dict get $found capacitance] > 0}]

# INPUT HOLD CELLS
# The ports round takes out the hold cells that flow/peel_frc/port_holds_pick.tcl lists: cells on
# input paths that the one-corner sessions of flow/peel_frc/port_holds.tcl find not needed. Its
# two-corner view here still counts them as needed, so nothing is repaired in this round.
if {$eco_round eq "ports"} {
  set chan [open $::env(ECO_PORT_HOLDS)]
  set port_holds [split [string trim [read $chan]] \n]
  close $chan
  if {![llength $port_holds]} {
    error "eco: no hold cells listed in $::env(ECO_PORT_HOLDS)"
  }
  set failing 1
}

# HOLD ENDS
# The ends round puts a hold cell before each flop input that the one-corner sessions find under
# their hold margin after the ports round (flow/peel_frc/port_holds_ends.tcl lists them).
set hold_ends {}
if {$eco_round eq "ends"} {
  set chan [open $::env(ECO_HOLD_ENDS)]
  set hold_ends [split [string trim [read $chan]] \n]
  close $chan
  set failing [expr {[llength $hold_ends] > 0}]
}

# With nothing failing the routed database is written unchanged.
if {$failing} {
  # CELLS AND NETS BEFORE THE ROUND
  remove_fillers
  global_route -start_incremental
  set masters [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
  set pin_counts [dict create]
  foreach net [$block getNets] {
    dict set pin_counts [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  }

  # REPAIR
  # Pins are not swapped and cones are not rebuilt, so that a net keeps its pins unless a cell on it
  # is added, removed, resized or moved; those nets are found below by their pins and cells. Setup
  # is repaired with 10 ps in hand, and again after hold, because the hold buffers and the new
  # wires take a few ps that the estimate of the new nets does not show (one round of run
  # top-route-b5 ended at -1.1 ps without it).
  # The shift round repairs hold alone, and makes no cell smaller, because the functional mode's
  # setup is not seen there. Its slew repair once put a delay cell (HB1xp67) on the input
  # l2_rsp_data[285] as a slew buffer, which took 42 ps from that input's functional setup; the
  # functional rounds keep the electrical limits.
  if {$eco_round eq "ports"} {
    set port_hold_nets {}
    foreach name $port_holds {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name"
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      if {[llength [$output getBTerms]]} {
        error "eco: $name drives a port"
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      lappend port_hold_nets [$input getName]
    }
    puts "eco: [llength $port_holds] hold cells taken out of input paths"
  } elseif {$eco_round eq "ends"} {
    set port_hold_nets {}
    set index 0
    foreach pin_name $hold_ends {
      set pin [get_pins $pin_name]
      set net [get_nets -of_objects $pin]
      set db_net [sta::sta_to_db_net $net]
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net [get_full_name $net] -load_pins $pin \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name end_hold_$index -net_name end_hold_$index
      lappend port_hold_nets [$db_net getName]
      incr index
    }
    puts "eco: [llength $hold_ends] hold cells put before flop inputs"
  } elseif {$eco_mode eq "func"} {
    repair_design
    repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning
  }
  if {$eco_round ni {ports ends}} {
    set cells_before_hold [llength [$block getInsts]]
    layout_hook hold_repair
    if {$eco_mode eq "func"} {
      repair_timing -hold -hold_margin 6 -skip_pin_swap {*}$hold_repair_options
    } else {
      repair_timing -hold -hold_margin 6 -skip_pin_swap -skip_size_down {*}$hold_repair_options
    }
    puts "eco: hold repair added [expr {[llength [$block getInsts]] - $cells_before_hold}] cells"
    if {$eco_mode eq "func"} {
      repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning
    }
  }

  # PLACEMENT OF NEW AND RESIZED CELLS
  # Unchanged cells are locked, so that only the new and resized ones move, then freed again.
  set changed [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [dict size $changed] new or resized cells"

  # TOUCHED NETS
  # Nets of new, resized or moved cells, and nets whose pin count changed (buffers taken out or
  # put in), lose their wires and are routed again.
  set touched [dict create]
  # A net that takes over a removed cell's loads keeps its pin count, so the ports round names them.
  if {$eco_round in {ports ends}} {
    foreach name $port_hold_nets {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict set touched $name $net
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation] && ![dict exists $changed $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![$net isSpecial] && (![dict exists $pin_counts $name] || [dict get $pin_counts $name] != $count)} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"

  # ROUTE
  global_route -end_incremental -congestion_report_file $reports/${eco_out}_congestion.rpt -allow_congestion
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/${eco_out}_drc.rpt

  # FILL
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement
}

save_stage $eco_out
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $build/$eco_out.v

# REPORTS
# The extraction is written in every case, since the next round reads it.
if {$failing} {
  extract_parasitics -ext_model_file $view/rcx_patterns.rules
  write_spef $build/$eco_out.spef
  foreach corner $corners {
    read_spef -corner $corner $build/$eco_out.spef
  }
} else {
  file copy -force $build/$eco_in.spef $build/$eco_out.spef
}
report_eco $reports/${eco_out}_after.rpt
puts "eco: after the round [violations]"
