# SRAM CLOCK SKEW
# A table's address comes through the force pipe's adder, while its read data has several
# hundred ps to spare. Each SRAM clock pin whose inputs miss and whose outputs have room
# gets buffers in front of it, one at a time, while its output slack stays well above its
# input slack.
proc worst_slack {paths} {
  if {![llength $paths]} { return "" }
  return [[lindex $paths 0] slack]
}

source $::env(PCU_FLOW_DIR)/clock_insert.tcl
set delay_cell BUFx4f_ASAP7_75t_L
set skewed 0
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend sram_clock_pins $iterm }
  }
}
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  for {set step 0} {$step < 6} {incr step} {
    set launch_slack [worst_slack [find_timing_paths -from $pin -sort_by_slack -group_path_count 1]]
    set capture_slack [worst_slack [find_timing_paths -to [get_pins "[$inst getName]/*"] -sort_by_slack -group_path_count 1]]
    if {$launch_slack eq "" || $capture_slack eq ""} break
    if {$capture_slack >= 10e-12 || $launch_slack - $capture_slack < 150e-12} break
    # A name without the module path: with a slash in its name, the flow's SPEF named nets
    # that the netlist does not have (804 drivers without parasitics in run N).
    set stem [string map {/ _ \\ "" [ _ ] _} [$inst getName]]
    pcu_insert_clock_cell $delay_cell [list "[$inst getName]/[[$iterm getMTerm] getName]"] ${stem}_clock_delay_$step
    estimate_parasitics -placement
    incr skewed
    puts [format "Clock: buffer %d before %s, input slack %.1f ps, output slack %.1f ps" $step \
      [get_full_name $pin] [expr {$capture_slack * 1e12}] [expr {$launch_slack * 1e12}]]
  }
}
puts "Clock: $skewed buffers in front of SRAM clock pins"
