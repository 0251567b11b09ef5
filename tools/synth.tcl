proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $default
}

proc file_lines {path} {
  set chan [open $path]
  set lines {}
  foreach line [split [read $chan] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend lines $line
    }
  }
  close $chan
  return $lines
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set view [setting SYNTH_VIEW]
set thresholds [setting SYNTH_VT "RVT LVT SLVT"]
file mkdir $out

set_thread_count [setting SYNTH_THREADS 4]

# LIBRARIES
# The slow corner of the approved view, thresholds as chosen; memories come last.
foreach lib [file_lines $view/libs_SS.txt] {
  set name [file tail $lib]
  if {[regexp {_(RVT|LVT|SLVT)_SS_} $name -> vt] && $vt ni $thresholds} {
    continue
  }
  read_liberty $lib
}
read_lef $view/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $view/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set_dont_use [file_lines $view/dont_use.txt]

# SOURCES
set blackboxes [setting SYNTH_BLACKBOXES none]
set rtl_options {}
foreach module $blackboxes {
  if {$module ne "none"} {
    lappend rtl_options -blackbox $module
  }
}
read_rtl -top $top {*}$rtl_options {*}[setting SYNTH_SOURCES]

# RULES
# Registers keep the RTL's names and values, so sign-off can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]
# Clock gates instantiated in the RTL stay as placed, also an always-enabled one.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# BUILD
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/checks.rpt
report_estimate -path_count 4 > $out/estimate.rpt
write_register_record $out/registers.txt
write_netlist $out/synth.v
