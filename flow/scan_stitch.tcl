source $::env(PCU_FLOW_DIR)/units.tcl

# SCAN FLOPS BY CLOCK
# A flop's domain is the clock port reached back through buffers, inverters and clock gates.
set block [ord::get_db_block]
set units [unit_paths $::env(RESULTS_DIR)/1_2_yosys.v]

proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

set flops {clk_core {} clk_reg {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend flops [clock_port [[$inst findITerm CLK] getNet]] $inst
}
if {[dict keys $flops] ne {clk_core clk_reg}} { utl::error FLW 901 "Scan: flops outside both clock domains" }

# SYNCHRONIZERS
# A chain must not end on a synchronizer's first stage, where the scan output would be a
# second load. Chains end on no synchronizer flop at all, which needs no stage order.
set sync_flops [lmap inst [unit_instances $block [concat [dict get $units pcu_sync] [dict get $units pcu_reset_sync]]] {
  $inst getName
}]

# CHAINS
# Chain 0 takes the clk_reg flops. The clk_core flops are cut into horizontal bands of equal
# count, and each chain runs east along the lower half of its band and back west along the
# upper half, so that both of its ends lie at the west edge.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
proc sorted {insts index order} {
  set keyed [lmap inst $insts { list {*}[location $inst] $inst }]
  return [lmap entry [lsort -real -index $index -$order $keyed] { lindex $entry 2 }]
}

set count $::env(PCU_SCAN_CHAINS)
set chains [list [sorted [dict get $flops clk_reg] 1 increasing]]
set core_flops [sorted [dict get $flops clk_core] 1 increasing]
set total [llength $core_flops]
for {set band 0} {$band < $count - 1} {incr band} {
  set first [expr {$band * $total / ($count - 1)}]
  set last [expr {($band + 1) * $total / ($count - 1) - 1}]
  set members [lrange $core_flops $first $last]
  set middle [expr {[llength $members] / 2}]
  lappend chains [concat [sorted [lrange $members 0 [expr {$middle - 1}]] 0 increasing] \
    [sorted [lrange $members $middle end] 0 decreasing]]
}

# STITCH
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

set longest 0
for {set chain 0} {$chain < $count} {incr chain} {
  set members [lindex $chains $chain]
  set end [expr {[llength $members] - 1}]
  while {[[lindex $members $end] getName] in $sync_flops} { incr end -1 }
  set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]
  if {[llength $members] > $::env(PCU_SCAN_LENGTH)} {
    utl::error FLW 902 "Scan: chain $chain holds [llength $members] flops"
  }
  set longest [expr {max($longest, [llength $members])}]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # The constant on the scan output reaches it through a synthesis buffer, and the floorplan
  # gives each buffer its own tie cell, so the old net is cleared back to the tie.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set driver [lindex [$tied getITerms] 0]
    if {![$driver isOutputSignal]} break
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set input_net [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tied
    set tied $input_net
  }
}
puts "Scan: $count chains, [llength [dict get $flops clk_reg]] clk_reg and $total clk_core flops, longest $longest"
