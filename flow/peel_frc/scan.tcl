source flow/peel_frc/setup.tcl
load_stage $build/3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every DFFHQNxN becomes SDFHxN of its threshold. SDFH has only QN too, so data stays as
# synthesized and only the shift path inverts from flop to flop. Clock gates keep the test enable
# that the RTL gives them.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped"

# CLOCK DOMAINS
# A flop's domain is the clock port reached back from its clock pin through clock gates and
# buffers.
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "scan: [$inst getName] is clocked from '$port', not from clk or pclk"
  }
  dict lappend domains $port $inst
}
puts "scan: [llength [dict get $domains clk]] core_clk flops, [llength [dict get $domains pclk]] apb_clk flops"

# FIRST PLACEMENT
# Only to order the chains by place; the timed placement starts again from it.
set_routing_layers -signal $signal_layers -clock $clock_layers
reserve_slice_layers
global_placement -density [place_density] -routability_driven

# CHAINS
# Core flops are ordered in a serpentine over vertical strips from west to east and cut into equal
# chains; the APB flops, at the south-east corner, take the last chain alone. Chains up to half the
# count start and end on the spine's west edge, the others on its east edge.

# The slices' chains already own the scan ports that reach a slice pin; the rest are the top's.
proc reaches_slice {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "frc_slice"} {
      return 1
    }
  }
  return 0
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL" && ![reaches_slice "scan_in\[$chain_count\]"]} {
  incr chain_count
}
if {$chain_count == 0} {
  error "scan: no top scan port is free"
}
set chain_limit 400
set core_chains [expr {$chain_count - 1}]

proc serpentine {insts strip_count} {
  set core [[ord::get_db_block] getCoreArea]
  set strip_width [expr {double([$core dx]) / $strip_count}]
  set strips [lrepeat $strip_count {}]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set index [expr {min($strip_count - 1, int(($x - [$core xMin]) / $strip_width))}]
    lset strips $index [linsert [lindex $strips $index] end [list $inst $y]]
  }
  set ordered {}
  for {set strip 0} {$strip < $strip_count} {incr strip} {
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach member [lsort -integer $direction -index 1 [lindex $strips $strip]] {
      lappend ordered [lindex $member 0]
    }
  }
  return $ordered
}

# A synchronizer's second stage follows its first directly, so the first stage's output reaches
# only the second in shift as in function, and no chain can end on a first stage.
proc pair_synchronizers {ordered} {
  set block [ord::get_db_block]
  set second_stage [dict create]
  foreach inst $ordered {
    if {[regexp {^(.*_sync\.)meta\$_DFF_P_$} [$inst getName] -> prefix]} {
      set second [$block findInst "${prefix}sync_out\$_DFF_P_"]
      if {$second eq "NULL"} {
        set second [$block findInst "${prefix}rst_n\$_DFF_P_"]
      }
      if {$second eq "NULL"} {
        error "scan: no second stage for [$inst getName]"
      }
      dict set second_stage [$inst getName] $second
    }
  }
  set seconds [lmap second [dict values $second_stage] {$second getName}]
  set result {}
  foreach inst $ordered {
    if {[$inst getName] in $seconds} {
      continue
    }
    lappend result $inst
    if {[dict exists $second_stage [$inst getName]]} {
      lappend result [dict get $second_stage [$inst getName]]
    }
  }
  if {[llength $result] != [llength $ordered]} {
    error "scan: [llength $ordered] flops ordered, [llength $result] after pairing the synchronizers"
  }
  return $result
}

proc is_first_stage {inst} {
  regexp {_sync\.meta\$_DFF_P_$} [$inst getName]
}

set core_order [pair_synchronizers [serpentine [dict get $domains clk] [expr {2 * $core_chains}]]]
set apb_order [pair_synchronizers [serpentine [dict get $domains pclk] 2]]

set chains {}
set core_count [llength $core_order]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {int(round(double($core_count) * ($chain + 1) / $core_chains)) - 1}]
  if {[is_first_stage [lindex $core_order $end]]} {
    incr end
  }
  lappend chains [lrange $core_order $start $end]
  set start [expr {$end + 1}]
}
lappend chains $apb_order

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $build/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  if {[llength $members] > $chain_limit} {
    error "scan: chain $chain holds [llength $members] flops, over $chain_limit"
  }
  if {[is_first_stage [lindex $members end]]} {
    error "scan: chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_chain$chain"]
    $scan_in connect $previous
  }
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
    puts $report "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
  puts $report "chain $chain length [llength $members]"

  # The RTL ties scan_out low; once the chain takes the port, that driver reads into nothing and goes.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  set out_net [odb::dbNet_create $block "scan_out_chain$chain"]
  $port connect $out_net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set readers [lmap iterm [$tied getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $readers] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  puts "scan: chain $chain holds [llength $members] flops"
}
close $report
global_connect

save_stage 4_scan
