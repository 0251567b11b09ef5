set design frc_slice
set build build/frc_slice
if {[info exists ::env(FLOW_BUILD)] && $::env(FLOW_BUILD) ne ""} {
  set build $::env(FLOW_BUILD)
}
set view build/view
if {[info exists ::env(FLOW_VIEW)] && $::env(FLOW_VIEW) ne ""} {
  set view $::env(FLOW_VIEW)
}
if {![info exists corners]} {
  set corners SS
}
file mkdir $build

# ROUTING LAYERS
# The slice routes on M1 to M5; M6 and M7 above it belong to the top.
set signal_layers M2-M5
set clock_layers M4-M5

# MEMORIES
set fragment_bank fakeram_256x128
set pointer_bank fakeram7_256x32
set spill_bank fakeram7_64x256
