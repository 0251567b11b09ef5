# REPORTING
set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL $text"
}
# A section passes only if it added no failure since its start.
proc start_section {} {
  set ::section_start $::failures
}
proc pass {text} {
  if {$::failures == $::section_start} {
    puts "ok   $text"
  }
}
set section_start 0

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
source flow/frc_slice/setup.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  format %.3f [expr {$value / $::dbu}]
}

# TARGETS
set start_utilization 0.52
set utilization_tolerance 0.005
set chain_limit 400
set chain_count_limit 24
set pin_layers {M3 M5}
set top_layer M5
set halo 1.0
set hold_room 4.0
set stack_gap_limit 1.0
# The top mirrors the slice, so its width and pin tracks must map onto the top's tracks both ways.
set width_step 0.432
set pin_tracks {M3 {0.018 0.036} M5 {0.012 0.048}}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set text [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area]
if {$stage eq "floorplan"} {
  if {abs($utilization - $start_utilization) > $utilization_tolerance} {
    fail "start $text, target [expr {100 * $start_utilization}]%"
  } else {
    pass "start $text"
  }
} elseif {$utilization < $start_utilization - $utilization_tolerance} {
  fail "placed $text, below the start"
} else {
  pass "placed $text"
}

# MACROS
start_section
set expected [dict create $fragment_bank 4 $pointer_bank 4 $spill_bank 1]
set found [dict create]
foreach inst $macros {
  dict incr found [[$inst getMaster] getName]
}
dict for {master count} $expected {
  set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  if {$have != $count} {
    fail "$have $master, expected $count"
  }
}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, expected 9"
}

set columns [dict create]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    fail "$name is [$inst getOrient], expected R0 (pins to the west)"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], expected fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  dict lappend columns [$box xMin] $inst
}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $pointer_bank && [[$inst getBBox] yMax] != [$core yMax]} {
    fail "[$inst getName] is not flush with the north edge of the core"
  }
}

# Columns from west to east: fragment, fragment, pointer pair, spill, pointer pair, fragment, fragment.
set order {}
foreach x [lsort -integer [dict keys $columns]] {
  set members [dict get $columns $x]
  set masters [lsort -unique [lmap inst $members {[$inst getMaster] getName}]]
  if {[llength $masters] != 1} {
    fail "column at x [um $x] mixes $masters"
    continue
  }
  lappend order "[lindex $masters 0]:[llength $members]"
}
set plan [list $fragment_bank:1 $fragment_bank:1 $pointer_bank:2 $spill_bank:1 $pointer_bank:2 \
  $fragment_bank:1 $fragment_bank:1]
if {$order ne $plan} {
  fail "macro columns west to east are {$order}, expected {$plan}"
}
foreach x [dict keys $columns] {
  set members [dict get $columns $x]
  if {[llength $members] == 2} {
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $members] lower upper
    set gap [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
    if {[[$upper getBBox] yMax] != [$core yMax] || $gap < 0 || $gap > $stack_gap_limit * $dbu} {
      fail "pointer banks at x [um $x] are not stacked from the north edge"
    }
  }
}
pass "macro row: [llength $order] columns, all R0 on the north edge"

# KEEP-OUTS
start_section
# Each column has a soft blockage of at least hold_room um in front of its pins, and no row comes
# within halo um of a macro.
set soft_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_boxes [$blockage getBBox]
  }
}
foreach x [dict keys $columns] {
  set members [dict get $columns $x]
  set bottom [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] yMin}]]
  set top [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] yMax}]]
  set covered 0
  foreach box $soft_boxes {
    if {[$box xMax] <= $x && [$box xMax] >= $x - 2 * $halo * $dbu &&
        [$box dx] >= $hold_room * $dbu && [$box yMin] <= $bottom && [$box yMax] >= $top} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no soft blockage of $hold_room um before the pins of the column at x [um $x]"
  }
}
set row_hits 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo * $dbu && [$row_box xMax] > [$box xMin] - $halo * $dbu &&
        [$row_box yMin] < [$box yMax] + $halo * $dbu && [$row_box yMax] > [$box yMin] - $halo * $dbu} {
      incr row_hits
    }
  }
}
if {$row_hits > 0} {
  fail "$row_hits rows come within $halo um of a macro"
}
pass "keep-outs: pin-side blockages and $halo um halos"

# PINS
start_section
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  foreach pin $pins {
    if {[$pin getPlacementStatus] eq "NONE"} {
      fail "port $name is not placed"
      continue
    }
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $top_layer} {
          fail "supply pin $name on $layer, expected $top_layer"
        }
      } elseif {$layer ni $pin_layers} {
        fail "port $name on $layer, expected one of $pin_layers"
      } elseif {[$box yMin] != [$die yMin]} {
        fail "port $name is not on the south edge"
      } else {
        lassign [dict get $pin_tracks $layer] offset pitch
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
        if {abs(fmod($centre - $offset * $dbu, $pitch * $dbu)) > 0.5} {
          fail "port $name at x [um $centre] is off the $layer tracks at offset $offset um"
        }
      }
    }
  }
}
set die_width [expr {[$die dx] / $dbu}]
if {abs($die_width / $width_step - round($die_width / $width_step)) > 1e-6} {
  fail "die width [um [$die dx]] is not a multiple of $width_step um"
}
pass "pins: [llength [$block getBTerms]] ports on the south edge on $pin_layers and on the top's tracks, supplies on $top_layer"

# ROUTING LAYERS
start_section
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
foreach setting [list $signal_layers $clock_layers] {
  set highest [lindex [split $setting -] end]
  if {[[[$block getTech] findLayer $highest] getRoutingLevel] > $top_level} {
    fail "the flow routes up to $highest, above $top_layer"
  }
}
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
if {$high_shapes > 0} {
  fail "$high_shapes supply shapes above $top_layer"
}
pass "layers: flow settings $signal_layers and $clock_layers, grid up to $top_layer"

# SCAN AND PLACEMENT
if {$stage eq "placed"} {
  start_section
  set unplaced [llength [lmap inst $cells {expr {[$inst isPlaced] ? [continue] : $inst}}]]
  if {$unplaced > 0} {
    fail "$unplaced cells are not placed"
  } elseif {[catch {check_placement} message]} {
    fail "check_placement: $message"
  }
  pass "placement: [llength $cells] cells placed and legal"

  start_section
  set plain_flops 0
  set scan_flops {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
      incr plain_flops
    } elseif {[string match SDF* $master]} {
      lappend scan_flops $inst
    }
  }
  if {$plain_flops > 0} {
    fail "$plain_flops flops without scan"
  }

  # Follow each chain from scan_in[i] through SI and QN to scan_out[i]; buffers and inverters that
  # repair put on the way are passed through.
  proc reached {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
          continue
        }
        set master [$inst getMaster]
        set inputs [lmap m [$master getMTerms] {expr {[$m getSigType] eq "SIGNAL" && [$m getIoType] eq "INPUT" ? $m : [continue]}}]
        set outputs [lmap m [$master getMTerms] {expr {[$m getSigType] eq "SIGNAL" && [$m getIoType] eq "OUTPUT" ? $m : [continue]}}]
        if {[llength $inputs] == 1 && [llength $outputs] == 1} {
          set out [[$inst findITerm [[lindex $outputs 0] getName]] getNet]
          if {$out ne "NULL"} {
            lappend nets $out
          }
        }
      }
    }
    return $found
  }

  set chained [dict create]
  set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}}]]
  if {[llength $chain_ports] > $chain_count_limit} {
    fail "[llength $chain_ports] chains, at most $chain_count_limit"
  }
  set longest 0
  foreach port $chain_ports {
    set index [string range $port 8 end-1]
    set net [[$block findBTerm $port] getNet]
    set length 0
    set end ""
    while {$net ne "NULL"} {
      set next [reached $net]
      set flops [lmap item $next {expr {[lindex $item 0] eq "flop" ? [lindex $item 1] : [continue]}}]
      set ports [lmap item $next {expr {[lindex $item 0] eq "port" && [string match scan_out* [lindex $item 1]] ? [lindex $item 1] : [continue]}}]
      if {[llength $flops] > 1} {
        fail "chain $index forks after $length flops"
        break
      }
      if {[llength $flops] == 0} {
        set end $ports
        break
      }
      set flop [lindex $flops 0]
      if {[dict exists $chained [$flop getName]]} {
        fail "chain $index meets [$flop getName] again"
        break
      }
      dict set chained [$flop getName] $index
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    if {[llength $end] != 1 || [lindex $end 0] ne "scan_out\[$index\]"} {
      fail "chain $index ends at {[join $end]}, not at scan_out\[$index\]"
    }
    if {$length > $chain_limit} {
      fail "chain $index holds $length flops, over $chain_limit"
    }
    set longest [expr {max($longest, $length)}]
  }
  set missing [expr {[llength $scan_flops] - [dict size $chained]}]
  if {$missing != 0} {
    fail "$missing scan flops are on no chain"
  }
  if {[llength $scan_flops] == 0} {
    fail "no scan flops"
  }
  pass "scan: [llength $scan_flops] flops in [llength $chain_ports] chains, longest $longest"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures in $::env(CHECK_DB)"
  exit 1
}
puts "check_floorplan: $stage checks pass on $::env(CHECK_DB)"
