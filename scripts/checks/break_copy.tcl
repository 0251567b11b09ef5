proc usage {} {
  puts stderr "usage: tclsh scripts/checks/break_copy.tcl swap-si|tie-si|excluded-cell|slvt|open-si|move-slice IN OUT \[ARGUMENT\]"
  exit 2
}
lassign $argv mode source target argument
if {$target eq "" || ![file isfile $source]} {
  usage
}
set chan [open $source r]
set lines [split [read $chan] \n]
close $chan
set changed 0

# Scan flops' SI pins, as line numbers, in the order of the netlist.
proc si_lines {lines} {
  set found {}
  set in_flop 0
  set number 0
  foreach line $lines {
    if {[regexp {^\s*(SDF[A-Za-z0-9_]+)\s} $line]} {
      set in_flop 1
    }
    if {$in_flop && [regexp {\.SI\(} $line]} {
      lappend found $number
    }
    if {$in_flop && [regexp {\);\s*$} $line]} {
      set in_flop 0
    }
    incr number
  }
  return $found
}

switch $mode {
  swap-si {
    # The first scan flop and the one halfway down the netlist trade their scan inputs.
    set pins [si_lines $lines]
    if {[llength $pins] < 2} {
      puts stderr "break_copy: fewer than two SI pins in $source"
      exit 1
    }
    set first [lindex $pins 0]
    set second [lindex $pins [expr {[llength $pins] / 2}]]
    regexp {\.SI\(([^)]*)\)} [lindex $lines $first] -> net_first
    regexp {\.SI\(([^)]*)\)} [lindex $lines $second] -> net_second
    lset lines $first [string map [list ".SI($net_first)" ".SI($net_second)"] [lindex $lines $first]]
    lset lines $second [string map [list ".SI($net_second)" ".SI($net_first)"] [lindex $lines $second]]
    puts "break_copy: SI nets $net_first and $net_second swapped"
    set changed 2
  }
  tie-si {
    set pins [si_lines $lines]
    set pin [lindex $pins [expr {[llength $pins] / 3}]]
    lset lines $pin [regsub {\.SI\([^)]*\)} [lindex $lines $pin] {.SI(1'b0)}]
    puts "break_copy: SI on line [expr {$pin + 1}] tied low"
    set changed 1
  }
  excluded-cell {
    # One inverter of a netlist or a DEF becomes its xp33 twin, which the view does not hold.
    set number 0
    foreach line $lines {
      if {[regexp {^(\s*(?:-\s+\S+\s+)?)INVx1_ASAP7_75t_(R|L|SL)(\s.*)$} $line -> indent flavour rest]} {
        lset lines $number "${indent}INVxp33_ASAP7_75t_$flavour$rest"
        puts "break_copy: line [expr {$number + 1}] now INVxp33_ASAP7_75t_$flavour"
        set changed 1
        break
      }
      incr number
    }
  }
  slvt {
    # RVT and LVT cells that have an SLVT twin in the LEF given as ARGUMENT become SLVT, until 35%
    # of all standard cells are SLVT.
    set chan [open $argument r]
    set twins [dict create]
    foreach {- cell} [regexp -all -inline -line {^\s*MACRO\s+(\S+)} [read $chan]] {
      dict set twins $cell 1
    }
    close $chan
    set pattern {^(\s*)([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)(\s.*)$}
    set cells [llength [lsearch -all -regexp $lines $pattern]]
    set slvt [llength [lsearch -all -regexp $lines {^\s*[A-Za-z0-9_]+_ASAP7_75t_SL\s}]]
    set number 0
    foreach line $lines {
      if {$slvt > 0.35 * $cells} {
        break
      }
      if {[regexp $pattern $line -> indent base flavour rest] && $flavour ne "SL" &&
          [dict exists $twins ${base}_ASAP7_75t_SL]} {
        lset lines $number "$indent${base}_ASAP7_75t_SL$rest"
        incr slvt
        incr changed
      }
      incr number
    }
    puts "break_copy: $changed cells made SLVT, now $slvt of $cells"
  }
  open-si {
    # The first SI pin in the DEF's nets is taken off its net.
    set in_nets 0
    set number 0
    foreach line $lines {
      if {[regexp {^\s*NETS\s} $line]} {
        set in_nets 1
      }
      if {$in_nets && [regexp {\(\s*(\S+)\s+SI\s*\)} $line match instance]} {
        lset lines $number [string map [list $match ""] $line]
        puts "break_copy: SI of $instance left open"
        set changed 1
        break
      }
      incr number
    }
  }
  move-slice {
    # ARGUMENT is "INSTANCE DX_UM": the slice is moved east in the DEF's placement.
    lassign $argument instance shift
    set units ""
    set number 0
    foreach line $lines {
      regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
      if {$units ne "" &&
          [regexp "^(\\s*-\\s+$instance\\s+\\S+\\s+\\+\\s+(?:FIXED|PLACED)\\s+\\(\\s*)(-?\\d+)(\\s+-?\\d+\\s*\\).*)$" $line -> head x tail]} {
        lset lines $number "$head[expr {$x + round($shift * $units)}]$tail"
        puts "break_copy: $instance moved $shift um east"
        set changed 1
        break
      }
      incr number
    }
  }
  default {
    usage
  }
}
if {$changed == 0} {
  puts stderr "break_copy: $mode changed nothing in $source"
  exit 1
}
file mkdir [file dirname $target]
set chan [open $target w]
puts -nonewline $chan [join $lines \n]
close $chan
