set eco_fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

proc eco_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# NAMES
# Netlist names keep their brackets plain where the database escapes those of flat names, so both
# forms are tried.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# CHANGES
# Each stage that edits the netlist lists what it changed: new cells, start pins moved to another
# net, nets whose pins changed, and start cells taken out.
proc read_changes {paths} {
  set changes [dict create cell {} pin {} net {} removed {}]
  foreach path $paths {
    set chan [open $path]
    foreach line [split [read $chan] \n] {
      if {[string trim $line] eq ""} {
        continue
      }
      set kind [lindex $line 0]
      if {![dict exists $changes $kind]} {
        error "eco: $path: unknown line '$line'"
      }
      dict lappend changes $kind [lrange $line 1 end]
    }
    close $chan
  }
  return $changes
}

proc write_changes {path changes} {
  set chan [open $path w]
  foreach kind {cell pin net removed} {
    foreach item [lsort -unique [dict get $changes $kind]] {
      puts $chan [list $kind {*}$item]
    }
  }
  close $chan
}

# START RECORD
proc write_start_record {path} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend lines [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set chan [open $path w]
  puts $chan [join $lines \n]
  close $chan
}

# Start cells that are gone or changed, against the start record. Only fillers and the cells that
# the patch removed may be gone, and no start cell may change its master, place or orientation.
proc write_frozen_except {record removed path} {
  set block [ord::get_db_block]
  set chan [open $record]
  set start [dict create]
  foreach line [split [read $chan] \n] {
    if {$line ne ""} {
      dict set start [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $chan
  set lines {}
  set faults 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      continue
    }
    lassign [dict get $start $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend lines [list resized $name]
      incr faults
    } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      lappend lines [list moved $name]
      incr faults
    }
    dict unset start $name
  }
  set removed_names [lmap item $removed {lindex $item 0}]
  dict for {name record} $start {
    if {[lindex $record 0] in $::eco_fillers} {
      lappend lines [list filler $name]
    } elseif {$name in $removed_names} {
      lappend lines [list removed $name]
    } else {
      lappend lines [list missing $name]
      incr faults
    }
  }
  set lines [lsort -index 1 [lsort -index 0 $lines]]
  set chan [open $path w]
  foreach line $lines {
    puts $chan [join $line " "]
  }
  close $chan
  set counts [dict create]
  foreach line $lines {
    dict incr counts [lindex $line 0]
  }
  puts "eco: start cells changed or gone: $counts"
  if {$faults > 0} {
    error "eco: $faults start cells moved, resized or lost outside the patch (listed in $path)"
  }
}

# ROOM FOR NEW CELLS
# The start has fillers in every gap of the rows. The index holds, for each row, the fillers and the
# free spans from left to right, and a new cell takes the fillers under the span nearest its target.
proc build_room_index {} {
  set block [ord::get_db_block]
  array unset ::eco_room
  array unset ::eco_row_orient
  foreach row [$block getRows] {
    set ::eco_row_orient([[$row getBBox] yMin]) [$row getOrient]
    set site [$row getSite]
    set ::eco_site_width [$site getWidth]
    set ::eco_row_height [$site getHeight]
  }
  set ::eco_row_ys [lsort -integer [array names ::eco_row_orient]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::eco_fillers} {
      set box [$inst getBBox]
      lappend ::eco_room([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  foreach y [array names ::eco_room] {
    set ::eco_room($y) [lsort -integer -index 0 $::eco_room($y)]
  }
}

proc add_free_span {y x1 x2} {
  lappend ::eco_room($y) [list $x1 $x2 ""]
  set ::eco_room($y) [lsort -integer -index 0 $::eco_room($y)]
}

# Nearest span of fillers and free sites that is wide enough for the cell, in a window that grows
# until one is found.
proc find_room {width target_x target_y} {
  set height $::eco_row_height
  foreach reach {2 4 8 16 32 64 128} {
    set reach_x [ord::microns_to_dbu $reach]
    set reach_y [ord::microns_to_dbu $reach]
    set best {}
    set first [lsearch -integer -sorted -bisect $::eco_row_ys [expr {$target_y - $reach_y}]]
    foreach y [lrange $::eco_row_ys [expr {max($first, 0)}] end] {
      if {$y > $target_y + $reach_y} {
        break
      }
      if {![info exists ::eco_room($y)]} {
        continue
      }
      set spans {}
      set start -1
      set end -1
      foreach entry $::eco_room($y) {
        lassign $entry x1 x2
        if {$x1 == $end} {
          set end $x2
        } else {
          if {$start >= 0} {
            lappend spans [list $start $end]
          }
          set start $x1
          set end $x2
        }
      }
      if {$start >= 0} {
        lappend spans [list $start $end]
      }
      foreach span $spans {
        lassign $span start end
        if {$end - $start < $width || $end < $target_x - $reach_x || $start > $target_x + $reach_x} {
          continue
        }
        set x [expr {min(max($target_x - $width / 2, $start), $end - $width)}]
        set x [expr {$start + (($x - $start) / $::eco_site_width) * $::eco_site_width}]
        set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  error "eco: no row room for a cell of width $width within 128 um of ($target_x, $target_y)"
}

# Takes the span [x, x + width) of row y and returns the fillers that stood in it.
proc take_room {x y width} {
  set kept {}
  set taken {}
  foreach entry $::eco_room($y) {
    lassign $entry x1 x2 name
    if {$x2 <= $x || $x1 >= $x + $width} {
      lappend kept $entry
      continue
    }
    if {$name ne ""} {
      lappend taken $name
    }
    if {$x1 < $x} {
      lappend kept [list $x1 $x ""]
    }
    if {$x2 > $x + $width} {
      lappend kept [list [expr {$x + $width}] $x2 ""]
    }
  }
  set ::eco_room($y) [lsort -integer -index 0 $kept]
  return $taken
}

# Mean of one point for each net of the cell: the centre of its loads where the cell drives the net,
# else the centre of its other placed pins. A net of many pins that the cell only loads counts only
# where the cell has no other net, and then by its driver, since such a net is buffered later and
# its driver drew every load of a clear or enable towards itself. Pins of cells still to be placed
# do not count.
proc cell_target {inst pending} {
  set fanout_limit [eco_env ECO_TARGET_FANOUT 16]
  set points {}
  set large_points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set drives [$iterm isOutputSignal]
    set large [expr {!$drives && [llength [$net getITerms]] + [llength [$net getBTerms]] > $fanout_limit}]
    set boxes {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [dict exists $pending [$other_inst getName]]} {
        continue
      }
      if {$large && ![$other isOutputSignal]} {
        continue
      }
      lappend boxes [$other getBBox]
    }
    foreach bterm [$net getBTerms] {
      if {$large && [$bterm getIoType] ne "INPUT"} {
        continue
      }
      lappend boxes [$bterm getBBox]
    }
    if {![llength $boxes]} {
      continue
    }
    set net_x 0
    set net_y 0
    foreach box $boxes {
      set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2}]
      set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set point [list [expr {$net_x / [llength $boxes]}] [expr {$net_y / [llength $boxes]}]]
    if {$large} {
      lappend large_points $point
    } else {
      lappend points $point
    }
  }
  if {![llength $points]} {
    set points $large_points
  }
  if {![llength $points]} {
    return {}
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# PLACEMENT OF NEW CELLS
# Each cell is put on the span nearest the centre of its connections, after the fillers there are
# taken out. A cell whose nets reach only other new cells waits for them. The detailed placer then
# legalises with every other cell locked, and the gaps are filled with fillers of the stage's own
# prefix, so that no start filler is renamed. A cell given in targets (a resized one) is put back
# near the place given there. Returns the fillers taken out.
proc place_new_cells {names filler_prefix report {targets {}}} {
  set block [ord::get_db_block]
  set pending [dict create]
  foreach name $names {
    set inst [find_inst $name]
    if {[[$inst getMaster] getHeight] != $::eco_row_height} {
      error "eco: $name ([[$inst getMaster] getName]) is not one row high"
    }
    $inst setPlacementStatus NONE
    dict set pending [$inst getName] $inst
  }
  set taken {}
  set lines {}
  set placed [dict create]
  while {[dict size $pending] > 0} {
    set progress 0
    dict for {name inst} $pending {
      if {[dict exists $targets $name]} {
        set target [dict get $targets $name]
      } else {
        set target [cell_target $inst $pending]
      }
      if {$target eq ""} {
        continue
      }
      lassign $target target_x target_y
      set width [[$inst getMaster] getWidth]
      lassign [find_room $width $target_x $target_y] x y
      set fillers [take_room $x $y $width]
      foreach filler $fillers {
        odb::dbInst_destroy [$block findInst $filler]
      }
      lappend taken {*}$fillers
      $inst setOrient $::eco_row_orient($y)
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $name [list $target_x $target_y $x $y [llength $fillers]]
      dict unset pending $name
      set progress 1
    }
    if {!$progress} {
      error "eco: no placed connection for [dict keys $pending]"
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  lappend lines [format "%-40s %-24s %10s %10s %10s %10s %8s %7s" cell master target_x target_y x y moved_um fillers]
  dict for {name record} $placed {
    lassign $record target_x target_y x y filler_count
    set inst [$block findInst $name]
    lassign [$inst getLocation] final_x final_y
    if {$final_x != $x || $final_y != $y} {
      puts "eco: the detailed placer moved $name from ($x, $y) to ($final_x, $final_y)"
    }
    set distance [ord::dbu_to_microns [expr {abs($final_x - $target_x) + abs($final_y - $target_y)}]]
    lappend lines [format "%-40s %-24s %10.3f %10.3f %10.3f %10.3f %8.3f %7d" $name [[$inst getMaster] getName] \
      [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $target_y] \
      [ord::dbu_to_microns $final_x] [ord::dbu_to_microns $final_y] $distance $filler_count]
  }
  lappend lines "[dict size $placed] cells placed, [llength $taken] fillers taken out"
  set chan [open $report w]
  puts $chan [join $lines \n]
  close $chan
  puts [join $lines \n]

  filler_placement -prefix $filler_prefix $::eco_fillers
  global_connect
  return $taken
}

# ROUTE
# The caller opens the incremental global route before its edits. Nets that lost every pin are
# deleted, and the others lose their wires and are routed again. A pin of an untouched net can lose
# its access next to a new cell and stop the detailed router, so the nets that its message names,
# or else the untouched nets beside the new cells, lose their wires too and the route runs again.
proc route_touched_nets {names new_cells report_prefix} {
  set drc_report ${report_prefix}_drc.rpt
  set block [ord::get_db_block]
  set routed [dict create]
  set deleted 0
  foreach name $names {
    set net [find_net $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr deleted
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set routed [$net getName] 1
  }
  puts "eco: [dict size $routed] nets routed again, $deleted nets without pins deleted"
  global_route -end_incremental -congestion_report_file ${report_prefix}_congestion.rpt -allow_congestion

  lassign [split $::signal_layers -] bottom top
  set attempt 0
  while {[catch {detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report} message]} {
    incr attempt
    if {$attempt > 2} {
      error "eco: detailed route failed $attempt times: $message"
    }
    set extra [dict create]
    foreach word [regsub -all {[,;:()'"]} $message " "] {
      set word [string trimright $word .]
      set pin_split [string last / $word]
      if {$pin_split > 0} {
        set inst [find_inst [string range $word 0 [expr {$pin_split - 1}]]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $word [expr {$pin_split + 1}] end]]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set extra [[$iterm getNet] getName] 1
          }
        }
      }
      set net [find_net $word]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set extra [$net getName] 1
      }
    }
    if {[dict size $extra] == 0} {
      foreach name [neighbour_nets $new_cells [expr {$attempt * 2.0}]] {
        dict set extra $name 1
      }
    }
    puts "eco: detailed route stopped ($message); [dict size $extra] more nets lose their wires"
    global_route -start_incremental
    dict for {name value} $extra {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set routed $name 1
    }
    global_route -end_incremental -allow_congestion
  }
  if {[file size $drc_report] > 0} {
    error "eco: the detailed router left violations, listed in $drc_report"
  }
  # Every net of the block is looked at, since a repair can take the wires of a net that it changed.
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets have no wire after the route: [lrange $unrouted 0 9]"
  }
  return [dict keys $routed]
}

# Signal nets of the start cells within reach (um) of the new cells, clock nets aside.
proc neighbour_nets {cells reach} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $reach]
  set found [dict create]
  foreach name $cells {
    set box [[find_inst $name] getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < $x1 || [$other xMin] > $x2 || [$other yMax] < $y1 || [$other yMin] > $y2} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
          dict set found [$net getName] 1
        }
      }
    }
  }
  return [dict keys $found]
}

# PATCH PATHS
# The patch's paths run through its cells or the start pins that it moved, and the touched paths
# also through the nets whose pins changed. What this database lacks (new cells at the start, nets
# deleted in routing) is left out.
proc patch_objects {changes} {
  set cells {}
  set pins {}
  set nets {}
  foreach item [dict get $changes cell] {
    set inst [find_inst [lindex $item 0]]
    if {$inst ne "NULL"} {
      lappend cells [sta::db_inst_to_sta $inst]
    }
  }
  foreach item [dict get $changes pin] {
    set inst [find_inst [lindex $item 0]]
    if {$inst ne "NULL"} {
      lappend pins [sta::db_to_sta_pin [$inst findITerm [lindex $item 1]]]
    }
  }
  foreach item [dict get $changes net] {
    set net [find_net [lindex $item 0]]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
      lappend nets [sta::db_net_to_sta $net]
    }
  }
  set counts [dict create cell [llength $cells] pin [llength $pins] net [llength $nets]]
  return [list [concat $cells $pins] [concat $cells $pins $nets] $counts]
}

# Worst slack in ps of the paths through the objects, with its endpoint and path, or nothing where no
# path through them is constrained.
proc patch_slack {objects delay scene} {
  set worst {}
  if {![llength $objects]} {
    return $worst
  }
  foreach path_end [find_timing_paths -through $objects -path_delay $delay -scene $scene -group_path_count 1 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end endpoint]] $path_end]
    }
  }
  return $worst
}
