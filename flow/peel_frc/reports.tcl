# EAST-WEST REPORTS
# Setup slack of the paths that cross the spine or run over the slices, by group.
proc path_group_line {name args} {
  set ends [find_timing_paths {*}$args -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
  set count [llength $ends]
  if {$count == 0} {
    return [format "%-34s %8s %8s %8s" $name "-" 0 0]
  }
  set worst 1e30
  set failing 0
  foreach path_end $ends {
    set slack [$path_end slack]
    if {$slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
    }
  }
  return [format "%-34s %8.1f %8d %8d" $name [expr {$worst * 1e12}] $count $failing]
}

proc report_east_west {path} {
  set lines [list [format "%-34s %8s %8s %8s" group "wns_ps" ends failing]]
  foreach slice {0 1 2 3} {
    lappend lines [path_group_line "pool to u_slice$slice q_" -to [get_pins u_slice$slice/q_*]]
  }
  lappend lines [path_group_line "slices tx_ to request path" -from [get_pins u_slice*/tx_*]]
  lappend lines [path_group_line "response to slices rx_" -to [get_pins u_slice*/rx_*]]
  lappend lines [path_group_line "export ports in" -from [get_ports exp*]]
  lappend lines [path_group_line "export ready out" -to [get_ports exp*_ready]]
  lappend lines [path_group_line "L2 ports in" -from [get_ports l2_*]]
  lappend lines [path_group_line "L2 ports out" -to [get_ports l2_*]]
  lappend lines [path_group_line "depth in to west stage" -from [get_ports dep_in*]]
  lappend lines [path_group_line "depth west to centre stage" -from [get_cells u_depth_west*] -to [get_cells u_depth_centre*]]
  lappend lines [path_group_line "depth centre to east stage" -from [get_cells u_depth_centre*] -to [get_cells u_depth_east*]]
  lappend lines [path_group_line "depth east stage out" -to [get_ports dep_out*]]
  lappend lines [path_group_line "all" ]
  set chan [open $path w]
  puts $chan [join $lines \n]
  close $chan
  puts [join $lines \n]
}

# Signal nets whose pins lie on both sides of a vertical cut at x (um).
proc cut_nets {x} {
  set cut [ord::microns_to_dbu $x]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set west 0
    set east 0
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      if {[$box xMax] < $cut} {set west 1} elseif {[$box xMin] > $cut} {set east 1}
    }
    if {$west && $east} {
      lappend nets $net
    }
  }
  return $nets
}

# A net belongs to the group of the first registers, slice pins or ports that it reaches forward
# through logic; nets that reach only the L2 link are split by their source.
proc is_register {inst} {
  regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram|frc_slice)} [[$inst getMaster] getName]
}

proc trace_net {net direction} {
  set found {}
  set queue [list $net]
  set seen [dict create [$net getId] 1]
  while {[llength $queue] > 0 && [dict size $seen] < 64} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      lappend found port:[$bterm getName]
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set is_driver [$iterm isOutputSignal]
      if {($direction eq "forward") == $is_driver} {
        continue
      }
      if {[is_register $inst]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach other [$inst getITerms] {
        set follow [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$follow} {
          set next [$other getNet]
          if {$next ne "NULL" && ![dict exists $seen [$next getId]]} {
            dict set seen [$next getId] 1
            lappend queue $next
          }
        }
      }
    }
  }
  return $found
}

proc net_group {net} {
  set ends [trace_net $net forward]
  foreach {pattern group} {
    {^u_slice\d/q_} "pool to slice q_"
    {^u_slice\d/rx_} "response to slice rx_"
    {^(port:dep_|u_depth)} "depth"
    {^u_export_pool} "export to pool"
    {^u_slice\d/} "slice control"
  } {
    if {[lsearch -regexp $ends $pattern] >= 0} {
      return $group
    }
  }
  if {[lsearch -regexp $ends {^(port:l2_|u_l2_link|u_tile_state)}] >= 0} {
    if {[lsearch -regexp [trace_net $net backward] {^u_slice\d/tx_}] >= 0} {
      return "slice tx_ to request"
    }
    return "L2 link"
  }
  return "other"
}

# Nets across vertical cuts at the given fractions of the die width, by group.
proc report_cuts {path shares} {
  set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  set groups {"export to pool" "pool to slice q_" "slice tx_ to request" "response to slice rx_" "L2 link" "depth" "slice control" "other"}
  set lines [list [format "%-8s %6s  %s" cut_um total [join [lmap group $groups {format %s $group}] " | "]]]
  foreach share $shares {
    set x [expr {$share * $die_width}]
    set counts [dict create]
    foreach group $groups {
      dict set counts $group 0
    }
    set nets [cut_nets $x]
    foreach net $nets {
      dict incr counts [net_group $net]
    }
    lappend lines [format "%-8.2f %6d  %s" $x [llength $nets] [join [dict values $counts] " | "]]
  }
  set chan [open $path w]
  puts $chan [join $lines \n]
  close $chan
  puts [join $lines \n]
}
