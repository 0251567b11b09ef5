# The top's static IR drop at the bump plan, with each slice's current spread over its supply pins.
# It stands in for the sign-off IR check at the top, whose solver draws a slice's current at one
# point of each M5 pin strap (see the README). Inputs come from scripts/checks/top_ir_inputs.py.
#   CHECK_DB      the top's final database
#   CHECK_INPUTS  the folder with power.txt and sources_VDD.csv, sources_VSS.csv
#   CHECK_LIMIT   the top's share of the drop, in percent of the supply
source flow/peel_frc/setup.tcl
foreach name {CHECK_DB CHECK_INPUTS CHECK_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set inputs $::env(CHECK_INPUTS)
set limit $::env(CHECK_LIMIT)
set volts 0.7
load_stage $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# RESISTANCES
# The platform's set_layer_rc gives ohms per micron of a minimum-width wire (times 1000) and ohms
# per cut; a sheet resistance is the former times the layer's minimum width. The platform gives
# none for M8 and M9, which take M7's sheet resistance, and V8's cut stands for V9.
set sheet [dict create]
set chan [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
while {[gets $chan line] >= 0} {
  if {[regexp {^set_layer_rc -layer (M[0-9]) -resistance ([0-9.Ee+-]+)} $line -> layer kohm]} {
    set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
    dict set sheet $layer [expr {$kohm * 1000.0 * $width}]
  } elseif {[regexp {^set_layer_rc -via (V[0-9]) -resistance ([0-9.Ee+-]+)} $line -> layer kohm]} {
    dict set sheet $layer [expr {$kohm * 1000.0}]
  }
}
close $chan
foreach {layer from} {M8 M7 M9 M7 V9 V8} {
  if {![dict exists $sheet $from]} {
    puts "FAIL no resistance for $from in the platform's setRC.tcl"
    exit 1
  }
  dict set sheet $layer [dict get $sheet $from]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  if {![dict exists $sheet $layer]} {
    puts "FAIL no resistance for $layer"
    exit 1
  }
  [$tech findLayer $layer] setResistance [dict get $sheet $layer]
}
puts [format "info resistances (ohm per square or per cut): %s" [join [lmap {k v} $sheet {format "%s %.3f" $k $v}] ", "]]

# POWER
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set watts [dict create]
set chan [open $inputs/power.txt]
while {[gets $chan line] >= 0} {
  lassign [split $line "\t"] name value
  dict set watts $name $value
}
close $chan
set found 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
    dict unset watts $name
    incr found
  }
}
if {[dict size $watts] > 0} {
  puts "FAIL [dict size $watts] instances of the power list are not in the layout, [lindex [dict keys $watts] 0] first"
  exit 1
}
puts "info power set on $found instances"

# DROP
set failed 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $inputs/sources_$net.csv -voltage_file $inputs/$net.voltage.csv
  set chan [open $inputs/$net.voltage.csv]
  gets $chan header
  set worst 0.0
  set where ""
  set count 0
  while {[gets $chan line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      puts "FAIL unparsed line in $inputs/$net.voltage.csv: $line"
      exit 1
    }
    lassign $fields inst terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y)"
    }
    incr count
  }
  close $chan
  if {$count == 0} {
    puts "FAIL no pin voltages for $net"
    exit 1
  }
  set pct [expr {100.0 * $worst / $volts}]
  if {$pct <= $limit} {
    puts [format "ok   drop/%s %.3f%% (%.2f mV) at %s, at most %s%%, over %d pins" $net $pct [expr {$worst * 1000}] $where $limit $count]
  } else {
    puts [format "FAIL drop/%s %.3f%% (%.2f mV) at %s, more than %s%%" $net $pct [expr {$worst * 1000}] $where $limit]
    set failed 1
  }
}
if {$failed} {
  puts "top_ir: FAIL"
  exit 1
}
puts "top_ir: pass on $::env(CHECK_DB)"
