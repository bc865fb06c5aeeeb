source $::env(PCU_FLOW_DIR)/units.tcl

# SCAN CHAINS BY CLOCK LEAF
# Chains are stitched by placement before the tree exists, in bands along the block. In run N
# 3,980 of the 5,131 hold buffers sat on the links from one scan register's output to the
# next one's scan input, wherever the two were clocked from different leaves. Registers on one
# leaf share their clock path up to the leaf's driver, so a link between them sees neither
# skew nor derate. Once the tree is built, the clk_core chains are made again from whole
# leaves: the leaves are taken from west to east, each chain takes leaves until it holds its
# share of the registers, and within a chain each leaf's registers stay together in
# nearest-neighbor order. The clk_reg chain has a few picoseconds of skew and keeps its order.
set block [ord::get_db_block]
set units [unit_paths $::env(RESULTS_DIR)/1_2_yosys.v]
set late_cost 1.0
set link_slack 4.0

proc scan_follow {net kind} {
  # The scan input (kind SI) or scan output port (kind port) reached through buffers alone
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$kind eq "port"} {
      foreach bterm [$net getBTerms] { return $bterm }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$kind eq "SI" && [string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
      if {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      }
    }
  }
  return ""
}

proc scan_location {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# CHAINS AS STITCHED
set registers {}
set chain_count 0
set links_across_before 0
for {set chain 1} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [$port getNet]
  set previous_leaf ""
  while {[set si [scan_follow $net SI]] ne ""} {
    set inst [$si getInst]
    lappend registers $inst
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr links_across_before }
    set previous_leaf $leaf
    set net [[$inst findITerm QN] getNet]
  }
  set scan_out [scan_follow $net port]
  if {$scan_out eq "" || [$scan_out getName] ne "scan_out\[$chain\]"} {
    utl::error FLW 904 "Scan: chain $chain does not end on its scan output"
  }
  incr chain_count
}

# LEAVES FROM WEST TO EAST
set leaves {}
foreach inst $registers {
  dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
}
set keyed {}
dict for {leaf insts} $leaves {
  set sx 0.0
  set arrival 0.0
  foreach inst $insts {
    set sx [expr {$sx + [lindex [scan_location $inst] 0]}]
    set arrival [expr {$arrival + [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]}]
  }
  lappend keyed [list [expr {$sx / [llength $insts]}] $leaf [expr {$arrival / [llength $insts]}]]
}
set keyed [lsort -real -index 0 $keyed]

set share [expr {double([llength $registers]) / $chain_count}]
set chains {}
set members {}
set taken 0
foreach entry $keyed {
  lassign $entry x leaf arrival
  dict set leaf_arrival $leaf $arrival
  lappend members $leaf
  incr taken [llength [dict get $leaves $leaf]]
  if {$taken >= ([llength $chains] + 1) * $share - 0.5 * [llength [dict get $leaves $leaf]] && [llength $chains] < $chain_count - 1} {
    lappend chains $members
    set members {}
  }
}
lappend chains $members

# ORDER WITHIN A CHAIN
# From the scan input's end the nearest leaf comes next, a leaf clocked later at the fast
# corner counted as extra length, and within a leaf the nearest register.
set sync_flops [lmap inst [unit_instances $block [concat [dict get $units pcu_sync] [dict get $units pcu_reset_sync]]] {
  $inst getName
}]
set links_across_after 0
set longest 0
for {set chain 1} {$chain <= $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  set arrival inf
  set left_leaves [lindex $chains [expr {$chain - 1}]]
  set order {}
  while {[llength $left_leaves]} {
    set best_index 0
    set best_cost inf
    set index 0
    foreach leaf $left_leaves {
      set distance inf
      foreach inst [dict get $leaves $leaf] {
        lassign [scan_location $inst] ix iy
        set distance [expr {min($distance, abs($ix - $x) + abs($iy - $y))}]
      }
      set late [expr {[dict get $leaf_arrival $leaf] - $arrival}]
      if {$arrival ne "inf" && $late > $link_slack} { set distance [expr {$distance + $late_cost * $late}] }
      if {$distance < $best_cost} {
        set best_cost $distance
        set best_index $index
      }
      incr index
    }
    set leaf [lindex $left_leaves $best_index]
    set left_leaves [lreplace $left_leaves $best_index $best_index]
    set left [dict get $leaves $leaf]
    while {[llength $left]} {
      set best_index 0
      set nearest inf
      set index 0
      foreach inst $left {
        lassign [scan_location $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set best_index $index
        }
        incr index
      }
      set inst [lindex $left $best_index]
      set left [lreplace $left $best_index $best_index]
      lappend order $inst
      lassign [scan_location $inst] x y
    }
    set arrival [dict get $leaf_arrival $leaf]
  }

  # A chain must not end on a synchronizer flop, where the scan output would be a second load
  # of its first stage.
  set end [expr {[llength $order] - 1}]
  while {[[lindex $order $end] getName] in $sync_flops} { incr end -1 }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
  if {[llength $order] > $::env(PCU_SCAN_LENGTH)} {
    utl::error FLW 906 "Scan: chain $chain holds [llength $order] flops"
  }
  set longest [expr {max($longest, [llength $order])}]

  # STITCH
  set previous [$port getNet]
  set previous_leaf ""
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr links_across_after }
    set previous_leaf $leaf
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  $scan_out disconnect
  $scan_out connect $previous
}

# PORT BUFFERS
# The flow buffers the ports before global placement, when the scan ports are not yet
# stitched. Each scan port gets its buffer here, beside its pin.
proc scan_port_buffer {block bterm} {
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, [$box yMin]))}]
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] ${name}_buffer]
  set new_net [odb::dbNet_create $block ${name}_buffered]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $new_net
    }
  } else {
    $bterm disconnect
    $bterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set buffered 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {[llength $loads] == 1 && [string match BUF* [lindex $loads 0]]} continue
  scan_port_buffer $block $bterm
  incr buffered
}

# Buffers left without loads on the old links
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getSigType] eq "CLOCK"} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
    set again 1
  }
}
puts "Scan: $chain_count clk_core chains made again from [dict size $leaves] clock leaves, longest $longest,\
  links between leaves $links_across_before before and $links_across_after after"
puts "Scan: $buffered scan ports buffered, $removed idle buffers removed"
