set start_time [clock seconds]

source $::env(PCU_FLOW_DIR)/slew_fix.tcl
source $::env(PCU_FLOW_DIR)/flavour.tcl

# TIMING VIEWS
foreach corner {slow fast} {
  if {[sta::find_scene $corner] eq "NULL"} {
    utl::error FLW 910 "Vt recovery: corner $corner is not defined"
  }
}

# cells without Liberty
set untimed {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} continue
  set name [[[sta::sta_to_db_inst $inst] getMaster] getName]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} { lappend untimed $name }
}
if {[llength $untimed]} {
  utl::error FLW 919 "Vt recovery: [llength $untimed] cells have no timing view, such as [lindex $untimed 0]"
}

# PARASITICS
# The routing does not change, so parasitics extracted once stay valid through every swap
# and only the pin capacitances move. PCU_RECOVER_PARASITICS=placement estimates them from
# placement instead, to try the recovery on a database that is not routed yet.
set block [ord::get_db_block]
# The final report propagates the clocks only after this hook.
set_propagated_clock [all_clocks]

set parasitics extraction
if {[info exists ::env(PCU_RECOVER_PARASITICS)] && $::env(PCU_RECOVER_PARASITICS) ne ""} {
  set parasitics $::env(PCU_RECOVER_PARASITICS)
}
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "extraction"} {
  if {![info exists ::env(RCX_RULES)] || ![file readable $::env(RCX_RULES)]} {
    utl::error FLW 911 "Vt recovery: no extraction rules (RCX_RULES)"
  }
  # routed nets
  set open {}
  set signals 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signals
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
  }
  if {[llength $open]} {
    utl::error FLW 918 "Vt recovery: [llength $open] of $signals signal nets have no wires, such as [lindex $open 0]"
  }

  # OpenRCX re-encodes the wires of the database that it extracts: on run Q3H the final
  # database, written after an extraction in this session, gave one net a chain of vias and
  # short M2 and M3 segments, and sign-off found 23,583 M2 minimum-area violations. The
  # database is therefore written as it stands and extracted in a session of its own.
  set spef $::env(OBJECTS_DIR)/6_vt_recover.spef
  set copy $::env(OBJECTS_DIR)/6_vt_recover_extract.odb
  set script $::env(OBJECTS_DIR)/6_vt_recover_extract.tcl
  # write_spef only warns when it has nothing to write, so an old file is removed first.
  file delete -force $spef $copy
  write_db $copy
  set stream [open $script w]
  puts $stream [list read_db $copy]
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $stream [list write_spef $spef]
  close $stream
  if {[catch { exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $script >& $::env(OBJECTS_DIR)/6_vt_recover_extract.log } message]} {
    utl::error FLW 947 "Vt recovery: the extraction session failed ($message), see 6_vt_recover_extract.log"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    utl::error FLW 912 "Vt recovery: no parasitics in $spef"
  }
  file delete -force $copy
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  utl::error FLW 913 "Vt recovery: PCU_RECOVER_PARASITICS is '$parasitics', not placement or extraction"
}

# Open outputs have no parasitics. Beyond a tenth of the nets, the parasitics are missing.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
set nets [llength [$block getNets]]
puts "Vt recovery: $parasitics parasitics, $unannotated of $nets drivers unannotated"
if {$unannotated > $nets / 10} {
  utl::error FLW 915 "Vt recovery: $unannotated of $nets drivers have no parasitics"
}

# The port budgets count from the mean clock arrival, which the post-route stage can move,
# so the constraints are read again on the extracted parasitics.
set ::clock_tree_built 1
source $::env(PCU_SDC_FILE)
set_propagated_clock [all_clocks]

# STARTING POINT
set mix_before [vt_mix $block]
set leakage_before [vt_leakage]
set start [vt_timing]
puts "Vt recovery: before, [vt_format $start]"

# CANDIDATES
# A twin has the same name in RVT (or LVT for an SLVT cell), the same size, and a view in
# every corner. Cells of the clock network keep their flavour.
set db [ord::get_db]
set port_cells [vt_port_cells]
puts "Vt recovery: [dict size $port_cells] cells on port paths keep their flavour"
# Every path a swap touches keeps 10 ps of setup slack, or the closed database's setup WNS
# where that is larger. On run V1's closed database (setup WNS 16.83 ps) a 10 ps margin let
# swaps take touched paths to 10 to 16.8 ps, below the WNS limit, so batches broke and were
# halved down to single swaps: 159 batches in 80 minutes, still not done.
set setup_margin [expr {max(10.0, [dict get $start setup_wns])}]
set twins {}
set low_vt 0
set candidates {}
foreach inst [sta::network_leaf_instances] {
  set dbinst [sta::sta_to_db_inst $inst]
  set master [$dbinst getMaster]
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavour]} continue
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr low_vt

  # twin by name, size and views
  if {![dict exists $twins $name]} {
    set twin NULL
    set views [llength [get_lib_cells */$name]]
    foreach target [expr {$flavour eq "SL" ? {R L} : {R}}] {
      set candidate [$db findMaster ${base}_ASAP7_75t_$target]
      if {$candidate eq "NULL"} continue
      if {[$candidate getWidth] != [$master getWidth] || [$candidate getHeight] != [$master getHeight]} continue
      if {[llength [get_lib_cells -quiet */[$candidate getName]]] != $views} continue
      if {![sta::equiv_cell_ports [$inst liberty_cell] [sta::find_liberty_cell [$candidate getName]]]} continue
      set twin $candidate
      break
    }
    dict set twins $name $twin
  }
  set twin [dict get $twins $name]
  if {$twin eq "NULL" || [$dbinst isDoNotTouch] || [string match ICG* $name]} continue

  # clock network, registers and port paths
  if {[vt_clocked $inst] || [dict exists $port_cells [$dbinst getName]]} continue

  # touched paths and drive limits
  set slack [vt_touched_slack $inst]
  if {$slack < $setup_margin || ![vt_drive_ok $inst]} continue
  lappend candidates [list $slack [$dbinst getName] $inst $dbinst $master $twin]
}

set twin_count [llength [lsearch -all -not [dict values $twins] NULL]]
if {$low_vt > 0 && $twin_count == 0} {
  utl::error FLW 916 "Vt recovery: none of the [dict size $twins] LVT and SLVT cell types has an RVT or LVT twin in the loaded libraries"
}
set candidates [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]]
puts [format "Vt recovery: %d LVT and SLVT cells, %d of %d types with a twin, %d candidates with %.2f ps of setup slack or more" \
  $low_vt $twin_count [dict size $twins] [llength $candidates] $setup_margin]

# LIMITS
# No timing figure may end worse than on the closed database. With the setup limit at the
# 10 ps margin, run T2's recovery took setup WNS from 10.33 to 10.04 ps.
set tolerance 0.01 ;# ps, rounding between incremental and full updates
set limits $start

# SWAPS
# The swaps of a batch that lose the margin go back at once. A slew change can still reach a
# path beyond the touched ones, so a batch that then breaks a limit goes back as a whole and is
# tried again in halves. While whole batches pass, the next one is twice as large.
set batch_size 1000
set next 0
set size $batch_size
set halves {}
set swapped {}
set batches 0
set splits 0
while {[llength $halves] || $next < [llength $candidates]} {
  if {[llength $halves]} {
    set halves [lassign $halves batch]
  } else {
    set batch [lrange $candidates $next [expr {$next + $size - 1}]]
    incr next $size
  }
  # swap and margin
  incr batches
  set tried [llength $batch]
  vt_swap $batch new $parasitics
  lassign [vt_split $batch $setup_margin] low batch
  vt_swap $low old $parasitics

  # design limits
  # Each batch is judged on a full search. On run T2 the incremental search read setup WNS
  # 10.47 ps after every batch, where the full search at the end found 10.04 ps.
  sta::arrivals_invalid
  set timing [vt_timing]
  set failures [vt_fails $timing $limits $tolerance]
  if {![llength $failures]} {
    lappend swapped {*}$batch
    set result "[llength $batch] kept"
  } else {
    vt_swap $batch old $parasitics
    set result "[join $failures {, }] broken"
    if {[llength $batch] > 1} {
      set half [expr {[llength $batch] / 2}]
      set halves [linsert $halves 0 [lrange $batch 0 $half-1] [lrange $batch $half end]]
      incr splits
    }
  }
  if {![llength $low] && ![llength $failures]} {
    set size [expr {min(2 * $size, 4 * $batch_size)}]
  } else {
    set size $batch_size
  }
  puts [format "Vt recovery: batch %d, %d tried, %s, %d swapped in all, setup WNS %.2f ps, TNS %.2f ps" \
    $batches $tried $result [llength $swapped] [dict get $timing setup_wns] [dict get $timing setup_tns]]
}

# FINAL CHECK
# A later batch can slow a path through an earlier swap by slew alone, so every swap is checked
# once more, and the final figures come from a full search.
while {1} {
  lassign [vt_split $swapped $setup_margin] low swapped
  if {![llength $low]} break
  vt_swap $low old $parasitics
}

# PATHS PAST A LIMIT
# A swap taken back loads its driver with the faster cell's larger pin again, so a figure can
# still end past its limit. The swaps on the worst path of that figure, and on every load of
# the path's nets, then go back, until every figure holds.
set by_name [dict create]
foreach swap $swapped { dict set by_name [lindex $swap 1] $swap }
set taken_back 0
while {1} {
  sta::delays_invalid
  sta::arrivals_invalid
  set finish [vt_timing]
  set failures [vt_fails $finish $limits $tolerance]
  if {![llength $failures]} break
  set back {}
  foreach failure $failures {
    switch -- $failure {
      setup_wns - setup_tns { set names [vt_path_cells max slow] }
      hold_wns - hold_tns { set names [vt_path_cells min fast] }
      default { set names {} }
    }
    foreach name $names {
      if {[dict exists $by_name $name]} {
        lappend back [dict get $by_name $name]
        dict unset by_name $name
      }
    }
  }
  if {![llength $back]} {
    utl::error FLW 917 "Vt recovery: [join $failures {, }] past the limits after the swaps, [vt_format $finish]"
  }
  vt_swap $back old $parasitics
  incr taken_back [llength $back]
  puts "Vt recovery: [join $failures {, }] past the limits, [llength $back] swaps on the worst path taken back, [vt_format $finish]"
}
set swapped [dict values $by_name]
puts "Vt recovery: $taken_back swaps taken back on paths past a limit"

# REPORT
set mix_after [vt_mix $block]
set leakage_after [vt_leakage]
set names {R RVT L LVT SL SLVT other other}
set pairs {}
foreach swap $swapped {
  lassign $swap slack name inst dbinst old new
  regexp {_ASAP7_75t_(SL|L)$} [$old getName] -> from
  regexp {_ASAP7_75t_(R|L)$} [$new getName] -> to
  dict incr pairs "[dict get $names $from] to [dict get $names $to]"
}

puts "Vt recovery: [llength $swapped] of [llength $candidates] candidates swapped in $batches batches, $splits of them split"
dict for {pair count} $pairs {
  puts [format "Vt recovery:   %-14s %6d" $pair $count]
}
set total_before [tcl::mathop::+ {*}[dict values $mix_before]]
set total_after [tcl::mathop::+ {*}[dict values $mix_after]]
puts [format "Vt recovery: %-8s %15s %15s" flavour before after]
foreach {flavour label} $names {
  set before [dict get $mix_before $flavour]
  set after [dict get $mix_after $flavour]
  puts [format "Vt recovery: %-8s %7d %6.1f%% %7d %6.1f%%" $label \
    $before [expr {100.0 * $before / $total_before}] $after [expr {100.0 * $after / $total_after}]]
}
puts [format "Vt recovery: leakage at slow %.3f mW before, %.3f mW after, standard cells %.3f and %.3f mW" \
  [expr {1e3 * [lindex $leakage_before 0]}] [expr {1e3 * [lindex $leakage_after 0]}] \
  [expr {1e3 * [lindex $leakage_before 1]}] [expr {1e3 * [lindex $leakage_after 1]}]]
puts "Vt recovery: before, [vt_format $start]"
puts "Vt recovery: after, [vt_format $finish]"
puts "Vt recovery: [expr {[clock seconds] - $start_time}] s"
