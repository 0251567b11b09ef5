source flow/frc_slice/setup.tcl
set stage_in $build/synth/synth.v
source flow/common/load_stage.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MEMORIES BY MASTER
proc instances_of {master_name} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

set fragments [instances_of $fragment_bank]
set pointers [instances_of $pointer_bank]
set spills [instances_of $spill_bank]
if {[llength $fragments] != 4 || [llength $pointers] != 4 || [llength $spills] != 1} {
  error "floorplan: expected 4 $fragment_bank, 4 $pointer_bank and 1 $spill_bank"
}

# CORE SIZE
# Cells and macros fill 52% of the core at the start; scan, the clock tree and repair come on top.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.52
set core_target [expr {($cell_area + $macro_area) / $utilization}]

proc um {inst side} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master get$side]) / $dbu}
}

# Macro columns from west to east, each with its pins on its west edge. Engine e serves pixels e
# and e + 2, so each engine's banks sit together: F0 F2 P0/P2 spill P1/P3 F1 F3, with engine 0 in
# the west half and engine 1 in the east; the pointer banks stand two high.
set pixel_order {0 2 1 3}
lassign $pixel_order west_outer west_inner east_inner east_outer
set columns [list \
  [list [lindex $fragments $west_outer]] \
  [list [lindex $fragments $west_inner]] \
  [list [lindex $pointers $west_outer] [lindex $pointers $west_inner]] \
  [list [lindex $spills 0]] \
  [list [lindex $pointers $east_inner] [lindex $pointers $east_outer]] \
  [list [lindex $fragments $east_inner]] \
  [list [lindex $fragments $east_outer]]]
set macro_row_width 0.0
foreach column $columns {
  set macro_row_width [expr {$macro_row_width + [um [lindex $column 0] Width]}]
}
set macro_row_height [um [lindex $fragments 0] Height]

# Rows are 0.27 um and M4 tracks 0.048 um, so 2.16 um keeps rows and macro pins on track;
# 0.432 um is a whole number of sites and of M3 and M5 tracks.
set grid_x 0.432
set grid_y 2.16
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# CHANNELS
# Over the macro row only M5 is free, and its wires cannot jog sideways, so every pin of a column
# needs a vertical track of its own in the channel before it: M3, and M5 less the supply straps.
# Each channel holds its column's pins at 70% of those tracks, plus the halo. None is narrower than
# 6.3 um, so the soft blockage between the halos leaves 4.1 um for hold buffers at the pins.
set column_pins {}
foreach column $columns {
  set count 0
  foreach inst $column {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr count
      }
    }
  }
  lappend column_pins $count
}
set halo 1.08
set channel_floor 6.3
set track_use 0.7
set strap_share [expr {1 - (2 * 0.12 + 0.072) / 4.32}]
set tracks_per_um [expr {$track_use * (1 / 0.036 + $strap_share / 0.048)}]
set channels [lmap count $column_pins {
  expr {max($channel_floor, $halo + $count / $tracks_per_um)}}]

# CORE SIZE
# The width is the macro row with its channels; the logic strip under the row takes the rest of the
# area, and with it every horizontal wire of the logic.
set core_width [snap_up [expr {$macro_row_width + [tcl::mathop::+ {*}$channels]}] $grid_x]
# The height is rounded up to the grid, so that the start never exceeds 52% and a few um2 of change
# in the synthesized cells cannot take a 2.16 um row off the strip (one row less left 2,063 router
# violations under the macro row, where every wire of the strip turns north into the channels). The
# top's floorplan is built around this outline.
set core_height [snap_up [expr {$core_target / $core_width}] $grid_y]
set strip_min 43.2
if {$core_height < $macro_row_height + $strip_min} {
  error "floorplan: the strip under the macro row is [expr {$core_height - $macro_row_height}] um"
}

set margin 2.16
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $view/make_tracks.tcl

# M3 tracks move to offset 0.018 um. The top mirrors copies of the slice about a width that is a
# multiple of 0.432 um, and only at this offset do the mirrored M3 pins land on its tracks too.
set m3 [[ord::get_db_tech] findLayer M3]
odb::dbTrackGrid_destroy [$block findTrackGrid $m3]
make_tracks M3 -x_offset 0.018 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, %.1f%% used, channels %s um" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [lmap width $channels {format %.2f $width}]]

# MACRO ROW
# Flush with the north edge, away from the spine-facing south edge; all R0, so pins face west.
# Stacked pointer banks stand ten M4 tracks apart: abutted, the lowest pin of the upper bank lies
# 0.048 um above the obstruction of the lower one, and the router left shorts at both of them.
set stack_gap 0.48
set west_edge $core_x0
foreach column $columns width $channels {
  set west_edge [expr {$west_edge + $width}]
  set x [expr {floor($west_edge / $grid_x + 1e-9) * $grid_x}]
  set y $core_y1
  foreach inst $column {
    set y [expr {$y - [um $inst Height]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y - $stack_gap}]
  }
  set west_edge [expr {$west_edge + [um [lindex $column 0] Width]}]
}

# KEEP-OUTS
# A soft blockage over each channel keeps the global placer out, since a cell there reaches the
# rest only around the macros; repair can still put hold buffers next to the pins.
foreach column $columns width $channels {
  set top 0
  set bottom 1e12
  foreach inst $column {
    set box [$inst getBBox]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
    set west [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block \
    [expr {$west - round(($width - $halo) * $dbu)}] $bottom \
    [expr {$west - round($halo * $dbu)}] $top]
  $blockage setSoft
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# All ports on the spine-facing south edge, on M3 and M5. The wide buses are cut by pixel and each
# pixel's bits lie under its fragment bank, in the order of the macro columns, so their wires run
# north within their engine's half; controls and test sit in the middle. Horizontal tracks under
# the macro row are few, because the macros block M2 to M4 over most of the height.
proc pixel_bits {pixel} {
  set names {}
  foreach {bus width} {q_data 256 q_mask 8 tx_data 128 rx_data 128} {
    for {set bit [expr {$pixel * $width}]} {$bit < ($pixel + 1) * $width} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  return $names
}
set pixel_ports {}
foreach pixel $pixel_order {
  lappend pixel_ports [pixel_bits $pixel]
}
set control_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![regexp {^(q_data|q_mask|tx_data|rx_data)\[} $name]} {
    lappend control_ports $name
  }
}
set pin_groups [list [lindex $pixel_ports 0] [lindex $pixel_ports 1] $control_ports \
  [lindex $pixel_ports 2] [lindex $pixel_ports 3]]
set pin_count 0
foreach group $pin_groups {
  incr pin_count [llength $group]
}
if {$pin_count != [llength [get_ports *]]} {
  error "floorplan: pin groups hold $pin_count of [llength [get_ports *]] ports"
}
set edge_start 0.0
set edge_length [expr {$core_x1 + $margin}]
foreach group $pin_groups {
  set edge_end [expr {$edge_start + $edge_length * [llength $group] / $pin_count}]
  set_io_pin_constraint -pin_names $group -region [format "bottom:%.2f-%.2f" $edge_start $edge_end]
  set edge_start $edge_end
}
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 1.08

write_db $build/2_floorplan.odb
