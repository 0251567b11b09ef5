source flow/eco/common.tcl
set corners {SS FF}
set ::clock_tree_built 1
set eco_mode [eco_env ECO_MODE func]
set ::env(SIGNOFF_MODE) $eco_mode
source flow/peel_frc/setup.tcl

# ROUNDS
# The functional round repairs the electrical limits, setup and hold from the routed database, the
# shift round hold alone.
if {$eco_mode eq "shift"} {
  set repair_in eco_repair_func
  set repair_out eco_repair
  set change_files [list $build/eco_place_changes.txt $build/eco_repair_func_changes.txt]
} else {
  set repair_in eco_route
  set repair_out eco_repair_func
  set change_files [list $build/eco_place_changes.txt]
}
load_stage $build/$repair_in.odb
set_propagated_clock [all_clocks]
set reports $build/reports
set block [ord::get_db_block]
set_clock_uncertainty -hold 14 [get_pins u_slice*/clk]
# The test controls are held as sign-off holds them in each mode, so that the repair sees the paths
# that the timing reports see.
if {$eco_mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corners {
  read_spef -corner $corner $build/$repair_in.spef
}

# PATCH PATHS
set changes [read_changes $change_files]
set setup_target $::env(ECO_SETUP_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)

# Every endpoint of a patch path under its target, with its worst path, at each corner. The start
# breaks no slew, capacitance or fanout limit, so any break counts against the patch.
proc patch_misses {changes} {
  lassign [patch_objects $changes] patch
  set misses {}
  if {$::eco_mode eq "func"} {
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
      + [sta::max_fanout_violation_count]}]
    if {$limits > 0} {
      lappend misses [list electrical all $limits "slew, capacitance or fanout limits" {}]
    }
  }
  if {![llength $patch]} {
    return $misses
  }
  set checks [list hold min $::hold_target]
  if {$::eco_mode eq "func"} {
    lappend checks setup max $::setup_target
  }
  foreach corner $::corners {
    foreach {kind delay target} $checks {
      foreach path_end [find_timing_paths -through $patch -path_delay $delay -scene $corner -slack_max $target \
                          -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        lappend misses [list $kind $corner [get_property $path_end slack] \
          [get_full_name [get_property $path_end endpoint]] $path_end]
      }
    }
  }
  return $misses
}

proc miss_text {misses} {
  set text [join [lmap miss [lrange $misses 0 4] {
    lassign $miss kind corner slack endpoint
    format "%s %.1f at %s (%s)" $kind $slack $corner $endpoint
  }] "; "]
  if {[llength $misses] > 5} {
    append text "; [expr {[llength $misses] - 5}] more"
  }
  return $text
}

set misses [patch_misses $changes]
if {![llength $misses]} {
  puts "eco_repair: $eco_mode patch paths meet the targets; the database is kept as it is"
  # A copy keeps its source's time, which make would take for a stage older than its stamp.
  foreach extension {odb spef} {
    file copy -force $build/$repair_in.$extension $build/$repair_out.$extension
    file mtime $build/$repair_out.$extension [clock seconds]
  }
  write_changes $build/${repair_out}_changes.txt [dict create cell {} pin {} net {} removed {}]
  exit
}
puts "eco_repair: $eco_mode patch paths miss: [miss_text $misses]"

# STRONGER CELL
# The next larger cell of the same function and threshold voltage that may be used.
proc stronger_cell {master_name} {
  set lib_cell [lindex [get_lib_cells */$master_name] 0]
  set flavour [lindex [split $master_name _] end]
  set area [get_property $lib_cell area]
  set best {}
  foreach candidate [sta::find_equiv_cells $lib_cell] {
    set name [get_name $candidate]
    if {[lindex [split $name _] end] ne $flavour || [get_property $candidate dont_use]} {
      continue
    }
    set candidate_area [get_property $candidate area]
    if {$candidate_area > $area && ($best eq "" || $candidate_area < [lindex $best 1])} {
      set best [list $name $candidate_area]
    }
  }
  return [lindex $best 0]
}

proc merge_changes {changes more} {
  foreach kind {cell net} {
    dict lappend changes $kind {*}[dict get $more $kind]
  }
  return $changes
}

proc path_iterms {path_end} {
  set iterms {}
  foreach point [get_property $path_end points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm ne "NULL"} {
      lappend iterms [list $iterm [get_property $point arrival]]
    }
  }
  return $iterms
}

# REPAIR
# Each round changes only the patch's cells and nets, and is placed, routed and extracted before the
# next is timed.
set hold_cell [eco_env ECO_HOLD_CELL HB1xp67_ASAP7_75t_R]
set repair_changes [dict create cell {} pin {} net {} removed {}]
set rounds [eco_env ECO_REPAIR_ROUNDS 4]
for {set round 1} {$round <= $rounds && [llength $misses]} {incr round} {
  build_room_index
  set free_nets [dict create]
  foreach item [concat [dict get $changes net] [dict get $repair_changes net]] {
    set net [find_net [lindex $item 0]]
    if {$net ne "NULL"} {
      dict set free_nets [$net getName] 1
    }
  }
  set patch_cells [dict create]
  foreach item [concat [dict get $changes cell] [dict get $repair_changes cell]] {
    dict set patch_cells [[find_inst [lindex $item 0]] getName] 1
  }
  global_route -start_incremental
  set moving [dict create]
  set targets [dict create]
  set nets [dict create]
  set index 0

  # RESIZER
  # The limits and setup go to the resizer with every start cell and every net that the patch did
  # not touch held by dont_touch, and the start cells locked too, since it moves dont_touch cells
  # that are free. The design's other endpoints stand above the setup target, so it works on the
  # patch's alone.
  set kinds [lsort -unique [lmap miss $misses {lindex $miss 0}]]
  if {"electrical" in $kinds || "setup" in $kinds} {
    set before [dict create]
    set frozen {}
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      dict set before $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      if {[dict exists $patch_cells $name]} {
        continue
      }
      if {[[$inst getMaster] getName] ni $eco_fillers} {
        lappend frozen [sta::db_inst_to_sta $inst]
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set frozen_nets {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && ![dict exists $free_nets [$net getName]]} {
        lappend frozen_nets [sta::db_net_to_sta $net]
      }
    }
    set_dont_touch $frozen
    set_dont_touch $frozen_nets
    if {"electrical" in $kinds} {
      repair_design
    }
    if {"setup" in $kinds} {
      repair_timing -setup -setup_margin $setup_target -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    }
    unset_dont_touch $frozen
    unset_dont_touch $frozen_nets
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name]} {
        dict set moving $name 1
        dict lappend repair_changes cell [list $name]
      } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        if {![dict exists $patch_cells $name]} {
          error "eco_repair: the resizer changed start cell $name from [dict get $before $name] to\
            [list [[$inst getMaster] getName] {*}[$inst getLocation]]"
        }
        lassign [dict get $before $name] old_master x y
        set old_width [[[ord::get_db] findMaster $old_master] getWidth]
        add_free_span $y $x [expr {$x + $old_width}]
        dict set targets $name [list [expr {$x + $old_width / 2}] [expr {$y + $::eco_row_height / 2}]]
        puts "eco_repair: $name from $old_master to [[$inst getMaster] getName]"
        dict set moving $name 1
      }
    }
  }

  # SLOWEST STAGES
  # The resizer sets apart an end that misses by far and then changes nothing. Each such path then
  # gets its slowest patch stage, a cell with the wire after it, one size larger.
  if {![dict size $moving]} {
    foreach miss $misses {
      lassign $miss kind corner slack endpoint path_end
      if {$kind ne "setup"} {
        continue
      }
      set iterms [path_iterms $path_end]
      set slowest {}
      for {set i 0} {$i + 2 < [llength $iterms]} {incr i} {
        lassign [lindex $iterms $i] input input_arrival
        set output [lindex $iterms $i+1 0]
        set load_arrival [lindex $iterms $i+2 1]
        if {![$input isInputSignal] || ![dict exists $patch_cells [[$input getInst] getName]]} {
          continue
        }
        set stage [expr {$load_arrival - $input_arrival}]
        if {$slowest eq "" || $stage > [lindex $slowest 0]} {
          set slowest [list $stage $output]
        }
      }
      if {$slowest eq ""} {
        continue
      }
      lassign $slowest stage output
      set inst [$output getInst]
      if {[dict exists $moving [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      set stronger [stronger_cell [$master getName]]
      if {$stronger eq ""} {
        continue
      }
      lassign [$inst getLocation] x y
      add_free_span $y $x [expr {$x + [$master getWidth]}]
      dict set targets [$inst getName] [list [expr {$x + [$master getWidth] / 2}] [expr {$y + $::eco_row_height / 2}]]
      replace_cell [sta::db_inst_to_sta $inst] [lindex [get_lib_cells */$stronger] 0]
      puts "eco_repair: [$inst getName] from [$master getName] to $stronger, its stage [format %.1f $stage] ps"
      dict set moving [$inst getName] 1
    }
  }

  # HOLD CELLS
  # The resizer's hold repair finds no room in rows that the start has filled, so a hold cell goes
  # by hand before the last pin of the path that lies on a net of the patch. Paths found before the
  # resizer changed the netlist are no longer valid, so they are found again.
  if {[dict size $moving]} {
    set misses [patch_misses [merge_changes $changes $repair_changes]]
  }
  set buffered [dict create]
  foreach miss $misses {
    lassign $miss kind corner slack endpoint path_end
    if {$kind ne "hold"} {
      continue
    }
    set load {}
    foreach entry [lreverse [path_iterms $path_end]] {
      set iterm [lindex $entry 0]
      set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $buffered $pin_name]} {
        set load done
        break
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $free_nets [[$iterm getNet] getName]]} {
        set load $iterm
        dict set buffered $pin_name 1
        break
      }
    }
    if {$load eq "done"} {
      continue
    }
    if {$load eq ""} {
      error "eco_repair: no pin on a patch net along the hold path to $endpoint"
    }
    set net_name [[$load getNet] getName]
    set name eco_${eco_mode}_hold_${round}_$index
    set box [[$load getInst] getBBox]
    set cell [insert_buffer -buffer_cell $hold_cell -load_pins [sta::db_to_sta_pin $load] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name $name -net_name $name]
    set inst [sta::sta_to_db_inst $cell]
    puts "eco_repair: [$inst getName] before [[$load getInst] getName]/[[$load getMTerm] getName] for hold at $corner"
    dict set moving [$inst getName] 1
    dict lappend repair_changes cell [list [$inst getName]]
    dict set nets $net_name 1
    incr index
  }
  if {![dict size $moving]} {
    error "eco_repair: nothing left to change for [miss_text $misses]"
  }

  # PLACE AND ROUTE
  place_new_cells [dict keys $moving] ECO_[string toupper $eco_mode]_REPAIR_${round}_FILLER_ \
    $reports/${repair_out}_cells_$round.rpt $targets
  check_placement -verbose
  foreach name [dict keys $moving] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $nets] {
    dict lappend repair_changes net [list $name]
  }
  route_touched_nets [dict keys $nets] [dict keys $moving] $reports/${repair_out}_$round

  extract_parasitics -ext_model_file $view/rcx_patterns.rules
  write_spef $build/$repair_out.spef
  foreach corner $corners {
    read_spef -corner $corner $build/$repair_out.spef
  }
  set all_changes [merge_changes $changes $repair_changes]
  set misses [patch_misses $all_changes]
  puts "eco_repair: after round $round, [expr {[llength $misses] ? [miss_text $misses] : {no miss}}]"
}
if {[llength $misses]} {
  lassign [patch_objects $all_changes] patch
  set report $reports/${repair_out}_misses.rpt
  report_checks -through $patch -path_delay max -scene SS -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $report
  report_checks -through $patch -path_delay min -scene FF -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $report
  error "eco_repair: $eco_mode patch paths still miss after $rounds rounds (worst paths in $report):\
    [miss_text $misses]"
}

write_changes $build/${repair_out}_changes.txt $repair_changes
write_frozen_except $build/start_cells.txt [dict get $changes removed] $build/frozen_except.txt
write_db $build/$repair_out.odb
