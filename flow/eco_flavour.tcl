# FLAVOUR PASS
# Run by 'make eco' after the post-route rounds. Cells on setup paths below the setup aim go
# to a faster flavour, and cells on hold paths below the hold aim to a slower one where their
# setup slack can carry it. The flavours of a cell share one footprint and draw their pins
# alike, so every wire stays and the extracted parasitics stay exact. The rounds judge their
# sizing on placement estimates of the changed nets, and the reroute of run Y1's third round
# left one endpoint 20 ps below its estimate. The database is written back as 5_route.odb
# only when no figure ends worse.
utl::set_metrics_stage "eco_flavour__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set start_time [clock seconds]
set block [ord::get_db_block]

if {![info exists ::env(RCX_RULES)] || ![file readable $::env(RCX_RULES)]} {
  utl::error FLW 970 "Flavour pass: no extraction rules (RCX_RULES)"
}
source $::env(PCU_FLOW_DIR)/slew_fix.tcl
source $::env(PCU_FLOW_DIR)/flavour.tcl

# The leakage recovery keeps the closed database's setup and hold slack, and its goals are
# run V1's 16.8 ps and 3.0 ps, so the aims lie above them.
set setup_aim 20.0
set hold_aim 4.0
set tolerance 0.01 ;# ps, rounding between incremental and full updates

# PARASITICS
# The database is extracted in a session of its own, since OpenRCX re-encodes the wires of the
# database that it extracts (see flow/vt_recover.tcl).
proc flavour_extract {odb tag} {
  set spef $::env(OBJECTS_DIR)/5_5_flavour_$tag.spef
  set script $::env(OBJECTS_DIR)/5_5_flavour_$tag.extract.tcl
  file delete -force $spef
  set stream [open $script w]
  puts $stream [list read_db $odb]
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $stream [list write_spef $spef]
  close $stream
  if {[catch { exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $script >& $::env(LOG_DIR)/5_5_flavour_$tag.extract.log } message]} {
    utl::error FLW 971 "Flavour pass: the extraction session failed ($message), see 5_5_flavour_$tag.extract.log"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    utl::error FLW 972 "Flavour pass: no parasitics in $spef"
  }
  foreach corner {slow fast} { read_spef -corner $corner $spef }
  # The port budgets count from the mean clock arrival on the extracted wires.
  set ::clock_tree_built 1
  source $::env(PCU_SDC_FILE)
  set_propagated_clock [all_clocks]
}

foreach corner {slow fast} {
  if {[sta::find_scene $corner] eq "NULL"} {
    utl::error FLW 973 "Flavour pass: corner $corner is not defined"
  }
}
flavour_extract $::env(RESULTS_DIR)/5_route.odb before
set before [vt_timing]
puts "Flavour pass: before, [vt_format $before]"
if {[dict get $before setup_wns] >= $setup_aim && [dict get $before hold_wns] >= $hold_aim} {
  puts "Flavour pass: setup and hold meet their aims, 5_route.odb stands"
  exit
}

# CANDIDATES
# Registers, clock gates and the clock network keep their flavour, as in the leakage recovery,
# so every clock arrival stays. The cells on port paths keep theirs where they would go
# slower. A faster one only adds to the port's setup slack, and the flow's SDC leaves
# test_mode free, so the reset's bypass multiplexer puts the whole reset tree on a port path
# from rst_core_n: on run Y1's routed database the worst setup path ran through it.
set ::port_cells [vt_port_cells]
set ::twins [dict create]
proc flavour_twin {inst flavour} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set key [$master getName]/$flavour
  if {[dict exists $::twins $key]} { return [dict get $::twins $key] }
  set twin NULL
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base]} {
    set candidate [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
    if {$candidate ne "NULL" && $candidate ne $master &&
        [$candidate getWidth] == [$master getWidth] && [$candidate getHeight] == [$master getHeight] &&
        [llength [get_lib_cells -quiet */[$candidate getName]]] == [llength [get_lib_cells */[$master getName]]] &&
        [sta::equiv_cell_ports [$inst liberty_cell] [sta::find_liberty_cell [$candidate getName]]]} {
      set twin $candidate
    }
  }
  dict set ::twins $key $twin
  return $twin
}

proc flavour_free {inst keep_ports} {
  set dbinst [sta::sta_to_db_inst $inst]
  set name [[$dbinst getMaster] getName]
  if {[$dbinst isDoNotTouch] || [string match ICG* $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} { return 0 }
  if {[vt_clocked $inst] || ($keep_ports && [dict exists $::port_cells [$dbinst getName]])} { return 0 }
  return 1
}

# Swaps of the cells on the paths below an aim, one flavour step in the given direction. The
# path ends lapse once another search runs, so the cells are read off every path first.
proc flavour_batch {min_max scene aim steps keep_ports {setup_floor {}}} {
  set insts {}
  set seen [dict create]
  foreach end [find_timing_paths -path_delay $min_max -scenes $scene -slack_max $aim \
                 -group_path_count 300 -endpoint_path_count 1 -sort_by_slack] {
    foreach point [get_property $end points] {
      set inst [[get_property $point pin] instance]
      if {$inst eq "NULL" || ![$inst is_leaf]} continue
      set name [get_full_name $inst]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      lappend insts $inst
    }
  }
  set batch {}
  foreach inst $insts {
    if {![flavour_free $inst $keep_ports]} continue
    set dbinst [sta::sta_to_db_inst $inst]
    set master [$dbinst getMaster]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour] || ![dict exists $steps $flavour]} continue
    if {$setup_floor ne "" && [vt_touched_slack $inst] < $setup_floor} continue
    set twin [flavour_twin $inst [dict get $steps $flavour]]
    if {$twin eq "NULL"} continue
    lappend batch [list 0 [$dbinst getName] $inst $dbinst $master $twin]
  }
  return $batch
}

proc flavour_update {} {
  sta::delays_invalid
  sta::arrivals_invalid
  vt_timing
}

set ::original [dict create]
proc flavour_note {batch} {
  foreach swap $batch {
    lassign $swap slack name inst dbinst old new
    if {![dict exists $::original $name]} { dict set ::original $name [$old getName] }
  }
}

# SETUP
# A batch stands when setup WNS rises and no other figure passes its floor. Swaps on the worst
# hold path go back one path at a time while hold is below its floor.
set timing $before
set hold_floor [expr {min([dict get $before hold_wns], $hold_aim)}]
for {set pass 1} {$pass <= 10 && [dict get $timing setup_wns] < $setup_aim} {incr pass} {
  set batch [flavour_batch max slow $setup_aim {R L L SL} 0]
  if {![llength $batch]} {
    puts "Flavour pass: no cell left to speed up on the paths below $setup_aim ps"
    report_checks -path_delay max -scenes slow -fields {input_pin slew cap}
    break
  }
  vt_swap $batch new extraction
  set result [flavour_update]
  set by_name [dict create]
  foreach swap $batch { dict set by_name [lindex $swap 1] $swap }
  while {[dict get $result hold_wns] < $hold_floor - $tolerance} {
    set back {}
    foreach name [vt_path_cells min fast] {
      if {[dict exists $by_name $name]} {
        lappend back [dict get $by_name $name]
        dict unset by_name $name
      }
    }
    if {![llength $back]} break
    vt_swap $back old extraction
    set result [flavour_update]
  }
  set batch [dict values $by_name]
  if {[dict get $result setup_wns] <= [dict get $timing setup_wns] + $tolerance ||
      [dict get $result hold_wns] < $hold_floor - $tolerance ||
      [dict get $result slew] > [dict get $before slew] ||
      [dict get $result capacitance] > [dict get $before capacitance]} {
    vt_swap $batch old extraction
    set timing [flavour_update]
    puts "Flavour pass: setup pass $pass, [llength $batch] swaps to a faster flavour taken back, [vt_format $result]"
    report_checks -path_delay max -scenes slow -fields {input_pin slew cap}
    break
  }
  flavour_note $batch
  set timing $result
  puts "Flavour pass: setup pass $pass, [llength $batch] cells to a faster flavour, [vt_format $timing]"
}

# HOLD
# A cell on a hold path goes one flavour slower when every setup path it touches keeps the
# setup aim and 15 ps beside, which covers a flavour step of a gate at SS.
set setup_floor [expr {min([dict get $timing setup_wns], $setup_aim)}]
for {set pass 1} {$pass <= 6 && [dict get $timing hold_wns] < $hold_aim} {incr pass} {
  set batch [flavour_batch min fast $hold_aim {SL L L R} 1 [expr {$setup_aim + 15.0}]]
  if {![llength $batch]} {
    puts "Flavour pass: no cell on the hold paths below $hold_aim ps can go slower"
    report_checks -path_delay min -scenes fast -fields {input_pin slew cap}
    break
  }
  vt_swap $batch new extraction
  set result [flavour_update]
  if {[dict get $result hold_wns] <= [dict get $timing hold_wns] + $tolerance ||
      [dict get $result setup_wns] < $setup_floor - $tolerance ||
      [dict get $result slew] > [dict get $before slew] ||
      [dict get $result capacitance] > [dict get $before capacitance]} {
    vt_swap $batch old extraction
    set timing [flavour_update]
    puts "Flavour pass: hold pass $pass, [llength $batch] swaps to a slower flavour taken back, [vt_format $result]"
    report_checks -path_delay min -scenes fast -fields {input_pin slew cap}
    break
  }
  flavour_note $batch
  set timing $result
  puts "Flavour pass: hold pass $pass, [llength $batch] cells to a slower flavour, [vt_format $timing]"
}

# RESULT
set changed 0
dict for {name master} $original {
  if {[[[$block findInst $name] getMaster] getName] ne $master} { incr changed }
}
if {$changed == 0} {
  puts "Flavour pass: no swap stands, 5_route.odb stands"
  exit
}
set written $::env(RESULTS_DIR)/5_5_flavour.odb
orfs_write_db $written
flavour_extract $written after
set after [vt_timing]
puts "Flavour pass: $changed cells changed flavour"
puts "Flavour pass: before, [vt_format $before]"
puts "Flavour pass: after, [vt_format $after]"
if {[dict get $after setup_wns] < [dict get $before setup_wns] - $tolerance ||
    [dict get $after hold_wns] < [dict get $before hold_wns] - $tolerance ||
    [dict get $after slew] > [dict get $before slew] ||
    [dict get $after capacitance] > [dict get $before capacitance]} {
  file rename -force $written $::env(RESULTS_DIR)/5_5_flavour_rejected.odb
  puts "Flavour pass: the result is worse than the rounds' database, which stands (5_5_flavour_rejected.odb kept)"
  exit
}
file rename -force $written $::env(RESULTS_DIR)/5_route.odb
puts "Flavour pass: [expr {[clock seconds] - $start_time}] s"
exit
