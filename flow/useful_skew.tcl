# USEFUL SKEW
# A register that still misses setup after sizing, or keeps less than the target slack, and
# whose own outputs have slack to spare, takes its clock later through a buffer in front of
# its clock pin. The target leaves room for the reroute, which moved run R1E's worst paths by
# up to 40 ps. In run R1, sized on the extracted routed database, only pipe B's v4 register
# still missed (-23.6 ps, the cutoff compare fed from the stream near the center), while the
# paths that v4 starts had 214 ps to spare. A buffer is put in only if the register's worst
# launching path keeps twice the margin beyond what the buffer must win; hold repair follows
# this step. A register can take a second buffer in a later call. Port registers are left
# out, since their clocks must stay near their mean: in run R1G two of the loader's position
# registers took a buffer each and came 91 ps after that mean.
proc pcu_worst_launch_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -quiet $inst_name/*] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# The registers below a clock gate, through the clock buffers of its tree.
proc pcu_gated_registers {block gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  set registers {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      } else {
        lappend registers [$load getName]
      }
    }
  }
  return $registers
}

proc pcu_useful_skew {master_name margin target {excluded {}} {kinds {registers gates}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 950 "Useful skew: no master $master_name" }
  set count 0
  set moved 0
  # The endpoints are read first: the path ends lapse once the netlist changes.
  set misses {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $target -group_path_count 50 -endpoint_path_count 1] {
    lappend misses [get_full_name [$path_end pin]]
  }
  foreach endpoint $misses {
    if {[get_pins -quiet $endpoint] eq ""} continue
    set inst [get_cells -of_objects [get_pins $endpoint]]
    set name [get_full_name $inst]
    if {[dict exists $excluded $name]} continue
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq ""} continue
    set deficit [expr {$target - [get_property [get_pins $endpoint] slack_max]}]
    if {[get_property $clock_pin is_register_clock]} {
      if {"registers" ni $kinds} continue
      set launch [pcu_worst_launch_slack $name]
    } elseif {[string match ICG* [get_property $inst ref_name]] && "gates" in $kinds} {
      # A clock gate's enable path is delayed with the gate's clock, which moves every register
      # below it. In run X1 the worst setup path of the block ended on the enable of the
      # scatter's b13 gate copy, whose two registers launched with 171 ps to spare.
      set launch 1e9
      foreach register [pcu_gated_registers $block [[sta::sta_to_db_pin $clock_pin] getInst]] {
        # database names escape their brackets, timer names do not
        set register [string map {\\ ""} $register]
        if {[dict exists $excluded $register]} { set launch -1e9 }
        set launch [expr {min($launch, [pcu_worst_launch_slack $register])}]
      }
    } else {
      continue
    }
    if {$launch < $deficit + 2 * $margin} {
      puts [format "Useful skew: %s is %.1f ps short of the target, its outputs have only %.1f ps" $name $deficit $launch]
      continue
    }
    set load [sta::sta_to_db_pin $clock_pin]
    set net [$load getNet]
    while {[$block findInst pcu_skew_[incr count]] ne "NULL" || [$block findNet pcu_skew_${count}_net] ne "NULL"} {}
    set cell [odb::dbInst_create $block $master pcu_skew_$count]
    set new_net [odb::dbNet_create $block pcu_skew_${count}_net]
    $new_net setSigType CLOCK
    $load disconnect
    $load connect $new_net
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $new_net
    set box [$load getBBox]
    $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $cell setPlacementStatus PLACED
    incr moved
    puts [format "Useful skew: %s is %.1f ps short of the target, its outputs have %.1f ps, clock delayed" $name $deficit $launch]
  }
  puts "Useful skew: $moved clock pins delayed"
  return $moved
}
