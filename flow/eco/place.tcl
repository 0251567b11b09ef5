set corners SS
set ::clock_tree_built 1
source flow/peel_frc/setup.tcl
source flow/eco/common.tcl
set start [eco_env ECO_START build/peel_frc_pd/final.odb]
set patch [eco_env ECO_PATCH $build/patch/patch.txt]
load_stage $start
set reports $build/reports
set block [ord::get_db_block]

# START RECORD
write_start_record $build/start_cells.txt

# PATCH
# Lines are applied by kind, nets and cells first, so that the order within the file does not matter.
set chan [open $patch]
set lines [split [read $chan] \n]
close $chan
set commands [dict create net {} inst {} disconnect {} connect {} remove {}]
set arity [dict create net 2 inst 3 disconnect 3 connect 4 remove 2]
set number 0
foreach line $lines {
  incr number
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} {
    continue
  }
  set kind [lindex $words 0]
  if {![dict exists $arity $kind] || [llength $words] != [dict get $arity $kind]} {
    error "eco_place: $patch line $number: cannot read '$line'"
  }
  dict lappend commands $kind [list $number {*}[lrange $words 1 end]]
}

set changes [dict create cell {} pin {} net {} removed {}]
set new_cells [dict create]
set freed {}

foreach command [dict get $commands net] {
  lassign $command number name
  if {[find_net $name] ne "NULL"} {
    error "eco_place: patch line $number: net $name exists"
  }
  odb::dbNet_create $block $name
  dict lappend changes net [list $name]
}

# No new flop or clock sink is expected, so a sequential master stops the stage.
foreach command [dict get $commands inst] {
  lassign $command number name master_name
  if {[find_inst $name] ne "NULL"} {
    error "eco_place: patch line $number: instance $name exists"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_place: patch line $number: no cell $master_name"
  }
  if {[$master isSequential] || ![string match CORE* [$master getType]]} {
    error "eco_place: patch line $number: $master_name is sequential or not a core cell"
  }
  odb::dbInst_create $block $master $name
  dict set new_cells $name 1
  dict lappend changes cell [list $name]
}

foreach command [dict get $commands disconnect] {
  lassign $command number name pin
  set inst [find_inst $name]
  if {$inst eq "NULL" || [dict exists $new_cells $name]} {
    error "eco_place: patch line $number: no start instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_place: patch line $number: $name/$pin is no connected pin"
  }
  dict lappend changes net [list [[$iterm getNet] getName]]
  dict lappend changes pin [list [$inst getName] $pin]
  $iterm disconnect
}

foreach command [dict get $commands connect] {
  lassign $command number name pin net_name
  set inst [find_inst $name]
  set net [find_net $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco_place: patch line $number: no instance $name or no net $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
    error "eco_place: patch line $number: $name/$pin is no free pin"
  }
  $iterm connect $net
  dict lappend changes net [list [$net getName]]
}

# Dead gates: every output must be left without loads by the lines above.
foreach command [dict get $commands remove] {
  lassign $command number name
  set inst [find_inst $name]
  if {$inst eq "NULL" || [dict exists $new_cells $name]} {
    error "eco_place: patch line $number: no start instance $name"
  }
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [$master getName] in $eco_fillers} {
    error "eco_place: patch line $number: $name ([$master getName]) is no gate"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      error "eco_place: patch line $number: $name still drives [$net getName]"
    }
    dict lappend changes net [list [$net getName]]
  }
  set box [$inst getBBox]
  lappend freed [list [$box yMin] [$box xMin] [$box xMax]]
  dict lappend changes removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
}

# NETLIST CHECK
# Every net that the patch touched keeps one driver for its loads, and every new cell has its inputs.
foreach item [lsort -unique [dict get $changes net]] {
  set net [find_net [lindex $item 0]]
  set drivers [llength [lsearch -all -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT]]
  set loads [llength [$net getBTerms]]
  incr loads -$drivers
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
    error "eco_place: net [$net getName] has $drivers drivers for $loads loads"
  }
}
foreach name [dict keys $new_cells] {
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      error "eco_place: input [[$iterm getMTerm] getName] of $name is not connected"
    }
  }
}
set counts [lmap kind {net inst disconnect connect remove} {list $kind [llength [dict get $commands $kind]]}]
puts "eco_place: patch applied, [join $counts {, }]"

# PLACEMENT
build_room_index
foreach span $freed {
  add_free_span {*}$span
}
set taken [place_new_cells [dict keys $new_cells] ECO_PLACE_FILLER_ $reports/eco_place_cells.rpt]
check_placement -verbose

write_changes $build/eco_place_changes.txt $changes
write_frozen_except $build/start_cells.txt [dict get $changes removed] $build/frozen_except.txt
write_db $build/eco_place.odb
