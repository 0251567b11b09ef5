source flow/peel_frc/setup.tcl
load_stage $netlist

# DIE
# The die is built around the slice outline: two slices side by side with a channel, two slices
# stacked around the spine, and a port row at the north and south edges.
set site_width 0.054
set row_height 0.27
set slice_master [[ord::get_db] findMaster frc_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# The channel is an odd multiple of 0.216 um. With the slice width a multiple of 0.144 um, the copies
# mirrored in x then have their M3 and M5 pins on the same tracks as the others.
set channel 10.584
set port_row 5.4

# The spine height is set by the east-west traffic at global route: about 4,300 nets cross the
# middle of the die, and the router keeps them in the spine rather than on M6 over the slices.
# SPINE_HEIGHT overrides it for sizing runs and is rounded to whole rows.
set spine 140.4
if {[info exists ::env(SPINE_HEIGHT)] && $::env(SPINE_HEIGHT) ne ""} {
  set spine $::env(SPINE_HEIGHT)
}
set spine [snap_up $spine $row_height]

set east_x [snap_up [expr {$slice_width + $channel}] $site_width]
set die_width [snap_up [expr {$east_x + $slice_width}] $site_width]
set south_y $port_row
set spine_y [snap_up [expr {$south_y + $slice_height}] $row_height]
set north_y [expr {$spine_y + $spine}]
set die_height [snap_up [expr {$north_y + $slice_height + $port_row}] $row_height]
set die_centre_x [expr {$die_width / 2.0}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $view/make_tracks.tcl

# M3 tracks move to offset 0.018 um, where the slices' M3 pins stand.
set m3 [[ord::get_db_tech] findLayer M3]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m3]
make_tracks M3 -x_offset 0.018 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
puts [format "floorplan: slice %.3f x %.3f, die %.3f x %.3f, spine %.3f to %.3f" \
  $slice_width $slice_height $die_width $die_height $spine_y $north_y]

# SLICES
# Each copy turns its port edge to the spine: the north pair keeps it south, the south pair is flipped.
foreach {name x y orient} [list \
    u_slice0 0       $north_y R0 \
    u_slice1 $east_x $north_y MY \
    u_slice2 0       $south_y MX \
    u_slice3 $east_x $south_y R180] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}
foreach inst [slice_insts] {
  set box [$inst getBBox]
  puts [format "slice %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# TILE-STATE BANKS
# The even-tile bank goes to the west end of the spine and the odd-tile bank to the east end, clear of
# the slice pins and of the centre, where the east-west load is highest. Their pins face inward.
set bank_inset 22.032
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set bank_y [snap_up [expr {$spine_y + ($spine - $bank_height) / 2.0}] $row_height]
set banks [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {get_full_name $cell}]]
if {[llength $banks] != 2} {
  error "floorplan: expected two tile-state banks, found [llength $banks]"
}
place_macro -macro_name [lindex $banks 0] -location [list $bank_inset $bank_y] -orientation MY
place_macro -macro_name [lindex $banks 1] \
  -location [list [snap_up [expr {$die_width - $bank_inset - $bank_width}] $site_width] $bank_y] -orientation R0

# SLICE ROUTING LAYERS
# M1 to M4 belong to the slices over their whole outline but for a 1 um band at the port edge, whatever
# their abstract covers. M5 is closed to the global router later, since supply vias land on it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set inset [ord::microns_to_dbu 1.0]
foreach inst [slice_insts] {
  set box [$inst getBBox]
  set y1 [$box yMin]
  set y2 [$box yMax]
  if {[$inst getOrient] in {R0 MY}} {
    set y1 [expr {$y1 + $inset}]
  } else {
    set y2 [expr {$y2 - $inset}]
  }
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $y1 [$box xMax] $y2
  }
}

# PINS
# Ports are laid in order along their edge, one per pitch, on the named layer.
proc place_pin_row {ports edge layer start pitch} {
  set position $start
  foreach port $ports {
    switch $edge {
      north {set location [list $position $::die_height]}
      south {set location [list $position 0]}
      west  {set location [list 0 $position]}
      east  {set location [list $::die_width $position]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

proc ports_in_order {patterns} {
  set ports {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {[llength $found] == 0} {
      error "floorplan: no port matches $pattern"
    }
    lappend ports {*}$found
  }
  return $ports
}

# Pins on M7 stand two tracks apart; the depth pins alternate M4 and M6, four and three tracks apart.
set m7_pitch 0.128
set depth_pitch 0.192

# Export links enter over the north slices with each bit of link 0 beside the same bit of link 1, so
# that both feed one pool column. The pairs run outward from the die centre, alternately west and
# east, in the order in which the matching q_ pins of the slices stand away from the channel. Each
# column can then sit between its export pair and the q_ pins of a near and a far slice, whose
# positions are mirror images about the centre.
set export_bits {}
foreach port [ports_in_order {exp0_tile* exp0_quad* exp0_mask* exp0_data*}] {
  set slice_pin [$block findITerm "u_slice0/[string map {exp0_ q_} $port]"]
  if {$slice_pin eq "NULL"} {
    error "floorplan: no slice pin for $port"
  }
  set box [$slice_pin getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  lappend export_bits [list [string range $port 5 end] [expr {abs($x - $die_centre_x)}]]
}
set export_pairs [list {valid ready} {valid ready}]
foreach bit [lsort -real -index 1 $export_bits] {
  lappend export_pairs [lindex $bit 0]
}

set west_x [expr {$die_centre_x - $m7_pitch}]
set east_x_pin [expr {$die_centre_x + $m7_pitch}]
set rank 0
foreach pair $export_pairs {
  if {[llength $pair] == 2} {
    set ports [expr {$rank == 0 ? {exp0_valid exp1_valid} : {exp0_ready exp1_ready}}]
  } else {
    set ports [list exp0_$pair exp1_$pair]
  }
  if {$rank % 2 == 0} {
    set west_x [expr {$west_x - 2 * $m7_pitch}]
    place_pin_row $ports north M7 $west_x $m7_pitch
  } else {
    place_pin_row $ports north M7 $east_x_pin $m7_pitch
    set east_x_pin [expr {$east_x_pin + 2 * $m7_pitch}]
  }
  incr rank
}

# L2 requests west of the channel and responses east of it, the clock and core reset in the channel.
set channel_west $slice_width
set channel_east $east_x
set requests [ports_in_order {l2_req_credit l2_req_valid l2_req_last l2_req_slice* l2_req_kind* l2_req_tile* l2_req_data*}]
set responses [ports_in_order {l2_link_up l2_rsp_credit l2_rsp_valid l2_rsp_slice* l2_rsp_data*}]
place_pin_row $requests south M7 [expr {$channel_west - 1.0 - [llength $requests] * $m7_pitch}] $m7_pitch
place_pin_row $responses south M7 [expr {$channel_east + 1.0}] $m7_pitch
# The test controls stand beside them, as near to every slice and to the spine.
place_pin_row {scan_en clk rst_n test_mode} south M7 [expr {$die_centre_x - 1.92}] 1.28

# APB and its clock and reset at the south-east corner.
set apb [ports_in_order {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}]
place_pin_row $apb south M7 [expr {$die_width - 2.0 - [llength $apb] * $m7_pitch}] $m7_pitch

# Pins on the spine's west and east edges alternate M4 and M6, each layer four tracks apart.
proc place_pin_pairs {ports edge start} {
  set m4_ports {}
  set m6_ports {}
  foreach {even odd} $ports {
    lappend m4_ports $even
    if {$odd ne ""} {
      lappend m6_ports $odd
    }
  }
  place_pin_row $m4_ports $edge M4 $start $::depth_pitch
  place_pin_row $m6_ports $edge M6 [expr {$start + $::depth_pitch / 2.0}] $::depth_pitch
}

# Depth-return bus across the spine, in on the west edge and out on the east edge.
foreach {edge patterns} {west {dep_in_valid dep_in_data*} east {dep_out_valid dep_out_data*}} {
  set ports [ports_in_order $patterns]
  set half [expr {([llength $ports] + 1) / 2}]
  place_pin_pairs $ports $edge [expr {$spine_y + ($spine - $half * $depth_pitch) / 2.0}]
}

# Scan chain ports go to the spine edge on the side of the slice that the chain runs through, the
# north slices' chains at the north end of that edge and the south slices' at the south end. They
# are timed at the core clock in func mode, and from the die's south-west corner the east slices'
# chains missed it. The top's own chains are split between the two south ends.
set scan_groups [dict create u_slice0 {} u_slice1 {} u_slice2 {} u_slice3 {} top {}]
foreach port [ports_in_order {scan_in* scan_out*}] {
  set owner top
  set net [[$block findBTerm $port] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "frc_slice"} {
        set owner [[$iterm getInst] getName]
      }
    }
  }
  dict lappend scan_groups $owner $port
}
set top_ports [dict get $scan_groups top]
set top_chains [expr {[llength $top_ports] / 2}]
set top_west {}
set top_east {}
foreach port $top_ports {
  regexp {\[(\d+)\]} $port -> bit
  if {$bit < $top_chains / 2} {
    lappend top_west $port
  } else {
    lappend top_east $port
  }
}
set scan_margin 1.0
foreach {edge north_slice south_slice own_ports} [list west u_slice0 u_slice2 $top_west east u_slice1 u_slice3 $top_east] {
  set north_ports [dict get $scan_groups $north_slice]
  place_pin_pairs $north_ports $edge \
    [expr {$north_y - $scan_margin - ([llength $north_ports] + 1) / 2 * $depth_pitch}]
  place_pin_pairs [concat [dict get $scan_groups $south_slice] $own_ports] $edge [expr {$spine_y + $scan_margin}]
}

set unplaced [lmap bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] > 0} continue
  $bterm getName
}]
if {[llength $unplaced] > 0} {
  error "floorplan: [llength $unplaced] ports have no pin, such as [lindex $unplaced 0]"
}

# TAPS
# Rows stop 2 um short of every macro, which keeps the slices' pin band clear of cells.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# CHANNEL AND PORT ROWS
# No cells between the slices. Pool registers drawn into the channel sat up to 70 um from the spine,
# lengthened their q_ wires and took the channel's tracks, which the clock, reset and the crossing
# nets need.
# No cells in the port rows either. Global placement leaves some cells over the slices, and the
# legalizer moved those over the south slices into the south port row: one counter of the register
# file ended with some of its bits on the far side of a slice from the others. The port buffers
# stand at the spine's edge, and the wires over the slices are timed unbuffered.
# These rows then need no taps, and the tap cells there would lie under the blockage.
set north_row_y [expr {$north_y + $slice_height}]
foreach {x1 y1 x2 y2} [list \
    $slice_width $south_y $east_x $spine_y \
    $slice_width $north_y $east_x $north_row_y \
    0 0 $die_width $south_y \
    0 $north_row_y $die_width $die_height] {
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R" &&
        [$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
        [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbInst_destroy $inst
    }
  }
}

report_design_area
save_stage 2_floorplan
