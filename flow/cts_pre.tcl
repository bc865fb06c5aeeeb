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

# CLOCK GATE COPIES AND PLACES
# The tree builder moves each clock gate to the root of the tree that it builds below it, at
# the middle of the gate's registers. The trunk gives a gate the tap of the slice where the
# gate stands, so in run P2 a gate placed at x = 111 um went to the tap at x = 89 um and was
# then moved to its registers at x = 314 um: 56 fF of clock wire to two gates 211 um apart,
# 150 ps late to the scatter's gate a12 (sign-off P2's worst setup paths). Each gate is
# therefore placed among its registers here, before the trunk assigns the taps.
#
# A gate whose registers span more than 60 um (one and a half slices of the trunk) is copied:
# its registers are cut into runs along the block, each at most 60 um long, and each run gets
# a copy of the gate. The scatter's gates b11 and east_a spanned about 150 um in run P2, and
# their routed leaves came 100 to 150 ps later than the tree step's estimate. The stream's
# relay gates, whose registers stand at both ends of the block, are cut the same way.
set ::pcu_gate_span 60.0

# Place a cell at the register nearest its registers' centroid, which stands in a row clear
# of the macros; in run P1 the centroid of the relays lay where the legalizer could not reach
# a row (DPL-0036).
proc pcu_place_among {cell group} {
  set sx 0
  set sy 0
  foreach iterm $group {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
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

proc pcu_split_gates {block} {
  set limit [ord::microns_to_dbu $::pcu_gate_span]
  set split 0
  set placed 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  foreach inst $gates {
    set master [$inst getMaster]
    set gclk [$inst findITerm GCLK]
    set net [$gclk getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $gclk} continue
      lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
    if {![llength $sinks]} continue
    set sinks [lsort -integer -index 0 $sinks]
    # Runs along the block, each at most the span limit long.
    set runs {}
    set run {}
    set run_start [lindex $sinks 0 0]
    foreach sink $sinks {
      lassign $sink x iterm
      if {$x - $run_start > $limit} {
        lappend runs $run
        set run {}
        set run_start $x
      }
      lappend run $iterm
    }
    lappend runs $run
    pcu_place_among $inst [lindex $runs 0]
    incr placed
    set part 0
    foreach run [lrange $runs 1 end] {
      incr part
      set copy [odb::dbInst_create $block $master "[$inst getName]_part$part"]
      set copy_net [odb::dbNet_create $block "[$net getName]_part$part"]
      $copy_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $run {
        $iterm disconnect
        $iterm connect $copy_net
      }
      pcu_place_among $copy $run
    }
    if {[llength $runs] > 1} {
      puts "Clock: gate [$inst getName] split in [llength $runs], [join [lmap run $runs { llength $run }] { + }] registers"
      incr split
    }
  }
  puts "Clock: $placed gates placed among their registers, $split split"
  return $split
}
pcu_split_gates $block
detailed_placement

source $::env(PCU_FLOW_DIR)/clock_trunk.tcl
