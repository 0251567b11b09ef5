source flow/frc_slice/setup.tcl
foreach name {PICTURE_DEF PICTURE_PNG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "picture: $name is not set"
  }
}

# LAYOUT
# The picture is drawn from the slice's final DEF with the technology, cell and memory LEFs.
read_lef $view/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $view/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  read_lef $view/lef/$lef.lef
}
read_def $::env(PICTURE_DEF)

# PICTURE
# Supply straps, taps and fill are left out, so that the memories, cells and signal wires show.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} [file normalize $::env(PICTURE_PNG)]
