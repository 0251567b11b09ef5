# Holds a top-level database to the floorplan and scan targets. Run in the layout tool with
#   CHECK_DB=<stage .odb> CHECK_STAGE=floorplan|placed
# Every failed rule prints a FAIL line; the run ends with exit 1 on any failure, and with
# exit 2 when it cannot check at all.

set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL $text"
}
proc pass {text} {
  puts "ok   $text"
}

foreach name {CHECK_DB CHECK_STAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR $name is not set"
    exit 2
  }
}
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed}} {
  puts "ERROR CHECK_STAGE must be floorplan or placed, not $stage"
  exit 2
}
if {![file isfile $::env(CHECK_DB)]} {
  puts "ERROR no database $::env(CHECK_DB)"
  exit 2
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
proc um {value} {
  expr {$value / $::dbu}
}

# TARGETS
set channel_limit 12.0
set port_row 5.0
set port_row_tolerance 0.6
set slice_layers {M1 M2 M3 M4}
set top_signal_layer M7
set top_supply_layer M9
set slice_plan {u_slice0 {R0 west north} u_slice1 {MY east north} u_slice2 {MX west south} u_slice3 {R180 east south}}

# SLICES
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "frc_slice"} {
    dict set slices [$inst getName] $inst
  }
}
if {[lsort [dict keys $slices]] ne [lsort [dict keys $slice_plan]]} {
  puts "ERROR slices found: [dict keys $slices]"
  exit 2
}
set die_centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set die_centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set slice_faults 0
dict for {name plan} $slice_plan {
  lassign $plan orient side level
  set inst [dict get $slices $name]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orient} {
    fail "$name is [$inst getOrient], expected $orient"
    incr slice_faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], expected fixed"
    incr slice_faults
  }
  set west [expr {[$box xMax] <= $die_centre_x}]
  set south [expr {[$box yMax] <= $die_centre_y}]
  if {($side eq "west") != $west || ($level eq "south") != $south} {
    fail "$name is not in the $level-$side quarter"
    incr slice_faults
  }
}
set box0 [[dict get $slices u_slice0] getBBox]
set box1 [[dict get $slices u_slice1] getBBox]
set box2 [[dict get $slices u_slice2] getBBox]
set box3 [[dict get $slices u_slice3] getBBox]
foreach {west east} [list $box0 $box1 $box2 $box3] {
  set gap [um [expr {[$east xMin] - [$west xMax]}]]
  if {$gap < 0 || $gap > $channel_limit} {
    fail [format "channel between slices %.3f um, limit %.1f um" $gap $channel_limit]
    incr slice_faults
  }
}
set spine_bottom [$box2 yMax]
set spine_top [$box0 yMin]
set north_row [um [expr {[$die yMax] - [$box0 yMax]}]]
set south_row [um [expr {[$box2 yMin] - [$die yMin]}]]
foreach {edge height} [list north $north_row south $south_row] {
  if {abs($height - $port_row) > $port_row_tolerance} {
    fail [format "%s port row %.2f um, planned about %.1f um" $edge $height $port_row]
    incr slice_faults
  }
}
if {[$box0 xMin] != [$die xMin] || [$box1 xMax] != [$die xMax]} {
  fail "the slices do not span the die from west to east"
  incr slice_faults
}
if {$slice_faults == 0} {
  pass [format "slices: 2x2 with port edges to the spine, channel %.3f um, spine %.2f um, port rows %.2f and %.2f um" \
    [um [expr {[$box1 xMin] - [$box0 xMax]}]] [um [expr {$spine_top - $spine_bottom}]] $north_row $south_row]
}

# TILE-STATE BANKS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks $inst
  }
}
set bank_faults 0
if {[llength $banks] != 2} {
  fail "[llength $banks] tile-state banks, expected 2"
  incr bank_faults
}
foreach inst $banks {
  set box [$inst getBBox]
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    fail "[$inst getName] is not in the spine"
    incr bank_faults
  }
  # Pins on the macro's west edge in R0: they must face the middle of the die.
  set inward [expr {[$box xMax] <= $die_centre_x ? "MY" : "R0"}]
  if {[$inst getOrient] ne $inward} {
    fail "[$inst getName] is [$inst getOrient], expected $inward (pins inward)"
    incr bank_faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], expected fixed"
    incr bank_faults
  }
}
if {$bank_faults == 0} {
  pass "tile-state banks: 2 in the spine, pins inward"
}

# PINS
# Each port group has its edge, its layers and its stretch of that edge.
set channel_x1 [$box0 xMax]
set channel_x2 [$box1 xMin]
# Scan chain ports stand on the spine edge on the side of the slice that the chain runs through, at
# that slice's end of the edge; the top's own chains may use either edge.
# A slice's scan port reaches it directly or through a chain of buffers and inverters: forward
# from an input, backward from an output.
proc scan_owner {bterm} {
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set net [$bterm getNet]
  set insts {}
  for {set hops 0} {$net ne "NULL" && $hops < 16} {incr hops} {
    set insts [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] == $forward ? [continue] : [$iterm getInst]}
    }]
    set next "NULL"
    if {[llength $insts] == 1 && [regexp {^(BUF|INV)} [[[lindex $insts 0] getMaster] getName]]} {
      foreach iterm [[lindex $insts 0] getITerms] {
        if {[$iterm getNet] ne $net && ($forward ? [$iterm isOutputSignal] : [$iterm isInputSignal])} {
          set next [$iterm getNet]
        }
      }
    }
    set net $next
  }
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq "frc_slice"} {
      return [$inst getName]
    }
  }
  return top
}
proc exact_patterns {names} {
  lmap name $names {string map {[ \\[ ] \\]} $name}
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
set scan_ports [dict create]
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    dict lappend scan_ports [scan_owner $bterm] [$bterm getName]
  }
}
# Each rule: a name, the port name patterns, the edges, the layers and the stretch of the edge.
set rules [list \
  export {exp0_* exp1_*} north {M7} [list [$die xMin] [$die xMax]] \
  L2 {l2_*} south {M7} [list [$die xMin] [$die xMax]] \
  "clock, reset and test controls" {clk rst_n scan_en test_mode} south {M7} [list $channel_x1 $channel_x2] \
  APB {apb_* pclk presetn} south {M7} [list [expr {[$die xMin] + 0.75 * ([$die xMax] - [$die xMin])}] [$die xMax]] \
  "depth in" {dep_in_*} west {M4 M6} [list $spine_bottom $spine_top] \
  "depth out" {dep_out_*} east {M4 M6} [list $spine_bottom $spine_top]]
foreach {owner edge range} [list \
    u_slice0 west [list $spine_middle $spine_top] u_slice2 west [list $spine_bottom $spine_middle] \
    u_slice1 east [list $spine_middle $spine_top] u_slice3 east [list $spine_bottom $spine_middle]] {
  if {![dict exists $scan_ports $owner]} {
    fail "no scan port reaches $owner"
    continue
  }
  lappend rules "$owner scan" [exact_patterns [dict get $scan_ports $owner]] $edge {M4 M6} $range
}
if {[dict exists $scan_ports top]} {
  lappend rules "top scan" [exact_patterns [dict get $scan_ports top]] {west east} {M4 M6} [list $spine_bottom $spine_top]
}
set seen [dict create]
set per_edge [dict create]
foreach {label patterns edge layers range} $rules {
  lassign $range low high
  set count 0
  set faults 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match || [dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    incr count
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      fail "port $name has no pin"
      incr faults
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set on_edge 0
        foreach side $edge {
          switch $side {
            north {set found [expr {[$box yMax] == [$die yMax]}]; set at [expr {([$box xMin] + [$box xMax]) / 2.0}]}
            south {set found [expr {[$box yMin] == [$die yMin]}]; set at [expr {([$box xMin] + [$box xMax]) / 2.0}]}
            west  {set found [expr {[$box xMin] == [$die xMin]}]; set at [expr {([$box yMin] + [$box yMax]) / 2.0}]}
            east  {set found [expr {[$box xMax] == [$die xMax]}]; set at [expr {([$box yMin] + [$box yMax]) / 2.0}]}
          }
          if {$found} {
            set on_edge 1
            dict incr per_edge $side
            break
          }
        }
        if {!$on_edge || $at < $low || $at > $high || $layer ni $layers} {
          if {$faults < 5} {
            fail [format "port %s on %s at %.3f um, expected the %s edge between %.3f and %.3f um on %s" \
              $name $layer [um $at] [join $edge { or }] [um $low] [um $high] $layers]
          }
          incr faults
        }
      }
    }
  }
  if {$count == 0} {
    fail "no port matches the $label rule"
  } elseif {$faults == 0} {
    pass "pins: $count $label ports on the [join $edge { or }] edge on $layers"
  } else {
    fail "pins: $faults of $count $label ports misplaced"
  }
}
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    dict set seen $name 1
    incr supply_pins
  }
}
set strays [lmap bterm [$block getBTerms] {
  expr {[dict exists $seen [$bterm getName]] ? [continue] : [$bterm getName]}}]
if {[llength $strays] > 0} {
  fail "[llength $strays] ports fall under no rule, such as [lindex $strays 0]"
}
set track_text {}
foreach edge {north south west east} {
  set layers [expr {$edge in {north south} ? {M7} : {M4 M6}}]
  set tracks 0
  set span [expr {$edge in {north south} ? [$die dx] : $spine_top - $spine_bottom}]
  foreach layer $layers {
    set pitch [[$tech findLayer $layer] getPitch]
    set tracks [expr {$tracks + int($span / $pitch)}]
  }
  set count [expr {[dict exists $per_edge $edge] ? [dict get $per_edge $edge] : 0}]
  lappend track_text "$edge $count/$tracks"
}
puts "info pins against tracks: [join $track_text {, }]"

# EXPORT ORDER
# Each bit of link 0 stands beside the same bit of link 1, and on each side of the centre the pairs
# run outward in the order in which the matching q_ pins of u_slice0 stand away from the centre.
proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  expr {([$box xMin] + [$box xMax]) / 2.0}
}
set pair_limit [expr {2 * [[$tech findLayer M7] getPitch]}]
set order_faults 0
set sides [dict create west {} east {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^exp0_(tile|quad|mask|data)(.*)$} $name -> field index]} {
    continue
  }
  set twin [$block findBTerm exp1_$field$index]
  set slice_pin [[dict get $slices u_slice0] findITerm q_$field$index]
  if {$twin eq "NULL" || $slice_pin eq "NULL" || [llength [$bterm getBPins]] == 0 || [llength [$twin getBPins]] == 0} {
    fail "export bit $field$index has no twin, slice pin or pin"
    incr order_faults
    continue
  }
  set x0 [pin_x $bterm]
  set x1 [pin_x $twin]
  if {abs($x0 - $x1) > $pair_limit} {
    if {$order_faults < 5} {
      fail [format "export bit %s: links %.3f um apart, limit %.3f um" $field$index [um [expr {abs($x0 - $x1)}]] [um $pair_limit]]
    }
    incr order_faults
  }
  set slice_box [$slice_pin getBBox]
  set slice_distance [expr {abs(([$slice_box xMin] + [$slice_box xMax]) / 2.0 - $die_centre_x)}]
  set side [expr {$x0 < $die_centre_x ? "west" : "east"}]
  dict lappend sides $side [list $slice_distance [expr {abs($x0 - $die_centre_x)}] $field$index]
}
dict for {side bits} $sides {
  set last -1
  foreach bit [lsort -real -index 0 $bits] {
    lassign $bit slice_distance distance name
    if {$distance < $last} {
      if {$order_faults < 5} {
        fail "export bit $name on the $side side stands nearer the centre than a bit whose q_ pin is nearer"
      }
      incr order_faults
    }
    set last $distance
  }
}
if {$order_faults == 0} {
  pass "export order: link bits paired and ordered as the q_ pins on both sides"
}

# ROUTING LAYERS
set slice_obstructions [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend slice_obstructions [[$box getTechLayer] getName] $box
}
set layer_faults 0
dict for {name inst} $slices {
  set slice_box [$inst getBBox]
  foreach layer $slice_layers {
    set covered 0
    if {[dict exists $slice_obstructions $layer]} {
      foreach box [dict get $slice_obstructions $layer] {
        if {[$box xMin] <= [$slice_box xMin] && [$box xMax] >= [$slice_box xMax] &&
            [$box dy] >= [$slice_box dy] - 2.0 * $dbu} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      fail "$name has no $layer routing obstruction over its outline"
      incr layer_faults
    }
  }
}
set signal_top [[$tech findLayer $top_signal_layer] getRoutingLevel]
set supply_top [[$tech findLayer $top_supply_layer] getRoutingLevel]
set high_signal 0
set high_supply 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$supply && $level > $supply_top} {
        incr high_supply
      } elseif {!$supply && $level > $signal_top} {
        incr high_signal
      }
    }
  }
}
foreach {count text} [list $high_signal "signal shapes above $top_signal_layer" $high_supply "supply shapes above $top_supply_layer"] {
  if {$count > 0} {
    fail "$count $text"
    incr layer_faults
  }
}
if {$layer_faults == 0} {
  pass "layers: M1 to M4 closed over every slice, signals to $top_signal_layer, supplies to $top_supply_layer"
}

# PLACEMENT
if {$stage eq "placed"} {
  set unplaced 0
  set over_slice 0
  set in_channel 0
  set in_port_row 0
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    incr cells
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    dict for {name slice} $slices {
      set slice_box [$slice getBBox]
      if {[$box xMin] < [$slice_box xMax] && [$box xMax] > [$slice_box xMin] &&
          [$box yMin] < [$slice_box yMax] && [$box yMax] > [$slice_box yMin]} {
        incr over_slice
      }
    }
    if {[$box yMin] < [$box2 yMin] || [$box yMax] > [$box0 yMax]} {
      incr in_port_row
    }
    if {[$box xMin] < $channel_x2 && [$box xMax] > $channel_x1 &&
        ([$box yMax] <= $spine_bottom && [$box yMin] >= [$box2 yMin] ||
         [$box yMin] >= $spine_top && [$box yMax] <= [$box0 yMax])} {
      incr in_channel
    }
  }
  if {$unplaced > 0} {
    fail "$unplaced cells are not placed"
  } elseif {$over_slice > 0} {
    fail "$over_slice cells overlap a slice"
  } elseif {$in_channel > 0} {
    fail "$in_channel cells stand in the channel between slices"
  } elseif {$in_port_row > 0} {
    fail "$in_port_row cells stand in a port row"
  } elseif {[catch {check_placement} message]} {
    fail "check_placement: $message"
  } else {
    pass "placement: $cells cells placed and legal, none over a slice, in the channel or in a port row"
  }
}

# SCAN CHAINS
# Each top chain runs from scan_in[i] to scan_out[i] through scan flops of one clock, SI from the
# QN before it through buffers and inverters alone, and ends on no synchronizer's first stage.
if {$stage eq "placed"} {
  set chain_limit 400
  proc through_buffers {net} {
    set pins {}
    set queue [list $net]
    for {set hops 0} {[llength $queue] > 0 && $hops < 256} {incr hops} {
      set queue [lassign $queue current]
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend pins port:[$bterm getName]
        }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend pins $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
    return $pins
  }
  proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set hops 0} {$net ne "NULL" && $hops < 16} {incr hops} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          foreach pin {CLK A} {
            set input [[$iterm getInst] findITerm $pin]
            if {$input ne "NULL"} {
              set next [$input getNet]
              break
            }
          }
        }
      }
      set net $next
    }
    return ""
  }
  set scan_faults 0
  set chained 0
  set lengths {}
  set top_chains [lsort -dictionary [lmap name [dict get $scan_ports top] {
    expr {[string match scan_in* $name] ? $name : [continue]}}]]
  foreach port $top_chains {
    regexp {\[(\d+)\]} $port -> index
    set net [[$block findBTerm $port] getNet]
    set members {}
    set end ""
    while {$net ne "NULL" && [llength $members] <= $chain_limit} {
      set next [through_buffers $net]
      if {[llength $next] != 1} {
        set end "[llength $next] scan loads after [llength $members] flops"
        break
      }
      set next [lindex $next 0]
      if {[string match port:* $next]} {
        set end $next
        break
      }
      lappend members $next
      set net [[$next findITerm QN] getNet]
    }
    set clocks [lsort -unique [lmap inst $members {clock_source $inst}]]
    if {$end ne "port:scan_out\[$index\]"} {
      fail "scan chain $index from $port ends at '$end'"
      incr scan_faults
    } elseif {[llength $members] == 0 || [llength $members] > $chain_limit} {
      fail "scan chain $index holds [llength $members] flops, limit $chain_limit"
      incr scan_faults
    } elseif {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
      fail "scan chain $index mixes clocks: $clocks"
      incr scan_faults
    } elseif {[string match *_sync.meta* [[lindex $members end] getName]]} {
      fail "scan chain $index ends on the synchronizer stage [[lindex $members end] getName]"
      incr scan_faults
    }
    incr chained [llength $members]
    lappend lengths [llength $members]
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  if {[llength $top_chains] == 0} {
    fail "no top scan chain"
  } elseif {$chained != $flops} {
    fail "$chained of the top's $flops flops are on a chain"
  } elseif {$scan_faults == 0} {
    pass "scan: [llength $top_chains] top chains hold all $flops flops, longest [tcl::mathfunc::max {*}$lengths], one clock each"
  }
}

if {$failures > 0} {
  puts "check_top_floorplan: $failures failures in $::env(CHECK_DB)"
  exit 1
}
puts "check_top_floorplan: $stage checks pass on $::env(CHECK_DB)"
