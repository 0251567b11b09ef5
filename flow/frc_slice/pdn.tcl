source flow/frc_slice/setup.tcl
set stage_in $build/2_floorplan.odb
source flow/common/load_stage.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, straps on M5 over the whole core; the M5 straps are the
# slice's supply pins, which the top reaches from above.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MEMORIES
# Their supply pins are M4 bars across the whole macro; the core's M5 straps drop onto them.
define_pdn_grid -macro -name memories -cells {fakeram.*} -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

write_db $build/3_pdn.odb
