# CLOCK TRUNK
# clk_core runs from its west pin to the middle of the block, then splits three times along
# the block's length, so that each of the eight taps sees the same length of trunk. Each tap
# serves one eighth of the length, and the tree builder makes the tree below it. Trunk cells
# stand only in rows: a point over a macro moves to the nearest free point beside it.
set block [ord::get_db_block]
set db [ord::get_db]
set ::trunk_cells {}
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set slice [expr {($core_ux - $core_lx) / 8}]
set port [$block findBTerm clk_core]
set root_net [$port getNet]
# The trunk runs along the middle of the core height. Along the north edge a split point
# beside a macro was pushed 44 um down by the legalizer, which made the east half of the
# tree 40 ps later than the west half.
set trunk_y [expr {($core_ly + $core_uy) / 2}]

# MACRO KEEP-OUTS
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[ord::dbu_to_microns [$box xMin]] - 1.5}] [expr {[ord::dbu_to_microns [$box yMin]] - 1.5}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + 1.5}] [expr {[ord::dbu_to_microns [$box yMax]] + 1.5}]]
}

proc row_point {x y blocked low high} {
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    set moves {}
    if {$y0 - 1.0 > $low + 1.0} { lappend moves [list [expr {$y - $y0 + 1.0}] $x [expr {$y0 - 1.0}]] }
    if {$y1 + 1.0 < $high - 1.0} { lappend moves [list [expr {$y1 + 1.0 - $y}] $x [expr {$y1 + 1.0}]] }
    lappend moves [list [expr {$x - $x0 + 1.0}] [expr {$x0 - 1.0}] $y]
    lappend moves [list [expr {$x1 + 1.0 - $x}] [expr {$x1 + 1.0}] $y]
    return [lrange [lindex [lsort -real -index 0 $moves] 0] 1 2]
  }
  return [list $x $y]
}

proc trunk_cell {name master_name point} {
  lassign $point x y
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $inst
}

proc drive {inst net} {
  [$inst findITerm Y] connect $net
}

proc feed {inst net} {
  [$inst findITerm A] connect $net
}

# SINKS BY SLICE
set slices {}
foreach iterm [$root_net getITerms] {
  set box [[$iterm getInst] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set index [expr {min(7, max(0, int(($x - $core_lx) / $slice)))}]
  dict lappend slices $index $iterm
}

# FEEDER AND SPLITS
set center_x [expr {($core_lx + $core_ux) / 2}]
set trunk_nets {}
set entry [trunk_cell clk_trunk_entry BUFx24_ASAP7_75t_L [row_point [expr {$core_lx + 1.0}] $trunk_y $blocked $core_ly $core_uy]]
feed $entry $root_net
set feed_net [odb::dbNet_create $block clk_trunk_feed]
drive $entry $feed_net
lappend trunk_nets $feed_net

# REPEATERS
# In run N the routed feed and center-to-half wires, 167 and 84 um long, reached the
# center at 204 ps of slew and the west half 27 ps after the east half, where placement had
# estimated 130 ps and no difference. A repeater every 42 um keeps each run short enough
# that the routed delay stays near the estimate that the branch balance uses.
proc repeat_run {name from_x to_x count net} {
  upvar blocked blocked core_ly core_ly core_uy core_uy trunk_y trunk_y block block trunk_nets trunk_nets
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / double($count + 1)}]
    set cell [trunk_cell ${name}_repeater_$step BUFx16f_ASAP7_75t_L [row_point $x $trunk_y $blocked $core_ly $core_uy]]
    feed $cell $net
    set net [odb::dbNet_create $block ${name}_repeater_${step}_net]
    drive $cell $net
    lappend trunk_nets $net
  }
  return $net
}

set feed_net [repeat_run clk_trunk_feed [expr {$core_lx + 1.0}] $center_x 3 $feed_net]
set center [trunk_cell clk_trunk_center BUFx24_ASAP7_75t_L [row_point $center_x $trunk_y $blocked $core_ly $core_uy]]
feed $center $feed_net
set center_net [odb::dbNet_create $block clk_trunk_center_net]
drive $center $center_net
lappend trunk_nets $center_net

set tap_nets {}
foreach half {0 1} {
  set half_x [expr {$core_lx + (2 * $half + 1) * 2 * $slice}]
  set half_feed [repeat_run clk_trunk_half_$half $center_x $half_x 1 $center_net]
  set half_cell [trunk_cell clk_trunk_half_$half BUFx16f_ASAP7_75t_L [row_point $half_x $trunk_y $blocked $core_ly $core_uy]]
  feed $half_cell $half_feed
  set half_net [odb::dbNet_create $block clk_trunk_half_${half}_net]
  drive $half_cell $half_net
  lappend trunk_nets $half_net
  foreach quarter {0 1} {
    set number [expr {2 * $half + $quarter}]
    set quarter_x [expr {$core_lx + (2 * $number + 1) * $slice}]
    set quarter_cell [trunk_cell clk_trunk_quarter_$number BUFx16f_ASAP7_75t_L [row_point $quarter_x $trunk_y $blocked $core_ly $core_uy]]
    feed $quarter_cell $half_net
    set quarter_net [odb::dbNet_create $block clk_trunk_quarter_${number}_net]
    drive $quarter_cell $quarter_net
    lappend trunk_nets $quarter_net

    # TAPS
    # Each slice has two taps at the middle of its sinks, in the rows nearest the trunk: one for
    # the clock gates and one for the free registers. A gated register sees the gate and the
    # tree below it, about 100 ps, which the tree builder does not balance against the free
    # registers. The free registers' tap is therefore followed by a delay cell and a buffer.
    foreach side {0 1} {
      set index [expr {2 * $number + $side}]
      set sinks [expr {[dict exists $slices $index] ? [dict get $slices $index] : {}}]
      set sum 0.0
      foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        set sum [expr {$sum + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
      }
      set tap_y [expr {[llength $sinks] ? $sum / [llength $sinks] : $trunk_y}]
      set tap_x [expr {$core_lx + ($index + 0.5) * $slice}]
      set point [row_point $tap_x $tap_y $blocked $core_ly $core_uy]
      set gates {}
      set registers {}
      foreach iterm $sinks {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          lappend gates $iterm
        } else {
          lappend registers $iterm
        }
      }

      foreach kind {gates free} members [list $gates $registers] {
        if {![llength $members]} continue
        set tap [trunk_cell clk_trunk_tap_${kind}_$index BUFx12f_ASAP7_75t_L $point]
        feed $tap $quarter_net
        set tap_net [odb::dbNet_create $block clk_core_${kind}_$index]
        drive $tap $tap_net
        if {$kind eq "free"} {
          foreach stage {delay buffer} master {HB4xp67_ASAP7_75t_L BUFx4f_ASAP7_75t_L} {
            set cell [trunk_cell clk_trunk_${stage}_$index $master $point]
            feed $cell $tap_net
            lappend trunk_nets $tap_net
            set tap_net [odb::dbNet_create $block clk_core_free_${stage}_$index]
            drive $cell $tap_net
          }
        }
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $tap_net
        }
        lappend tap_nets $tap_net
      }
      puts [format "Clock: slice %d taps at %.1f %.1f serve %d gates and %d registers" $index {*}$point \
        [llength $gates] [llength $registers]]
    }
  }
}
foreach net $trunk_nets { $net setSigType CLOCK }
foreach net $tap_nets { $net setSigType CLOCK }

# TRUNK LEGALIZATION
# The trunk cells are legalized once, where they stand, and then held, so that the tree
# builder's and the repairs' legalizations cannot move them.
detailed_placement
foreach inst $::trunk_cells {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "Clock: %s at %.1f %.1f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# TRUNK WIRES
# Double width and spacing on M6 and M7.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  lappend widths $layer_name [expr {2 * [ord::dbu_to_microns [$layer getWidth]]}]
  lappend spacings $layer_name [expr {2 * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }

# TREES BELOW THE TAPS
# With a list of nets the tree builder leaves the trunk alone, but builds below a clock gate
# only for a gated net that is listed too. Its own double-spacing rule on each root net left
# the center of the block over capacity in global routing, so only the trunk has a rule.
set tree_nets [lmap net $tap_nets { $net getName }]
foreach net $tap_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
  }
}
lappend tree_nets [[[$block findBTerm clk_reg] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none -clk_nets [join $tree_nets " "]]
puts "Clock: trunk of [llength $trunk_nets] nets, [llength $tree_nets] nets for the tree builder"
