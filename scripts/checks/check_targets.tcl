set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL $text"
}
proc error_exit {text} {
  puts "ERROR $text"
  exit 2
}
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error_exit "$name is not set"
  }
  return $default
}

set level [setting CHECK_LEVEL]
set def [setting CHECK_DEF]
set view [setting CHECK_VIEW]
set chain_count [setting CHECK_CHAINS]
if {$level ni {frc_slice peel_frc}} {
  error_exit "CHECK_LEVEL must be frc_slice or peel_frc, not $level"
}
set inputs [list $def]
if {$level eq "frc_slice"} {
  set start_netlist [setting CHECK_START_NETLIST]
  lappend inputs $start_netlist
} else {
  set block_lef [setting CHECK_BLOCK_LEF]
  lappend inputs $block_lef
}
foreach path $inputs {
  if {![file isfile $path]} {
    error_exit "missing $path"
  }
}

# TARGETS
set start_utilization 0.52
set utilization_tolerance 0.005
set channel_limit 12.0
set chain_limit 400
set slice_supply_layer M5
set top_supply_layers {M8 M9}
set slice_plan {u_slice0 {R0 west north} u_slice1 {MY east north} u_slice2 {MX west south} u_slice3 {R180 east south}}
set slice_chains 24

# DATABASE
# Only the approved view's LEF is read, so a component outside the view stops the DEF read.
read_lef $view/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $view/lef/asap7sc7p5t_*.lef $view/lef/fakeram*.lef]] {
  read_lef $lef
}
if {$level eq "peel_frc"} {
  read_lef $block_lef
}
if {[catch {read_def $def} message]} {
  error_exit "read_def $def: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  error_exit "$def holds no design $level"
}
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  format %.3f [expr {$value / $::dbu}]
}
proc master_area {master} {
  expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}
}
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
set flops {}
set plain_flops 0
set clock_gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[$master getType] ni $physical_types && ![string match DECAP* $name] && ![string match FILLER* $name]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match SDF* $name]} {
      lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
      incr plain_flops
    } elseif {[string match ICG* $name]} {
      incr clock_gates
    }
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts [format "info final utilization %.1f%% (cells %.0f um2, macros and blocks %.0f um2, core %.0f um2, die %s x %s um)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area [um [$die dx]] [um [$die dy]]]

# The starting utilization is the synthesized netlist's cells and the macros over the final core.
if {$level eq "frc_slice"} {
  set synthesized 0.0
  set missing {}
  set chan [open $start_netlist r]
  while {[gets $chan line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> name]} {
      if {$name in {module input output inout wire assign}} {
        continue
      }
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        lappend missing $name
      } elseif {![$master isBlock]} {
        set synthesized [expr {$synthesized + [master_area $master]}]
      }
    }
  }
  close $chan
  if {[llength $missing] > 0} {
    fail "[llength $missing] cells of $start_netlist are not in the view, such as [lindex $missing 0]"
  }
  set start [expr {($synthesized + $macro_area) / $core_area}]
  set text [format "starting utilization %.1f%% (synthesized cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * $start}] $synthesized $macro_area $core_area]
  if {abs($start - $start_utilization) > $utilization_tolerance} {
    fail "$text, target [format %.0f [expr {100 * $start_utilization}]]%"
  } else {
    puts "ok   $text"
  }
}

# SLICES AND CHANNELS
if {$level eq "peel_frc"} {
  set slices [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "frc_slice"} {
      dict set slices [$inst getName] $inst
    }
  }
  set faults 0
  if {[lsort [dict keys $slices]] ne [lsort [dict keys $slice_plan]]} {
    fail "slices found: {[lsort [dict keys $slices]]}, expected {[lsort [dict keys $slice_plan]]}"
    incr faults
  }
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
  dict for {name plan} $slice_plan {
    if {![dict exists $slices $name]} {
      continue
    }
    lassign $plan orient side row
    set inst [dict get $slices $name]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      fail "$name is [$inst getOrient], expected $orient"
      incr faults
    }
    set west [expr {[$box xMax] <= $centre_x}]
    set south [expr {[$box yMax] <= $centre_y}]
    if {($side eq "west") != $west || ($row eq "south") != $south} {
      fail "$name is not in the $row-$side quarter"
      incr faults
    }
  }
  if {$faults == 0} {
    puts "ok   slices: 4, [join [lmap {name plan} $slice_plan {list $name [lindex $plan 0]}] {, }]"
  }

  # Slices side by side leave a channel; slices one above the other leave the spine.
  set names [lsort [dict keys $slices]]
  set channels {}
  foreach first $names {
    foreach second $names {
      if {[string compare $first $second] >= 0} {
        continue
      }
      set a [[dict get $slices $first] getBBox]
      set b [[dict get $slices $second] getBBox]
      set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        fail "$first and $second overlap"
      } elseif {$overlap_y > 0} {
        set width [expr {-$overlap_x / $dbu}]
        lappend channels [format "%s-%s %.3f um" $first $second $width]
        if {$width > $channel_limit} {
          fail [format "channel between %s and %s is %.3f um, limit %.0f um" $first $second $width $channel_limit]
        }
      } elseif {$overlap_x > 0} {
        set height [expr {-$overlap_y / $dbu}]
        puts [format "info spine between %s and %s: %.3f um" $first $second $height]
        if {$height <= 0} {
          fail "$first and $second leave no spine between them"
        }
      }
    }
  }
  if {[llength $channels] != 2} {
    fail "[llength $channels] channels between slices side by side, expected 2"
  }
  puts "info channels: [join $channels {, }]"
}

# PORT SIDES
# Export enters from the north, L2 from the south, APB at the south-east corner (the east quarter
# of the south edge) and the depth-return bus from west to east.
if {$level eq "peel_frc"} {
  set sides {
    export {exp0_* exp1_*} north 0.0 1.0
    L2 {l2_*} south 0.0 1.0
    APB {apb_* pclk presetn} south 0.75 1.0
    "depth in" {dep_in_*} west 0.0 1.0
    "depth out" {dep_out_*} east 0.0 1.0
  }
  foreach {label patterns side low high} $sides {
    set count 0
    set misplaced {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]] == 0} {
        continue
      }
      incr count
      set pins [$bterm getBPins]
      if {[llength $pins] == 0} {
        lappend misplaced $name
        continue
      }
      foreach pin $pins {
        set box [$pin getBBox]
        set along_x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / [$die dx]}]
        switch $side {
          north {set placed [expr {[$box yMax] == [$die yMax] && $along_x >= $low && $along_x <= $high}]}
          south {set placed [expr {[$box yMin] == [$die yMin] && $along_x >= $low && $along_x <= $high}]}
          west  {set placed [expr {[$box xMin] == [$die xMin]}]}
          east  {set placed [expr {[$box xMax] == [$die xMax]}]}
        }
        if {!$placed} {
          lappend misplaced $name
        }
      }
    }
    if {$count == 0} {
      fail "no $label port"
    } elseif {[llength $misplaced] > 0} {
      fail "[llength $misplaced] of $count $label ports are off the $side edge, such as [lindex $misplaced 0]"
    } else {
      puts "ok   $count $label ports on the $side edge"
    }
  }
}

# SUPPLY LAYERS
# Every supply net must have pins on the slice's supply layer, or wires on each of the top's.
set supply_nets [lmap net [$block getNets] {expr {[$net getSigType] in {POWER GROUND} ? $net : [continue]}}]
if {[llength $supply_nets] < 2} {
  fail "[llength $supply_nets] supply nets, expected a power and a ground net"
}
foreach net $supply_nets {
  set pin_layers {}
  set wire_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend wire_layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  set wire_layers [lsort -unique $wire_layers]
  if {$level eq "frc_slice"} {
    if {$pin_layers ne $slice_supply_layer} {
      fail "[$net getName] has pins on {$pin_layers}, expected $slice_supply_layer alone"
    } else {
      puts "ok   [$net getName]: pins on $slice_supply_layer, wires on $wire_layers"
    }
  } else {
    set absent [lmap layer $top_supply_layers {expr {$layer in $wire_layers ? [continue] : $layer}}]
    if {[llength $absent] > 0} {
      fail "[$net getName] has no wires on $absent (wires on $wire_layers)"
    } else {
      puts "ok   [$net getName]: wires on $wire_layers"
    }
  }
}

# SCAN CHAINS
# Each chain is followed from scan_in[i] through SI and QN to scan_out[i], through buffers and
# inverters. At the top a slice's chain enters the slice at its own scan_in[k].
if {$plain_flops > 0} {
  fail "$plain_flops flops or latches without scan"
}
puts "info $clock_gates clock gates, [llength $flops] scan flops"

proc next_stops {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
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
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      # Only a block's scan inputs continue a chain; the functional loads of a flop's output can
      # reach a block's data pins through the same buffers.
      if {[$master isBlock]} {
        if {[string match {scan_in*} $pin]} {
          lappend found [list block $inst $pin]
        }
        continue
      }
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
        continue
      }
      set outputs [lmap iterm_out [$inst getITerms] {expr {[$iterm_out isOutputSignal] ? $iterm_out : [continue]}}]
      set inputs [lmap iterm_in [$inst getITerms] {expr {[$iterm_in isInputSignal] ? $iterm_in : [continue]}}]
      if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
        lappend nets [[lindex $outputs 0] getNet]
      }
    }
  }
  return $found
}

set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}}]]
if {[llength $chain_ports] != $chain_count} {
  fail "[llength $chain_ports] scan_in ports, expected $chain_count chains"
}
set chained [dict create]
set lengths [dict create]
set chain_faults 0
# Only the first ten chain faults are printed, so the other results stay in view.
proc chain_fail {text} {
  if {$::chain_faults < 10} {
    fail $text
  } else {
    incr ::failures
  }
  incr ::chain_faults
}
foreach port $chain_ports {
  set index [string range $port 8 end-1]
  set net [[$block findBTerm $port] getNet]
  set length 0
  set end "nothing"
  set through ""
  while {$net ne "NULL"} {
    set stops [next_stops $net]
    set flop_stops [lsearch -all -inline -index 0 $stops flop]
    set block_stops [lsearch -all -inline -index 0 $stops block]
    set port_stops [lmap stop [lsearch -all -inline -index 0 $stops port] {
      expr {[string match scan_out* [lindex $stop 1]] ? [lindex $stop 1] : [continue]}}]
    if {[llength $flop_stops] + [llength $block_stops] > 1} {
      set end "a fork after $length flops"
      break
    }
    if {[llength $block_stops] == 1} {
      # A slice's chain: in at scan_in[k], out at scan_out[k] of the same slice.
      lassign [lindex $block_stops 0] - inst pin
      if {$through ne "" || ![regexp {^scan_in\[(\d+)\]$} $pin -> k]} {
        set end "[$inst getName]/$pin"
        break
      }
      set through "[$inst getName] chain $k"
      set out_pin [$inst findITerm "scan_out\[$k\]"]
      set net [expr {$out_pin eq "NULL" ? "NULL" : [$out_pin getNet]}]
      continue
    }
    if {[llength $flop_stops] == 0} {
      set end [expr {[llength $port_stops] == 0 ? "no scan_out port" : [join $port_stops {, }]}]
      break
    }
    set flop [lindex $flop_stops 0 1]
    if {[dict exists $chained [$flop getName]]} {
      set end "[$flop getName] again"
      break
    }
    dict set chained [$flop getName] $index
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    chain_fail "chain $index ends at $end, not at scan_out\[$index\]"
  }
  if {$level eq "peel_frc" && $index >= $chain_count - 4 * $slice_chains} {
    set slice [expr {($index - ($chain_count - 4 * $slice_chains)) / $slice_chains}]
    set k [expr {($index - ($chain_count - 4 * $slice_chains)) % $slice_chains}]
    if {$through ne "u_slice$slice chain $k" || $length != 0} {
      chain_fail "chain $index runs through {$through} and $length top flops, expected u_slice$slice chain $k alone"
    }
    continue
  }
  if {$through ne ""} {
    chain_fail "top chain $index runs through $through"
  }
  if {$length > $chain_limit} {
    chain_fail "chain $index holds $length flops, over $chain_limit"
  }
  dict set lengths $index $length
}
set unchained [expr {[llength $flops] - [dict size $chained]}]
if {$unchained != 0} {
  chain_fail "$unchained scan flops are on no chain"
}
set own [dict values $lengths]
set longest [expr {[llength $own] ? max(0, [tcl::mathfunc::max {*}$own]) : 0}]
if {$chain_faults > 10} {
  puts "FAIL scan: $chain_faults chain faults in all"
}
if {$chain_faults == 0} {
  puts "ok   scan: [llength $chain_ports] chains, [llength $own] of the level's own holding [llength $flops] flops, longest $longest"
}

# CHAIN REPORT
# Where the layout wrote one, its chain lengths must equal the traced ones.
set report [setting CHECK_CHAIN_REPORT none]
if {$report ne "none"} {
  if {![file isfile $report]} {
    error_exit "missing $report"
  }
  set chan [open $report r]
  set reported [dict create]
  set listed [dict create]
  set unread 0
  while {[gets $chan line] >= 0} {
    if {[regexp {^\s*chain\s+(\d+)\s+length\s+(\d+)\s*$} $line -> index length]} {
      dict set reported $index $length
    } elseif {[regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s*$} $line -> index position name]} {
      dict incr listed $index
    } elseif {[string trim $line] ne "" && ![string match #* [string trim $line]] &&
              ![regexp {^\s*chain\s+position\s+instance\s*$} $line]} {
      incr unread
    }
  }
  close $chan
  if {$unread > 0} {
    fail "$unread lines of $report are not chain lines"
  }
  set report_faults 0
  dict for {index length} $lengths {
    if {![dict exists $reported $index]} {
      fail "chain $index is missing from $report"
      incr report_faults
    } elseif {[dict get $reported $index] != $length} {
      fail "chain $index: $report gives [dict get $reported $index] flops, the layout $length"
      incr report_faults
    } elseif {[dict exists $listed $index] && [dict get $listed $index] != $length} {
      fail "chain $index: $report lists [dict get $listed $index] flops against its length $length"
      incr report_faults
    }
  }
  if {$report_faults == 0} {
    puts "ok   chain report $report agrees on [dict size $lengths] chains"
  }
}

if {$failures > 0} {
  puts "check_targets: $failures failures in $def"
  exit 1
}
puts "check_targets: $level targets pass on $def"
