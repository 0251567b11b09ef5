proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SETTINGS
set corner [setting TIMING_CORNER SS]
set mode [setting TIMING_MODE func]
set view [setting TIMING_VIEW build/view]
set paths [setting TIMING_PATHS 3]
set dev [setting TIMING_DEV 0]
set dev_dir [setting TIMING_DEV_DIR build/timing/dev]
if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}

# DEVELOPMENT INPUTS
# Only with TIMING_DEV set: writes a level's netlist and parasitics from one of its databases. A
# routed slice is extracted; a top that is only placed gets wire estimates from its placement.
if {$dev && [setting TIMING_DEV_PREPARE ""] ne ""} {
  set level $::env(TIMING_DEV_PREPARE)
  set ::env(FLOW_BUILD) $dev_dir
  set corners SS
  # Clock nets get parasitics only when the clocks are propagated.
  set ::clock_tree_built 1
  source flow/$level/setup.tcl
  if {$level eq "peel_frc"} {
    load_stage $::env(TIMING_DEV_DB)
  } else {
    set stage_in $::env(TIMING_DEV_DB)
    source flow/common/load_stage.tcl
  }
  set_propagated_clock [all_clocks]
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $dev_dir/$level.v
  if {$level eq "peel_frc"} {
    estimate_parasitics -placement -spef_file $dev_dir/${level}_SS.spef
  } else {
    extract_parasitics -ext_model_file $view/rcx_patterns.rules
    write_spef $dev_dir/${level}_SS.spef
  }
  # The kit has one set of extraction rules, so every corner gets the same file.
  file copy -force $dev_dir/${level}_SS.spef $dev_dir/${level}_FF.spef
  puts "flat_timing: development inputs of $level written to $dev_dir from $::env(TIMING_DEV_DB)"
  exit 0
}

if {$dev} {
  set top_netlist [setting TIMING_TOP_NETLIST $dev_dir/peel_frc.v]
  set top_spef [setting TIMING_TOP_SPEF $dev_dir/peel_frc_$corner.spef]
  set slice_netlist [setting TIMING_SLICE_NETLIST $dev_dir/frc_slice.v]
  set slice_spef [setting TIMING_SLICE_SPEF $dev_dir/frc_slice_$corner.spef]
  set banner "DEVELOPMENT RUN: development inputs, the top's parasitics may be estimates; no sign-off figure"
  puts "flat_timing: $banner"
} else {
  set top_netlist [setting TIMING_TOP_NETLIST build/peel_frc_pd/final.v]
  set top_spef [setting TIMING_TOP_SPEF build/peel_frc_pd/spef/peel_frc_$corner.spef]
  set slice_netlist [setting TIMING_SLICE_NETLIST build/frc_slice/final.v]
  set slice_spef [setting TIMING_SLICE_SPEF build/frc_slice/spef/frc_slice_$corner.spef]
  set banner ""
}
set sdc [setting TIMING_SDC constraints/peel_frc.sdc]
set report [setting TIMING_REPORT build/timing/flat_${mode}_$corner.rpt]
set library_list $view/libs_$corner.txt

# INPUTS
foreach {name path} [list library_list $library_list top_netlist $top_netlist top_spef $top_spef \
                         slice_netlist $slice_netlist slice_spef $slice_spef sdc $sdc] {
  if {![file readable $path]} {
    fail "missing input $name: $path"
  }
}
foreach {path design} [list $top_spef peel_frc $slice_spef frc_slice] {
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
# No LEF is read, so a cell that is in no Liberty file and no netlist stays a black box.
read_verilog $top_netlist
read_verilog $slice_netlist
with_output_to_variable link_log {set linked [link_design -no_black_boxes peel_frc]}
puts $link_log
if {!$linked} {
  set boxes [lsearch -all -inline -regexp [split $link_log \n] {neither a module nor a library cell}]
  fail "the link has black boxes: [join [lmap line $boxes {string trim $line}] {; }]"
}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach slice $slices {
  if {[get_cells -quiet $slice] eq ""} {
    fail "$top_netlist has no instance $slice"
  }
  set cell_count($slice) [llength [get_cells -quiet $slice/*]]
  if {$cell_count($slice) == 0} {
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

set before [unannotated]
set spef_reads [list {} $top_spef]
foreach slice $slices {
  lappend spef_reads $slice $slice_spef
}
set annotation {}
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
  lappend annotation [list [expr {$path eq "" ? "peel_frc" : $path}] [expr {$before - $after}]]
  set before $after
}

# A driver without parasitics passes only when its net has no load, like an unused half-adder output
# or a scan input that the chain does not use.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
regexp {Found (\d+) partially unannotated drivers} $text -> partial
set loaded {}
set unloaded 0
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
set annotation_faults {}
if {[llength $loaded] > 0} {
  lappend annotation_faults "[llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 19]"
}
if {$partial > 0} {
  lappend annotation_faults "$partial drivers have parasitics on only part of their net"
}

# CONSTRAINTS
# The SDC picks the mode from SIGNOFF_MODE and counts port budgets from the mean register arrival
# once the tree is built. A name that matches nothing is only a warning, so the warnings are read.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# Sign-off times the top with the slices as library views, so its port budgets count from the mean
# arrival at the top's own registers. Flat, the SDC would also count the slices' registers and pick
# a reference register inside a slice, some tens of picoseconds off. The slices' registers and the
# memories are hidden from all_registers while the SDC is read, to keep sign-off's reference.
rename all_registers all_registers_flat
proc all_registers {args} {
  set kept {}
  foreach object [all_registers_flat {*}$args] {
    set cell [expr {[string match "*_Pin" $object] ? [get_cells -of_objects $object] : $object}]
    if {![string match "u_slice*" [get_full_name $cell]] && ![get_property $cell is_memory]} {
      lappend kept $object
    }
  }
  return $kept
}
set sdc_status [catch {with_output_to_variable sdc_log {read_sdc $sdc}} message]
rename all_registers ""
rename all_registers_flat all_registers
if {$sdc_status} {
  fail "$sdc stops: $message"
}
puts $sdc_log
set unmatched [lsearch -all -inline -regexp [split $sdc_log \n] {not found|does nothing|matches nothing}]
if {[llength $unmatched] > 0} {
  fail "a constraint in $sdc matches nothing: [join [lmap line $unmatched {string trim $line}] {; }]"
}
set_propagated_clock [all_clocks]

# Loads set by the SDC after the parasitics are timed right only once the parasitics are read again.
foreach {path spef} $spef_reads {
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# PATH GROUPS
set slice_cells [get_cells {u_slice*/*}]
set top_cells [get_cells * -filter "ref_name != frc_slice"]
group_path -name into_slices -from [concat $top_cells [all_inputs]] -to $slice_cells
group_path -name out_of_slices -from $slice_cells -to [concat $top_cells [all_outputs]]
group_path -name inside_slices -from $slice_cells -to $slice_cells

# SLACK
# {group {worst failing tns}} for one side, from the endpoint listing.
proc group_slacks {side} {
  set groups {}
  with_output_to_variable text {report_checks -path_delay $side -format end -group_path_count 1 -endpoint_path_count 1}
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^\S+_delay/\S+ group (.+)$} $line -> group]} {
      dict set groups $group [list {} 0 0.0]
    } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      dict set groups $group [list $slack 0 0.0]
      set group ""
    }
  }
  with_output_to_variable text {report_checks -path_delay $side -format end -slack_max 0 \
    -group_path_count 10000000 -endpoint_path_count 1}
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^\S+_delay/\S+ group (.+)$} $line -> group]} {
      continue
    }
    if {$group ne "" && [regexp {(-?[0-9.]+) \(VIOLATED\)\s*$} $line -> slack] && $slack < 0} {
      lassign [dict get $groups $group] worst count total
      dict set groups $group [list $worst [incr count] [expr {$total + $slack}]]
    }
  }
  return $groups
}

set setup [group_slacks max]
set hold [group_slacks min]
set group_names {into_slices out_of_slices inside_slices}
foreach group [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
  if {$group ni $group_names} {
    lappend group_names $group
  }
}

# REPORT
file mkdir [file dirname $report]
set out [open $report w]
if {$banner ne ""} {
  puts $out "$banner\n"
}
puts $out "Flat timing of peel_frc, mode $mode, corner $corner, propagated clocks (times in ps)"
foreach {name path} [list "top netlist" $top_netlist "top parasitics" $top_spef "slice netlist" $slice_netlist \
                         "slice parasitics" $slice_spef constraints $sdc] {
  puts $out [format "  %-18s %s" $name $path]
}
puts $out ""
puts $out "Cells: [llength $top_cells] in the top, [join [lmap slice $slices {format "%d in %s" $cell_count($slice) $slice}] {, }]"
puts $out "Drivers annotated: [join [lmap item $annotation {format "%s %d" {*}$item}] {, }]; $unloaded without load and without parasitics"
puts $out ""
set rule [string repeat - 100]
puts $out [format "%-24s %12s %12s %9s %12s %12s %9s" group "setup worst" "setup TNS" failing "hold worst" "hold TNS" failing]
puts $out $rule
set failures {}
foreach group $group_names {
  set row [format "%-24s" $group]
  foreach side {setup hold} {
    set groups [set $side]
    if {![dict exists $groups $group] || [lindex [dict get $groups $group] 0] eq ""} {
      append row [format " %12s %12s %9s" - - -]
      continue
    }
    lassign [dict get $groups $group] worst count total
    append row [format " %12.2f %12.2f %9d" $worst $total $count]
    if {$worst < 0} {
      lappend failures "$side slack [format %.2f $worst] ps in $group ($count endpoints)"
    }
  }
  puts $out $row
}
puts $out $rule
with_output_to_variable text {report_worst_slack -max -digits 2; report_tns -max -digits 2; report_worst_slack -min -digits 2; report_tns -min -digits 2}
puts $out [string trim $text]

foreach side {max min} {
  foreach group $group_names {
    with_output_to_variable text {report_checks -path_delay $side -path_group $group -group_path_count $paths \
      -endpoint_path_count 1 -format full_clock_expanded -fields {capacitance slew fanout} -digits 2}
    if {[string trim $text] ne "" && ![string match "No paths found*" [string trim $text]]} {
      puts $out "\n[expr {$side eq "max" ? "SETUP" : "HOLD"}] PATHS OF $group\n$text"
    }
  }
}
if {$banner ne ""} {
  puts $out "\n$banner"
}
close $out
puts "flat_timing: report $report"

# VERDICT
set faults [concat $annotation_faults $failures]
foreach fault $faults {
  puts "flat_timing: [expr {$dev ? "DEVELOPMENT RUN, would fail:" : "FAIL"}] $fault"
}
if {$dev} {
  puts "flat_timing: $banner"
  exit [expr {[llength $faults] > 0}]
}
if {[llength $faults] > 0} {
  exit 1
}
puts "flat_timing: PASS mode $mode corner $corner"
