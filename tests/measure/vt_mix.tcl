# Run in openroad from the project root. MEASURE_ODB names the database.
read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]

# CELLS BY THRESHOLD
# Taps, fill and decap are left out, as are the macros. A cell name ends in the flavour.
# A cell belongs to the unit that is the first level of its instance path (u_compactor,
# g_lane[0].u_lane). Synthesis glue, repair buffers, hold cells and the clock tree stand at
# the top level, and some clock buffers carry a unit's name without lying in it, so they
# all count as top.
set counts {R 0 L 0 SL 0 other 0}
set areas {R 0.0 L 0.0 SL 0.0 other 0.0}
set unit_counts {}
set unit_areas {}
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr skipped
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} { set flavour other }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]

  set unit top
  regexp {^([ug]_[^/]*)/} [string map {\\ ""} [$inst getName]] -> unit
  if {![dict exists $unit_counts $unit]} {
    dict set unit_counts $unit {R 0 L 0 SL 0 other 0}
    dict set unit_areas $unit {R 0.0 L 0.0 SL 0.0 other 0.0}
  }
  dict set unit_counts $unit $flavour [expr {[dict get $unit_counts $unit $flavour] + 1}]
  dict set unit_areas $unit $flavour [expr {[dict get $unit_areas $unit $flavour] + $area}]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "VT MIX FAIL: no standard cells in $::env(MEASURE_ODB)"
  exit 1
}
set total_area [tcl::mathop::+ {*}[dict values $areas]]
puts "database $::env(MEASURE_ODB)"
puts "standard cells $total, taps and fill left out $skipped"
puts [format "%-8s %8s %8s %12s %8s" flavour cells share "area um2" share]
foreach {flavour label} {R RVT L LVT SL SLVT other other} {
  set count [dict get $counts $flavour]
  set area [dict get $areas $flavour]
  puts [format "%-8s %8d %7.1f%% %12.1f %7.1f%%" $label $count [expr {100.0 * $count / $total}] $area [expr {100.0 * $area / $total_area}]]
}

# BY UNIT
# The targets are judged on the block by count. The area columns and the verdict of each unit
# are for information.
proc shares {mix} {
  set sum [tcl::mathop::+ {*}[dict values $mix]]
  set result {}
  foreach flavour {R L SL} {
    lappend result [expr {$sum > 0 ? 100.0 * [dict get $mix $flavour] / $sum : 0.0}]
  }
  return $result
}

proc against_targets {mix} {
  lassign [shares $mix] rvt lvt slvt
  set misses {}
  if {$rvt < 32.0} { lappend misses "RVT low" }
  if {$slvt > 28.0} { lappend misses "SLVT high" }
  if {![llength $misses]} { return met }
  return [join $misses ", "]
}

proc unit_row {label count_mix area_mix} {
  format "%-18s %7d %6.1f%% %6.1f%% %6.1f%% %10.1f %6.1f%% %6.1f%% %6.1f%%  %-19s %s" \
    $label [tcl::mathop::+ {*}[dict values $count_mix]] {*}[shares $count_mix] \
    [tcl::mathop::+ {*}[dict values $area_mix]] {*}[shares $area_mix] \
    [against_targets $count_mix] [against_targets $area_mix]
}

puts ""
puts "mix by unit, targets at least 32% RVT and at most 28% SLVT"
puts [format "%-18s %7s %7s %7s %7s %10s %7s %7s %7s  %-19s %s" \
  unit cells RVT LVT SLVT "area um2" RVT LVT SLVT "by count" "by area"]
puts [unit_row block $counts $areas]
set units [lsort -dictionary [lsearch -all -inline -not [dict keys $unit_counts] top]]
if {[dict exists $unit_counts top]} { lappend units top }
foreach unit $units {
  puts [unit_row $unit [dict get $unit_counts $unit] [dict get $unit_areas $unit]]
}
puts ""

# TARGETS
set rvt [expr {100.0 * [dict get $counts R] / $total}]
set slvt [expr {100.0 * [dict get $counts SL] / $total}]
set failures {}
if {$rvt < 32.0} { lappend failures [format "RVT %.1f%% below 32%%" $rvt] }
if {$slvt > 28.0} { lappend failures [format "SLVT %.1f%% above 28%%" $slvt] }
if {[dict get $counts other]} { lappend failures "[dict get $counts other] cells of no known flavour" }

if {[llength $failures]} {
  puts "VT MIX FAIL: [join $failures {, }]"
  exit 1
}
puts [format "VT MIX PASS: RVT %.1f%% (at least 32%%), SLVT %.1f%% (at most 28%%)" $rvt $slvt]
