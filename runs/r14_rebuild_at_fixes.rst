r14: the post-route causes fixed at their source, and a clean rebuild
=====================================================================

Run U1 was built without the fixes that its record traced: the pin-access fix
landed after it started, and the floating tie cells and the data slew near
the limit were left as they were. This record covers those fixes, one more
fault of the post-route stage found while testing them, and run V1, a clean
rebuild with all of them.

=======  ==============================================================  ===========
run      what changed                                                    commit
=======  ==============================================================  ===========
V1S      one post-route round on run U1's closed database (4 threads)    3d4b710
V1       ``make signoff`` from an empty work folder                      f6e20a1,
                                                                         see below
V2       trial: clock repair on a first global route, from run V1's      3d4b710 and
         tree database (4 threads to global route, 8 after)              a trial hook
V1R1     leakage recovery on run V1's closed database, its sign-off      3c1a729
V1R2     the recovery again, registers and port paths kept               32caceb
=======  ==============================================================  ===========

Floating tie cells
------------------

``flow/scan_stitch.tcl`` now walks back from each scan output's old net and
deletes every cell whose output then drives nothing, the synthesis buffer and
its tie. Run V1's placed database holds no cell whose outputs drive nothing,
where run U1's held 24 ties from global placement on. The floorplan's tie
repair still inserts 25 TIELO cells (RSZ-0042), and the 24 that fed the scan
outputs go with their buffers.

Port budgets in the post-route stage
------------------------------------

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``). The flow writes the constraints of each stage with the
figures of that moment, and each post-route round loaded ``5_route.sdc`` from
the route stage. A round that repaired the clock read the constraints again,
but a round that did not judged the port paths against the route stage's
clock. Trial V1S showed it on run U1's closed database, where sign-off U1C had
found +10.12 ps:

==========================================  ===========  ==========
constraints at the start of the round       setup WNS    hold WNS
==========================================  ===========  ==========
``5_route.sdc`` of the route stage          -3.30 ps     +2.20 ps
read again on the extracted arrivals        +10.33 ps    +2.20 ps
==========================================  ===========  ==========

``flow/eco.tcl`` now reads the constraints again once the extracted
parasitics are in, before it judges the round. Round 2 of run U1 had started
from -70.15 ps where round 1 had ended at -73.85 ps, for the same reason.

Data slew to the flow's aim
---------------------------

The post-route stage sized drivers only for pins over the 320 ps Liberty
limit. It now sizes every driver of a pin over 256 ps, the flow's 80% aim,
and a round runs while any pin is over the aim. Splitting a net with a
buffer still waits for the Liberty limit, since a split net's new wires cost
setup (up to 26 ps on run T2's home records). Trial V1S ran one round on run
U1's closed database:

=====================================  ============  ============
figure (own extraction, both corners)  before        after
=====================================  ============  ============
pins over 256 ps                       175           56
setup WNS                              +10.33 ps     +10.33 ps
hold WNS                               +2.20 ps      +1.95 ps
router markers                                       0
=====================================  ============  ============

The round resized 57 of 84 drivers and rerouted 133 nets in 67 minutes. The
remaining 56 pins hang on 31 drivers, of which two more could be sized. The
others are the largest of their function, mostly the compactor's OA21x2
home-record drivers and register outputs.

Clock faults after routing
--------------------------

Round 1 comes out worse than the estimate before it because the clock is
worse once routed. On run U1's databases, four clock nets and the port
registers' spread against the mean arrival read:

==================================  ===========  ============  ============
figure                              tree,        global        routed,
                                    placement    routes        extracted
                                    estimate
==================================  ===========  ============  ============
``clknet_leaf_1`` (drain, 55 ps)    22.5 ps      79.9 ps       72.5 ps
``clknet_3_6`` (scatter, 55 ps)     18.3 ps      59.0 ps       57.2 ps
``clknet_0`` free buffer 3 (100)    74.4 ps      196.5 ps      188.0 ps
``clknet_4_1_0`` (55 ps)            26.2 ps      100.3 ps      93.1 ps
nets over their limit               0            4             4
port registers, worst from mean     24.8 ps      79.1 ps       80.5 ps
==================================  ===========  ============  ============

The placement estimate times every clock wire at M5's resistance along a
Steiner tree of 37 to 53 um. The global routes put the leaf nets on M2 and M3,
with 1.9 to 2.4 times that resistance, and run 104 to 110 um out of boxes 3
to 4 um tall. From the driver to the far sink, the estimate gave 655 to
1,224 ohm, the global routes 1,988 to 4,104 and the extraction 1,900 to
3,535. The global-routed database therefore shows the same faults as the
routed one, and the tree's database shows none. Run in memory on run U1's
global-routed database, the post-route clock repair split the same four nets
and brought the spread from 79.1 to 16.8 ps, with setup -50.3 to -43.9 ps and
hold -8.0 to -0.5 ps on global routes.

Trial V2 moved that repair into the hook before global routing: one global
route, the clock-net split and the tap rebalance on global-route parasitics,
then the flow's own global route and repair. On run V1's tree database the
first global route showed three nets over their limits and the port registers
54.9 ps from the mean, and the repair brought that to 23.7 ps. The flow's
repair after global routing then stopped on EST-0104 (inconsistent parasitics
state), because the estimator still held the nets that the hook had changed.
With the parasitics estimated again from placement at the end of the hook it
ran through:

==========================  ===========  ===========
after global route          run V1       trial V2
==========================  ===========  ===========
setup WNS                   -16.82 ps    -16.78 ps
setup TNS                   -341.3 ps    -311.0 ps
hold WNS                    -4.12 ps     +10.01 ps
wire length                 703,548 um   702,796 um
==========================  ===========  ===========

Trial V2 was then taken through detailed routing and two post-route rounds
(8 threads, at commit 3d4b710 with the trial hook). The routed database
starts the rounds with hold met, but setup is as far from the global-route
estimate as in run V1, and two rounds do not close it:

=============================  =====================  =====================
own extraction, both corners   run V1                 trial V2
=============================  =====================  =====================
routed, before round 1         -33.76 / -458.3 ps,    -35.32 / -239.0 ps,
(setup WNS / TNS, hold)        hold -8.56 ps          hold +4.07 ps
clock repair in round 1        4 nets split           1 net split
after round 1                  -41.30 / -150.8 ps,    -38.44 / -64.7 ps,
                               hold +1.84 ps          hold +4.01 ps
after round 2                  -4.95 ps, hold +3.01   -13.73 ps, hold +4.01
=============================  =====================  =====================

The clock is no longer the cause. Round 1 of trial V2 split one clock net
(52% over its slew limit) and found the port registers at most 35.7 ps from
the mean. What remains is the data wires: the worst setup slack drops from
-16.8 ps on global routes to -35.3 ps once routed in both runs, and each
round's repair adds wires that the next round sees extracted for the first
time. Moving the clock repair before global routing therefore cures hold and
halves TNS, but it does not bring the block to two rounds. Its hook is not in
the flow, and the third round stays.

Run V1
------

``make signoff`` started at 07:48 from an empty work folder, in a clone of
the repository at commit f6e20a1 (threads pinned at 4 for placement and 8 for
the long stages). At 08:26, in the session after the tree, the clone was moved to
commit 3d4b710, whose only change is ``flow/eco.tcl`` (the port budgets read
again and the slew-aim count), which no stage before the post-route stage
reads. Round 2 ended at -4.95 ps, so the recipe was stopped in the final
stage at 12:36, ``ECO_ROUNDS`` went to 3 (commit de4d41f), and the rest of
the recipe ran by hand from round 3 on: round 3, ``make final``, the closed
sign-off beside ``make recover`` and ``make views``, the recovered sign-off
and the own checks.

Between f6e20a1 and commit 32caceb, from which the recovery and its sign-off
ran, only ``flow/eco.tcl`` (first read by round 1, at 3d4b710), the
``Makefile``'s round count, ``flow/vt_recover.tcl`` (read only by ``make
recover``; the final stage leaves it out) and the recovered configuration's
goals changed. Every stage of run V1 therefore read the files that commit
32caceb holds, although the recipe did not run in one piece.

No round stopped on a pin without an access point, and no net had a wire cut
at a worker edge on one of its own pins.

=====  =====================  ======================  ============================  =======
round  start                  clock repair            end                           minutes
=====  =====================  ======================  ============================  =======
1      -33.76 / -8.56 ps,     4 nets split, 3 delay   -41.30 / +1.84 ps, 144 cells  46
       189 pins over 256 ps   cells, spread 65.8 to   more, 486 nets, 0 markers
                              36.6 ps
2      -39.15 / +1.84 ps,     1 delay cell, spread    -4.95 / +3.01 ps, 5 cells     41
       54 pins over 256 ps    37.7 to 25.2 ps         more, 26 nets, 0 markers
3      -4.95 / +3.01 ps,      1 delay cell            +16.83 / +3.01 ps, 2 cells    39
       41 pins over 256 ps                            more, 9 nets, 0 markers
=====  =====================  ======================  ============================  =======

Setup and hold are the own extraction's worst of both corners, with the
constraints read on the extracted arrivals. The worst endpoint after round 2
was ``u_scatter/lane_select[5]``.

============================  ========  ========  ===========================
stage                         end       minutes   note
============================  ========  ========  ===========================
synthesis and scan swap       07:52     4
floorplan                     07:56     4
placement and repair          08:15     19        4 threads
clock tree                    08:20     5         8 threads from here
after the tree                08:44     24
global route and repair       09:41     57        trial V2 beside it
detailed route                10:47     66
post-route round 1            11:34     46
post-route round 2            12:16     42
post-route round 3            13:19     39
final stage                   13:31     12
recovery V1R2 and views       18:02     28        at commit 32caceb
sign-off V1R2                 18:20     18
own checks                    18:27     7
============================  ========  ========  ===========================

The recovery and what follows it ran again from the closed database, after
the first recovery (V1R1, 15:30 to 16:42) had failed its sign-off. The
closed database, and with it every stage up to the final one, is the same
for both.

Sign-off of run V1
~~~~~~~~~~~~~~~~~~

.. image:: r14_units.png

The closed database of run V1 (``make picture``): standard cells by unit,
the macros and each unit's cell count.

Sign-off V1C (``signoff run signoff/pcu.toml``, the closed database, 21
minutes beside the recovery) gave SIGNOFF PASS with 29 checks passed, and
frozen, antenna, rebuilt, levels and faults not applicable
(``runs/r14_signoff.txt``). The goals of ``signoff/pcu_recovered.toml`` were
then set to its worst setup and hold slack (commit cf69e79), before the
recovered database's sign-off started.

=====================================  ==============  ==============
figure (sign-off)                      U1C (closed)    V1C (closed)
=====================================  ==============  ==============
func setup SS / TT / FF                +10.1 / +116.2  +16.8 / +144.0
                                       / +177.0 ps     / +210.2 ps
func hold SS / TT / FF                 +21.4 / +8.5    +18.9 / +9.3
                                       / +2.2 ps       / +3.0 ps
shift setup SS / FF                    +504.7 /        +503.2 /
                                       +676.7 ps       +674.9 ps
worst data slew at SS                  319.9 ps        316.9 ps
port registers from the mean, SS       22.2 ps         26.1 ps
clock slew at TT                       36.0 ps         40.2 ps
power at TT, workload activity         73.83 mW        73.90 mW
leakage at TT                          1.281 mW        1.282 mW
static IR drop VDD / VSS               2.30 / 1.66%    2.35 / 1.66%
standard cells, area                   69,187,         69,176,
                                       9,949 um2       9,952 um2
=====================================  ==============  ==============

The worst data slew is still pipe A's home record (``u_pipe_a/home0[15]``,
316.9 ps at SS against 320 ps). Its driver is the largest OA21, so the
sizing cannot reach the aim there, and splitting the net waits for the
Liberty limit because the split home records cost up to 26 ps of setup on
run T2.

Leakage recovery on run V1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first recovery on run V1's closed database (commit de4d41f) had not
ended after 80 minutes and 159 batches. Its batches broke again and again on
the setup limit and were halved down to single swaps:

.. code-block:: text

   Vt recovery: batch 5, 2000 tried, setup_wns broken, 7996 swapped in all, setup WNS 11.78 ps
   Vt recovery: batch 6, 703 tried, setup_wns broken, 7996 swapped in all, setup WNS 11.78 ps
   Vt recovery: batch 158, 23 tried, setup_wns broken, 11757 swapped in all, setup WNS 14.24 ps

Every path that a swap touches had to keep 10 ps, while the limit was the
closed database's setup WNS of 16.83 ps, so each swap that left a path
between the two broke its batch. The margin is now the larger of 10 ps and
the closed WNS (commit 3c1a729). Recovery V1R1 then ended in 23 minutes with
13,802 swaps, setup +17.05 ps and hold +4.33 ps by its own extraction, but
its sign-off failed one goal:

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail setup_slack_ns: 0.01501 (at least 0.016833)
   SIGNOFF FAIL pcu_recovered (not signed off): 29 passed; failed: goals

The path was ``force_ready`` to ``u_drain/left0[3]``, an input port path. The
port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``). 6,330 of the swaps were registers, and a register of
another flavour loads its clock net with another pin capacitance (SDFHx1
CLK at SS 0.462 fF LVT, 0.448 fF RVT). The arrivals moved by a fraction of a
picosecond, enough to change the reference register. Timed at the slow
corner alone with the constraints read again, the input budget started
8.2 ps later on the recovered database (929.67 to 937.86 ps at the
``force_ready`` input), and the recovery had judged the path on the closed
database's reference. A second fault hides behind it. The recovery's session
loads both corners and takes the register nearest the mean at both, while
sign-off times one corner a session. On the closed database the same path read
54.3 ps in the recovery's session and 45.1 ps in a session of the slow
corner alone, so the recovery saw every input path too optimistic.

Registers, the clock network and every cell between a port and its registers
now keep their flavour (commit 32caceb, 2,272 cells on port paths). The
clock arrivals and the port paths then stay exactly as closed. Recovery V1R2:

.. code-block:: text

   Vt recovery: 2272 cells on port paths keep their flavour
   Vt recovery: 31610 LVT and SLVT cells, 151 of 151 types with a twin, 20082 candidates with 16.83 ps of setup slack or more
   Vt recovery: 6692 of 20082 candidates swapped in 18 batches, 1 of them split
   Vt recovery: leakage at slow 2.519 mW before, 2.269 mW after, standard cells 1.488 and 1.238 mW
   Vt recovery: after, setup WNS 16.85 ps, TNS 0.00 ps (slow), hold WNS 3.01 ps, TNS 0.00 ps (fast)
   Vt recovery: 740 s

Sign-off V1R2 (``signoff run signoff/pcu_recovered.toml``) gave SIGNOFF PASS
with 30 checks passed, the frozen table included, and antenna, rebuilt,
levels and faults not applicable. A second run with ``--record`` wrote the
recovered rows of ``runs/signoff.csv``. Every own check passed on the
recovered database: ``make xcheck``, ``make scan-flush`` (24 chains, longest
385), ``make vt-mix``, ``make clock-report``, ``make utilization``, ``make
views-check`` and ``make throughput``.

The port registers' worst offset from the mean (26.1 ps at SS) and the
clock slew (40.2 ps) are the same in both sign-offs to the last digit, since no cell of the clock
network changed.

=====================================  =============  =============  =============
figure (sign-off, TNS 0 everywhere)    V1C (closed)   V1R1           V1R2
                                                      (recovered,    (recovered,
                                                      failed)        signed off)
=====================================  =============  =============  =============
func setup SS                          +16.83 ps      +15.01 ps      +16.85 ps
func setup TT                          +144.0 ps      +143.6 ps      +144.0 ps
func setup FF                          +210.2 ps      +210.6 ps      +210.2 ps
func hold SS                           +18.9 ps       +19.5 ps       +18.9 ps
func hold FF                           +3.0 ps        +4.3 ps        +3.0 ps
shift setup SS                         +503.2 ps      +309.5 ps      +369.8 ps
shift setup FF                         +674.9 ps      +612.8 ps      +630.5 ps
shift hold SS / FF                     +18.9 / +3.0   +19.5 / +4.3   +18.9 / +3.0
power at TT, workload activity         73.90 mW       73.56 mW       73.74 mW
leakage at TT, workload activity       1.282 mW       1.208 mW       1.230 mW
leakage at SS, recovery's report       2.519 mW       2.091 mW       2.269 mW
cells swapped                                         13,802         6,692
=====================================  =============  =============  =============

The Vt mix, by ``make vt-mix`` on each database of run V1:

========  =====================================  =====================================
flavour   closed                                 recovered (V1R2)
--------  -------------------------------------  -------------------------------------
\         cells            area (um2)            cells            area (um2)
========  =====================================  =====================================
RVT       37,566 (54.3%)   3,844.0 (38.6%)       44,258 (64.0%)   4,533.9 (45.6%)
LVT       14,974 (21.6%)   4,110.7 (41.3%)       12,513 (18.1%)   3,869.6 (38.9%)
SLVT      16,636 (24.0%)   1,997.8 (20.1%)       12,405 (17.9%)   1,549.0 (15.6%)
total     69,176           9,952.5               69,176           9,952.5
========  =====================================  =====================================

At SS with the workload's activity (``make power-ss``), the standard cells
draw 18.04 mW closed and 17.56 mW recovered, of which leakage is 1.71 and
1.39 mW, and the block 71.81 and 71.33 mW.

The recovery does not judge shift mode. Its worst path there, the register
port's command crossing to ``u_config``, bounded at 888.9 ps in both modes,
gave 133 ps back at SS and keeps +369.8 ps.

Open
----

- Run V1 needed three post-route rounds, and the clock repair on a first
  global route (trial V2) does not bring that to two. The hook is not in the
  flow.
- The tap rebalance made one delay cell smaller in rounds 2 and 3, and a
  round that changes the clock is accepted without the setup check.
- The recovery keeps registers and port paths at their flavour. Swapping
  registers safely would need the port budgets judged as sign-off takes
  them, one corner a session, with the reference register chosen again
  after each batch.
- The recovery does not judge shift mode (+503.2 to +369.8 ps at SS).
