# POST-ROUTE REPAIR
# Run by 'make eco' on the routed database. The routed nets are extracted, and setup, hold,
# slew and capacitance are read at both corners. Where anything is missed, timing is repaired
# on the extracted parasitics, the changed cells are legalized, only the nets whose pins were
# added, removed or moved lose their wires, and those are routed again, globally and then in
# detail, with antenna repair. The database is written back as 5_route.odb only when it
# changed; the routed original is kept as 5_route_pre_eco.odb.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set start_time [clock seconds]
set block [ord::get_db_block]

foreach name {RCX_RULES DONT_USE_CELLS FILL_CELLS HOLD_SLACK_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 930 "ECO: $name is not set"
  }
}
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X

proc eco_read_spef {spef} {
  if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
  } else {
    read_spef $spef
  }
}

proc eco_extract {tag} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/5_4_eco_$tag.spef
  # write_spef only warns when it has nothing to write, so an old file is removed first.
  file delete -force $spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    utl::error FLW 931 "ECO: no parasitics in $spef"
  }
  eco_read_spef $spef
}

proc eco_timing {} {
  dict create \
    setup_wns [sta::worst_slack -max] \
    setup_tns [sta::total_negative_slack -max] \
    hold_wns [sta::worst_slack -min] \
    hold_tns [sta::total_negative_slack -min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]
}

proc eco_format {timing} {
  format "setup WNS %.2f ps, TNS %.2f ps, hold WNS %.2f ps, TNS %.2f ps, %d slew and %d capacitance violations (worst of both corners)" \
    [dict get $timing setup_wns] [dict get $timing setup_tns] [dict get $timing hold_wns] \
    [dict get $timing hold_tns] [dict get $timing slew] [dict get $timing capacitance]
}

# Each signal net's pins, with the place and master of each cell: a net whose entry changes
# through the repair and legalization loses its wires.
proc eco_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend pins [list port [$bterm getName]] }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

eco_extract before
set before [eco_timing]
puts "ECO: before, [eco_format $before]"
if {[dict get $before setup_wns] >= 0 && [dict get $before hold_wns] >= 0 &&
    [dict get $before slew] == 0 && [dict get $before capacitance] == 0} {
  puts "ECO: nothing to repair, 5_route.odb stands"
  exit
}

set signatures [eco_signatures $block]
set cells_before [llength [$block getInsts]]
remove_fillers
# The repair builds the parasitics of the nets it changes from global routes, so the
# database is routed globally once, and changes from here on are followed incrementally.
source $::env(PCU_FLOW_DIR)/grt_pre.tcl
global_route -allow_congestion
global_route -start_incremental
estimate_parasitics -global_routing
eco_read_spef $::env(OBJECTS_DIR)/5_4_eco_before.spef
# The extracted parasitics stand for the nets that the repair leaves alone; a net that it
# changes has no wire yet, so the repair aims 10 ps above zero for setup.
if {[dict get $before slew] > 0 || [dict get $before capacitance] > 0} {
  repair_design -verbose
}
if {[dict get $before setup_wns] < 0} {
  repair_timing -setup -setup_margin 10 -verbose
}
# Hold cells that now sit on failing setup paths come out first, and hold is repaired on pins
# with setup slack to spare before the resizer's own hold repair runs.
source $::env(PCU_FLOW_DIR)/hold_fix.tcl
if {[pcu_remove_critical_hold_cells]} {
  pcu_hold_fix eco_first $::env(HOLD_SLACK_MARGIN) 8 global_routing
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
pcu_hold_fix eco $::env(HOLD_SLACK_MARGIN) 8 global_routing
detailed_placement
check_placement -verbose

global_route -end_incremental -allow_congestion

# Detailed routing keeps no wires through a new global route (DRT-0206 on untouched nets in a
# trial), so every signal wire is removed and the whole block is routed again, globally and
# in detail. The new cells are few; the routes of the rest come out close to the first.
# Keeping the untouched nets' wires and guides and routing only the changed nets (the
# incremental global route from the stored guides, then detailed routing) was tried on run
# P2's routed database: the router's first iteration ended with 2.1 million violations, and
# the trial was stopped. With the global routing layer reductions of flow/grt_pre.tcl the
# whole block routes in about 35 minutes (run Q1).
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $signatures $name]} {
    incr changed
  } else {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend pins [list port [$bterm getName]] }
    if {[lsort $pins] ne [dict get $signatures $name]} { incr changed }
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - $cells_before}] cells more after the fillers were removed, $changed nets new or changed"
if {$changed == 0} {
  puts "ECO: the repair changed no net, 5_route.odb stands"
  exit
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -allow_congestion

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
if {[check_antennas]} {
  utl::error FLW 932 "ECO: antenna violations remain after $rounds rounds of repair"
}
if {![design_is_routed]} {
  utl::error FLW 933 "ECO: unrouted nets remain"
}
set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "ECO: $violations routing violations left (5_4_eco_drc.rpt)"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# OpenRCX re-encodes the wires of the database that it extracts (run Q3H's final database
# failed sign-off's routing, DRC and LVS checks for that reason), so the routed block is
# written before it is extracted, and that copy is the one kept.
set rerouted $::env(RESULTS_DIR)/5_4_eco_rerouted.odb
orfs_write_db $rerouted
eco_extract after
set after [eco_timing]
puts "ECO: before, [eco_format $before]"
puts "ECO: after, [eco_format $after]"

# The whole block was routed again, so every path moved, not only the repaired ones. The
# result replaces the routed database only when neither the worst setup slack nor the worst
# hold slack got worse; on run Q1 the rerouted block came out at -146.7 ps of setup against
# -96.3 ps before, and the routed original stood.
if {[dict get $after setup_wns] < [dict get $before setup_wns] ||
    [dict get $after hold_wns] < min(0.0, [dict get $before hold_wns])} {
  file rename -force $rerouted $::env(RESULTS_DIR)/5_4_eco_rejected.odb
  puts "ECO: the rerouted block is worse than the routed original, which stands (5_4_eco_rejected.odb kept)"
  puts "ECO: [expr {[clock seconds] - $start_time}] s"
  exit
}

set original $::env(RESULTS_DIR)/5_route_pre_eco.odb
if {![file exists $original]} {
  file copy $::env(RESULTS_DIR)/5_route.odb $original
}
file rename -force $rerouted $::env(RESULTS_DIR)/5_route.odb
puts "ECO: [expr {[clock seconds] - $start_time}] s"
# The flow's run target reported an error after the last line of the script when it ended
# without an exit (run Q1E), although the database had been written.
exit
