set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL $text"
}
proc error_exit {text} {
  puts "ERROR $text"
  exit 2
}

lassign $argv view netlist
set blocks [lrange $argv 2 end]
if {$view eq "" || $netlist eq ""} {
  error_exit "usage: tclsh scripts/checks/check_cells.tcl VIEW_DIR NETLIST \[HARDENED_BLOCK...\]"
}
foreach path [list $netlist $view/removed.txt] {
  if {![file isfile $path]} {
    error_exit "missing $path"
  }
}

# TARGETS
set slvt_limit 0.28
# The specification's exclusions, held here too so that a view that failed to remove them is caught.
set excluded_patterns {*xp25_ASAP7_75t_* *xp33_ASAP7_75t_* XOR2xp5_ASAP7_75t_* XNOR2xp5_ASAP7_75t_*}

# APPROVED VIEW
# A cell is approved when its LEF and the Liberty of every corner in the view hold it.
set lef_cells [dict create]
set lef_files [glob -nocomplain -directory $view/lef *.lef]
foreach path $lef_files {
  set chan [open $path r]
  set cell ""
  while {[gets $chan line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> cell]} {
      dict set lef_cells $cell {}
    } elseif {$cell ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      dict set lef_cells $cell [expr {$width * $height}]
      set cell ""
    }
  }
  close $chan
}
if {[dict size $lef_cells] == 0} {
  error_exit "no LEF macro in $view/lef"
}

set corners {}
foreach listing [lsort [glob -nocomplain -directory $view libs_*.txt]] {
  set corner [regsub {^libs_(.*)\.txt$} [file tail $listing] {\1}]
  lappend corners $corner
  set chan [open $listing r]
  set libraries [split [string trim [read $chan]] \n]
  close $chan
  set found [dict create]
  foreach path $libraries {
    if {![file isfile $path]} {
      error_exit "missing $path of corner $corner"
    }
    set chan [open $path rb]
    if {[string match *.gz $path]} {
      zlib push gunzip $chan
    }
    fconfigure $chan -translation auto
    while {[gets $chan line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
        dict set found $cell 1
      }
    }
    close $chan
  }
  if {[dict size $found] == 0} {
    error_exit "no Liberty cell in corner $corner"
  }
  dict set liberty_cells $corner $found
}
if {[llength $corners] == 0} {
  error_exit "no libs_*.txt in $view"
}

set chan [open $view/removed.txt r]
set removed [dict create]
foreach cell [split [string trim [read $chan]] \n] {
  dict set removed $cell 1
}
close $chan

# NETLIST
# Instances of the level's own module only; a hardened block counts as one instance of its block.
set chan [open $netlist r]
set masters [dict create]
set modules {}
set module ""
while {[gets $chan line] >= 0} {
  if {[regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> module]} {
    lappend modules $module
    continue
  }
  if {[regexp {^\s*endmodule} $line]} {
    set module ""
  } elseif {$module ne "" && [regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]} {
    if {$master ni {input output inout wire assign module}} {
      dict incr masters $master
    }
  }
}
close $chan
if {[llength $modules] != 1} {
  error_exit "$netlist holds [llength $modules] modules, expected the level's own module alone"
}
if {[dict size $masters] == 0} {
  error_exit "no instance in $netlist"
}

# CELLS IN THE VIEW
set instances 0
set cells 0
set slvt_cells 0
set cell_area 0.0
set slvt_area 0.0
set outside 0
set macro_text {}
dict for {master count} $masters {
  incr instances $count
  if {$master in $blocks} {
    lappend macro_text "$count $master"
    continue
  }
  set reasons {}
  foreach pattern $excluded_patterns {
    if {[string match $pattern $master]} {
      lappend reasons "excluded by the specification"
    }
  }
  if {[dict exists $removed $master]} {
    lappend reasons "removed from the view"
  }
  if {![dict exists $lef_cells $master]} {
    lappend reasons "no LEF in the view"
  }
  foreach corner $corners {
    if {![dict exists $liberty_cells $corner $master]} {
      lappend reasons "no $corner Liberty in the view"
    }
  }
  if {[llength $reasons] > 0} {
    fail "$count instances of $master: [join [lsort -unique $reasons] {, }]"
    incr outside $count
    continue
  }
  if {![string match *_ASAP7_75t_* $master]} {
    lappend macro_text "$count $master"
    continue
  }
  set area [dict get $lef_cells $master]
  if {$area eq ""} {
    error_exit "no SIZE for $master in the view's LEF"
  }
  incr cells $count
  set cell_area [expr {$cell_area + $count * $area}]
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt_cells $count
    set slvt_area [expr {$slvt_area + $count * $area}]
  }
}
if {$outside == 0} {
  puts "ok   view: $instances instances of [dict size $masters] masters, all in the view of corners [join $corners {, }]"
}
puts "info macros and blocks: [join [lsort $macro_text] {, }]"

# SLVT SHARE
# The specification counts instances; the area share is printed beside it.
if {$cells == 0} {
  error_exit "no standard cell in $netlist"
}
set share [expr {double($slvt_cells) / $cells}]
set text [format "SLVT %.2f%% of instances (%d of %d standard cells), %.2f%% of cell area (%.1f of %.1f um2)" \
  [expr {100 * $share}] $slvt_cells $cells [expr {100 * $slvt_area / $cell_area}] $slvt_area $cell_area]
if {$share > $slvt_limit} {
  fail "$text, limit [format %.0f [expr {100 * $slvt_limit}]]%"
} else {
  puts "ok   $text"
}

if {$failures > 0} {
  puts "check_cells: $failures failures in $netlist"
  exit 1
}
puts "check_cells: pass on $netlist"
