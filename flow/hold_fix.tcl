# HOLD ENDPOINTS THAT REPAIR LEAVES
# repair_timing -hold stops on a few endpoints (RSZ-0064): a scan input whose driver also
# feeds a setup-critical path, or a macro input whose short path joins a long one a few gates
# before the pin. For each hold endpoint still below the margin, the pins of its hold path are
# walked back from the endpoint, and a delay cell goes in front of the first input pin whose
# setup slack can carry it: the small one where a few ps are missing, the large one
# otherwise. After each round the parasitics of the new nets are estimated again and the
# endpoints are read afresh. The delays assumed are the cells' slow-corner delays with some
# load, rounded up.
#
# insert_buffer leaves a pin unchanged, without a message, when its instance name holds
# escaped brackets (see flow/clock_insert.tcl), as the banks' cells do, so the cell goes in
# by database calls, at the load pin.
proc pcu_insert_delay_cell {master_name load_name name} {
  set block [ord::get_db_block]
  set pin [get_pins -quiet $load_name]
  if {$pin eq ""} { utl::error FLW 944 "Hold fix: no pin $load_name" }
  set load [sta::sta_to_db_pin $pin]
  if {$load eq "NULL" || $load eq ""} { utl::error FLW 945 "Hold fix: no database pin for $load_name" }
  set net [$load getNet]
  # a later round's names get a prefix
  set base $name
  set round 0
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} { set name r[incr round]_$base }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $load disconnect
  $load connect $new_net
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $new_net
  set box [$load getBBox]
  $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $cell setPlacementStatus PLACED
  return $cell
}

proc pcu_hold_fix {tag margin rounds parasitics} {
  set cells {
    {HB1xp67_ASAP7_75t_R 20 70}
    {HB4xp67_ASAP7_75t_R 45 130}
  }
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # The path ends lapse once a setup search runs or the netlist changes, so the hold paths
    # are read first, then the setup slack of their pins, then the cells go in.
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
      # from the endpoint back to the launching register, without the clock network
      set endpoint [get_full_name [$path_end pin]]
      set pins {}
      foreach pin [[$path_end path] pins] { lappend pins [get_full_name $pin] }
      if {[lindex $pins 0] ne $endpoint} { set pins [lreverse $pins] }
      if {[lindex $pins 0] ne $endpoint} {
        utl::error FLW 940 "Hold fix: the hold path to $endpoint does not end there"
      }
      set data {}
      foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin is_register_clock]} break
        lappend data $name
      }
      lappend ends [list [$path_end slack] $data]
    }
    set inserted 0
    set left {}
    set done {}
    foreach end $ends {
      lassign $end slack pins
      set need [expr {$margin - $slack}]
      set choice {}
      foreach entry $cells {
        lassign $entry cell fast slow
        if {$fast >= $need || $entry eq [lindex $cells end]} break
      }
      # input pins only: an output pin has the same setup slack as the input it feeds
      foreach name $pins {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input"} continue
        if {$name in $done} { set choice {}; break }
        if {[get_property $pin slack_max] >= $slow + 20} { set choice $name; break }
      }
      if {$choice eq ""} {
        lappend left [lindex $pins 0]
        continue
      }
      lappend done $choice
      incr total
      pcu_insert_delay_cell $cell $choice ${tag}_hold_$total
      incr inserted
    }
    puts [format "Hold fix: round %d, %d delay cells, %d endpoints with no pin to carry one%s" \
      $round $inserted [llength $left] [expr {[llength $left] ? ", such as [lindex $left 0]" : ""}]]
    if {!$inserted} break
    if {$parasitics eq "placement"} { estimate_parasitics -placement }
  }
  return $total
}

# HOLD CELLS ON SETUP-CRITICAL PATHS
# Hold repair puts a delay cell where the setup slack that it sees can carry it, and later
# steps can take that slack away. In run Q1 a bank's read data reached its write data pins
# through a hold cell that the write data's short path had called for, 221 ps at SS on
# sign-off's worst setup path (-96 ps). Each hold cell whose worst setup slack is below zero
# is taken out, its loads joined to its input net again, so that hold can be repaired on
# pins with setup slack to spare. The count is returned.
proc pcu_remove_critical_hold_cells {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold[0-9]+$|_hold_[0-9]+$} [$inst getName]]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set in_net [$input getNet]
    set out_net [$output getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} continue
    # The database name escapes its brackets, which the pin search takes literally.
    set pin [get_pins -quiet "[$inst getName]/Y"]
    if {$pin eq ""} { utl::error FLW 946 "Hold fix: no timing pin for [$inst getName]/Y" }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= 0} continue
    foreach iterm [$out_net getITerms] {
      if {$iterm eq $output} continue
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
  }
  puts "Hold fix: $removed hold cells with negative setup slack taken out"
  return $removed
}
