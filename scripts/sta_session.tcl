proc fail {message} {
  puts "handoff_timing: FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# SETTINGS
set started [clock seconds]
set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set netlist [setting HANDOFF_NETLIST]
set spef [setting HANDOFF_SPEF]
set report [setting HANDOFF_REPORT]
set view [setting HANDOFF_VIEW build/view]
set sdc [setting HANDOFF_SDC constraints/$level.sdc]
set paths [setting HANDOFF_PATHS 5]
set block_libs {}
set block_lefs {}
if {[info exists ::env(HANDOFF_BLOCK_LIBS)]} {
  set block_libs $::env(HANDOFF_BLOCK_LIBS)
}
if {[info exists ::env(HANDOFF_BLOCK_LEFS)]} {
  set block_lefs $::env(HANDOFF_BLOCK_LEFS)
}
if {$level ni {frc_slice peel_frc}} {
  fail "unknown level $level"
}
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}

# INPUTS
set library_list $view/libs_$corner.txt
foreach path [concat $library_list $netlist $spef $sdc $block_libs $block_lefs] {
  if {![file readable $path]} {
    fail "missing input $path"
  }
}
set chan [open $spef]
set head [read $chan 2000]
close $chan
if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> found] || $found ne $level} {
  fail "$spef is not a SPEF of $level"
}

# LIBRARIES
# The top reads each slice through the slice's own abstract and timing view of this corner, as the
# chip will.
read_lef $view/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $view/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef [concat [lsort [glob $view/lef/fakeram*.lef]] $block_lefs] {
  read_lef $lef
}
set chan [open $library_list]
set libraries [split [string trim [read $chan]] \n]
close $chan
foreach library [concat $libraries $block_libs] {
  if {![file readable $library]} {
    fail "missing library $library"
  }
  read_liberty $library
}

# NETLIST
read_verilog $netlist
if {[catch {with_output_to_variable link_log [list link_design $level]} message]} {
  fail "the link of $netlist stops: $message"
}
set boxes [lsearch -all -inline -regexp [split $link_log \n] {black box|neither a module nor a library cell|not found}]
if {[llength $boxes] > 0 || [get_cells -quiet *] eq ""} {
  fail "the link of $netlist is incomplete: [join [lmap line [lrange $boxes 0 4] {string trim $line}] {; }]"
}
# A cell with a LEF but no Liberty view would link and leave its paths untimed.
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
set untimed [lmap name [dict keys $masters] {expr {[get_lib_cells -quiet */$name] eq "" ? $name : [continue]}}]
if {[llength $untimed] > 0} {
  fail "no timing view of [join $untimed {, }]"
}

# PARASITICS
# A driver without parasitics passes only when its net has no load, such as an unused output.
read_spef $spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no count"
}
if {$partial > 0} {
  fail "$partial drivers have parasitics on only part of their net in $spef"
}
set loaded {}
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $object]
  set loads 0
  if {$net ne ""} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$loads > 0} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
if {[llength $loaded] > 0} {
  fail "[llength $loaded] drivers with loads have no parasitics in $spef: [lrange $loaded 0 9]"
}

# CONSTRAINTS
# Read after the parasitics, so that the port budgets count from this corner's mean clock arrival.
# A name that matches nothing is only a warning, so the warnings are read.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {with_output_to_variable sdc_log [list read_sdc $sdc]} message]} {
  fail "$sdc stops: $message"
}
set unmatched [lsearch -all -inline -regexp [split $sdc_log \n] {not found|does nothing|matches nothing}]
if {[llength $unmatched] > 0} {
  fail "a constraint in $sdc matches nothing: [join [lmap line $unmatched {string trim $line}] {; }]"
}
set_propagated_clock [all_clocks]
if {[info exists ::env(HANDOFF_WRITE_SDC)] && $::env(HANDOFF_WRITE_SDC) ne ""} {
  write_sdc -no_timestamp -digits 3 $::env(HANDOFF_WRITE_SDC)
}

# The output loads that the SDC sets are timed right only once the parasitics are read again.
read_spef $spef

