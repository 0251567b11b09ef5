# The constraints that the layouts of record were built with, kept so that make rebuilds those
# layouts byte for byte: the layout flows of both levels read this file (FLOW_SDC_DIR). Sign-off,
# the hand-off set and its views, and every timing check read constraints/frc_slice.sdc, under which
# these layouts meet every check (the README's targets). The two differ only in the memories'
# setup and hold checks, which take no derate here, and, at the slice, in q_valid's least input
# delay, which is 18 ps here.
source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "frc_slice.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports clk]
  set clock scan_clk
} else {
  create_clock -name core_clk -period 1110 [get_ports clk]
  set clock core_clk
}
set_clock_uncertainty -setup 35 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# TEST CONTROLS
if {$mode eq "shift"} {
  # Shift mode: scan enabled and every clock gate open through its test enable.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional mode: scan and test mode off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view only, so their cells take 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]

# PORT ELECTRICAL
# Timing views are written with SDC_NO_DRIVERS set, because the driver's delay would enter every arc.
set inputs [all_inputs -no_clocks]
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival $clock]

# SHIFT MODE PORTS
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 2000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 2000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
}

# FUNCTIONAL MODE PORTS
if {$mode eq "func"} {

  # Budgets at 1110 ps less 35 ps of uncertainty. The top's share covers its clock to Q (about 85 ps at SS),
  # its logic and the spine wire to this edge (about 90 ps per 220 um with one repeater).

  # Hold budgets at FF. Every functional input leaves a scan flop of the top, whose clock to Q is at least
  # 24 ps there (SDFHx1 in SLVT at 1.4 fF, with the early derate). The top's tree is balanced to this slice's
  # insertion delay, and its launching flops may be clocked up to 15 ps before the mean arrival here, so a
  # register's output arrives no earlier than 9 ps; 8 is used. The quad also passes the two gate levels of
  # the pool's 6:1 select, at least 10 ps: 18 ps. Test inputs come from the top's ports and keep 0.
  set register_hold 8
  set quad_hold 18

  # QUAD IN
  # Pool register, age arbiter 150, select tree 120, 6:1 select 60, 220 um: 505 ps, so 560.
  # The slice keeps 515 ps for the accept enable over the 1,073 bits of its quad register.
  set quad_in [get_ports {q_valid q_data[*] q_tile[*] q_quad[*] q_mask[*]}]
  set_input_delay {*}$outside -max 560 $quad_in
  set_input_delay {*}$outside -min $quad_hold $quad_in
  # q_ready is a register here; the top needs 220 um, the arbiter and the pool update (about 390 ps).
  set_output_delay {*}$outside -max 700 [get_ports q_ready]
  set_output_delay {*}$outside -min 0 [get_ports q_ready]

  # EVICT BEATS AND FILL REQUESTS OUT
  # tx_ is a register here; the top needs 220 um, the round-robin select and its lookup register's setup.
  set beat_out [get_ports {tx_valid tx_data[*] tx_kind[*] tx_tile[*] tx_last}]
  set_output_delay {*}$outside -max 700 $beat_out
  set_output_delay {*}$outside -min 0 $beat_out
  # tx_ready follows tx_valid over the spine and back: 85 + 90 + arbiter and credit 120 + 90, so 450.
  set_input_delay {*}$outside -max 450 [get_ports tx_ready]
  set_input_delay {*}$outside -min $register_hold [get_ports tx_ready]

  # FILL BEATS IN
  # Response register, slice-tag decode 40, 220 um and the tree to four slices 60: 275 ps, so 350.
  set beat_in [get_ports {rx_valid rx_data[*] rx_cleared}]
  set_input_delay {*}$outside -max 350 $beat_in
  set_input_delay {*}$outside -min $register_hold $beat_in
  set_output_delay {*}$outside -max 700 [get_ports rx_ready]
  set_output_delay {*}$outside -min 0 [get_ports rx_ready]

  # ENABLES, COMMANDS AND RESET
  # Core registers of the top, up to 400 um away with repeaters (180 ps): 265 ps, so 350.
  set control_in [get_ports {rst_n cfg_enable cfg_flush cfg_clear_color[*]}]
  set_input_delay {*}$outside -max 350 $control_in
  set_input_delay {*}$outside -min $register_hold $control_in

  # COUNTER EVENTS
  # The top's counters need 400 um (180), the sum over four slices and a 32-bit increment (250) and setup: 600.
  set event_out [get_ports {evt_*}]
  set_output_delay {*}$outside -max 600 $event_out
  set_output_delay {*}$outside -min 0 $event_out

  # TEST
  # Held by case analysis above; the delays time the scan enable tree where a flow leaves it free.
  set test_in [get_ports {scan_en test_mode scan_in[*]}]
  set_input_delay {*}$outside -max 350 $test_in
  set_input_delay {*}$outside -min 0 $test_in
  set_output_delay {*}$outside -max 700 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
}
