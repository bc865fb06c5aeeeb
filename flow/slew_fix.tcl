# SLEW BY SIZING
# Each net whose load pins exceed the slew limit gets a stronger driver of the same function
# and flavour, the next size up, until its loads are met or the largest size is reached.
# Sizing leaves the nets and their extracted wires as they are. On run Q3H's routed database
# it took the pins over the limit at SS from 364 to 94 and setup TNS from -1.68 to -1.09 ns.
proc pcu_next_size {master_name} {
  if {![regexp {^([A-Z0-9]+)x([0-9p]+f?)(_ASAP7_75t_[A-Z]+)$} $master_name -> base drive suffix]} { return "" }
  if {[regexp {^(SDF|DFF|ICG|HB|DHL|DLL|TIE|FILL|TAP|DECAP)} $base]} { return "" }
  set current [get_lib_cells -quiet */$master_name]
  if {$current eq ""} { return "" }
  set area [get_property [lindex $current 0] area]
  set best ""
  set best_area 0
  foreach cell [get_lib_cells -quiet */${base}x*${suffix}] {
    set name [get_name $cell]
    if {![regexp "^${base}x\[0-9p\]+f?${suffix}\$" $name]} continue
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) { if {[string match $pattern $name]} { set barred 1 } }
    if {$barred} continue
    set cell_area [get_property $cell area]
    if {$cell_area <= $area} continue
    if {$best eq "" || $cell_area < $best_area} { set best $name; set best_area $cell_area }
  }
  return $best
}

proc pcu_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}

proc pcu_size_for_slew {rounds} {
  set block [ord::get_db_block]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers {}
    foreach name [pcu_slew_violators] {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[get_ports -quiet $name] ne ""} {
        # an output port's net bears the port's name
        set net [get_nets -quiet $name]
      } else {
        continue
      }
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
      }
    }
    set resized 0
    foreach name [lsort -unique $drivers] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} continue
      set next [pcu_next_size [[$inst getMaster] getName]]
      if {$next eq ""} continue
      replace_cell [get_cells $name] [lindex [get_lib_cells */$next] 0]
      incr resized
    }
    puts "Slew sizing: round $round, [llength [lsort -unique $drivers]] drivers, $resized resized"
    incr total $resized
    if {$resized == 0} break
  }
  return $total
}

# LONG NETS
# A net still over the limit at the largest size of its driver (the scatter's AO222x2 sums and
# the compactor's OA21x2 home records, 100 to 160 um long, and the test_mode pin's net) gets a
# buffer halfway between its driver and the middle of its loads. The loads move to the
# buffer's output. Without a list of nets, the nets over the slew limit are taken.
proc pcu_split_long_nets {master_name {nets {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 949 "Slew repair: no master $master_name" }
  set split 0
  set index 0
  set violators [expr {$nets eq {} ? [pcu_slew_violators] : {}}]
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # a port's net bears the port's name
      if {[get_ports -quiet $name] ne ""} { lappend nets $name }
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { lappend nets [get_full_name $net] }
  }
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    # driver and load places; a port counts as either
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    set loads {}
    set boxes {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lappend loads $iterm
      lappend boxes [[$iterm getInst] getBBox]
    }
    set source ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend boxes [$bterm getBBox] }
      if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getBBox] }
    }
    if {$driver ne ""} { set source [[$driver getInst] getBBox] }
    if {$source eq "" || [llength $boxes] == 0} continue
    # A buffer halfway along a net with spread loads can slow its far loads: on run Q3H's
    # routed database one on the scatter's lane-select net took that path from -54.6 to
    # -128.6 ps. Only nets with 100 ps of setup slack to spare are split, or 40 ps where the
    # net has one or two loads, since a repeater then shortens the wire that each load sees
    # (run R1G's last slew pin, pipe A's home record bit 12, had 79 ps).
    set needed [expr {[llength $boxes] <= 2 ? 40 : 100}]
    if {$driver ne ""} {
      # The database name escapes its brackets, which the pin search takes literally.
      set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      set slack [expr {$pin eq "" ? "" : [get_property $pin slack_max]}]
      if {$slack ne "" && $slack < $needed} {
        puts [format "Slew repair: %s left as it is, %.1f ps of setup slack" $name $slack]
        continue
      }
    }
    set x0 [expr {([$source xMin] + [$source xMax]) / 2.0}]
    set y0 [expr {([$source yMin] + [$source yMax]) / 2.0}]
    set x1 0
    set y1 0
    foreach box $boxes {
      set x1 [expr {$x1 + ([$box xMin] + [$box xMax]) / 2.0 / [llength $boxes]}]
      set y1 [expr {$y1 + ([$box yMin] + [$box yMax]) / 2.0 / [llength $boxes]}]
    }
    # names stay unique over several rounds
    incr split
    while {[$block findInst pcu_slew_split_[incr index]] ne "NULL" || [$block findNet pcu_slew_split_${index}_net] ne "NULL"} {}
    set buffer [odb::dbInst_create $block $master pcu_slew_split_$index]
    set output [odb::dbNet_create $block pcu_slew_split_${index}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { $bterm connect $output }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round(($x0 + $x1) / 2.0)}] [expr {round(($y0 + $y1) / 2.0)}]
    $buffer setPlacementStatus PLACED
  }
  puts "Slew repair: $split long nets split by a buffer"
  return $split
}

# PORT NET NAMES
# A buffer that splits a port's net leaves the port on the buffer's output net, while the
# driver's net keeps the port's name; the written netlist then joins both under that name
# and closes a loop through the buffer (run R1G: force_data[3] and force_data[16], equiv and
# structure failed at sign-off). The two nets swap names, so the port's net bears its name.
proc pcu_port_net_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    if {![string match pcu_slew_split_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] == 0} continue
    if {[string match *_driver [$input getName]]} continue
    set port_name [$input getName]
    set split_name [$output getName]
    $input rename ${split_name}_driver
    $output rename $port_name
    incr renamed
  }
  puts "Slew repair: $renamed port nets named after their ports again"
  return $renamed
}

# CAPACITANCE
# The resizer's count of capacitance misses compares within an absolute tolerance of about a
# femtofarad, so it passed run X1's closed database, where sign-off found u_drain/_1947_/Y at
# 23.13 fF against its Liberty limit of 23.04 fF. The limits are therefore read from the
# Liberty files, and each load is compared with its own driver's limit.
proc pcu_capacitance_limits {} {
  if {[info exists ::pcu_capacitance_limit]} { return $::pcu_capacitance_limit }
  set files {}
  foreach name {SLOW_LIB_FILES FAST_LIB_FILES LIB_FILES} {
    if {[info exists ::env($name)]} { lappend files {*}$::env($name) }
  }
  set limits [dict create]
  foreach file [lsort -unique $files] {
    set text [exec zcat -f $file | grep -E {^\s*(cell|pin) ?\(|^\s*max_capacitance\s*:}]
    set cell ""
    set pin ""
    foreach line [split $text \n] {
      if {[regexp {^\s*cell ?\(\s*"?([^")[:space:]]+)} $line -> cell]} {
        set pin ""
      } elseif {[regexp {^\s*pin ?\(\s*"?([^")[:space:]]+)} $line -> pin]} {
      } elseif {[regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] && $cell ne "" && $pin ne ""} {
        if {![dict exists $limits $cell/$pin] || $value < [dict get $limits $cell/$pin]} {
          dict set limits $cell/$pin $value
        }
      }
    }
  }
  if {[dict size $limits] == 0} { utl::error FLW 952 "Capacitance: no max_capacitance in the Liberty files" }
  set ::pcu_capacitance_limit $limits
  return $limits
}

# Driver pins whose load is above the given share of their Liberty limit. A design limit well
# below every aim makes the timer list every candidate with a clear miss.
proc pcu_capacitance_violators {margin} {
  set limits [pcu_capacitance_limits]
  set smallest [tcl::mathfunc::min {*}[dict values $limits]]
  set_max_capacitance [expr {$smallest * (100 - $margin) / 100 * 0.95}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set report [sta::redirect_string_end]
  set_max_capacitance 100000 [current_design]
  set pins {}
  foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name load]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
    if {![dict exists $limits $key]} continue
    if {$load > [dict get $limits $key] * (100 - $margin) / 100} { lappend pins $name }
  }
  return [lsort -unique $pins]
}

proc pcu_capacitance_count {} {
  llength [pcu_capacitance_violators 0]
}

# Each driver over the aim is sized up, and one already at its largest size is returned for a
# buffer on its net.
proc pcu_size_for_capacitance {margin rounds} {
  set block [ord::get_db_block]
  set largest {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [pcu_capacitance_violators $margin]
    set resized 0
    set largest {}
    foreach name $pins {
      set cell [get_full_name [get_cells -of_objects [get_pins $name]]]
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $cell]] }
      if {$inst eq "NULL"} continue
      set next [pcu_next_size [[$inst getMaster] getName]]
      if {$next eq ""} {
        lappend largest [get_full_name [get_nets -of_objects [get_pins $name]]]
        continue
      }
      replace_cell [get_cells $cell] [lindex [get_lib_cells */$next] 0]
      incr resized
    }
    puts "Capacitance sizing: round $round, [llength $pins] drivers over $margin% below their limit, $resized resized"
    if {$resized == 0} break
  }
  return [lsort -unique $largest]
}
