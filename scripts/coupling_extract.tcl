proc fail {message} {
  puts "coupling_extract: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {name path} {
  if {![file readable $path]} {
    fail "missing input $name: $path"
  }
}

# SETTINGS
set level [setting EXTRACT_LEVEL ""]
set step [setting EXTRACT_STEP extract]
set view [setting EXTRACT_VIEW build/view]
set out_dir [setting EXTRACT_DIR build/crosstalk/$level]
set spef $out_dir/coupling.spef
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
if {$level ni {frc_slice peel_frc flat}} {
  fail "unknown level '$level' (frc_slice, peel_frc or flat)"
}
if {$step ni {extract annotation}} {
  fail "unknown step '$step' (extract or annotation)"
}

# ANNOTATION CHECK
# The SPEF is read on the level's netlist with the libraries of one corner: the slice alone, the top
# with the slice as a library view, or flat on the hierarchical netlist (top and slice netlists, no
# black box). Every driver with a load must get parasitics from the one file.
if {$step eq "annotation"} {
  set corner [setting EXTRACT_CORNER SS]
  set libraries $view/libs_$corner.txt
  set top_netlist [setting EXTRACT_TOP_NETLIST build/peel_frc_eco/final.v]
  set slice_netlist [setting EXTRACT_SLICE_NETLIST build/frc_slice/final.v]
  set slice_library [setting EXTRACT_SLICE_LIB build/frc_slice/views/frc_slice_$corner.lib]
  need_file libraries $libraries
  need_file spef $spef
  set chan [open $libraries]
  set library_paths [split [string trim [read $chan]] \n]
  close $chan
  foreach library $library_paths {
    need_file library $library
    read_liberty $library
  }
  switch $level {
    frc_slice {
      need_file slice_netlist $slice_netlist
      read_verilog $slice_netlist
      set design frc_slice
    }
    peel_frc {
      need_file top_netlist $top_netlist
      need_file slice_library $slice_library
      read_liberty $slice_library
      read_verilog $top_netlist
      set design peel_frc
    }
    flat {
      need_file top_netlist $top_netlist
      need_file slice_netlist $slice_netlist
      read_verilog $top_netlist
      read_verilog $slice_netlist
      set design peel_frc
    }
  }
  with_output_to_variable link_log {set linked [link_design -no_black_boxes $design]}
  puts $link_log
  if {!$linked} {
    fail "the link of $design has black boxes"
  }
  if {$level eq "flat"} {
    foreach slice $slices {
      if {[llength [get_cells -quiet $slice/*]] == 0} {
        fail "$slice has no cells: the slice netlist did not link into it"
      }
    }
  }

  set chan [open $spef]
  set head [read $chan 2000]
  close $chan
  if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> spef_design] || $spef_design ne $design} {
    fail "$spef is not a SPEF of $design"
  }
  # Every warning of the reader (a net, pin or node of the file that the netlist lacks) is a miss.
  with_output_to_variable read_log {read_spef $spef}
  puts $read_log
  set misses [lsearch -all -inline -regexp [split $read_log \n] {WARNING|ERROR|not found|has no}]
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "report_parasitic_annotation gave no counts:\n$text"
  }

  # A driver without parasitics is only accepted when its net has no load, such as a spare output.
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
  set summary "coupling_extract: $level annotation on $design: $unannotated drivers without parasitics,\
    $partial partly annotated, of these [llength $loaded] with loads and $unloaded without;\
    [llength $misses] warnings reading the SPEF"
  set chan [open $out_dir/annotation.txt w]
  puts $chan $summary
  puts $chan [string trim $text]
  close $chan
  puts $summary
  if {[llength $loaded] > 0} {
    fail "[llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 19]"
  }
  if {$partial > 0} {
    fail "$partial drivers have parasitics on only part of their net"
  }
  if {[llength $misses] > 0} {
    fail "[llength $misses] warnings reading $spef: [join [lrange $misses 0 4] {; }]"
  }
  puts "coupling_extract: PASS $level annotation"
  exit 0
}

# EXTRACTION SETTINGS
# Couplings below the threshold (fF, summed over a pair of nets) are grounded at both ends; the
# reach is the neighbour search of the extractor, in tracks.
set def_file [setting EXTRACT_DEF ""]
set threshold [setting EXTRACT_THRESHOLD 0.002]
set reach [setting EXTRACT_REACH 10]
set reference [setting EXTRACT_REFERENCE 1]
set rules $view/rcx_patterns.rules
need_file def $def_file
need_file rules $rules
if {![string is double -strict $threshold] || $threshold < 0} {
  fail "the threshold must be a number of fF: $threshold"
}
if {![string is integer -strict $reach] || $reach < 1} {
  fail "the reach must be a number of tracks: $reach"
}
file mkdir $out_dir

# Options that only one router needs to write its couplings by pairs of nets come from a hook.
set extract_pair_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  set hook [file join $::env(LAYOUT_HOOKS) coupling_extract.tcl]
  if {[file exists $hook]} {
    puts "hook: $hook"
    source $hook
  }
}

# LEF
read_lef $view/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $view/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef [glob $view/lef/fakeram*.lef] {
  read_lef $lef
}
# The flat level reads the slice's abstract too, only so that a DEF that still holds the slices is
# read and then refused by name.
if {$level ne "frc_slice"} {
  set slice_lef [setting EXTRACT_SLICE_LEF build/frc_slice/views/frc_slice.lef]
  need_file slice_lef $slice_lef
  read_lef $slice_lef
}

# LIBERTY
# The router's extraction gives other resistances and nodes without the libraries and the layer
# values of rc.tcl; with both, as in the flow's final stages, it repeats the flow's own SPEF.
set libraries $view/libs_SS.txt
need_file libraries $libraries
set chan [open $libraries]
foreach library [split [string trim [read $chan]] \n] {
  need_file library $library
  read_liberty $library
}
close $chan
if {$level eq "peel_frc"} {
  set slice_library [setting EXTRACT_SLICE_LIB build/frc_slice/views/frc_slice_SS.lib]
  need_file slice_library $slice_library
  read_liberty $slice_library
}

# DEF
if {[catch {read_def $def_file} message]} {
  fail "cannot read $def_file: $message"
}
set block [ord::get_db_block]
set design [$block getName]
set expected [expr {$level eq "frc_slice" ? "frc_slice" : "peel_frc"}]
if {$design ne $expected} {
  fail "$def_file holds $design, not $expected"
}
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
if {$level eq "flat" && [dict exists $masters frc_slice]} {
  fail "$def_file still holds [dict get $masters frc_slice] frc_slice instances; it is not flat"
}
if {$level eq "peel_frc" && (![dict exists $masters frc_slice] || [dict get $masters frc_slice] != 4)} {
  fail "$def_file does not hold four frc_slice instances"
}
source flow/common/rc.tcl

# TOTALS
# Ground is the wire and pin-node capacitance to ground; coupling counts each capacitor once.
proc coupling_totals {block} {
  set ground 0.0
  foreach net [$block getNets] {
    set ground [expr {$ground + [$net getTotalCapacitance]}]
  }
  set coupling 0.0
  set count 0
  foreach segment [$block getCCSegs] {
    set coupling [expr {$coupling + [$segment getCapacitance]}]
    incr count
  }
  return [list $ground $coupling $count]
}

# Coupling of each net, by net id, over all its neighbours.
proc net_couplings {block} {
  set sums [dict create]
  foreach segment [$block getCCSegs] {
    set value [$segment getCapacitance]
    foreach net [list [$segment getSourceNet] [$segment getTargetNet]] {
      dict set sums [$net getId] [expr {([dict exists $sums [$net getId]] ? [dict get $sums [$net getId]] : 0.0) + $value}]
    }
  }
  return $sums
}

proc extract {rules threshold reach options} {
  set start [clock milliseconds]
  extract_parasitics -ext_model_file $rules -coupling_threshold $threshold -cc_model $reach {*}$options
  return [expr {([clock milliseconds] - $start) / 1000.0}]
}

# REFERENCE AT THRESHOLD 0
if {$reference} {
  set reference_time [extract $rules 0 $reach $extract_pair_options]
  lassign [coupling_totals $block] reference_ground reference_coupling reference_segments
  set reference_nets [net_couplings $block]
  puts [format "coupling_extract: reference at threshold 0: ground %.1f fF, coupling %.1f fF, %d segments, %.1f s" \
    $reference_ground $reference_coupling $reference_segments $reference_time]
}

# EXTRACTION AT THE THRESHOLD
set extract_time [extract $rules $threshold $reach $extract_pair_options]
lassign [coupling_totals $block] ground coupling segments

# The threshold grounds a share of each net's own coupling, which sums to more than the design's
# share on nets with many small neighbours. Nets with less than 1 fF of coupling are left out.
set worst_net -
set worst_share 0.0
set nets_over 0
if {$reference} {
  set kept_nets [net_couplings $block]
  dict for {id before} $reference_nets {
    if {$before < 1.0} {
      continue
    }
    set after [expr {[dict exists $kept_nets $id] ? [dict get $kept_nets $id] : 0.0}]
    set share [expr {100.0 * ($before - $after) / $before}]
    if {$share > 5.0} {
      incr nets_over
    }
    if {$share > $worst_share} {
      set worst_share $share
      set worst [list $id $after $before]
    }
  }
  unset kept_nets reference_nets
  if {[info exists worst]} {
    lassign $worst id after before
    foreach net [$block getNets] {
      if {[$net getId] == $id} {
        set worst_net [format "%s (%.2f of %.2f fF kept)" [$net getName] $after $before]
        break
      }
    }
  }
}

# NET CLASSES
# Flat: nets inside a copy (slice:u_sliceN), top nets that reach a slice pin (boundary, under the
# top's name) and the other top nets (top). Top alone: boundary and top nets. Slice alone: nets on
# a port (port) and the rest (internal). Coupling is summed by pair of classes.
set net_class [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  set class top
  if {$level eq "frc_slice"} {
    set class [expr {[llength [$net getBTerms]] > 0 ? "port" : "internal"}]
  } elseif {[regexp {^(u_slice\d)/} $name -> slice]} {
    set class slice:$slice
  } else {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^u_slice\d/} [$inst getName]] || [[$inst getMaster] getName] eq "frc_slice"} {
        set class boundary
        break
      }
    }
  }
  dict set net_class [$net getId] $class
}

set pairs [dict create]
set classes [dict create]
foreach segment [$block getCCSegs] {
  set first [[$segment getSourceNet] getId]
  set second [[$segment getTargetNet] getId]
  dict set pairs [expr {$first < $second ? "$first $second" : "$second $first"}] 1
  set key [lsort [list [dict get $net_class $first] [dict get $net_class $second]]]
  dict set classes $key [expr {([dict exists $classes $key] ? [dict get $classes $key] : 0.0) + [$segment getCapacitance]}]
}
set pair_count [dict size $pairs]
unset pairs

# SPEF
# The flat design's instances and nets inside a copy have names such as u_slice0/x. Where the
# writer escapes the divider as part of one name (u_slice0\/x), it is turned back into a hierarchy
# divider, so that the file reads on the hierarchical netlist. The names stand in the name map
# ahead of the first net.
proc name_map_prefixes {path} {
  set chan [open $path]
  set plain 0
  set escaped 0
  while {[gets $chan line] >= 0} {
    if {[string match "*D_NET *" $line]} {
      break
    }
    if {[regexp {^\*\d+ u_slice[0-3]\\/} $line]} {
      incr escaped
    } elseif {[regexp {^\*\d+ u_slice[0-3]/} $line]} {
      incr plain
    }
  }
  close $chan
  return [list $plain $escaped]
}

set start [clock milliseconds]
if {$level eq "flat"} {
  set raw $out_dir/coupling.flat_names.spef
  write_spef $raw
  lassign [name_map_prefixes $raw] plain escaped
  if {$escaped > 0} {
    set in [open $raw]
    set out [open $spef.part w]
    fconfigure $in -buffersize 4194304
    fconfigure $out -buffersize 4194304
    set escaped_left 0
    while {[gets $in line] >= 0} {
      if {[string first "\\/" $line] >= 0} {
        regsub -all {(^|[\s*])(u_slice[0-3])\\/} $line {\1\2/} line
        if {[string first "\\/" $line] >= 0} {
          incr escaped_left
        }
      }
      puts $out $line
    }
    close $in
    close $out
    if {$escaped_left > 0} {
      fail "$escaped_left lines of the flat SPEF keep an escaped divider outside the slice prefixes"
    }
    file rename -force $spef.part $spef
    file delete $raw
    puts "coupling_extract: $escaped escaped slice prefixes rewritten as hierarchy dividers"
  } else {
    file rename -force $raw $spef
  }
  if {$plain + $escaped == 0} {
    fail "the flat SPEF names nothing under u_slice0 to u_slice3"
  }
  puts "coupling_extract: $plain names in the slice copies already divided"
} else {
  write_spef $spef
}
set write_time [expr {([clock milliseconds] - $start) / 1000.0}]

# SUMMARY
set reference_text -
set share_text -
if {$reference} {
  set reference_text [format %.1f $reference_coupling]
  if {$reference_coupling > 0} {
    set share_text [format %.2f [expr {100.0 * $coupling / $reference_coupling}]]
  }
}
set line [format "coupling_extract: %s kept %.1f fF of %s fF (%s %%) at threshold %s fF, %d pairs" $level $coupling \
  $reference_text $share_text $threshold $pair_count]
set chan [open $out_dir/summary.txt w]
puts $chan $line
puts $chan [format "ground %.1f fF at the threshold, %s fF at threshold 0 (wire and pin nodes, without library pin loads)" \
  $ground [expr {$reference ? [format %.1f $reference_ground] : "-"}]]
if {$reference} {
  puts $chan [format "grounded by the threshold: at most %.2f %% of one net's coupling, %s; %d nets over 5 %%" \
    $worst_share $worst_net $nets_over]
}
puts $chan "reach $reach tracks, rules $rules, options {$extract_pair_options}"
puts $chan "layout $def_file ([dict size $masters] masters, [llength [$block getInsts]] instances, [llength [$block getNets]] nets)"
puts $chan [format "coupling segments %d, SPEF %s of %.1f MB" $segments $spef [expr {[file size $spef] / 1e6}]]
set peak -
if {![catch {open /proc/self/status} status]} {
  regexp {VmHWM:\s*(\d+) kB} [read $status] -> peak
  close $status
}
puts $chan [format "time: extraction %.1f s, reference %s s, SPEF %.1f s; peak memory %s MB" $extract_time \
  [expr {$reference ? [format %.1f $reference_time] : "-"}] $write_time \
  [expr {[string is integer -strict $peak] ? $peak / 1024 : "-"}]]
puts $chan "coupling by classes of nets (fF):"
foreach key [lsort [dict keys $classes]] {
  puts $chan [format "  %-36s %10.1f" [join $key " to "] [dict get $classes $key]]
}

# Across the boundary: couplings of a slice copy's own nets with the top's nets, either only the
# top's or joined to slice pins. The latter also hold each copy's own port nets inside the slice.
if {$level eq "flat"} {
  set top_only 0.0
  set joined 0.0
  foreach key [dict keys $classes] {
    set value [dict get $classes $key]
    lassign $key one two
    if {[string match slice:* $one] != [string match slice:* $two]} {
      if {"top" in $key} {
        set top_only [expr {$top_only + $value}]
      } else {
        set joined [expr {$joined + $value}]
      }
    }
  }
  puts $chan [format "boundary: top nets to nets inside the copies %.1f fF, boundary nets to nets inside the copies %.1f fF" \
    $top_only $joined]
}
close $chan
puts [exec cat $out_dir/summary.txt]
