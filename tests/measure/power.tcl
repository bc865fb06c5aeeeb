# Run in openroad from the project root. MEASURE_ODB names a routed database, POWER_SPEF its
# extracted parasitics, POWER_ACTIVITY the workload's activity and POWER_CORNER the Liberty
# corner of the standard cells (slow, typical or fast).
proc fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "slow"}]
if {![dict exists {slow SS typical TT fast FF} $corner]} { fail "unknown corner $corner" }
set process [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set activity $::env(POWER_ACTIVITY)
if {![file readable $activity]} { fail "activity file $activity missing" }

# LIBERTY
# The SRAM models exist at the typical corner only, so the macros' own power is typical at
# every corner.
source $platform/liberty_suppressions.tcl
if {[catch {
  foreach vt {RVT LVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${process}_nldm_*.lib.gz] {
      read_liberty $lib
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
} message]} {
  fail "Liberty at corner $corner: $message"
}

# DATABASE, PARASITICS AND CONSTRAINTS
# The parasitics come before the constraints, because the port budgets are placed against
# the mean clock arrival with wires.
set sdc constraints/func.sdc
if {[catch {
  read_db $::env(MEASURE_ODB)
  read_spef $::env(POWER_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} message]} {
  fail "loading $::env(MEASURE_ODB): $message"
}

# WORKLOAD ACTIVITY
# The activity file is a Tcl script written from the gate-level simulation of the workload.
# It fills the array activity in namespace so and sets every pin's density and duty from it.
namespace eval ::so {}
if {[catch { source $activity } message]} { fail "activity file $activity unparsable: $message" }

# MACRO BUDGETS
# The specification states a power for each SRAM macro. It is added to every instance on top
# of the power from the macro's own model, as the sign-off power figure counts it.
set limits signoff/pcu.limits.toml
set budgets {}
set section ""
set stream [open $limits]
foreach line [split [read $stream] \n] {
  regexp {^\s*\[([^\]]*)\]} $line -> section
  if {$section eq "power" && [regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> cell value]} {
    dict set budgets $cell $value
  }
}
close $stream
if {![dict size $budgets]} { fail "no macro power in $limits" }

# POWER BY INSTANCE
# Standard cells include the clock tree. Taps and fill have no power model and are only
# counted. A pin counts as annotated when its activity comes from the file. Clock pins take
# the clock's own activity instead. The SRAM read data leaves on a clock-to-output arc, which
# the activity propagation does not cross, so the read data and its loads keep no activity.
set failures {}
set sums {cells {0.0 0.0 0.0 0.0} macros {0.0 0.0 0.0 0.0}}
set macro_counts {}
set unmodelled 0
set pins 0
set origins {user 0 clock 0}
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set signals {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} { lappend signals $pin }
  }
  if {[$inst liberty_cell] eq "NULL"} {
    if {[llength $signals]} { lappend failures "no Liberty for [get_full_name $inst] ([$master getName])" }
    incr unmodelled
    continue
  }
  set group cells
  if {[$master isBlock]} {
    set group macros
    dict incr macro_counts [$master getName]
  }
  set power [sta::instance_power $inst $scene]
  dict set sums $group [lmap sum [dict get $sums $group] value $power { expr {$sum + $value} }]
  if {$group eq "macros"} continue

  foreach pin $signals {
    incr pins
    dict incr origins [lindex [get_property $pin activity] 2]
  }
}
if {$pins == 0} { fail "no standard-cell pins in $::env(MEASURE_ODB)" }

set budget_mw 0.0
set budget_terms {}
dict for {cell count} $macro_counts {
  if {![dict exists $budgets $cell]} {
    lappend failures "no stated power for macro $cell"
    continue
  }
  set budget_mw [expr {$budget_mw + $count * [dict get $budgets $cell]}]
  lappend budget_terms "$count x $cell at [dict get $budgets $cell] mW"
}

# REPORT
set annotated [dict get $origins user]
set annotated_pct [expr {100.0 * $annotated / $pins}]
set other [expr {$pins - $annotated - [dict get $origins clock]}]
set other_origins [dict remove $origins user clock]
puts "database $::env(MEASURE_ODB)"
puts "parasitics $::env(POWER_SPEF)"
puts "constraints $sdc, activity $activity"
puts [format "standard-cell pins %d: %d (%.2f%%) from the activity file, %d from the clock, %d otherwise (%s)" \
  $pins $annotated $annotated_pct [dict get $origins clock] $other [join $other_origins " "]]
if {$unmodelled} { puts "$unmodelled physical cells without a power model left out" }
puts ""

proc mw {watts} { format %.3f [expr {1e3 * $watts}] }
puts [format "%-16s %-7s %10s %10s %10s %10s" "power in mW" corner internal switching leakage total]
lassign [dict get $sums cells] internal switching leakage cells_total
puts [format "%-16s %-7s %10s %10s %10s %10s" "standard cells" $process [mw $internal] [mw $switching] [mw $leakage] [mw $cells_total]]
lassign [dict get $sums macros] internal switching leakage macros_total
puts [format "%-16s %-7s %10s %10s %10s %10s" "SRAM models" TT [mw $internal] [mw $switching] [mw $leakage] [mw $macros_total]]
puts [format "%-16s %-7s %10s %10s %10s %10.3f" "SRAM budgets" - - - - $budget_mw]
lassign [lmap cell [dict get $sums cells] macro [dict get $sums macros] { expr {$cell + $macro} }] internal switching leakage
set total_mw [expr {1e3 * ($cells_total + $macros_total) + $budget_mw}]
puts [format "%-16s %-7s %10s %10s %10s %10.3f" block - [mw $internal] [mw $switching] [mw $leakage] $total_mw]
puts ""
puts "SRAM budgets from the specification: [join $budget_terms {, }]."
puts "Budgets count in the total only. The SRAM models are typical only, so their rows are estimates."
puts ""

if {$annotated_pct < 95.0} { lappend failures [format "activity on %.2f%% of standard-cell pins, below 95%%" $annotated_pct] }
if {[llength $failures]} { fail [join $failures {, }] }
puts [format "POWER PASS: block %.3f mW, standard cells at %s %.3f mW with %.3f mW leakage, %.2f%% of pins annotated" \
  $total_mw $process [expr {1e3 * $cells_total}] [expr {1e3 * [lindex [dict get $sums cells] 2]}] $annotated_pct]
