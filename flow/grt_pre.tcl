# LAYER REDUCTION
# At the 15% stored with the floorplan, global routing left 8 edges over beside the east
# banks after 30 rounds, and the flow's incremental routes after repair stop on any congested
# edge (GRT-0116). Run P2 was routed globally at a flat 5%: M2 to M4 carried 30 to 38% of
# their tracks and M5 and M7 13% and 3%, and detailed routing then spent two hours on a few
# tiles at the compactor's east end, on M2 to M4 beside the supply straps' via stacks. M2,
# whose tracks also reach the cells' pins, is reduced by 30%, M3 by 20% and M4 by 15%; above
# them 5% stays. On run P2's tree database this took 36,000 track units of demand off M2 and
# 12,000 off M3 onto M5 and M6, for 1.8% more wire and no overflow.
foreach {layer reduction} {M2 0.30 M3 0.20 M4 0.15 M5 0.05 M6 0.05 M7 0.05} {
  set_global_routing_layer_adjustment $layer $reduction
}
