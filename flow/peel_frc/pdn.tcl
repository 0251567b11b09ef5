source flow/peel_frc/setup.tcl
load_stage $build/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Bumps land on the M9 straps, about 45 um apart. M8 is kept narrow because every crossing with a
# slice's M5 supply pin drops a via stack whose M6 bar is as tall as the strap is wide, and closes
# the M6 tracks under it; M6 carries the east-west top nets over the slices. M5 straps feed the
# rails of the spine and the port rows.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 7.25 -pitch 22.5 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Stacked vias from the M8 straps down to the slices' M5 supply pins.
define_pdn_grid -name slices -macro -cells frc_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078

# TILE-STATE BANKS
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage 3_pdn
