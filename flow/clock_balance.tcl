# BRANCH BALANCE
# The tree builder balances the registers below each tap and below each clock gate, but not
# the branches against each other. In run N a gate with 259 registers was clocked 75 ps after
# one with 34, and the free registers' taps up to 60 ps before the gates around them, which
# drew about 1,000 hold buffers on functional paths and gave the worst setup paths. Each
# branch, a clock gate or a free tap, is measured at its registers and delayed at its root
# until it reaches the latest branch's mean arrival at both corners.
#
# The delay is made of small buffers, which scale from the fast to the slow corner as the
# tree's own buffers do. Delay cells do not: an HB4xp67 takes about 90 ps at the slow corner
# and 36 ps at the fast one, so branches balanced with them at the slow corner were up to
# 58 ps apart at the fast corner, and the hold misses tripled (run P1).
source $::env(PCU_FLOW_DIR)/clock_insert.tcl
set block [ord::get_db_block]
set tolerance 6.0
set delay_cells {BUFx2_ASAP7_75t_L}
# Starting estimate in ps at the slow corner, replaced by the largest delay measured
set cell_delay [dict create BUFx2_ASAP7_75t_L 16.0]

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Registers reached from a net through buffers, inverters and delay cells alone.
proc balance_registers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[string match SDF* $master]} {
        lappend found "[$inst getName]/CLK"
      }
    }
  }
  return $found
}

# BRANCHES
# A gated branch is delayed at its gate's clock pin, a free tap below its buffer.
set branches {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set registers [balance_registers $gated]
  if {![llength $registers]} continue
  dict set branches [$inst getName] [list [list "[$inst getName]/CLK"] $registers]
}
foreach net [$block getNets] {
  if {![regexp {^clk_core_free_buffer_\d+$} [$net getName]]} continue
  set roots {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set registers [balance_registers $net]
  if {![llength $registers]} continue
  dict set branches [$net getName] [list $roots $registers]
}

proc branch_means {branches} {
  set means {}
  dict for {name branch} $branches {
    set slow 0.0
    set fast 0.0
    set pins [lindex $branch 1]
    foreach name_pin $pins {
      set pin [get_pins $name_pin]
      set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
      set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
    }
    dict set means $name [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
  }
  return $means
}

set means [branch_means $branches]
set target_slow 0.0
set target_fast 0.0
dict for {name mean} $means {
  lassign $mean slow fast
  set target_slow [expr {max($target_slow, $slow)}]
  set target_fast [expr {max($target_fast, $fast)}]
}
set spread_before [expr {$target_slow - [tcl::mathfunc::min {*}[lmap mean [dict values $means] { lindex $mean 0 }]]}]
puts [format "Clock: %d branches, latest mean %.1f ps slow and %.1f ps fast, spread %.1f ps" \
  [dict size $branches] $target_slow $target_fast $spread_before]

# ROUNDS
# One buffer a branch a round, while the remaining delay exceeds a buffer's.
set inserted 0
for {set round 0} {$round < 16} {incr round} {
  set added {}
  dict for {name mean} $means {
    lassign $mean slow fast
    # The fast corner's shortfall counts at the slow corner's scale.
    set short_slow [expr {$target_slow - $slow}]
    set short_fast [expr {($target_fast - $fast) * $target_slow / $target_fast}]
    set short_slow [expr {min($short_slow, $short_fast)}]
    if {$short_slow < $tolerance} continue
    set cell ""
    foreach candidate $delay_cells {
      if {[dict get $cell_delay $candidate] <= $short_slow} {
        set cell $candidate
        break
      }
    }
    if {$cell eq ""} continue
    set roots [lindex [dict get $branches $name] 0]
    set buffer_name "clock_balance_${round}_$inserted"
    pcu_insert_clock_cell $cell $roots $buffer_name
    lappend added $buffer_name $cell
    incr inserted
  }
  if {![llength $added]} break
  estimate_parasitics -placement

  foreach {buffer_name cell} $added {
    set delay [expr {[get_property [get_pins $buffer_name/Y] arrival_max_rise] - \
      [get_property [get_pins $buffer_name/A] arrival_max_rise]}]
    dict set cell_delay $cell [expr {max([dict get $cell_delay $cell], $delay)}]
  }
  set means [branch_means $branches]
  set latest [tcl::mathfunc::max {*}[lmap mean [dict values $means] { lindex $mean 0 }]]
  set earliest [tcl::mathfunc::min {*}[lmap mean [dict values $means] { lindex $mean 0 }]]
  puts [format "Clock: balance round %d, %d cells, branch means %.1f to %.1f ps" $round \
    [expr {[llength $added] / 2}] $earliest $latest]
}
puts "Clock: $inserted delay cells balance the branches"
