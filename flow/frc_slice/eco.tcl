set corners {SS FF}
set ::clock_tree_built 1
source flow/frc_slice/setup.tcl
set stage_in $build/7_route.odb
source flow/common/load_stage.tcl
set reports $build/reports
file mkdir $reports $build/eco
set block [ord::get_db_block]

# Both corners get the extracted wires; ASAP7 has one set of extraction rules.
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::view/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc report_eco {stage} {
  set file $::reports/8_eco_$stage.rpt
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set fanouts [sta::max_fanout_violation_count]
  set chan [open $file w]
  puts $chan [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance and %d fanout misses" \
    $stage $setup $hold $slews $caps $fanouts]
  close $chan
  report_tns -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  puts [exec head -1 $file]
  return [list $setup $hold [expr {$slews + $caps + $fanouts}]]
}

proc write_outputs {} {
  write_db $::build/8_eco.odb
  write_def $::build/8_eco.def
}

# TIMING ON EXTRACTED WIRES
# Only what fails is repaired, and the hold margin is the route stage's. Slews are judged with 10% of
# the library's 320 ps limit in hand, for the difference between this extraction and sign-off's.
set hold_margin 6
set library_slew_limit 320
read_extracted $build/eco/7_route.spef
report_eco before
set_max_transition [expr {0.9 * $library_slew_limit}] [current_design]
lassign [report_eco before_margin] setup hold limits
set repairs {}
if {$limits > 0} {
  lappend repairs limits
}
if {$setup < 0} {
  lappend repairs setup
}
if {$hold < $hold_margin} {
  lappend repairs hold
}
if {[llength $repairs] == 0} {
  puts "eco: nothing fails, the routed database passes on unchanged"
  write_outputs
  exit
}
puts "eco: repairs $repairs"

# LIMITS
# The drivers of nets that break a limit are sized up within their family and threshold, a step a
# round, and timed again on the same extracted wires. repair_design had buffered such long nets
# with delay cells on estimated wires, which were slower still once routed. The dont-use list is
# not applied here: it bars the scan flops only so that nothing adds new ones, and a size step keeps
# the cell's function and its place in the chain.
proc limit_violators {} {
  set file $::build/eco/limits.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set chan [open $file]
  set pins {}
  foreach line [split [read $chan] \n] {
    if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $chan
  lsort -unique $pins
}

proc drive_of {token} {
  set value [string trimright $token f]
  if {[string index $value 0] eq "p"} {
    return "0.[string range $value 1 end]"
  }
  return $value
}

proc stronger_master {master_name} {
  set form {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_([A-Z]+)$}
  if {![regexp $form $master_name -> family token vt]} {
    return ""
  }
  set best ""
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp $form $name -> other_family other_token other_vt]} {
        continue
      }
      if {$other_family ne $family || $other_vt ne $vt} {
        continue
      }
      set drive [drive_of $other_token]
      if {$drive > [drive_of $token] && $drive < $best_drive} {
        set best $name
        set best_drive $drive
      }
    }
  }
  return $best
}

proc size_up_drivers {} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach pin [limit_violators] {
    set slash [string last / $pin]
    set inst_name [string map {[ {\[} ] {\]}} [string range $pin 0 [expr {$slash - 1}]]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set sized 0
  dict for {name inst} $drivers {
    set from [[$inst getMaster] getName]
    set to [stronger_master $from]
    if {$to eq ""} {
      puts "eco: $name ($from) has no stronger size"
      continue
    }
    puts "eco: $name $from -> $to"
    $inst swapMaster [[ord::get_db] findMaster $to]
    incr sized
  }
  return $sized
}

# CELLS AND NETS BEFORE
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# REPAIR
if {"limits" in $repairs} {
  for {set round 0} {$round < 4 && [size_up_drivers] > 0} {incr round} {}
}
if {"setup" in $repairs} {
  repair_timing -setup
}
if {"hold" in $repairs} {
  repair_timing -hold -hold_margin $hold_margin
}

# LEGALISE
# Only new and resized cells may move, so the wires of every other cell stay valid.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
if {[llength $changed] == 0} {
  puts "eco: no cell could be changed, the routed database passes on with its fillers again"
  filler_placement $fillers
  global_connect
  write_outputs
  exit
}

# NETS TO ROUTE AGAIN
# A net is routed again when one of its cells is new, resized or moved, or its pins changed.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $cells_before $name] || [dict get $cells_before $name] ne \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
  if {$moved} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells new or resized, [dict size $touched] nets to route again"

# ROUTE
# As in the route stage, up to two more detailed routing calls from the same wires while the
# router's marker file lists violations.
proc route_violations {file} {
  if {![file exists $file]} {
    error "eco: the router wrote no marker file $file"
  }
  set chan [open $file]
  set count [regexp -all -line {^violation type:} [read $chan]]
  close $chan
  return $count
}
global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt -allow_congestion
set drc_report $reports/8_eco_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $drc_report
for {set call 2} {$call <= 3 && [set left [route_violations $drc_report]] > 0} {incr call} {
  puts "eco: $left violations left, detailed routing call $call from the same wires"
  detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $drc_report
}
if {[route_violations $drc_report] > 0} {
  puts "eco: [route_violations $drc_report] violations left after three calls"
}
filler_placement $fillers
global_connect
check_placement

# The database is written before the extraction, which drops the router's patches.
write_outputs
# The limit of 288 ps stays set here and binds output pins too, which Liberty leaves free; the final
# stage reports the library's limits alone.
read_extracted $build/eco/8_eco.spef
report_eco after_margin
