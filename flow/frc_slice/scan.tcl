source flow/frc_slice/setup.tcl
set stage_in $build/3_pdn.odb
source flow/common/load_stage.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every DFFHQNxN becomes SDFHxN of its threshold; like it, SDFH has only QN, so data stays
# as synthesized and only the shift path inverts from flop to flop.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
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

# FIRST PLACEMENT
# Only to order the chains by place; the timed placement starts again from it.
global_placement -density 0.6

# CHAINS
# Flops are ordered in a serpentine over vertical strips and cut into equal chains, so each
# chain covers one area. Every chain starts at scan_in[i] and ends at scan_out[i] through a buffer.
set chain_count [llength [get_ports {scan_in[*]}]]
set chain_limit 400
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
set chain_length [expr {int(ceil(double($flop_count) / $chain_count))}]
if {$chain_length > $chain_limit} {
  error "scan: $flop_count flops need chains of $chain_length, over $chain_limit"
}

set core [$block getCoreArea]
set strip_count [expr {2 * $chain_count}]
set strip_width [expr {double([$core dx]) / $strip_count}]
set ordered {}
for {set strip 0} {$strip < $strip_count} {incr strip} {
  set members {}
  foreach flop $flops {
    set index [expr {min($strip_count - 1, int(([lindex $flop 1] - [$core xMin]) / $strip_width))}]
    if {$index == $strip} {
      lappend members $flop
    }
  }
  set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
  foreach flop [lsort -integer $direction -index 2 $members] {
    lappend ordered [lindex $flop 0]
  }
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $ordered [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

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
global_connect

write_db $build/4_scan.odb
