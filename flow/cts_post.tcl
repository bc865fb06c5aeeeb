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
# Each SRAM clock pin joins the ungated leaf whose driver stands nearest to it.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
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
      if {$distance < $nearest} { set nearest $distance; set best $net }
    }
  }
  if {$best eq ""} {
    utl::error FLW 903 "Clock: no register leaf for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "Clock: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $nearest]]
}

# TIMING AFTER THE TREE
# Branch balance, scan order and repair run in a session of their own on the written tree
# (flow/tree_post.tcl). In this session, after the tree builder, repair_design stopped on the
# cells that the balance had put in (ORD-2018, run P1), and the same steps passed in a
# session that read the database afresh.
set ::clock_tree_built 1
source $::env(PCU_SDC_FILE)
