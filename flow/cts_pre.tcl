# SRAM CLOCK PINS
# The tree builder would put the SRAM clock pins on a macro tree of their own, balanced apart
# from the registers. They are taken off the clock net here and joined to the register tree
# once it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  lappend ::sram_clock_pins $iterm
  $iterm disconnect
}
puts "Clock: [llength $::sram_clock_pins] SRAM clock pins taken off clk_core"

# CLOCK GATE COPIES
# The tree builder copies a clock gate whose registers lie far apart, and hangs the copy on
# the branch that clocks the gate. The stream's two relay gates feed registers at both ends of
# the block; in run K each copy sat at the east end on the center tap's branch (82 fF, 50 ps
# late to 15 compactor and stream gates). A gate whose registers span more than half the core
# is split here instead, west and east of the center, each part placed among its registers,
# before the trunk gives each gate the tap nearest to it.
proc pcu_split_gates {block} {
  set core [$block getCoreArea]
  set center [expr {([$core xMin] + [$core xMax]) / 2}]
  set limit [expr {([$core xMax] - [$core xMin]) / 2}]
  set split 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gclk [$inst findITerm GCLK]
    set net [$gclk getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    set xs {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $gclk} continue
      lappend sinks $iterm
      lappend xs [lindex [[$iterm getInst] getLocation] 0]
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    if {[lindex $xs end] - [lindex $xs 0] <= $limit} continue
    set east {}
    set west {}
    foreach iterm $sinks {
      if {[lindex [[$iterm getInst] getLocation] 0] >= $center} { lappend east $iterm } else { lappend west $iterm }
    }
    if {![llength $east] || ![llength $west]} continue
    set copy [odb::dbInst_create $block $master "[$inst getName]_east"]
    set copy_net [odb::dbNet_create $block "[$net getName]_east"]
    $copy_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $east {
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach {cell group} [list $inst $west $copy $east] {
      set sx 0
      set sy 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
      }
      # The gate goes to the register nearest its registers' centroid, which stands in a row
      # clear of the macros; in run P1 the centroid of the relays lay where the legalizer could
      # not reach a row (DPL-0036).
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      set nearest ""
      set nearest_distance inf
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $nearest_distance} {
          set nearest_distance $distance
          set nearest [list $x $y]
        }
      }
      $cell setLocation {*}$nearest
      $cell setPlacementStatus PLACED
    }
    puts "Clock: gate [$inst getName] split, [llength $west] registers west and [llength $east] east"
    incr split
  }
  return $split
}
pcu_split_gates $block
detailed_placement

source $::env(PCU_FLOW_DIR)/clock_trunk.tcl
