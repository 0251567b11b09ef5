# The constraints that the layouts of record were built with, kept so that make rebuilds those
# layouts byte for byte: the layout flows of both levels read this file (FLOW_SDC_DIR). Sign-off,
# the hand-off set and its views, and every timing check read constraints/peel_frc.sdc, under which
# these layouts meet every check (the README's targets). The two differ only in the memories'
# setup and hold checks, which take no derate here, and, at the slice, in q_valid's least input
# delay, which is 18 ps here.
source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "peel_frc.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports {clk pclk}]
  set core_clock scan_clk
  set apb_clock scan_clk
} else {
  create_clock -name core_clk -period 1110 [get_ports clk]
  create_clock -name apb_clk -period 10000 [get_ports pclk]
  set core_clock core_clk
  set apb_clock apb_clk
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
# The tile-state memories have a typical view only, so their cells take 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# PORT ELECTRICAL
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set core_outside [at_mean_arrival $core_clock]
set apb_outside [at_mean_arrival $apb_clock]

# SHIFT MODE PORTS
# The raw resets are held inactive during shift and are timed as ordinary inputs.
if {$mode eq "shift"} {
  set inputs [all_inputs -no_clocks]
  set_input_delay {*}$core_outside -max 2000 $inputs
  set_input_delay {*}$core_outside -min 0 $inputs
  set_output_delay {*}$core_outside -max 2000 [all_outputs]
  set_output_delay {*}$core_outside -min 0 [all_outputs]
}

# FUNCTIONAL MODE PORTS
if {$mode eq "func"} {

  # EXPORT LINKS
  set export_in [get_ports {exp0_valid exp0_data[*] exp0_tile[*] exp0_quad[*] exp0_mask[*]
                            exp1_valid exp1_data[*] exp1_tile[*] exp1_quad[*] exp1_mask[*]}]
  set_input_delay {*}$core_outside -max 500 $export_in
  set_input_delay {*}$core_outside -min 0 $export_in
  set_output_delay {*}$core_outside -max 500 [get_ports {exp0_ready exp1_ready}]
  set_output_delay {*}$core_outside -min 0 [get_ports {exp0_ready exp1_ready}]

  # L2 LINK
  set l2_in [get_ports {l2_req_credit l2_rsp_valid l2_rsp_data[*] l2_rsp_slice[*]}]
  set l2_out [get_ports {l2_req_valid l2_req_data[*] l2_req_slice[*] l2_req_kind[*] l2_req_tile[*]
                         l2_req_last l2_rsp_credit l2_link_up}]
  set_input_delay {*}$core_outside -max 610 $l2_in
  set_input_delay {*}$core_outside -min 0 $l2_in
  set_output_delay {*}$core_outside -max 610 $l2_out
  set_output_delay {*}$core_outside -min 0 $l2_out

  # DEPTH-RETURN BUS
  set depth_in [get_ports {dep_in_valid dep_in_data[*]}]
  set depth_out [get_ports {dep_out_valid dep_out_data[*]}]
  set_input_delay {*}$core_outside -max 445 $depth_in
  set_input_delay {*}$core_outside -min 0 $depth_in
  set_output_delay {*}$core_outside -max 445 $depth_out
  set_output_delay {*}$core_outside -min 0 $depth_out

  # APB
  set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
  set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
  set_input_delay {*}$apb_outside -max 5000 $apb_in
  set_input_delay {*}$apb_outside -min 0 $apb_in
  set_output_delay {*}$apb_outside -max 5000 $apb_out
  set_output_delay {*}$apb_outside -min 0 $apb_out

  # TEST
  # Held by case analysis above; the delays time the scan enable tree where a flow leaves it free.
  # scan_en and test_mode come from the chip's test controller and are static in this mode, so they
  # get 100 ps: their tree then has the rest of the cycle to reach all four slices.
  set test_control [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -max 100 $test_control
  set_input_delay {*}$core_outside -min 0 $test_control
  # The last top chain holds the APB flops alone, so its ports are timed on apb_clk.
  set core_chain_in {}
  foreach chain [get_ports {scan_in[*]}] {
    if {[get_name $chain] ne {scan_in[29]}} {
      lappend core_chain_in $chain
    }
  }
  set core_chain_out {}
  foreach chain [get_ports {scan_out[*]}] {
    if {[get_name $chain] ne {scan_out[29]}} {
      lappend core_chain_out $chain
    }
  }
  set_input_delay {*}$core_outside -max 555 $core_chain_in
  set_input_delay {*}$core_outside -min 0 $core_chain_in
  set_output_delay {*}$core_outside -max 555 $core_chain_out
  set_output_delay {*}$core_outside -min 0 $core_chain_out
  set_input_delay {*}$apb_outside -max 555 [get_ports {scan_in[29]}]
  set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[29]}]
  set_output_delay {*}$apb_outside -max 555 [get_ports {scan_out[29]}]
  set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[29]}]

  # RAW RESETS
  # rst_n and presetn are asynchronous; both edges pass a two-flop synchronizer, so they are bounded
  # to one period of the synchronizer's clock and have no hold check.
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1110
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay -ignore_clock_latency -from [get_ports presetn] 10000
  set_false_path -hold -from [get_ports presetn]

  # CLOCK CROSSINGS
  # apb_clk and core_clk are asynchronous. Enables cross through two-flop synchronizers and register
  # accesses as held data under a request/acknowledge handshake, so each way is bounded to one core
  # period (the held data is stable well before the synchronized strobe) and has no hold check.
  set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] 1110
  set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] 1110
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
}
