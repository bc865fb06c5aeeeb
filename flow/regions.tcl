source $::env(PCU_FLOW_DIR)/units.tcl
source $::env(PCU_FLOW_DIR)/buffer_swap.tcl

# UNITS
# Each fence holds its unit's cells at the region density.
set block [ord::get_db_block]
set units [unit_paths $::env(RESULTS_DIR)/1_2_yosys.v]
set density $::fence_density
dict for {name members} [fence_instances $block $units] {
  set insts($name) $members
  set need($name) [expr {[instance_area $insts($name)] / $density}]
}

# ROW AREA
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}

proc row_area {rows boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach row $rows {
      lassign $row rx0 ry0 rx1 ry1
      if {$ry0 < $y0 || $ry1 > $y1} continue
      set overlap [expr {min($x1, $rx1) - max($x0, $rx0)}]
      if {$overlap > 0} { set area [expr {$area + $overlap * ($ry1 - $ry0)}] }
    }
  }
  return $area
}

set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }] \
  core_lx core_ly core_ux core_uy
set step 0.54

# STRIPS
# Every fence is one rectangle, since the legalizer holds a cell to a single box. Config,
# lanes and pipes stand in strips across the core height, the west strips growing from the
# west edge and the east strips from the east edge. The macro script sizes the same strips
# to place the north macros beside the pipes.
proc strip {x0 x1} {
  upvar core_ly core_ly core_uy core_uy
  return [list [list $x0 $core_ly $x1 $core_uy]]
}

set core_height [expr {$core_uy - $core_ly}]
set x $core_lx
foreach name $::west_strips {
  set x1 [expr {$x + [strip_width $need($name) $core_height]}]
  set boxes($name) [strip $x $x1]
  set x $x1
}
set south_lx $x
set x $core_ux
foreach name $::east_strips {
  set x0 [expr {$x - [strip_width $need($name) $core_height]}]
  set boxes($name) [strip $x0 $x]
  set x $x0
}
set south_ux $x

# SOUTH BAND
# Scatter, banks and drain fill a band along the south edge between the pipes, below the
# north macros.
set north_bottom $core_uy
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "fakeregfile_128x64"} continue
  set north_bottom [expr {min($north_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  if {[$master getName] eq "fakeram_256x64"} {
    lappend buffers [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]]
  }
}
set south_uy [expr {$core_ly + $step}]
while {[row_area $rows [list [list $south_lx $core_ly $south_ux $south_uy]]] < $need(south) && $south_uy < $north_bottom - 2.0} {
  set south_uy [expr {$south_uy + $step}]
}
set boxes(south) [list [list $south_lx $core_ly $south_ux $south_uy]]

# COMPACTOR
# The compactor takes a box at the north edge between the two buffers, centered on the
# block, so that its masks, records and pair outputs reach both ends over equal lengths.
# The channels either side hold the stream and loader beside the buffers' pins.
set buffers [lsort -real -index 0 $buffers]
set gap_lx [lindex $buffers 0 1]
set gap_ux [lindex $buffers 1 0]
set compactor_width [expr {min(60.0, $gap_ux - $gap_lx - 30.0)}]
set site 0.054
set compactor_lx [expr {$core_lx + round((($gap_lx + $gap_ux - $compactor_width) / 2 - $core_lx) / $site) * $site}]
set compactor_ux [expr {$compactor_lx + round($compactor_width / $site) * $site}]
set compactor_ly [expr {$core_uy - $step}]
while {[row_area $rows [list [list $compactor_lx $compactor_ly $compactor_ux $core_uy]]] < $need(compactor) && $compactor_ly > $south_uy + 2.0} {
  set compactor_ly [expr {$compactor_ly - $step}]
}
set boxes(compactor) [list [list $compactor_lx $compactor_ly $compactor_ux $core_uy]]

# CORE RESET
# The core reset synchronizer drives the synchronous resets of every unit, from the lanes at
# both ends to the compactor in the middle. At the west end, beside its pin, its output
# reached the east lanes' selects through 400 ps of buffered wire in run N. It stands at the
# center of the core instead, in the free band between the south band and the compactor.
set reset_x [expr {$core_lx + round((($core_lx + $core_ux) / 2 - 2.16 - $core_lx) / $site) * $site}]
set reset_y [expr {$core_ly + round((($south_uy + $compactor_ly) / 2 - 1.08 - $core_ly) / 0.27) * 0.27}]
set boxes(reset_core) [list [list $reset_x $reset_y [expr {$reset_x + 4.32}] [expr {$reset_y + 2.16}]]]

# FENCES
foreach name {config reset_core lanes_west pipe_a pipe_b lanes_east compactor south} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes($name) {
    lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts($name) { $group addInst $inst }
  puts [format "Region %s: %d cells, %.0f um2 of rows for %.0f um2 at %.2f, boxes %s" $name \
    [llength $insts($name)] [row_area $rows $boxes($name)] $need($name) $density \
    [lmap box $boxes($name) { lmap value $box { format %.2f $value } }]]
}
