source flow/eco/common.tcl
set corners {SS FF}
set ::clock_tree_built 1
set eco_mode [eco_env ECO_MODE func]
set ::env(SIGNOFF_MODE) $eco_mode
source flow/peel_frc/setup.tcl
load_stage $::env(ECO_TIMING_DB)
set_propagated_clock [all_clocks]

# PARASITICS
# The pattern names one file for both corners, or one a corner in place of %s.
foreach corner $corners {
  read_spef -corner $corner [format $::env(ECO_TIMING_SPEF) $corner]
}

# MODE
# The test controls are held as sign-off holds them in each mode.
if {$eco_mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# PATCH PATHS
set changes [read_changes $::env(ECO_CHANGES)]
lassign [patch_objects $changes] patch touched counts
if {![llength $touched]} {
  error "eco_timing: no cell, pin or net of the patch is in $::env(ECO_TIMING_DB)"
}
set setup_target $::env(ECO_SETUP_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)

proc slack_text {worst} {
  if {$worst eq ""} {
    return none
  }
  return [format %.1f [lindex $worst 0]]
}

# REPORT
# Slack in ps: the whole design, the patch's paths (through its cells or the start pins that it
# moved) and the touched paths (also through the nets whose pins changed). The targets bind the
# patch's paths. The touched paths are start paths that lost or gained a load or a wire, and are
# compared with the start's report.
set lines [list "eco_timing: $eco_mode mode on $::env(ECO_TIMING_DB)" \
  "patch objects found: [dict get $counts cell] cells, [dict get $counts pin] moved pins, [dict get $counts net] nets" \
  [format "%-6s %9s %9s %9s %9s %11s %11s %13s %13s" corner setup setup_tns hold hold_tns \
    patch_setup patch_hold touched_setup touched_hold]]
set ends {}
set misses {}
foreach corner $corners {
  set setup [patch_slack $patch max $corner]
  set hold [patch_slack $patch min $corner]
  lappend lines [format "%-6s %9.1f %9.1f %9.1f %9.1f %11s %11s %13s %13s" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner] \
    [slack_text $setup] [slack_text $hold] \
    [slack_text [patch_slack $touched max $corner]] [slack_text [patch_slack $touched min $corner]]]
  if {$setup ne ""} {
    lappend ends "worst patch setup at $corner: [lindex $setup 1]"
    if {[lindex $setup 0] < $setup_target} {
      lappend misses "setup [slack_text $setup] ps at $corner"
    }
  }
  if {$hold ne ""} {
    lappend ends "worst patch hold at $corner: [lindex $hold 1]"
    if {[lindex $hold 0] < $hold_target} {
      lappend misses "hold [slack_text $hold] ps at $corner"
    }
  }
}
lappend lines {*}$ends
if {[llength $misses]} {
  lappend lines "eco_timing: $eco_mode patch paths MISS the targets ($setup_target ps setup, $hold_target ps hold): [join $misses {, }]"
} elseif {![llength $ends]} {
  lappend lines "eco_timing: $eco_mode mode times no path through the patch"
} else {
  lappend lines "eco_timing: $eco_mode patch paths meet the targets ($setup_target ps setup, $hold_target ps hold)"
}
set report $::env(ECO_TIMING_REPORT).new
set chan [open $report w]
puts $chan [join $lines \n]
close $chan
puts [join $lines \n]

# WORST PATCH PATHS
if {[llength $patch]} {
  report_checks -through $patch -path_delay max -scene SS -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -through $patch -path_delay min -scene FF -fields {slew capacitance fanout} -digits 1 >> $report
}

# A report after the repair stands for a check, so a miss stops make there and leaves the report
# under another name, since make takes an existing report for a passed check.
if {[eco_env ECO_TIMING_STRICT 0] && [llength $misses]} {
  file rename -force $report $::env(ECO_TIMING_REPORT).miss
  error "eco_timing: $eco_mode patch paths miss the targets, see $::env(ECO_TIMING_REPORT).miss"
}
file rename -force $report $::env(ECO_TIMING_REPORT)
