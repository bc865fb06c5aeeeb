# HOLD CELLS OFF FAILING SETUP PATHS
# Global routing's hold repair puts delay cells where the setup slack that it sees can carry
# them; the repairs and incremental routes after it can take that slack away. In run Q3 the
# step ended at -72.6 ps of setup, on a bank's read data to its own write data through a
# hold cell that the write data's short path had called for. Each hold cell on a failing
# setup path is taken out, and hold is repaired again on pins whose setup slack can carry a
# delay cell (flow/hold_fix.tcl). On run Q3's global-routed database this took setup from
# -72.6 to -41.5 ps (TNS -817 to -316 ps) with hold at its 10 ps margin again (12 cells out,
# 27 in).
proc pcu_grt_report {tag} {
  puts [format "GRT hold cells: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $tag \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [sta::total_negative_slack -min]]
}

global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing
pcu_grt_report before
source $::env(PCU_FLOW_DIR)/hold_fix.tcl
if {[pcu_remove_critical_hold_cells]} {
  pcu_grt_report "after the removal"
  pcu_hold_fix grt $::env(HOLD_SLACK_MARGIN) 8 global_routing
  detailed_placement
  check_placement -verbose
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_cells.rpt
estimate_parasitics -global_routing
pcu_grt_report after
write_guides $::env(RESULTS_DIR)/route.guide
