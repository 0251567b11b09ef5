proc fail {message} {
  puts "crosstalk_timing: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SETTINGS
set level [setting XTALK_LEVEL flat]
set corner [setting XTALK_CORNER SS]
set mode [setting XTALK_MODE func]
set view [setting XTALK_VIEW build/view]
set spef [setting XTALK_SPEF build/crosstalk/$level/coupling.spef]
set late_factor [setting XTALK_LATE 2]
set early_factor [setting XTALK_EARLY 0]
set top_netlist [setting XTALK_TOP_NETLIST build/peel_frc_eco/final.v]
set slice_netlist [setting XTALK_SLICE_NETLIST build/frc_slice/final.v]
set slice_views [setting XTALK_SLICE_VIEWS build/frc_slice/views]
set report [setting XTALK_REPORT build/crosstalk/$level/timing_${mode}_$corner.rpt]
set paths [setting XTALK_PATHS 3]
set reading [setting XTALK_READING envelope]
if {$level ni {frc_slice peel_frc flat}} {
  fail "unknown level $level"
}
if {$corner ni {SS FF}} {
  fail "unknown corner $corner"
}
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
set design [expr {$level eq "frc_slice" ? "frc_slice" : "peel_frc"}]
set sdc [setting XTALK_SDC constraints/$design.sdc]
# Setup binds at the slow corner, hold at both.
set judged [expr {$corner eq "SS" ? {setup hold} : {hold}}]

# INPUTS
set inputs [list library_list $view/libs_$corner.txt spef $spef sdc $sdc]
if {$level ne "frc_slice"} {
  lappend inputs top_netlist $top_netlist
}
if {$level ne "peel_frc"} {
  lappend inputs slice_netlist $slice_netlist
} else {
  lappend inputs slice_view $slice_views/frc_slice_$corner.lib
}
foreach {name path} $inputs {
  if {![file readable $path]} {
    fail "missing input $name: $path"
  }
}
set chan [open $spef]
set head [read $chan 4000]
close $chan
if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> found]} {
  fail "$spef has no *DESIGN line"
}
if {$found ne $design} {
  fail "$spef is a SPEF of $found, not of $design"
}

# LIBRARIES
set chan [open $view/libs_$corner.txt]
set libraries [split [string trim [read $chan]] \n]
close $chan
if {$level eq "peel_frc"} {
  lappend libraries $slice_views/frc_slice_$corner.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    fail "missing library $library"
  }
  read_liberty $library
}

# NETLISTS
if {$level ne "frc_slice"} {
  read_verilog $top_netlist
}
if {$level ne "peel_frc"} {
  read_verilog $slice_netlist
}
with_output_to_variable link_log {set linked [link_design -no_black_boxes $design]}
puts $link_log
if {!$linked} {
  set boxes [lsearch -all -inline -regexp [split $link_log \n] {neither a module nor a library cell}]
  fail "the link has black boxes: [join [lmap line $boxes {string trim $line}] {; }]"
}
set slices {}
if {$level ne "frc_slice"} {
  set slices {u_slice0 u_slice1 u_slice2 u_slice3}
  foreach slice $slices {
    if {[get_cells -quiet $slice] eq ""} {
      fail "$top_netlist has no instance $slice"
    }
  }
}

# CONSTRAINTS
# The SDC picks the mode from SIGNOFF_MODE and counts port budgets from the mean register arrival once
# the tree is built. Flat, the slices' registers and the memories are hidden from all_registers while
# the SDC is read, so that the top's port budgets keep the reference that sign-off gives them.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
# Some timers take the factor only with the couplings kept, so they are kept, and the factors are
# checked on the nets' wire capacitance below.
proc read_parasitics {late early} {
  read_spef -max -keep_capacitive_coupling -coupling_reduction_factor $late $::spef
  read_spef -min -keep_capacitive_coupling -coupling_reduction_factor $early $::spef
}
read_parasitics 1 1
if {$level eq "flat"} {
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
}
set sdc_status [catch {with_output_to_variable sdc_log {read_sdc $sdc}} message]
if {$level eq "flat"} {
  rename all_registers ""
  rename all_registers_flat all_registers
}
if {$sdc_status} {
  fail "$sdc stops: $message"
}
puts $sdc_log
set unmatched [lsearch -all -inline -regexp [split $sdc_log \n] {not found|does nothing|matches nothing}]
if {[llength $unmatched] > 0} {
  fail "a constraint in $sdc matches nothing: [join [lmap line $unmatched {string trim $line}] {; }]"
}
set_propagated_clock [all_clocks]

# ANNOTATION
# Loads that the SDC sets are counted once the parasitics are read again. A driver without parasitics
# passes only when its net has no load.
read_parasitics 1 1
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  fail "report_parasitic_annotation gave no count"
}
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
if {[llength $loaded] > 0} {
  fail "[llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 19]"
}
if {$partial > 0} {
  fail "$partial drivers have parasitics on only part of their net"
}

# PATH CLASSES
# Groups by the wires that a path crosses. Paths in none of them stay in their clock's group, which
# the report calls the level's own logic.
proc ports {patterns} {
  return [get_ports -quiet $patterns]
}
set classes {}
if {$level eq "frc_slice"} {
  group_path -name slice_inputs -from [all_inputs -no_clocks]
  group_path -name slice_outputs -to [all_outputs]
  lappend classes slice_inputs slice_outputs
} else {
  set slice_pins [get_pins -quiet u_slice*/*]
  if {$level eq "flat"} {
    set slice_cells [get_cells u_slice*/*]
    set top_cells [get_cells * -filter "ref_name != frc_slice"]
    group_path -name into_slices -from $top_cells -to $slice_cells
    group_path -name out_of_slices -from $slice_cells -to $top_cells
    group_path -name inside_slices -from $slice_cells -to $slice_cells
    lappend classes into_slices out_of_slices inside_slices
  } else {
    set slice_cells [get_cells u_slice*]
    group_path -name into_slices -to $slice_cells
    group_path -name out_of_slices -from $slice_cells
    lappend classes into_slices out_of_slices
  }
  group_path -name export -from [ports {exp0_* exp1_*}]
  group_path -name export_ready -to [ports {exp0_ready exp1_ready}]
  group_path -name l2_inputs -from [ports {l2_*}]
  group_path -name l2_outputs -to [ports {l2_*}]
  group_path -name depth_inputs -from [ports {dep_in_*}]
  group_path -name depth_outputs -to [ports {dep_out_*}]
  group_path -name depth_stages -from [get_cells -quiet {u_depth_*}] -to [get_cells -quiet {u_depth_*}]
  group_path -name apb -from [ports {apb_*}]
  group_path -name apb_outputs -to [ports {apb_*}]
  lappend classes export export_ready l2_inputs l2_outputs depth_inputs depth_outputs depth_stages apb apb_outputs
}

# SLACK BY CLASS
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

# CLOCK SPREAD
# Early and late arrival of the rising edge at every register, memory and clock gate clock pin, ps.
proc clock_spreads {} {
  set spreads {}
  set pins [all_registers -clock_pins]
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    lappend pins {*}[get_pins -quiet -of_objects $gate -filter "name == CLK"]
  }
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early ne "" && $late ne "" && [string is double $early] && [string is double $late]} {
      dict set spreads [get_full_name $pin] [list $early $late]
    }
  }
  return $spreads
}

# PLAIN READING
# Couplings grounded once on both sides, as the sign-off extraction counts them.
set plain_setup [group_slacks max]
set plain_hold [group_slacks min]
set plain_spreads [clock_spreads]
if {[dict size $plain_spreads] == 0} {
  fail "no register clock pin has a rising arrival"
}

# ENVELOPE READING
# Wire capacitance, early and late, of a sample of nets.
proc wire_caps {nets} {
  set caps {}
  foreach net $nets {
    with_output_to_variable text {report_net -digits 4 $net}
    if {[regexp {Wire capacitance: (-?[0-9.]+)-(-?[0-9.]+)} $text -> early late]} {
      dict set caps $net [list $early $late]
    } elseif {[regexp {Wire capacitance: (-?[0-9.]+)} $text -> both]} {
      dict set caps $net [list $both $both]
    }
  }
  return $caps
}
set sample {}
foreach net [get_nets -hierarchical *] {
  lappend sample [get_full_name $net]
  if {[llength $sample] >= 2000} {
    break
  }
}
set plain_caps [wire_caps $sample]
read_parasitics $late_factor $early_factor
set envelope_caps [wire_caps $sample]
set raised 0
set lowered 0
dict for {net caps} $envelope_caps {
  lassign $caps early late
  lassign [dict get $plain_caps $net] plain_early plain_late
  if {$late > $plain_late + 1e-4} {
    incr raised
  }
  if {$early < $plain_early - 1e-4} {
    incr lowered
  }
}
if {($late_factor > 1 && $raised == 0) || ($early_factor < 1 && $lowered == 0)} {
  fail "the coupling factors took no effect: of [dict size $envelope_caps] nets, $raised gained late and $lowered lost early wire capacitance"
}
set setup [group_slacks max]
set hold [group_slacks min]
set spreads [clock_spreads]

# SWITCHING WINDOWS
# Under the envelope every late arrival is at its latest and every early one at its earliest, so these
# windows hold those of any narrower reading. A clock net's window covers both of its edges.
set windows_out [setting XTALK_WINDOWS_OUT ""]
if {$windows_out ne ""} {
  proc time_or_dash {value} {
    return [expr {$value eq "" || ![string is double $value] ? "-" : [format %.2f $value]}]
  }
  set chan [open $windows_out w]
  foreach clock [all_clocks] {
    puts $chan "clock [get_name $clock] [get_property $clock period]"
  }
  set drivers [concat [get_pins -hierarchical * -filter "direction == output"] [all_inputs]]
  foreach pin $drivers {
    if {[get_property $pin is_port] == 0 && [get_property $pin is_hierarchical]} {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set kind clock
    if {$clocks eq ""} {
      set clocks [lmap clock [get_property $pin clock_domains] {get_name $clock}]
      set kind data
    }
    set times {}
    foreach edge {rise fall} {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      set slew [get_property $pin slew_max_$edge]
      lappend times [time_or_dash $early]
      lappend times [expr {[time_or_dash $late] eq "-" || [time_or_dash $slew] eq "-" ? "-" : [format %.2f [expr {$late + $slew}]]}]
    }
    puts $chan "driver [get_full_name $pin] $kind [expr {$clocks eq "" ? "-" : [join [lsort -unique $clocks] ,]}] [join $times { }]"
  }
  close $chan
  puts "crosstalk_timing: windows of [llength $drivers] drivers written to $windows_out"
}

# Pessimism removal credits the common clock path with its late less its early arrival. The couplings'
# share of that is right for hold, where launch and capture are one edge, but not for setup, where the
# edges are a cycle apart and the neighbours can differ. A pin's spread only grows down the tree, so
# the share at the branch point is at most the growth of the spread at the capturing clock pin, which
# setup gives back endpoint by endpoint.
set growth {}
set push 0.0
set push_pin ""
dict for {pin times} $spreads {
  if {![dict exists $plain_spreads $pin]} {
    continue
  }
  lassign $times early late
  lassign [dict get $plain_spreads $pin] plain_early plain_late
  set pin_growth [expr {max(0.0, ($late - $early) - ($plain_late - $plain_early))}]
  dict set growth $pin $pin_growth
  if {$pin_growth > $push} {
    set push $pin_growth
    set push_pin $pin
  }
}

# The growth at the clock pins of an endpoint's register or memory; none at a port.
proc capture_growth {endpoint} {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    return 0.0
  }
  set cell [get_cells -of_objects $pin]
  set cell_name [get_full_name $cell]
  if {[dict exists $::capture_cache $cell_name]} {
    return [dict get $::capture_cache $cell_name]
  }
  set most 0.0
  foreach clock_pin [get_pins -quiet -of_objects $cell] {
    set name [get_full_name $clock_pin]
    if {[dict exists $::growth $name]} {
      set most [expr {max($most, [dict get $::growth $name])}]
    }
  }
  dict set ::capture_cache $cell_name $most
  return $most
}
set capture_cache {}

# REPORT
set group_names $classes
foreach group [lsort -unique [concat [dict keys $setup] [dict keys $hold] [dict keys $plain_setup] [dict keys $plain_hold]]] {
  if {$group ni $group_names} {
    lappend group_names $group
  }
}
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Crosstalk timing of $level, mode $mode, corner $corner, reading $reading, propagated clocks (times in ps)"
puts $out "  parasitics   $spef"
puts $out "  constraints  $sdc"
puts $out "  plain        couplings grounded at 1 on both sides"
puts $out "  envelope     couplings at $late_factor on late paths and $early_factor on early paths, clock paths included"
puts $out "  setup        less the growth of the capturing clock pin's spread, at most [format %.2f $push] ps (at $push_pin)"
puts $out ""
set rule [string repeat - 118]
puts $out [format "%-18s %11s %11s %11s %9s %11s %11s %11s %9s" class "setup plain" "setup env" "setup TNS" failing \
  "hold plain" "hold env" "hold TNS" failing]
puts $out $rule
set failures {}
foreach group $group_names {
  set row [format "%-18s" [expr {[string match "*_clk" $group] ? "own ($group)" : $group}]]
  foreach side {setup hold} {
    set plain [set plain_$side]
    set envelope [set $side]
    set plain_worst [expr {[dict exists $plain $group] ? [lindex [dict get $plain $group] 0] : ""}]
    if {![dict exists $envelope $group] || [lindex [dict get $envelope $group] 0] eq ""} {
      append row [format " %11s %11s %11s %9s" - - - -]
      continue
    }
    lassign [dict get $envelope $group] worst count total
    if {$side eq "setup"} {
      set raw_worst $worst
      set worst ""
      set count 0
      set total 0.0
      with_output_to_variable text {report_checks -path_delay max -path_group [list $group] -format end \
        -slack_max [expr {$push + 1.0}] -group_path_count 10000000 -endpoint_path_count 1}
      foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> endpoint slack]} {
          set slack [expr {$slack - [capture_growth $endpoint]}]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
          if {$slack < 0} {
            incr count
            set total [expr {$total + $slack}]
          }
        }
      }
      # Above the largest growth no endpoint can fail; the worst is then bounded from below.
      if {$worst eq ""} {
        set worst [expr {$raw_worst - $push}]
      }
    }
    append row [format " %11s %11.2f %11.2f %9d" [expr {$plain_worst eq "" ? "-" : [format %.2f $plain_worst]}] \
      $worst $total $count]
    if {$side in $judged && $worst < 0} {
      lappend failures "$side slack [format %.2f $worst] ps in $group ($count endpoints)"
    }
  }
  puts $out $row
}
puts $out $rule
puts $out "Judged at $corner: [join $judged { and }]. Slack in ps; TNS and failing endpoints under the envelope."
puts $out "Wire capacitance of $raised of [dict size $envelope_caps] sampled nets rose late, and of $lowered fell early."

foreach side {max min} {
  foreach group $group_names {
    with_output_to_variable text {report_checks -path_delay $side -path_group [list $group] -group_path_count $paths \
      -endpoint_path_count 1 -format full_clock_expanded -fields {capacitance slew fanout} -digits 2}
    if {[string trim $text] ne "" && ![string match "No paths found*" [string trim $text]]} {
      puts $out "\n[expr {$side eq "max" ? "SETUP" : "HOLD"}] PATHS OF $group, ENVELOPE\n$text"
    }
  }
}
close $out
puts "crosstalk_timing: report $report"

# VERDICT
foreach fault $failures {
  puts "crosstalk_timing: FAIL $level $mode $corner $reading $fault"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "crosstalk_timing: PASS $level $mode $corner $reading [join $judged { and }], setup less at most [format %.2f $push] ps of clock spread growth"
