proc fail {message} {
  puts "clock_report: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SETTINGS
set level [setting TIMING_LEVEL frc_slice]
set corner [setting TIMING_CORNER SS]
set mode [setting TIMING_MODE func]
set view [setting TIMING_VIEW build/view]
set dev [setting TIMING_DEV 0]
set dev_dir [setting TIMING_DEV_DIR build/timing/dev]
if {$level ni {frc_slice peel_frc}} {
  fail "unknown level $level"
}
if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}
if {$dev} {
  set top_netlist [setting TIMING_TOP_NETLIST $dev_dir/peel_frc.v]
  set top_spef [setting TIMING_TOP_SPEF $dev_dir/peel_frc_$corner.spef]
  set slice_netlist [setting TIMING_SLICE_NETLIST $dev_dir/frc_slice.v]
  set slice_spef [setting TIMING_SLICE_SPEF $dev_dir/frc_slice_$corner.spef]
  set banner "DEVELOPMENT RUN: development inputs, the top's parasitics may be estimates; no sign-off figure"
  puts "clock_report: $banner"
} else {
  set top_netlist [setting TIMING_TOP_NETLIST build/peel_frc_pd/final.v]
  set top_spef [setting TIMING_TOP_SPEF build/peel_frc_pd/spef/peel_frc_$corner.spef]
  set slice_netlist [setting TIMING_SLICE_NETLIST build/frc_slice/final.v]
  set slice_spef [setting TIMING_SLICE_SPEF build/frc_slice/spef/frc_slice_$corner.spef]
  set banner ""
}
set sdc [setting TIMING_SDC constraints/$level.sdc]
set report [setting TIMING_REPORT build/timing/clock_${level}_$corner.rpt]
set library_list $view/libs_$corner.txt

# Bounds in ps; an empty one only reports. The specification sets no number for any of them.
set bounds [dict create \
  skew [setting TIMING_SKEW_BOUND ""] \
  port [setting TIMING_PORT_BOUND ""] \
  balance [setting TIMING_BALANCE_BOUND ""] \
  launch [setting TIMING_LAUNCH_BOUND ""]]

# INPUTS
set input_files [list library_list $library_list slice_netlist $slice_netlist slice_spef $slice_spef sdc $sdc]
if {$level eq "peel_frc"} {
  lappend input_files top_netlist $top_netlist top_spef $top_spef
}
foreach {name path} $input_files {
  if {![file readable $path]} {
    fail "missing input $name: $path"
  }
}

set spef_designs [list $slice_spef frc_slice]
if {$level eq "peel_frc"} {
  lappend spef_designs $top_spef peel_frc
}
foreach {path design} $spef_designs {
  set chan [open $path]
  set head [read $chan 2000]
  close $chan
  if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> found]} {
    fail "$path has no *DESIGN line"
  }
  if {$found ne $design} {
    fail "$path is a SPEF of $found, not of $design"
  }
}

# LIBRARIES
set chan [open $library_list]
set libraries [split [string trim [read $chan]] \n]
close $chan
foreach library $libraries {
  if {![file readable $library]} {
    fail "missing library $library"
  }
  read_liberty $library
}

# NETLISTS
if {$level eq "peel_frc"} {
  read_verilog $top_netlist
}
read_verilog $slice_netlist
with_output_to_variable link_log {set linked [link_design -no_black_boxes $level]}
puts $link_log
if {!$linked} {
  set boxes [lsearch -all -inline -regexp [split $link_log \n] {neither a module nor a library cell}]
  fail "the link has black boxes: [join [lmap line $boxes {string trim $line}] {; }]"
}
set slices {}
if {$level eq "peel_frc"} {
  set slices {u_slice0 u_slice1 u_slice2 u_slice3}
}
foreach slice $slices {
  if {[llength [get_cells -quiet $slice/*]] == 0} {
    fail "$slice has no cells: the slice netlist did not link into it"
  }
}

# PARASITICS
proc unannotated {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    fail "report_parasitic_annotation gave no count:\n$text"
  }
  return $count
}

if {$level eq "peel_frc"} {
  set spef_reads [list {} $top_spef]
  foreach slice $slices {
    lappend spef_reads $slice $slice_spef
  }
} else {
  set spef_reads [list {} $slice_spef]
}
set before [unannotated]
foreach {path spef} $spef_reads {
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  set after [unannotated]
  if {$after >= $before} {
    fail "$spef annotates no driver [expr {$path eq "" ? "at the top" : "under $path"}]"
  }
  set before $after
}

# A driver without parasitics passes only when its net has no load.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
regexp {Found (\d+) partially unannotated drivers} $text -> partial
set loaded {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
set faults {}
if {[llength $loaded] > 0} {
  lappend faults "[llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 19]"
}
if {$partial > 0} {
  lappend faults "$partial drivers have parasitics on only part of their net"
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {with_output_to_variable sdc_log {read_sdc $sdc}} message]} {
  fail "$sdc stops: $message"
}
puts $sdc_log
set_propagated_clock [all_clocks]
foreach {path spef} $spef_reads {
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# ARRIVALS
# The arrival of the rising source edge at a pin, midway between its early and late arrival, so
# the derates do not count as skew.
proc arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc statistics {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

# The part of the design that an instance belongs to: the level's own logic, or the slice that holds it.
proc part {name} {
  if {[regexp {^(u_slice[0-3])/} $name -> slice]} {
    return $slice
  }
  return $::level
}

# PORT REGISTERS
# Registers that take an input port or drive an output port without another register between.
set port_pins {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_sequential] || [get_property $cell is_memory]} {
    dict set port_pins [get_full_name $cell] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin is_port]} {
    continue
  }
  dict set port_pins [get_full_name [get_cells -of_objects $pin]] 1
}

# MEASUREMENT
# arrivals(CLOCK,GROUP): registers, macros and clock gates by part, all registers, port registers.
# Without LEF a memory is known by its Liberty view, not as a macro.
set clocks {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  lappend clocks $name
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set time [arrival $pin $name]
    if {$time eq ""} {
      lappend missing($name) [get_full_name $pin]
      continue
    }
    set where [part $cell_name]
    if {[get_property $cell is_memory]} {
      lappend "arrivals($name,$where macros)" $time
    } else {
      lappend "arrivals($name,$where registers)" $time
      lappend "arrivals($name,all registers)" $time
      if {[dict exists $port_pins $cell_name]} {
        lappend "arrivals($name,port registers)" $time
      }
    }
  }
  foreach cell [get_cells -hierarchical * -filter "is_clock_gate == true"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        set time [arrival $pin $name]
        if {$time ne ""} {
          lappend "arrivals($name,[part [get_full_name $cell]] clock gates)" $time
        }
      }
    }
  }
}

# SLICE CLOCK INPUTS
# The slice's clock port is a module pin in the flat design, so the arrival is read at the cells
# inside the slice that its net reaches first.
set slice_inputs {}
foreach slice $slices {
  set times {}
  foreach pin [get_pins -quiet -of_objects [get_nets $slice/clk] -filter "direction == input"] {
    set time [arrival $pin core_clk]
    if {$time ne ""} {
      lappend times $time
    }
  }
  dict set slice_inputs $slice $times
}

# TOP LAUNCHERS INTO EACH SLICE
# The slice's hold budgets assume that the top registers feeding it are clocked no earlier than a
# few picoseconds before the slice's mean register arrival.
set launchers {}
foreach slice $slices {
  set slice_ports [lmap pin [get_pins $slice/* -filter "direction == input"] {get_full_name $pin}]
  set slice_ports [lsearch -all -inline -not -regexp $slice_ports {/(clk|scan_en|test_mode)$}]
  set times {}
  foreach pin [get_fanin -to [get_pins $slice_ports] -startpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set time [arrival $pin core_clk]
    if {$time ne ""} {
      lappend times $time
    }
  }
  dict set launchers $slice $times
}

# REPORT
file mkdir [file dirname $report]
set out [open $report w]
if {$banner ne ""} {
  puts $out "$banner\n"
}
puts $out "Clock arrivals of $level, mode $mode, corner $corner, propagated clocks (ps, midway between early and late)"
foreach {name path} $input_files {
  puts $out [format "  %-18s %s" $name $path]
}
puts $out ""
set rule [string repeat - 92]
puts $out [format "%-10s %-24s %7s %10s %10s %10s %10s" clock group pins min mean max spread]
puts $out $rule
set checks {}
foreach clock $clocks {
  foreach key [lsort [array names arrivals $clock,*]] {
    set group [string range $key [string length $clock,] end]
    set row [statistics $arrivals($key)]
    puts $out [format "%-10s %-24s %7d %10.1f %10.1f %10.1f %10.1f" $clock $group {*}$row]
    if {$group eq "all registers"} {
      lappend checks [list skew "$clock register spread" [lindex $row 4]]
    }
    if {$group eq "port registers"} {
      lappend checks [list port "$clock port register spread" [lindex $row 4]]
    }
  }
}
puts $out $rule
foreach clock [lsort [array names missing]] {
  puts $out "$clock: [llength $missing($clock)] clock pins with no rising arrival of $clock, left out: [lrange $missing($clock) 0 4]"
}

if {$level eq "peel_frc"} {
  set top_mean [lindex [statistics [set "arrivals(core_clk,peel_frc registers)"]] 2]
  puts $out "\nBalance of the top's tree against the slices (core_clk)"
  puts $out [format "%-10s %12s %12s %12s %12s %14s %16s" slice "clock input" "insertion" "mean" "mean - top" "first launch" "mean - launch"]
  puts $out $rule
  foreach slice $slices {
    set input [statistics [dict get $slice_inputs $slice]]
    set inside [statistics [set "arrivals(core_clk,$slice registers)"]]
    set launch [statistics [dict get $launchers $slice]]
    if {$input eq "" || $launch eq ""} {
      fail "$slice: no core_clk arrival at its clock input or at the top registers that feed it"
    }
    set input_time [lindex $input 1]
    set mean [lindex $inside 2]
    set offset [expr {$mean - $top_mean}]
    set lead [expr {$mean - [lindex $launch 1]}]
    puts $out [format "%-10s %12.1f %12.1f %12.1f %12.1f %14.1f %16.1f" $slice $input_time \
      [expr {$mean - $input_time}] $mean $offset [lindex $launch 1] $lead]
    lappend checks [list balance "$slice mean against the top's mean" [expr {abs($offset)}]]
    lappend checks [list launch "$slice mean after its earliest top launcher" $lead]
  }
  puts $out $rule
  puts $out "clock input: arrival at the first cells inside the slice on its clk net"
  puts $out "insertion: the slice's own tree, mean register arrival less its clock input"
  puts $out "first launch: earliest top register that feeds the slice's inputs (clock, enables and resets excluded)"
}

foreach side {setup hold} {
  with_output_to_variable text {report_clock_skew -$side -digits 1}
  puts $out "\nCLOCK SKEW, $side, as the timer reports it (related registers, uncertainty and CRPR included)\n$text"
}
with_output_to_variable text {report_clock_latency -digits 1}
puts $out "\nCLOCK LATENCY, as the timer reports it (derates included)\n$text"

# BOUNDS
set checked 0
puts $out "\nBOUNDS"
foreach check $checks {
  lassign $check kind label value
  set bound [dict get $bounds $kind]
  if {$bound eq ""} {
    puts $out [format "  %-48s %8.1f  no bound given, reported only" $label $value]
  } elseif {$value > $bound} {
    puts $out [format "  %-48s %8.1f  over %s" $label $value $bound]
    lappend faults "$label [format %.1f $value] ps over $bound ps"
    incr checked
  } else {
    puts $out [format "  %-48s %8.1f  within %s" $label $value $bound]
    incr checked
  }
}
if {$banner ne ""} {
  puts $out "\n$banner"
}
close $out
puts "clock_report: report $report"

# VERDICT
dict for {kind bound} $bounds {
  if {$bound eq ""} {
    puts "clock_report: no $kind bound given, reported only"
  }
}
foreach fault $faults {
  puts "clock_report: [expr {$dev ? "DEVELOPMENT RUN, would fail:" : "FAIL"}] $fault"
}
if {$dev} {
  puts "clock_report: $banner"
  exit [expr {[llength $faults] > 0}]
}
if {[llength $faults] > 0} {
  exit 1
}
if {$checked == 0} {
  puts "clock_report: REPORT ONLY $level corner $corner, no bound was checked"
} else {
  puts "clock_report: PASS $level corner $corner, $checked bounds met"
}
