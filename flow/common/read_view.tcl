# LEF
read_lef $view/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $view/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef [glob $view/lef/fakeram*.lef] {
  read_lef $lef
}

# LIBERTY
# One corner is read plainly; several are defined first and read each into its own corner.
proc read_corner_libs {view corner {scene ""}} {
  set chan [open $view/libs_$corner.txt]
  set libs [split [string trim [read $chan]] \n]
  close $chan
  foreach lib $libs {
    if {$scene eq ""} {
      read_liberty $lib
    } else {
      read_liberty -corner $scene $lib
    }
  }
}

if {[llength $corners] == 1} {
  read_corner_libs $view [lindex $corners 0]
} else {
  define_corners {*}$corners
  foreach corner $corners {
    read_corner_libs $view $corner $corner
  }
}

set chan [open $view/dont_use.txt]
set dont_use [split [string trim [read $chan]] \n]
close $chan
