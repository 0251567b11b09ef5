# Usage: CHECK_DESIGN=frc_slice CHECK_DB=build/frc_slice/5_place.odb, run by the layout recipe.
# A name in the constraints that matches nothing is only a warning when it is read, so the make
# rule searches this run's log for it.
set design $::env(CHECK_DESIGN)
source flow/$design/setup.tcl
source flow/common/read_view.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(FLOW_SDC_DIR)/$design.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set failures 0

# ENDPOINTS
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  puts "FAIL constraints: unconstrained endpoints, unclocked registers or loops (listed above)"
  incr failures
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getType]}] BLOCK]
foreach entry $macros {
  set inst [lindex $entry 0]
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts "FAIL macro $name: not placed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name: outside the core"
    incr failures
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "FAIL macro $name: off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_inst [lindex $other 0]
    if {[$other_inst getName] <= $name} {
      continue
    }
    set other_box [$other_inst getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL macro $name overlaps [$other_inst getName]"
      incr failures
    }
  }
}
puts "check_stage: [llength $macros] macros checked"

# PLACEMENT
check_placement -verbose

# SUPPLIES
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    puts "FAIL supply $net: not one connected piece"
    incr failures
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  puts "FAIL supply: $unconnected supply pins on no net"
  incr failures
}

if {$failures > 0} {
  puts "check_stage: $failures failures on $::env(CHECK_DB)"
  exit 1
}
puts "check_stage: $::env(CHECK_DB) passes"
