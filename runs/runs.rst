Runs
====

One row per run that decided something. WNS and TNS are for ``clk_core`` in
``func`` at SS, hold at FF. Placement figures come from parasitics estimated
on the placed database. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - cd3f244, bdc1634
     - synthesis, 8 and 6 lanes
     - -159 (synthesis, ideal wires)
     - --
     - --
     - --
     - --
     - 8,272 (8 lanes), 7,678 (6 lanes)
     - ``r01_trial_synthesis.rst``
   * - r02
     - 8386974 (RTL of bdc1634)
     - global placement, repair_design
     - -124
     - -23.1
     - not judged
     - top 0.5% of tiles at 1.17
     - --
     - 8,554
     - ``r02_first_placement.rst``
   * - r03
     - 550b6c2
     - placement, placement timing repair
     - -2.8
     - -0.023
     - not judged
     - top 0.5% of tiles at 1.15
     - --
     - 8,927
     - ``r03_placement_repaired.rst``
   * - r04
     - 0ee1337
     - clock tree, global route (overflow)
     - -89.8 (after the tree)
     - -15.4
     - +10 (FF, repair margin)
     - about 700 edges in the center
     - --
     - --
     - ``r04_clock_tree.rst``
   * - r05
     - 80240fc, b84103d
     - clock tree, global route (run D); placement with the macros in pairs (run F)
     - -74.9 (run D, after the tree); -3.1 (run F, placed)
     - -15.0 (run D); -0.025 (run F)
     - +10 (FF, repair margin, run D)
     - 677 edges (run D); 1 edge (run F, placed, no tree)
     - --
     - --
     - ``r05_floorplan_pairs.rst``
   * - r06
     - 80240fc to 1c21257
     - clock tree (runs F, G, H), global route (runs F, I)
     - -4.2 (F), -28.5 (G), -2.6 (H, after the tree); -279.6 (I, global route, no repair)
     - -0.013 (F), -0.072 (G), -0.016 (H)
     - +10 (FF, repair margin)
     - 0 (F, 10 rounds); 10 (G); 8 (H); 0 (I, 5% reduction)
     - --
     - --
     - ``r06_tree_balance.rst``
   * - r07
     - 7c16481 (K), 123c678 (L), 38d6b7f and c5b86ce (N)
     - detailed route (K stopped after 16 iterations; N limited to 4), final database and whole sign-off run (N)
     - -104.2 (K), -67.1 (L), -123.3 (N), global route; -138.9 (N, routed, extracted)
     - -8.15 (K), -1.34 (L), -6.92 (N), global route; -6.74 (N, routed)
     - -8.8 (K), -4.6 (L), -4.0 (N, routed, extracted)
     - 0 (K, L, N)
     - 933 (K, after 16 iterations); 1,899 (N, after 4)
     - 13,424 (N, after the tree)
     - ``r07_routing.rst``
   * - r08
     - 4cc2d64 (P1), 412bf74 (P2)
     - detailed route (P1 2 violations after 39 iterations, not finished; P2 limited to 4), final database and whole sign-off run (P2)
     - -6.4 (P1), -10.0 (P2), after the tree; -41.9 (P1), -51.4 (P2), global route; -96.1 (P2, routed, sign-off)
     - -0.88 (P1), -0.83 (P2), global route; -11.3 (P2, sign-off)
     - -38.4 (P1, global route); met (P2, global route); -19.5 (P2, sign-off)
     - 0 (P1, P2)
     - 2 (P1, after 39 iterations); 704 (P2, after 4; 636 at sign-off, 13 DRC markers)
     - 13,205 (P1), 13,198 (P2), after the tree
     - ``r08_branch_balance.rst``
   * - r09
     - 790dcd9 (Q1, Q1E), c0d7b83 (Q3), 2707588 (Q3H, Q4)
     - detailed route to no violations (Q1, Q3H, Q4), post-route stage (Q1E), final database with leakage recovery (Q3HV) and whole sign-off runs (Q1, Q3H, Q3HV, Q4)
     - -10.7 (Q1), -1.0 (Q3), after the tree; -57.4 (Q1), -72.6 (Q3), -41.5 (Q3H), global route; -96.3 (Q1), -54.6 (Q3H), -54.5 (Q3HV), -55.1 (Q4), sign-off
     - -2.77 (Q1), -0.82 (Q3), -0.32 (Q3H), global route; -7.0 (Q1), -1.68 (Q3H), -1.66 (Q3HV), sign-off
     - -4.2 (Q1, sign-off); met in ``func``, -8.3 on one scan input in ``shift`` (Q3H, sign-off); met everywhere (Q3HV)
     - 0 (Q1, Q3, Q3H)
     - 0 (Q1 after 8 iterations, Q3H after 6); DRC and LVS clean
     - 9,880 (Q1), 9,876 (Q3H), final
     - ``r09_gates_and_routing.rst``
   * - r10
     - f321c44 (R1), efb06f6 (R1E), 5bf445a (R1G)
     - clean rebuild from synthesis to the routed database (R1), post-route stage (R1E, R1G), final databases with leakage recovery and whole sign-off runs (R1, R1G)
     - +0.05 (R1, placement); -1.6 (R1, after the tree); -50.3 (R1, global route); -70.0 (R1, routed, own extraction); -40.7, -6.0 (R1E rounds), +6.1 (R1G, own extraction); -69.8 (R1), +6.2 (R1G), sign-off
     - -0.14 (R1, global route); -0.62 (R1), 0 (R1G), sign-off
     - -7.0 (R1, sign-off, FF); met everywhere (R1G, sign-off)
     - 0 (R1)
     - 0 (R1 after 7 iterations); R1G: 71 in the router's report, none in sign-off's routing check, DRC and LVS clean
     - 9,948 (R1G), final
     - ``r10_rebuild_and_eco.rst``
   * - r11
     - 9e78e08 (S2), f6a1ae6 (S5), e2ad14b (T1)
     - post-route clock repair on run R1G's routed database (S1, S2, S5); clean rebuild to routing (R2); ``make signoff`` from an empty work folder through the views, whole sign-off and own checks (T1)
     - -37.6, +10.4 (S5 rounds, own extraction); +10.2 (S5, sign-off); -50.3 (T1, global route); -70.0 (T1, routed); -73.9, +10.3, +10.3 (T1 rounds); +10.0 (T1, sign-off)
     - 0 (S5, T1, sign-off)
     - +2.8 (S5, T1, sign-off, FF); met in both modes at every corner
     - 0 (T1)
     - S5: 27 in the router's report; T1: 781 after round 1, 0 after rounds 2 and 3; sign-off routing, DRC and LVS pass (S5, T1)
     - 9,949 (T1), final
     - ``r11_clock_repair.rst``
   * - r12
     - 967aefa (T2)
     - ``make signoff`` from an empty work folder, stopped after round 2 of the post-route stage; final stage, views, own checks and view check by hand
     - -50.3 (T2, global route); -70.0 (T2, routed); -73.9, +10.3 (T2 rounds, own extraction); +10.0 (T2, sign-off, SIGNOFF PASS)
     - 0 (T2, round 2)
     - +2.8 (T2, sign-off, FF); met in both modes at every corner
     - 0 (T2)
     - 781 after round 1, 0 after round 2 in the router's report; sign-off routing, DRC and LVS pass
     - 9,949 (T2), final
     - ``r12_views.rst``
   * - r13
     - 953d35c and 457e809 (U1), 4b91115 (T2R2), 040c614 (T2E)
     - recovery as a stage of its own (T2C, T2R, T2R2); two post-route rounds with the pin-access fix on run T2's database (T2E); ``make signoff`` from an empty work folder with both sign-off configurations under ``--release`` (U1)
     - -70.0 (U1, routed); -73.9, +10.3 (U1 rounds, own extraction); +10.1 (U1C), +10.4 (U1R, sign-off); -75.2, +9.1 (T2E rounds)
     - 0 (U1, round 2; U1C; U1R)
     - +2.2 (U1C), +2.8 (U1R), sign-off, FF; met in both modes at every corner
     - 0 (U1)
     - U1: 781 after round 1, 0 after round 2; T2E: 0 after both rounds; sign-off routing, DRC and LVS pass (U1C, U1R)
     - 9,949 (U1), final
     - ``r13_recovery_and_rebuild.rst``
   * - r14
     - f6e20a1, 3d4b710 and de4d41f (V1 to the closed database), 3c1a729 (V1R1), 32caceb (V1R2), 3d4b710 (V1S, V2)
     - ``make signoff`` from an empty work folder with the tie, slew-aim and port-budget fixes, three post-route rounds (V1); recovery with registers swapped, its sign-off failed the setup goal (V1R1); recovery with registers and port paths kept, SIGNOFF PASS (V1R2); one round on run U1's closed database (V1S); clock repair before global routing, through two post-route rounds (V2)
     - -16.8 (V1, global route); -33.8, -41.3, -4.95, +16.8 (V1 rounds, own extraction); +16.8 (V1C), +15.0 (V1R1), +16.8 (V1R2, sign-off); -16.8, -35.3, -38.4, -13.7 (V2, global route and rounds)
     - 0 (V1, round 3; V1C; V1R2)
     - +3.0 (V1C, V1R2, sign-off, FF); met in both modes at every corner; +10.0 (V2, global route)
     - 0 (V1)
     - 0 in the router's report after each of V1's three rounds and V1S's round; sign-off routing, DRC and LVS pass (V1C, V1R2)
     - 9,952 (V1), final
     - ``r14_rebuild_at_fixes.rst``
   * - r15
     - 15254b0 (W1), 09814b4 (X1)
     - ``make signoff`` at the head before the pin plan, stopped in post-route round 1 (W1); ``make signoff`` with the pin plan, closed database signed off (X1C: SIGNOFF FAIL on one capacitance limit), recovery not ended within the session (X1)
     - -16.8, -33.8 (W1, global route, routed); -70.2 (X1, detailed placement), -10.8 (X1, global route), -59.7, -62.8, -2.39, +1.08 (X1 routed and rounds, own extraction); +1.08 (X1C, sign-off)
     - -0.142 (X1, global route); -0.638 (X1, routed); 0 (X1C)
     - -8.6 (W1, routed); -5.1 (X1, routed), +2.1 (X1C, sign-off, FF); met in both modes at every corner
     - 0 (X1)
     - 0 in the router's report after X1's round 3; sign-off routing, DRC and LVS pass (X1C)
     - 9,968 (X1), final
     - ``r15_pin_plan.rst``
   * - r16
     - 3598eee (X1E1), 2366527 (X1E4), 3598eee to the route and 52368c4 after it (Y1)
     - one post-route round on run X1's closed database with the capacitance aim (X1E1, rejected) and with clock-gate skew (X1E4, accepted); ``make signoff`` with both, stopped at round 1 and continued by hand to the closed sign-off (Y1, Y1C: SIGNOFF FAIL on one setup endpoint)
     - -2.78 (X1E1), +11.71 (X1E4, own extraction); -10.8 (Y1, global route), -59.7, -41.7, -24.9, -7.75 (Y1 routed and rounds, own extraction); -7.75 (Y1C, sign-off)
     - -0.0078 (Y1, round 3; Y1C)
     - +2.1 (Y1C, sign-off, FF); met in both modes at every corner
     - 0 (Y1)
     - 0 in the router's report after each of Y1's rounds and X1E4's; sign-off routing, DRC and LVS pass (Y1C)
     - 9,967 (Y1), final
     - ``r16_closure_fixes.rst``
   * - r17
     - c78bdee to the route and 55ac7a7 after it (Z1), 55ac7a7 (Z1F), working copy (Z1E4 to Z1E7)
     - ``make route`` from an empty work folder, four post-route rounds with hold repaired to 4 ps in the last, flavour pass, closed and recovered sign-offs (Z1, Z1C: SIGNOFF PASS); flavour pass on the routed database (Z1F); round 4 with a 2 ps hold margin and fifth rounds at 20 and 30 ps of setup and with useful skew at the force table's clock, rejected (Z1E4 to Z1E7)
     - -10.8 (Z1, global route), -59.7, -41.7, -24.9, -7.75, +12.27 (Z1 routed and rounds, own extraction); -11.40 (Z1F); +12.00, +8.41, -39.95 (Z1E5 to Z1E7); +12.28 (Z1C, sign-off)
     - 0 (Z1, round 4; Z1C)
     - -5.1 (Z1, routed), +4.38 (Z1, round 4), +4.4 (Z1C, sign-off, FF); met in both modes at every corner
     - 0 (Z1)
     - 0 in the router's report after each of Z1's rounds; sign-off routing, DRC and LVS pass (Z1C)
     - 9,967 (Z1), final
     - ``r17_hold_margin_and_flavour_pass.rst``
