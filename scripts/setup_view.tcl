set out [lindex $argv 0]
if {$out eq ""} {
  puts stderr "usage: tclsh scripts/setup_view.tcl OUT_DIR"
  exit 2
}
if {![info exists ::env(FLOW_HOME)]} {
  puts stderr "setup_view: FLOW_HOME is not set"
  exit 2
}
set platform $::env(FLOW_HOME)/platforms/asap7

# APPROVED CELL LIST
# Cells whose names match any of these are not approved for the product.
set removed_patterns {*xp25_ASAP7_* *xp33_ASAP7_* XOR2xp5_ASAP7_* XNOR2xp5_ASAP7_*}

proc is_removed {cell} {
  foreach pattern $::removed_patterns {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

proc open_read {path} {
  set chan [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $chan
  }
  fconfigure $chan -translation auto
  return $chan
}

proc open_write {path} {
  set chan [open $path wb]
  if {[string match *.gz $path]} {
    zlib push gzip $chan -level 6
  }
  fconfigure $chan -translation lf
  return $chan
}

proc need_file {path} {
  if {![file isfile $path]} {
    puts stderr "setup_view: missing $path"
    exit 1
  }
}

# Copies a Liberty file without the groups of removed cells.
# Returns the names of the cells it dropped.
proc filter_liberty {source target} {
  set in [open_read $source]
  set outchan [open_write $target]
  set dropped {}
  set kept 0
  set skip_depth 0
  set depth 0
  while {[gets $in line] >= 0} {
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {$skip_depth == 0 && $depth == 1 &&
        [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
      if {[is_removed $cell]} {
        lappend dropped $cell
        set skip_depth [expr {$depth + 1}]
      } else {
        incr kept
      }
    }
    set depth [expr {$depth + $opens - $closes}]
    if {$skip_depth > 0} {
      if {$depth < $skip_depth} {
        set skip_depth 0
      }
      continue
    }
    puts $outchan $line
  }
  close $in
  close $outchan
  if {$depth != 0} {
    puts stderr "setup_view: unbalanced braces in $source"
    exit 1
  }
  if {$kept == 0} {
    puts stderr "setup_view: no cell kept from $source"
    exit 1
  }
  return $dropped
}

# Copies a cell LEF without the MACRO blocks of removed cells.
proc filter_lef {source target} {
  set in [open_read $source]
  set outchan [open_write $target]
  set dropped {}
  set skipping ""
  while {[gets $in line] >= 0} {
    if {$skipping eq "" && [regexp {^\s*MACRO\s+(\S+)} $line -> cell] && [is_removed $cell]} {
      lappend dropped $cell
      set skipping $cell
      continue
    }
    if {$skipping ne ""} {
      if {[regexp "^\\s*END\\s+$skipping\\s*$" $line]} {
        set skipping ""
      }
      continue
    }
    puts $outchan $line
  }
  close $in
  close $outchan
  if {$skipping ne ""} {
    puts stderr "setup_view: $source ends inside MACRO $skipping"
    exit 1
  }
  return $dropped
}

file mkdir $out/lib $out/lef

# STANDARD-CELL LIBERTY
set corners {SS TT FF}
set vts {RVT LVT SLVT}
set families {
  AO     asap7sc7p5t_AO_%s_%s_nldm_211120.lib.gz
  INVBUF asap7sc7p5t_INVBUF_%s_%s_nldm_220122.lib.gz
  OA     asap7sc7p5t_OA_%s_%s_nldm_211120.lib.gz
  SEQ    asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib
  SIMPLE asap7sc7p5t_SIMPLE_%s_%s_nldm_211120.lib.gz
}

set total_dropped 0
array set dropped_by_vt {}
foreach corner $corners {
  set listing {}
  foreach vt $vts {
    set corner_dropped 0
    foreach {family pattern} $families {
      set name [format $pattern $vt $corner]
      need_file $platform/lib/NLDM/$name
      set target $out/lib/[regsub {\.lib(\.gz)?$} $name {}].lib.gz
      set dropped [filter_liberty $platform/lib/NLDM/$name $target]
      incr corner_dropped [llength $dropped]
      lappend dropped_by_vt($vt) {*}$dropped
      lappend listing [file normalize $target]
    }
    puts [format "liberty %-2s %-4s removed %3d cells" $corner $vt $corner_dropped]
    incr total_dropped $corner_dropped
  }

  # Macros come last, because the first library read sets the units.
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram_256x64} {
    lappend listing [file normalize $out/lib/$macro.lib]
  }
  set chan [open $out/libs_$corner.txt w]
  puts $chan [join $listing \n]
  close $chan
}

# MACRO VIEWS
# The memories have only a typical view; the same file serves every corner.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram_256x64} {
  need_file $platform/lib/NLDM/$macro.lib
  need_file $platform/lef/$macro.lef
  file copy -force $platform/lib/NLDM/$macro.lib $out/lib/$macro.lib
  file copy -force $platform/lef/$macro.lef $out/lef/$macro.lef
}

# LEF
need_file $platform/lef/asap7_tech_1x_201209.lef
file copy -force $platform/lef/asap7_tech_1x_201209.lef $out/lef/asap7_tech_1x_201209.lef
set lef_dropped 0
foreach tag {R L SL} {
  set name asap7sc7p5t_28_${tag}_1x_220121a.lef
  need_file $platform/lef/$name
  set dropped [filter_lef $platform/lef/$name $out/lef/$name]
  puts [format "lef     %-7s removed %3d cells" $tag [llength $dropped]]
  incr lef_dropped [llength $dropped]
}

# RC AND TRACKS
foreach name {setRC.tcl rcx_patterns.rules openRoad/make_tracks.tcl} {
  need_file $platform/$name
  file copy -force $platform/$name $out/[file tail $name]
}

# REMOVED CELLS
# The same cells must go from every corner and from the LEF of their threshold.
set chan [open $out/removed.txt w]
foreach vt $vts {
  set names [lsort -unique $dropped_by_vt($vt)]
  if {[llength $dropped_by_vt($vt)] != 3 * [llength $names]} {
    puts stderr "setup_view: $vt corners removed different cells"
    exit 1
  }
  puts [format "removed %-4s %3d distinct cells" $vt [llength $names]]
  puts $chan [join $names \n]
}
close $chan
foreach pattern $removed_patterns {
  if {[llength [lsearch -all -glob $dropped_by_vt(RVT) $pattern]] == 0} {
    puts stderr "setup_view: pattern $pattern removed nothing"
    exit 1
  }
}
if {$lef_dropped * 3 != $total_dropped} {
  puts stderr "setup_view: LEF removed $lef_dropped cells, Liberty [expr {$total_dropped / 3}] per corner"
  exit 1
}

# DON'T-USE LIST
# Scan flops come only from the scan swap and clock gates only from the RTL wrapper.
# DFFHQx4 has no scan twin. Falling-edge, set/reset flops and latches have no place here.
set chan [open $out/dont_use.txt w]
puts $chan [join {
  SDF*_ASAP7_75t_*
  ICG*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_*
  DFFLQ*_ASAP7_75t_*
  DFFASRHQNx1_ASAP7_75t_*
  DHL*_ASAP7_75t_*
  DLL*_ASAP7_75t_*
} \n]
close $chan

puts "setup_view: removed $total_dropped Liberty cells over [expr {[llength $corners] * [llength $vts] * [llength $families] / 2}] files and $lef_dropped LEF macros; view in $out"
