# POST-ROUTE CLOCK REPAIR
# Port registers that an earlier round delayed for useful skew take their clock from the
# buffer's input again. Run R1G's loader position registers u_loader/buf_wdata[2] and [3]
# had come 91 ps after the port registers' mean that way.
proc pcu_unskew_port_registers {port_registers} {
  set block [ord::get_db_block]
  set restored 0
  foreach name [dict keys $port_registers] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} continue
    set load [sta::sta_to_db_pin $pin]
    set net [$load getNet]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "" || ![string match pcu_skew_* [[$driver getInst] getName]]} continue
    set cell [$driver getInst]
    set source [[$cell findITerm A] getNet]
    $load disconnect
    $load connect $source
    incr restored
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
    }
  }
  puts "Clock repair: $restored port registers taken off their skew buffers"
  return $restored
}

# A clock net whose wire is too long for its driver is split, and each part gets a copy of
# the driver at the middle of its loads, fed from the driver's own input, so that no level is
# added. Run R1G's root net below tap free_3 (clkbuf_0_clk_core_free_buffer_3, 20 loads over
# 36 x 38 um, two SRAM feeds among them) reached its far leaf buffers at 178 ps of slew and
# 57 ps of wire at SS, so the loader's position registers came 60 to 80 ps after the drain's
# force registers. The limits are for buffer inputs and for register clock pins at SS; the
# register limit stays under the typical corner's 60 ps, which was 3 ps lower on run R1G.
proc pcu_clock_sinks {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend sinks $iterm }
  }
  return [list $driver $sinks]
}

proc pcu_pin_slew {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} { return 0 }
  set slew [get_property $pin slew_max]
  return [expr {$slew eq "" ? 0 : $slew}]
}

proc pcu_center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $iterms]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $iterms]}]
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

# Halves a set of pins across the longer side of their box, until there are count parts.
proc pcu_bisect {iterms count} {
  set parts [list $iterms]
  while {[llength $parts] < $count} {
    set parts [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $parts]
    set largest [lindex $parts 0]
    if {[llength $largest] < 2} break
    set xs [lmap iterm $largest { expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2} }]
    set ys [lmap iterm $largest { expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2} }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed {}
    foreach iterm $largest x $xs y $ys { lappend keyed [list [expr {$axis ? $y : $x}] $iterm] }
    set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
    set half [expr {[llength $sorted] / 2}]
    set parts [lreplace $parts 0 0 [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  return $parts
}

proc pcu_split_clock_nets {buffer_limit register_limit} {
  set block [ord::get_db_block]
  set split 0
  set nets 0
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [pcu_clock_sinks $net] driver sinks
    if {$driver eq "" || [llength $sinks] < 2} continue
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|HB)} [$master getName]]} continue
    set excess 0
    foreach iterm $sinks {
      set register [regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]
      set limit [expr {$register ? $register_limit : $buffer_limit}]
      set excess [expr {max($excess, [pcu_pin_slew $iterm] / $limit)}]
    }
    if {$excess > 1.0} { lappend candidates [list $net $driver $sinks $excess] }
  }
  foreach candidate $candidates {
    lassign $candidate net driver sinks excess
    set cell [$driver getInst]
    set input ""
    foreach iterm [$cell getITerms] { if {[$iterm isInputSignal]} { set input $iterm } }
    if {$input eq "" || [$input getNet] eq "NULL"} continue
    set count [expr {min(4, max(2, int(ceil($excess))))}]
    set parts [pcu_bisect $sinks $count]
    puts [format "Clock repair: %s split in %d, %.0f%% over its slew limit" [$net getName] [llength $parts] [expr {($excess - 1) * 100}]]
    # Every part gets a net of its own, so that none of them is timed with the old wire that
    # the extracted parasitics still hold for the split net.
    set output [$driver getMTerm]
    foreach part $parts {
      if {$part eq [lindex $parts 0]} {
        set copy $cell
        [$cell findITerm [$output getName]] disconnect
      } else {
        while {[$block findInst pcu_clock_split_[incr split]] ne "NULL"} {}
        set copy [odb::dbInst_create $block [$cell getMaster] pcu_clock_split_$split]
        [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
      }
      while {[$block findNet pcu_clock_split_net_[incr nets]] ne "NULL"} {}
      set copy_net [odb::dbNet_create $block pcu_clock_split_net_$nets]
      $copy_net setSigType CLOCK
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $copy_net
      }
      [$copy findITerm [$output getName]] connect $copy_net
      $copy setLocation {*}[pcu_center $part]
      $copy setPlacementStatus PLACED
    }
    odb::dbNet_destroy $net
  }
  puts "Clock repair: [llength $candidates] clock nets split"
  return [llength $candidates]
}

# Port register clock arrivals against the mean of every clk_core register at the first
# corner, for the log. The port budgets count from that mean.
proc pcu_port_clock_spread {port_registers} {
  set all {}
  foreach register [all_registers -cells -clock clk_core] {
    set pin [get_pins -quiet [get_full_name $register]/CLK]
    if {$pin ne ""} { lappend all [get_property $pin arrival_max_rise] }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set arrivals {}
  foreach name [dict keys $port_registers] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin ne ""} { lappend arrivals [get_property $pin arrival_max_rise] }
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set worst [expr {max($high - $mean, $mean - $low)}]
  puts [format "Clock repair: %d port registers from %.1f to %.1f ps, mean of all registers %.1f ps, worst %.1f ps from it" \
    [llength $arrivals] $low $high $mean $worst]
  return $worst
}

# FREE TAP BALANCE
# Each free tap of the trunk is followed by a delay cell (flow/clock_trunk.tcl), sized before
# routing. On run R1G's routed database the registers below taps free_2 and free_3 (the
# loader's and the home buffer's) came 38 and 44 ps after the mean of all clk_core
# registers, and the position registers among them broke the port window. Where a free
# tap's registers come later than the tolerance, its delay cell takes the next smaller size.
proc pcu_clock_tap {iterm} {
  for {set level 0} {$level < 24} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match clk_trunk_tap_* [$inst getName]]} { return [$inst getName] }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc pcu_rebalance_taps {tolerance} {
  set block [ord::get_db_block]
  set sizes {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
  set swapped 0
  for {set round 0} {$round < 3} {incr round} {
    set taps {}
    set all {}
    foreach register [all_registers -cells -clock clk_core] {
      set pin [get_pins -quiet [get_full_name $register]/CLK]
      if {$pin eq ""} continue
      set arrival [get_property $pin arrival_max_rise]
      dict lappend taps [pcu_clock_tap [sta::sta_to_db_pin $pin]] $arrival
      lappend all $arrival
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set changed 0
    dict for {tap arrivals} $taps {
      if {![regexp {^clk_trunk_tap_free_([0-9]+)$} $tap -> index]} continue
      set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
      if {$late <= $tolerance} continue
      set cell [$block findInst clk_trunk_delay_$index]
      if {$cell eq "NULL"} continue
      set master [[$cell getMaster] getName]
      regexp {^([^_]+)(_.*)$} $master -> size suffix
      set next [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
      if {[lsearch $sizes $size] < 0 || $next eq ""} continue
      $cell swapMaster [[ord::get_db] findMaster $next$suffix]
      incr changed
      puts [format "Clock repair: %s registers %.1f ps after the mean of all registers, %s takes %s" \
        $tap $late [$cell getName] $next$suffix]
    }
    if {!$changed} break
    incr swapped $changed
  }
  puts "Clock repair: $swapped delay cells made smaller"
  return $swapped
}
