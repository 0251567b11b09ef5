source flow/peel_frc/setup.tcl
foreach name {PICTURE_DEF PICTURE_PNG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "picture: $name is not set"
  }
}

# LAYOUT
# The picture is drawn from the stage's DEF, since the layout database is not read here.
read_lef $view/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $view/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $view/lef/fakeram_256x64.lef
read_lef $slice_view/frc_slice.lef
read_def $::env(PICTURE_DEF)

# PICTURE
# The supply straps cover the die on M8 and M9 and would hide everything under them; taps and
# endcaps are left out too.
set width 800
if {[info exists ::env(PICTURE_WIDTH)] && $::env(PICTURE_WIDTH) ne ""} {
  set width $::env(PICTURE_WIDTH)
}
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false}]
# On a routed DEF the M6 and M7 wires over the slices hide the floorplan, so PICTURE_WIRES=0 leaves
# the signal and clock wires out.
if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES) eq "0"} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -width $width {*}$options [file normalize $::env(PICTURE_PNG)]
