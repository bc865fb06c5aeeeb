# TIMING MODEL CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc, which makes hold
# at the top look better than it is. set_drive does not remove a driving cell in OpenSTA, so
# the model is written from a copy of the functional SDC without set_driving_cell.
set corner $::env(CORNERS)
set views $::env(RESULTS_DIR)/views
file mkdir $views
set source [open $::env(PCU_PROJECT_DIR)/constraints/func.sdc]
set model_sdc [open $views/timing_model.sdc w]
foreach line [split [read $source] \n] {
  if {[string match set_driving_cell* [string trim $line]]} continue
  puts $model_sdc $line
}
close $source
close $model_sdc

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb views/timing_model.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

# The port budgets count from the register that at_mean_arrival picks when the SDC is read,
# so the constraints are read again with the extracted parasitics in place.
read_sdc $views/timing_model.sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
# The model must not hold the source latency either.
set_clock_latency -source 0 [all_clocks]
write_timing_model $views/pcu_$corner.lib

# ABSTRACT, NETLIST, PARASITICS, CONSTRAINTS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pcu.lef
  write_verilog $views/pcu.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/pcu.spef
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/pcu.gds
  foreach mode {func shift} {
    file copy -force $::env(PCU_PROJECT_DIR)/constraints/$mode.sdc $views/pcu_$mode.sdc
  }
}
puts "Views: $corner written to $views"
