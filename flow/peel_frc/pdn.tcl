source flow/peel_frc/setup.tcl
load_stage $build/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Bumps land on the M9 straps: each rail has a bump every 45 um along a row, rows of one rail are
# 45 um apart and staggered by 22.5 um (scripts/bump_plan.py). M8 carries the current sideways
# from the M9 straps to every via stack, so it is as wide as the technology allows (2.0 um) and a
# pair of straps stands every 7.2 um: at 0.544 um every 21.6 um, M8 alone gave the top most of
# its 8.96% drop at the slices' pins (sign-off run top-signoff-rest). The via stacks from M8 down
# to M5 are kept short in y, because each one closes the M6 tracks under it and M6 carries the
# east-west top nets: three rows of cuts in the spine, where the cells draw little current, and
# seven over the slices' M5 pins. M5 straps feed the rails of the spine and the port rows.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 7.25 -pitch 22.5 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 8 -max_columns 16

# SLICES
# Stacked vias from the M8 straps down to the slices' M5 supply pins, seven rows of cuts each.
define_pdn_grid -name slices -macro -cells frc_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

# TILE-STATE BANKS
# Each bank draws about 4.5 mW through its M4 supply bars, and the core's M5 straps cross a bank
# only once or twice: the bank grid adds its own M5 straps over the bank, every 2.16 um for each
# rail, each joined to the bars below and to the M8 straps above.
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

pdngen

# PORT EDGES
# The slices' M3 and M5 pins line their port edges, and the spine's M5 straps end about 2 um short
# of them so that the router can reach every pin from the spine. Where an M8 strap overlaps a port
# edge, pdngen lengthens the M5 straps under it to the edge and drops a via stack there; in a trial
# route the pins in line with those straps were then reachable only through the slice, and the
# router left 29 shorts with the slices' M5. Every supply shape on M5 to M7 within 2.0 um of a port
# edge, on the spine's side, is taken out again, and each lengthened M5 strap is cut back to that
# band. The band is the slices' placement halo, which holds no logic cells; the first row beyond it
# keeps its rail's vias (at 2.3 um that row's VSS rail lost them, and its cells read 0.4 V on VSS).
proc port_edge_bands {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set depth [ord::microns_to_dbu 2.0]
  set bands {}
  foreach inst [slice_insts] {
    set box [$inst getBBox]
    if {[$box yMin] > $centre_y} {
      lappend bands [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
    } else {
      lappend bands [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    }
  }
  return $bands
}

proc overlaps {box band} {
  lassign $band x1 y1 x2 y2
  return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

proc clear_port_edges {} {
  set tech [ord::get_db_tech]
  set cut_layers [list [$tech findLayer V5] [$tech findLayer V6] [$tech findLayer V7]]
  set wire_layers [list [$tech findLayer M5] [$tech findLayer M6] [$tech findLayer M7]]
  set m5 [$tech findLayer M5]
  set removed 0
  set trimmed 0
  foreach band [port_edge_bands] {
    lassign $band x1 y1 x2 y2
    foreach net_name {VDD VSS} {
      foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach sbox [$wire getWires] {
          if {![overlaps $sbox $band]} {
            continue
          }
          if {[$sbox isVia]} {
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
              set via [$sbox getTechVia]
            }
            set layers {}
            foreach via_box [$via getBoxes] {
              lappend layers [$via_box getTechLayer]
            }
            foreach cut $cut_layers {
              if {[lsearch -exact $layers $cut] >= 0} {
                odb::dbSBox_destroy $sbox
                incr removed
                break
              }
            }
            continue
          }
          set layer [$sbox getTechLayer]
          if {[lsearch -exact $wire_layers $layer] < 0} {
            continue
          }
          set bx1 [$sbox xMin]
          set by1 [$sbox yMin]
          set bx2 [$sbox xMax]
          set by2 [$sbox yMax]
          set shape [$sbox getWireShapeType]
          odb::dbSBox_destroy $sbox
          if {$layer eq $m5 && $by1 < $y1} {
            odb::dbSBox_create $wire $layer $bx1 $by1 $bx2 $y1 $shape
            incr trimmed
          } elseif {$layer eq $m5 && $by2 > $y2} {
            odb::dbSBox_create $wire $layer $bx1 $y2 $bx2 $by2 $shape
            incr trimmed
          } else {
            incr removed
          }
        }
      }
    }
  }
  puts "pdn: port edges cleared of $removed supply shapes, $trimmed M5 straps cut back"
}
clear_port_edges

foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage 3_pdn
