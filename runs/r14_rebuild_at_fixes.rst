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
         tree database (4 threads)                                       a trial hook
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

The trial was stopped in detailed routing to free the cores for run V1, so it
does not show what the first post-route round gains. The hook is not in the
flow.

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
============================  ========  ========  ===========================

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

The recovery on run V1's closed database started at 13:31. At 14:39 it had
kept 11,428 swaps in 124 batches, at a setup WNS of 17.07 ps by its own
extraction. The recovered database's sign-off, the views and the own checks
on it had not run when this record was last written.

Open
----

- Run V1's recovered database is not yet signed off, so run U1 stays the
  database of record.
- The clock repair on a first global route (trial V2) is not in the flow.
- The tap rebalance made one delay cell smaller in rounds 2 and 3, and a
  round that changes the clock is accepted without the setup check.
