# REGISTER TREE LEAVES
# A leaf is a net of the clk_core tree that clocks registers, reached from the clock port
# through buffers, delay cells and inverters alone. Leaves behind a clock gate are left out,
# since the SRAMs run ungated.
set block [ord::get_db_block]
set leaves {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend pending $output }
    } elseif {[string match SDF* [$master getName]] && [$net getBTerms] eq ""} {
      dict set leaves [$net getName] $net
    }
  }
}

# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own beside it, fed from the net that feeds the
# driver of the ungated leaf nearest to it, so that it stands at the level of that leaf's
# registers. Hung on the leaf itself (runs P1 and P2), the pin's wire loaded the leaf: on
# run Q1's tree two such leaves gave their registers 107 and 80 ps of clock slew at SS,
# against sign-off's 60 ps at TT.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach iterm $::sram_clock_pins {
  lassign [pin_center $iterm] x y
  set best ""
  set nearest inf
  dict for {name net} $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set box [[$driver getInst] getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $nearest} { set nearest $distance; set best $driver }
    }
  }
  if {$best eq ""} {
    utl::error FLW 903 "Clock: no register leaf for [[$iterm getInst] getName]"
  }
  set feed [[[$best getInst] findITerm A] getNet]
  if {$feed eq "NULL"} {
    utl::error FLW 943 "Clock: the driver [[$best getInst] getName] of the leaf nearest [[$iterm getInst] getName] has no input net"
  }
  # Names without the module path: with a slash in its name, the flow's SPEF named nets that
  # the netlist does not have (804 drivers without parasitics in run N).
  # A bank has a read and a write clock pin, so the pin's name is part of the cell's.
  set stem [string map {/ _ \\ "" [ _ ] _} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
  set buffer [odb::dbInst_create $block $sram_buffer_master ${stem}_clock_feed]
  set net [odb::dbNet_create $block ${stem}_clock_feed_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # West of the pin, since the macros' pins stand on their west edges, clear of the halo;
  # the legalizer puts it in a row.
  set core [$block getCoreArea]
  set bx [expr {$x - [$sram_buffer_master getWidth] - [ord::microns_to_dbu 1.2]}]
  set bx [expr {max([$core xMin], min($bx, [$core xMax] - [$sram_buffer_master getWidth]))}]
  set by [expr {max([$core yMin], min($y, [$core yMax] - [$sram_buffer_master getHeight]))}]
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  puts [format "Clock: %s/%s fed by %s beside it, from %s (the leaf driver %s, %.1f um away)" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$buffer getName] [$feed getName] \
    [[$best getInst] getName] [ord::dbu_to_microns $nearest]]
}

# TIMING AFTER THE TREE
# Branch balance, scan order and repair run in a session of their own on the written tree
# (flow/tree_post.tcl). In this session, after the tree builder, repair_design stopped on the
# cells that the balance had put in (ORD-2018, run P1), and the same steps passed in a
# session that read the database afresh.
set ::clock_tree_built 1
source $::env(PCU_SDC_FILE)
