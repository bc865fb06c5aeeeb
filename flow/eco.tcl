# POST-ROUTE REPAIR
# Run by 'make eco' on the routed database. The routed nets are extracted, and setup, hold,
# slew and capacitance are read at both corners. Where anything is missed, timing is repaired
# on the extracted parasitics, only new and changed cells are legalized, only the nets whose
# pins were added, removed or moved lose their wires, and those are routed again, globally
# and then in detail, with antenna repair. The database is written back as 5_route.odb only
# when it changed and came out better; the routed original is kept as 5_route_pre_eco.odb.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set start_time [clock seconds]
set block [ord::get_db_block]

foreach name {RCX_RULES DONT_USE_CELLS FILL_CELLS HOLD_SLACK_MARGIN PCU_ECO_LAST_HOLD_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 930 "ECO: $name is not set"
  }
}
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X
source $::env(PCU_FLOW_DIR)/slew_fix.tcl

proc eco_read_spef {spef} {
  if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
  } else {
    read_spef $spef
  }
}

# OpenRCX re-encodes the wires of the database that it extracts (see flow/vt_recover.tcl), so
# a written database is extracted in a session of its own and its parasitics are read here.
proc eco_extract {odb tag} {
  set spef $::env(OBJECTS_DIR)/5_4_eco_$tag.spef
  set script $::env(OBJECTS_DIR)/5_4_eco_$tag.extract.tcl
  # write_spef only warns when it has nothing to write, so an old file is removed first.
  file delete -force $spef
  set stream [open $script w]
  puts $stream [list read_db $odb]
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $stream [list write_spef $spef]
  close $stream
  if {[catch { exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $script >& $::env(LOG_DIR)/5_4_eco_$tag.extract.log } message]} {
    utl::error FLW 948 "ECO: the extraction session failed ($message), see 5_4_eco_$tag.extract.log"
  }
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
    capacitance [pcu_capacitance_count]
}

proc eco_format {timing} {
  format "setup WNS %.2f ps, TNS %.2f ps, hold WNS %.2f ps, TNS %.2f ps, %d slew and %d capacitance violations (worst of both corners)" \
    [dict get $timing setup_wns] [dict get $timing setup_tns] [dict get $timing hold_wns] \
    [dict get $timing hold_tns] [dict get $timing slew] [dict get $timing capacitance]
}

# Each signal net's pins with the place and footprint of each cell, and each cell's footprint
# and place. A net whose entry changes through the repair and legalization loses its wires.
# The flavours of a cell share one footprint, whose pins they draw alike, so a flavour swap
# keeps the wires: in run S2 flavour swaps of compactor scan flops took the wires of their
# scan-enable nets, and detailed routing stopped on one scan-enable pin after another
# without an access point (DRT-1231).
proc eco_footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
  return $footprint
}

proc eco_net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [eco_footprint $inst] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] { lappend pins [list port [$bterm getName]] }
  return [lsort $pins]
}

proc eco_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set signatures net:[$net getName] [eco_net_signature $net]
  }
  foreach inst [$block getInsts] {
    dict set signatures cell:[$inst getName] [list [eco_footprint $inst] [$inst getLocation]]
  }
  return $signatures
}

# The nets that the repair changes are estimated from placement; the extracted parasitics
# stand for the rest.
estimate_parasitics -placement
eco_extract $::env(RESULTS_DIR)/5_route.odb before
# The port budgets count from the register nearest the mean clock arrival, which
# 5_route.sdc froze at the route stage. Each round moves the clock, so the constraints are
# read again on the extracted arrivals, as sign-off reads them. With the frozen budgets,
# run U1's closed database read -3.30 ps here against sign-off's +10.12 ps.
set ::clock_tree_built 1
source $::env(PCU_SDC_FILE)
set_propagated_clock [all_clocks]
set before [eco_timing]
puts "ECO: before, [eco_format $before]"

# Slew is repaired to the flow's margin below the 320 ps Liberty limit, since extraction
# brings nets that the estimate met back toward the limit: run T2's final database had 114
# nets over 256 ps at SS, the worst at 319.9 ps. Only the sizing works to this aim, and a
# design limit far above the Liberty limit gives the counts that judge the round back.
set slew_aim [expr {320.0 * (100 - $::env(SLEW_MARGIN)) / 100}]
set_max_transition $slew_aim [current_design]
set over_aim [sta::max_slew_violation_count]
set_max_transition 100000 [current_design]
puts "ECO: $over_aim pins over the slew aim of $slew_aim ps"
# Capacitance gets the same kind of aim, a margin below each driver's Liberty limit.
set capacitance_over_aim [llength [pcu_capacitance_violators $::env(CAP_MARGIN)]]
puts "ECO: $capacitance_over_aim drivers within $::env(CAP_MARGIN)% of their capacitance limit"

set signatures [eco_signatures $block]
remove_fillers
set cells_before [llength [$block getInsts]]

global_route -start_incremental

# CLOCK
source $::env(PCU_FLOW_DIR)/port_registers.tcl
source $::env(PCU_FLOW_DIR)/clock_repair.tcl
set port_registers [pcu_port_registers]
pcu_port_clock_spread $port_registers
set clock_changes [pcu_unskew_port_registers $port_registers]
# One pass: each part of a split net is estimated from placement, and a second pass in the
# same session split the same parts again at the slew read before the first.
if {[pcu_split_clock_nets 100 55]} {
  incr clock_changes
  estimate_parasitics -placement
  eco_read_spef $::env(OBJECTS_DIR)/5_4_eco_before.spef
}
incr clock_changes [pcu_rebalance_taps 10]
pcu_port_clock_spread $port_registers
# The port budgets count from the mean clock arrival, which the repair moves.
if {$clock_changes} {
  set ::clock_tree_built 1
  source $::env(PCU_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# JUDGEMENT OF EARLIER ROUNDS
# A round that changed the clock may give setup or hold back, for the next round to repair,
# and it leaves a note saying so. The last round of the stage judges every change it makes,
# and the stage stops with an error rather than end on a noted round whose database misses.
set eco_round [expr {[info exists ::env(PCU_ECO_ROUND)] ? $::env(PCU_ECO_ROUND) : 1}]
set last_round [expr {![info exists ::env(PCU_ECO_ROUNDS)] || $eco_round >= $::env(PCU_ECO_ROUNDS)}]
# Setup is repaired to 10 ps and hold to 2 ps. The last round repairs hold to the margin that
# the leakage recovery's goal asks of the closed database, since the recovery keeps its worst
# slack and no more. A last round that sized for 20 or 30 ps of setup came out at 12.00 and
# 8.41 ps after the reroute, against 12.27 ps before it (trials Z1E5 and Z1E6).
set eco_setup_margin 10
set eco_hold_margin 2
if {$last_round} { set eco_hold_margin $::env(PCU_ECO_LAST_HOLD_MARGIN) }
set unjudged_note $::env(RESULTS_DIR)/5_4_eco_unjudged.txt
proc eco_closed {timing} {
  expr {[dict get $timing setup_wns] >= 0 && [dict get $timing hold_wns] >= 0 &&
        [dict get $timing slew] == 0 && [dict get $timing capacitance] == 0}
}
proc eco_standing {timing} {
  if {![file exists $::unjudged_note]} return
  set stream [open $::unjudged_note]
  set note [string trim [read $stream]]
  close $stream
  if {[eco_closed $timing]} {
    puts "ECO: the database of the noted round ($note) meets setup, hold, slew and capacitance"
    file delete $::unjudged_note
  } elseif {$::last_round} {
    utl::error FLW 934 "ECO: the stage would end on a round that changed the clock and gave timing back ($note), and the database misses: [eco_format $timing]"
  }
}

if {$clock_changes == 0 && [eco_closed $before] && $over_aim == 0 && $capacitance_over_aim == 0 &&
    [dict get $before setup_wns] >= $eco_setup_margin && [dict get $before hold_wns] >= $eco_hold_margin} {
  eco_standing $before
  puts "ECO: nothing to repair, 5_route.odb stands"
  exit
}

# REPAIR
# Slew is repaired by sizing first, which keeps every extracted wire. In a trial on run Q3H's
# routed database repair_design put buffers beside the drivers of the scatter's long
# lane-select nets, the rerouted wires behind them came out slower than their estimates, and
# one path went from -54.6 to -203.2 ps. What sizing cannot mend gets a buffer halfway along
# the net, and setup is repaired by sizing, flavour and pin swaps alone.
set_max_transition $slew_aim [current_design]
pcu_size_for_slew 3
set_max_transition 100000 [current_design]
set capacitance_nets [pcu_size_for_capacitance $::env(CAP_MARGIN) 3]
# The flow holds test_mode at 0, so repair leaves its net alone: sign-off Q3HV found 495 ps
# of slew at the center's reset multiplexer, 166 um from the pin.
unset_case_analysis [get_ports test_mode]
pcu_split_long_nets BUFx6f_ASAP7_75t_L
if {$capacitance_nets ne {}} {
  pcu_split_long_nets BUFx6f_ASAP7_75t_L $capacitance_nets
}
pcu_port_net_names
set_case_analysis 0 [get_ports test_mode]
set_max_transition $slew_aim [current_design]
pcu_size_for_slew 2
set_max_transition 100000 [current_design]
pcu_size_for_capacitance $::env(CAP_MARGIN) 2
# The nets that the sizing and the buffers changed are estimated again; the extracted
# parasitics are read once more for the rest. A split net keeps its old wire in the file, so
# its first half is timed with the whole wire, which errs on the slow side.
estimate_parasitics -placement
eco_read_spef $::env(OBJECTS_DIR)/5_4_eco_before.spef
# A clock gate's enable path starts at registers below another gate, so it starts late and
# ends early. Such a gate takes its clock later before the sizing, on extracted wires: in a
# trial on run X1's closed database the sizing swapped pins on the scatter's b13 enable path
# instead, which the estimate then put above the 20 ps target and the reroute at -2.78 ps.
source $::env(PCU_FLOW_DIR)/useful_skew.tcl
if {[pcu_useful_skew BUFx2_ASAP7_75t_L 10 20 $port_registers gates]} {
  estimate_parasitics -placement
  eco_read_spef $::env(OBJECTS_DIR)/5_4_eco_before.spef
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
# Useful skew aims at 20 ps. At 30 ps, run S1 delayed 43 registers that were 2 to 3 ps short
# of it, and each of their leaf clock nets lost its wire and was routed again whole. The
# clock buffers' own nets are short and stay unestimated until the next round reads them
# extracted.
for {set round 0} {$round < 3 && [pcu_useful_skew BUFx2_ASAP7_75t_L 10 20 $port_registers registers]} {incr round} {}
# Hold cells that now sit on failing setup paths come out first, and hold is repaired on pins
# with setup slack to spare before the resizer's own hold repair runs. On the routed block
# hold is repaired to 2 ps rather than the flow's 10: at 10 ps run R1's routed database
# drew 147 hold buffers for 111 endpoints, most of them already met, and detailed routing
# then stopped on pins without access beside them (DRT-1231). Scan enable is held in each
# sign-off mode, so its paths into the scan flops get no hold repair here.
set_false_path -hold -from [get_ports scan_en]
source $::env(PCU_FLOW_DIR)/hold_fix.tcl
if {[pcu_remove_critical_hold_cells]} {
  pcu_hold_fix eco_first $eco_hold_margin 8 placement
}
repair_timing -hold -hold_margin $eco_hold_margin -verbose
pcu_hold_fix eco $eco_hold_margin 8 placement

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $signatures cell:$name]} continue
  if {[dict get $signatures cell:$name] ne [list [eco_footprint $inst] [$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "ECO: [llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ROUTING
# Only the nets whose pins were added, removed or moved lose their wires.
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $signatures net:$name] && [eco_net_signature $net] eq [dict get $signatures net:$name]} continue
  incr changed
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [expr {[llength [$block getInsts]] - $cells_before}] cells more, $changed nets new or changed"
if {$changed == 0} {
  eco_standing $before
  puts "ECO: the repair changed no net, 5_route.odb stands"
  exit
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} { lappend route_args -or_seed $::env(OR_SEED) }
# Detailed routing can stop on a pin that its pin access no longer reaches once the wires
# around it stay in place (DRT-1231: runs R1, S2 and R2 stopped on compactor scan-enable
# pins). The wires of every net on that cell and on the cells beside it are removed and
# routing starts again, a few times.
proc eco_free_pin {block pin_name} {
  set inst [$block findInst [file dirname $pin_name]]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} [file dirname $pin_name]]] }
  if {$inst eq "NULL"} { return 0 }
  set box [$inst getBBox]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set freed 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin ||
        [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr freed
      }
    }
  }
  return $freed
}

# Detailed routing of a routed block starts on workers of 7 by 7 global routing cells, as
# the first pass of the original route did, so a wire that pass cut on a worker edge keeps
# a bare end there. Where that end lies on the net's own M2 pin and every access point of
# the pin is in the next worker, as on the scan-enable bar of SDFHx1, the worker holding
# the end stops the router with DRT-1231. Those nets lose their wires before routing.
proc eco_edge_cut_nets {block} {
  set grid_x [[$block getGCellGrid] getGridX]
  set origin [lindex $grid_x 0]
  set pitch [expr {7 * ([lindex $grid_x 1] - $origin)}]
  set pin_layers [dict create]
  set decoder [odb::dbWireDecoder]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      set key [[$mterm getMaster] getName]/[$mterm getName]
      if {![dict exists $pin_layers $key]} {
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} { lappend layers [$layer getName] }
          }
        }
        dict set pin_layers $key [lsort -unique $layers]
      }
      if {[dict get $pin_layers $key] ne {}} { lappend pins $iterm [dict get $pin_layers $key] }
    }
    if {$pins eq {}} continue
    $decoder begin $wire
    set cut 0
    while {!$cut} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op != $odb::dbWireDecoder_POINT_EXT} continue
      lassign [$decoder getPoint_ext] x y extension
      if {$extension != 0 || ($x - $origin) % $pitch != 0} continue
      set layer [[$decoder getLayer] getName]
      foreach {iterm layers} $pins {
        if {$layer ni $layers} continue
        set box [$iterm getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          puts "ECO: [$net getName] has a wire cut at a worker edge on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          set cut 1
          break
        }
      }
    }
    if {$cut} { lappend nets $net }
  }
  return $nets
}

# Violations in a router report.
proc eco_route_violations {report} {
  if {![file exists $report]} { utl::error FLW 951 "ECO: no router report $report" }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

proc eco_detailed_route_once {block route_args} {
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    foreach net [eco_edge_cut_nets $block] { odb::dbWire_destroy [$net getWire] }
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} { return 1 }
    if {![string match *DRT-1231* $message]} { error $message }
    if {![regexp {Pin (\S+) does not have access point} $output -> pin]} break
    set freed [eco_free_pin $block $pin]
    puts "ECO: detailed routing stopped on $pin without an access point, $freed wires beside it removed"
    if {!$freed} break
  }
  return 0
}

# After four stops every signal wire is removed and the block is routed again in detail
# along the kept global routes.
proc eco_detailed_route {block route_args} {
  if {[eco_detailed_route_once $block $route_args]} return
  puts "ECO: detailed routing stopped on pins without access points, every signal net is routed again along its global route"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route {*}$route_args
}

# The router's count of violations is logged beside that of the report behind the routed
# database, but it does not decide. The router holds the clock nets to their non-default
# rule's double spacing, sign-off to the LEF's, and 99 of run S2's 164 markers lay between a
# clock net and its neighbor. Run R1G's report held 71, where sign-off's routing
# check found none and LVS passed. In run S2, routing the changed nets again, and then the
# whole block along the same global routes, gave the same 164 both times, while setup fell
# from +6.1 to -37.6 ps; sign-off's routing check passed that database too. An earlier
# round's report counts when it is newer than the route's own.
set accepted_report $::env(REPORTS_DIR)/5_4_eco_accepted_drc.rpt
set baseline_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $accepted_report] && (![file exists $baseline_report] ||
    [file mtime $accepted_report] > [file mtime $baseline_report])} {
  set baseline_report $accepted_report
}
set baseline [eco_route_violations $baseline_report]

eco_detailed_route $block $route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  eco_detailed_route $block $route_args
  incr rounds
}
if {[check_antennas]} {
  utl::error FLW 932 "ECO: antenna violations remain after $rounds rounds of repair"
}
if {![design_is_routed]} {
  utl::error FLW 933 "ECO: unrouted nets remain"
}
set violations [eco_route_violations $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
puts "ECO: $violations routing violations in the router's report (5_4_eco_drc.rpt), $baseline behind the routed database"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set rerouted $::env(RESULTS_DIR)/5_4_eco_rerouted.odb
orfs_write_db $rerouted
eco_extract $rerouted after
set after [eco_timing]
puts "ECO: before, [eco_format $before]"
puts "ECO: after, [eco_format $after]"

# The result replaces the routed database only when neither the worst setup slack nor the
# worst hold slack got worse and no slew or capacitance miss was added. A round before the
# last that repaired the clock may give setup or hold back, which the next round repairs.
set gave_back [expr {[dict get $after setup_wns] < [dict get $before setup_wns] ||
                     [dict get $after hold_wns] < min(0.0, [dict get $before hold_wns])}]
set excused [expr {$clock_changes && !$last_round}]
if {($gave_back && !$excused) ||
    [dict get $after slew] > [dict get $before slew] ||
    [dict get $after capacitance] > [dict get $before capacitance]} {
  file rename -force $rerouted $::env(RESULTS_DIR)/5_4_eco_rejected.odb
  puts "ECO: the rerouted block is worse than the routed original, which stands (5_4_eco_rejected.odb kept)"
  eco_standing $before
  puts "ECO: [expr {[clock seconds] - $start_time}] s"
  exit
}
if {$gave_back} {
  set stream [open $unjudged_note w]
  puts $stream [format "round %s, setup %.2f to %.2f ps, hold %.2f to %.2f ps" $eco_round \
    [dict get $before setup_wns] [dict get $after setup_wns] [dict get $before hold_wns] [dict get $after hold_wns]]
  close $stream
  puts "ECO: round $eco_round changed the clock and gave timing back, which a later round must judge"
} else {
  file delete $unjudged_note
}

set original $::env(RESULTS_DIR)/5_route_pre_eco.odb
if {![file exists $original]} {
  file copy $::env(RESULTS_DIR)/5_route.odb $original
}
file rename -force $rerouted $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(REPORTS_DIR)/5_4_eco_drc.rpt $accepted_report
puts "ECO: [expr {[clock seconds] - $start_time}] s"
# The flow's run target reported an error after the last line of the script when it ended
# without an exit (run Q1E), although the database had been written.
exit
