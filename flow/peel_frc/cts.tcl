set corners {SS FF}
source flow/peel_frc/setup.tcl
source flow/peel_frc/reports.tcl
load_stage $build/5_place.odb
set reports $build/reports

# CLOCK REPORT
# Arrival at each slice's clock pin against the mean arrival at the top's own registers; the
# slice adds its own insertion delay behind the pin.
proc report_slice_clocks {path} {
  set chan [open $path w]
  foreach corner $::corners {
    puts $chan "corner $corner: core_clk mean register arrival [format %.1f [mean_clock_arrival core_clk $corner]]"
    foreach slice {0 1 2 3} {
      with_output_to_variable text [list report_arrival -scene $corner -digits 1 [get_pins u_slice$slice/clk]]
      puts $chan "u_slice$slice/clk: [string trim $text]"
    }
  }
  close $chan
  report_clock_latency -include_internal_latency -digits 1 >> $path
  report_clock_skew -include_internal_latency -digits 1 >> $path
  report_clock_skew -hold -include_internal_latency -digits 1 >> $path
  puts [exec cat $path]
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# TILE-STATE BANKS OFF THE TREE
# The tree builder would give the banks a macro tree of their own, clocked well ahead of the flops
# around them, so their clock pins are taken off until the register tree stands.
set bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set pin [$inst findITerm clk]
    lappend bank_clock_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

# CLOCK ROOT
# The clk port sits in the south channel; the root buffer stands at the centre of the spine, the
# same way from all four slice clock pins, and the tree grows from there.
set die [[ord::get_db_block] getDieArea]
set spine_centre [list [expr {[ord::dbu_to_microns [$die xMax]] / 2}] [expr {[ord::dbu_to_microns [$die yMax]] / 2}]]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -net clk -location $spine_centre \
  -buffer_name clock_root -net_name clock_root
set_dont_touch [get_cells clock_root*]

# CLOCK TREE
# The slices are sinks whose own insertion delay comes from the max_clock_tree_path and
# min_clock_tree_path arcs of their timing views, so the tree reaches their clock pins that much
# earlier than the top's flops. Skew is bounded, because port budgets count from the mean arrival.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 30
unset_dont_touch [get_cells clock_root*]

# TILE-STATE BANKS ON THE REGISTER TREE
# Each bank's clock comes from the leaf net of its own clock's tree whose driver is nearest to it,
# among the leaves that reach flops through buffers alone, so that no clock gate's enable comes
# between; a buffer drives its pin, and its tap on that leaf's branch is chosen below, once the
# tree is timed. The tile-state logic sits at the centre of the spine, and most flops near the
# banks are behind clock gates.
proc buffered_leaves {net_name} {
  set leaves {}
  set nets [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set leaves [$net getName] $net
      } elseif {[regexp {^BUF} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [dict values $leaves]
}

set bank_index 0
foreach bank_clock $bank_clock_pins {
  lassign $bank_clock pin clock_net
  set bank [$pin getInst]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set best 1e30
  foreach leaf [buffered_leaves $clock_net] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $leaf
        }
      }
    }
  }
  if {$nearest eq ""} {
    error "cts: no buffered leaf of $clock_net for [$bank getName]"
  }
  $pin connect $nearest
  incr bank_index
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [$nearest getName] -load_pins [get_pins "[$bank getName]/clk"] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name bank_clock_$bank_index -net_name bank_clock_$bank_index
  puts "bank [$bank getName]: clock from [$nearest getName], driver [ord::dbu_to_microns $best] um away"
}

# TIMING AFTER THE TREE
# Port budgets now count from the mean arrival at the registers. Paths into the slices get 6 ps
# more hold uncertainty than the rest: flat timing reads hold inside a block a few ps worse than
# its view, and the views will be written again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_DIR)/$design.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 14 [get_pins u_slice*/clk]
estimate_parasitics -placement

# BANK CLOCK TAPS
# Hung on a leaf, a bank's clock came 270 ps after the registers' mean at SS, behind the leaf and a
# long wire, and every path into the bank then needed that much hold padding. Each bank's buffer
# is moved up its leaf's branch, one level at a time, to the net from which the bank's clock pin is
# nearest the mean at SS. The buffer stands beside the tap's driver and drives the long wire
# itself: left at the bank, its input wire loaded the tap, delayed the registers below it, and
# about 440 more ends missed hold after the tree. Extraction puts the banks 100 to 150 ps earlier
# than this estimate, which paths into and out of the banks absorb.
proc clock_pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene SS -digits 1 [get_pins $pin]]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "cts: no arrival at $pin"
  }
  return $late
}

set bank_target [mean_clock_arrival core_clk SS]
foreach bank_clock $bank_clock_pins {
  set pin [lindex $bank_clock 0]
  set bank_pin "[[$pin getInst] getName]/clk"
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  set input [$buffer findITerm A]
  set net [$input getNet]
  set best_net $net
  set best_gap 1e30
  while {$net ne "NULL"} {
    $input disconnect
    $input connect $net
    $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
    estimate_parasitics -placement
    set arrival [clock_pin_arrival $bank_pin]
    set gap [expr {abs($arrival - $bank_target)}]
    puts "bank clock tap: $bank_pin from [$net getName] at [format %.1f $arrival] ps"
    if {$gap < $best_gap} {
      set best_gap $gap
      set best_net $net
    }
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
  }
  $input disconnect
  $input connect $best_net
  $buffer setLocation {*}[[[$best_net getFirstOutput] getInst] getLocation]
  estimate_parasitics -placement
  puts "bank clock tap: $bank_pin from [$best_net getName], [format %.1f [clock_pin_arrival $bank_pin]] ps against a mean of [format %.1f $bank_target] ps"
}
report_slice_clocks $reports/6_cts_tree.rpt

# SCAN CLOCK BALANCE
# In shift mode pclk and clk carry the one scan clock, and the APB tree is about 500 ps shorter
# than the core tree, so the APB-to-core paths would miss hold by that much. Buffers at the pclk
# port delay the APB tree to the core tree's mean arrival. In functional mode the two clocks are
# asynchronous and their crossings are bounded without clock latency, so the delay costs nothing.
set pclk_box [[[ord::get_db_block] findBTerm pclk] getBBox]
set pclk_location [list [ord::dbu_to_microns [$pclk_box xMin]] [ord::dbu_to_microns [$pclk_box yMin]]]
set core_mean [mean_clock_arrival core_clk SS]
set balance_count 0
set balance_gap [expr {$core_mean - [mean_clock_arrival apb_clk SS]}]
while {$balance_gap > 10 && $balance_count < 80} {
  incr balance_count
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net pclk -location $pclk_location \
    -buffer_name apb_balance_$balance_count -net_name apb_balance_$balance_count
  estimate_parasitics -placement
  set balance_gap [expr {$core_mean - [mean_clock_arrival apb_clk SS]}]
}
puts "scan clock balance: $balance_count buffers at pclk, core_clk mean arrival [format %.1f $balance_gap] ps after apb_clk at SS"
report_slice_clocks $reports/6_cts_balance.rpt

# REPAIR
repair_timing -setup
set cells_before_hold [llength [[ord::get_db_block] getInsts]]
layout_hook hold_repair
repair_timing -hold -hold_margin 6 {*}$hold_repair_options
puts "hold repair: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before_hold}] cells added"
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_slice_clocks $reports/6_cts_clock.rpt
report_worst_slack -max -digits 1 > $reports/6_cts_slack.rpt
report_tns -digits 1 >> $reports/6_cts_slack.rpt
report_worst_slack -min -digits 1 >> $reports/6_cts_slack.rpt
report_tns -min -digits 1 >> $reports/6_cts_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_cts_slack.rpt
report_design_area >> $reports/6_cts_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_cts_hold.rpt
report_east_west $reports/6_cts_east_west.rpt

save_stage 6_cts
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/6_cts.v
