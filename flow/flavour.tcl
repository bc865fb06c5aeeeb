# MIX, TIMING AND LEAKAGE
proc vt_mix {block} {
  set counts {R 0 L 0 SL 0 other 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} { set flavour other }
    dict incr counts $flavour
  }
  return $counts
}

proc vt_timing {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  dict create \
    setup_wns [sta::worst_slack -max -scene $slow] \
    setup_tns [sta::total_negative_slack -max -scene $slow] \
    hold_wns [sta::worst_slack -min -scene $fast] \
    hold_tns [sta::total_negative_slack -min -scene $fast] \
    slew [sta::max_slew_violation_count] \
    capacitance [pcu_capacitance_count]
}

proc vt_format {timing} {
  format "setup WNS %.2f ps, TNS %.2f ps (slow), hold WNS %.2f ps, TNS %.2f ps (fast), %d slew and %d capacitance violations" \
    [dict get $timing setup_wns] [dict get $timing setup_tns] [dict get $timing hold_wns] \
    [dict get $timing hold_tns] [dict get $timing slew] [dict get $timing capacitance]
}

proc vt_fails {timing limits tolerance} {
  set failures {}
  foreach key {setup_wns setup_tns hold_wns hold_tns} {
    if {[dict get $timing $key] < [dict get $limits $key] - $tolerance} { lappend failures $key }
  }
  foreach key {slew capacitance} {
    if {[dict get $timing $key] > [dict get $limits $key]} { lappend failures $key }
  }
  return $failures
}

proc vt_leakage {} {
  set power [sta::design_power [sta::find_scene slow]]
  list [lindex $power 2] [expr {[lindex $power 2] - [lindex $power 18] - [lindex $power 22]}]
}

proc vt_pins {inst} {
  set pins {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} { lappend pins [$iterator next] }
  $iterator finish
  return $pins
}

# Worst setup slack of the paths a swap can slow. These run through the cell, or through a
# cell it drives, whose delay grows with the slower input slew. A register or macro it drives
# counts only at the driven pin.
proc vt_touched_slack {inst} {
  set worst INF
  foreach pin [vt_pins $inst] {
    set slack [sta::pin_property $pin slack_max]
    if {$slack < $worst} { set worst $slack }
    if {[sta::pin_direction $pin] ne "output" || [$pin net] eq "NULL"} continue
    set iterator [[$pin net] pin_iterator]
    while {[$iterator has_next]} {
      set load [$iterator next]
      if {![$load is_load]} continue
      set checked [list $load]
      set load_inst [$load instance]
      if {[$load_inst is_leaf] && ![[[sta::sta_to_db_inst $load_inst] getMaster] isBlock]} {
        set load_pins [vt_pins $load_inst]
        set clocked 0
        foreach other $load_pins {
          if {[sta::is_clock $other]} { set clocked 1 }
        }
        if {!$clocked} { set checked $load_pins }
      }
      foreach other $checked {
        set slack [sta::pin_property $other slack_max]
        if {$slack < $worst} { set worst $slack }
      }
    }
    $iterator finish
  }
  return $worst
}

# Registers keep their flavour, because a register of another flavour loads the clock with
# another pin capacitance (SDFHx1 CLK at SS: 0.462 fF LVT, 0.448 fF RVT). That moves the clock
# arrivals and can move the register nearest the mean arrival, from which the port budgets
# count. On run V1's recovered database sign-off timed force_ready from a register 8 ps later
# than on the closed one. The cells between a port and its registers keep theirs as well,
# because this session picks that register over both corners and sign-off over one corner at
# a time, so their budgets differ (run V1's closed database: force_ready to u_drain/left0[3]
# read 54.3 ps here and 45.1 ps in a session of the slow corner alone). The recovery then
# leaves every clock arrival and every port path as closed. Constant pins carry no path.
proc vt_clocked {inst} {
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} { return 1 }
  foreach pin [vt_pins $inst] {
    if {[sta::is_clock $pin]} { return 1 }
  }
  return 0
}

proc vt_port_cells {} {
  set found [dict create]
  set seen {}
  set queue {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] { lappend clock_ports [get_full_name $source] }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $clock_ports} continue
    set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "backward" : "forward"}]
    lappend queue [list $direction [sta::find_net [[$bterm getNet] getName]]]
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item direction net
    if {$net eq "NULL" || [dict exists $seen $direction,[get_full_name $net]]} continue
    dict set seen $direction,[get_full_name $net] 1
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      set inst [$other instance]
      if {$inst eq "NULL" || ![$inst is_leaf]} continue
      if {$direction eq "forward" && ![$other is_load]} continue
      if {$direction eq "backward" && ![$other is_driver]} continue
      if {[sta::pin_sim_logic_value $other] in {0 1} || [vt_clocked $inst]} continue
      dict set found [[sta::sta_to_db_inst $inst] getName] 1
      foreach next [vt_pins $inst] {
        set pin_direction [sta::pin_direction $next]
        if {($direction eq "forward" && $pin_direction eq "output") || ($direction eq "backward" && $pin_direction eq "input")} {
          lappend queue [list $direction [$next net]]
        }
      }
    }
    $iterator finish
  }
  return $found
}

# A weaker driver must not break the slew or capacitance limit on the nets it drives.
proc vt_drive_ok {inst} {
  set scenes [sta::scenes]
  foreach pin [vt_pins $inst] {
    if {[sta::pin_direction $pin] ne "output" || [$pin net] eq "NULL"} continue
    sta::redirect_string_begin
    sta::report_slew_checks [$pin net] 1 1 0 $scenes max
    sta::report_capacitance_checks [$pin net] 1 1 0 $scenes max
    if {[sta::redirect_string_end] ne ""} { return 0 }
  }
  return 1
}

# A swap drops the estimated parasitics of the cell's nets, so they are estimated again.
# Extracted parasitics stay.
proc vt_swap {swaps to parasitics} {
  foreach swap $swaps {
    lassign $swap slack name inst dbinst old new
    set master [expr {$to eq "new" ? $new : $old}]
    if {![$dbinst swapMaster $master]} {
      utl::error FLW 914 "Vt recovery: $name does not take [$master getName]"
    }
    if {$parasitics ne "placement"} continue
    foreach pin [vt_pins $inst] {
      if {[$pin net] ne "NULL"} { est::estimate_parasitic_net [$pin net] }
    }
  }
}

# Swaps whose touched paths lose the margin are told apart from the rest after a full search,
# because after many swaps OpenSTA's incremental search can leave a required time of zero on
# some pins, which reads as a large negative slack. The full search costs about as much as the
# incremental update after a batch.
proc vt_split {swaps margin} {
  sta::arrivals_invalid
  set low {}
  set kept {}
  foreach swap $swaps {
    set inst [lindex $swap 2]
    if {[vt_touched_slack $inst] < $margin || ![vt_drive_ok $inst]} {
      lappend low $swap
    } else {
      lappend kept $swap
    }
  }
  list $low $kept
}

# Cells on the worst path of a corner, and every load of the path's nets.
proc vt_path_cells {min_max scene} {
  set names {}
  foreach end [find_timing_paths -path_delay $min_max -group_path_count 1 -scenes $scene -sort_by_slack] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set pins [list $pin]
      if {[sta::pin_direction $pin] eq "output" && [$pin net] ne "NULL"} {
        set iterator [[$pin net] pin_iterator]
        while {[$iterator has_next]} { lappend pins [$iterator next] }
        $iterator finish
      }
      foreach other $pins {
        set inst [$other instance]
        if {$inst eq "NULL" || ![$inst is_leaf]} continue
        lappend names [[sta::sta_to_db_inst $inst] getName]
      }
    }
  }
  return [lsort -unique $names]
}
