r13: leakage recovery as a stage of its own, and one clean rebuild
===================================================================

Until run T2 the leakage recovery ran inside the final stage, so no database
showed what it changed or what it cost, and no sign-off judged the block
before it. ``make final`` now writes the closed database without it, and
``make recover`` runs the final report once more on that database, in a work
folder of its own (``build/recovered``), with the recovery in the report's
hook. The recovered database gets its own netlist, parasitics, IR report and
GDS. ``signoff/pcu.toml`` signs off the closed database and
``signoff/pcu_recovered.toml`` the recovered one, with a ``[frozen]`` table
against the closed database and goals on setup and hold slack. ``make
signoff`` runs both, and the hand-off views and the own checks come from the
recovered database.

=======  ==============================================================  ===========
run      what changed                                                    commit
=======  ==============================================================  ===========
T2C      ``make final`` without the recovery on a copy of run T2's       953d35c
         database after post-route round 2, then sign-off T2C
T2R      ``make recover`` on T2C with the recovery as before             953d35c
T2R2     ``make recover`` on T2C with the limits at the closed           4b91115
         database's figures, then sign-off T2R2
T2E      two post-route rounds on run T2's routed database with the      040c614
         wires cut at worker edges removed first (4 threads)
U1       ``make signoff`` from an empty work folder                      953d35c,
                                                                         see below
=======  ==============================================================  ===========

The recovery stage
------------------

Run T2R repeated the final stage of run T2 swap for swap (13,842 cells, 9,046
LVT and 4,796 SLVT to RVT, leakage at SS 2.521 to 2.091 mW by the flow's
estimate), so moving the recovery out of the final stage changed nothing in
it. It did show what the old limits allowed. Setup and hold could fall to
their 10 ps margins, and the recovery took setup WNS from 10.33 to 10.04 ps
(own extraction), and sign-off's from 10.12 (sign-off T2C) to 10.04 ps
(sign-off T2).

``flow/vt_recover.tcl`` now holds every figure at the closed database's own:

- The setup and hold limits are the start's WNS and TNS.
- Every batch is judged on a full search. Batches 31 and 32 of run T2R2
  broke setup (10.19 and 10.10 ps), where the old code, checking on the
  incremental search, had kept them.
- A swap taken back loads its driver again, so a figure can still end past
  its limit after the final check. The swaps on that figure's worst path and
  on every load of the path's nets then go back until every figure holds.
  This step had nothing to do in run T2R2. It was tried once on run T2R2's
  database with the setup limit raised by 0.3 ps: two rounds took back 9
  and 11 swaps and setup reached 10.65 ps.

Run T2R2 swapped 12,640 of 29,645 candidates in 88 batches (37 split), 1,202
fewer than run T2R, and took 52 minutes against 29.

``signoff/pcu_recovered.toml`` keeps ports, logic, clock tree, placement,
pins, pin order and outline, and the wires, vias and fill on M1 to M9. Sign-off
T2R2 found 12,640 cells resized and none added, removed or moved, and no net
rerouted. Its goals are the closed database's worst setup and hold slack over
both modes and every corner (sign-off T2C: 10.12 and 2.20 ps).

=======================================  ===========  ===========  ===========
figure (sign-off)                        T2C, U1C     T2 (old      T2R2, U1R
                                         (closed)     limits)
=======================================  ===========  ===========  ===========
func setup SS                            +10.12 ps    +10.04 ps    +10.36 ps
func setup FF                            +177.0 ps    +176.8 ps    +176.7 ps
func hold SS                             +21.4 ps     +21.4 ps     +21.4 ps
func hold FF                             +2.20 ps     +2.77 ps     +2.78 ps
shift setup SS                           +504.7 ps    +310.6 ps    +310.6 ps
shift setup FF                           +676.7 ps    +614.8 ps    +614.8 ps
shift hold SS / FF                       +21.4 /      +21.4 /      +21.4 /
                                         +2.20 ps     +2.77 ps     +2.78 ps
TNS, setup and hold, both modes          0            0            0
power at TT, workload activity           73.83 mW     73.48 mW     73.52 mW
leakage at TT (sign-off)                 1.281 mW     1.208 mW     1.216 mW
leakage at SS (flow's estimate)          2.521 mW     2.091 mW     2.137 mW
RVT / LVT / SLVT by count                54.3 / 21.7  74.3 / 8.7   72.5 / 9.4
                                         / 24.0%      / 17.1%      / 18.1%
static IR drop, VDD                      2.30%        2.30%        2.30%
=======================================  ===========  ===========  ===========

Shift mode's worst setup path is the register port's command crossing
(``u_reg_port/cmd_addr[8]`` to ``u_config/cutoff[9]``), which both modes
bound at 888.9 ps. The recovery made its cells RVT, and it went from 504.7
to 310.6 ps. The recovery judges each mode's worst slack through the
functional mode alone, where this path is far from the worst, so the shift
figure fell. Shift mode's limit is met with 310 ps to spare, and no goal
names it. This is a weakness of the recovery, not a miss.

Run U1
------

``make signoff`` started at 00:10 from an empty work folder (a clone of the
repository at commit 953d35c, threads pinned at 4 for placement and 8 for
the long stages, as in run T1). At 04:45, when the post-route stage had
ended, the clone was moved to commit 457e809. The files that the later
stages read changed only in ``flow/vt_recover.tcl`` (the limits above) and
``flow/views.tcl`` (the constraints read after the parasitics), and the
Makefile gained the measurement targets. At 06:04 the recipe's two sign-off
runs were replaced by the same runs with ``--release``, since the release
runs judge every check as well. They ran beside the own checks, and
``runs/signoff.csv`` was recorded for the closed configuration in a run of
its own (``--record --only slack,power``).

Run U1 repeated runs T1, T2, T2C and T2R2 figure for figure: setup -70.00 ps
and hold -6.96 ps on the routed database, round 1 with 332 nets, 781 router
markers, -73.85 and -11.03 ps (two DRT-1231 stops), round 2 with 36 nets,
0 markers, +10.33 and +2.20 ps (own extraction). The recovery swapped the
same 12,640 cells (8,563 LVT and 4,077 SLVT to RVT) and ended at +10.36 ps
and +2.78 ps, with leakage at SS 2.521 to 2.137 mW by the flow's estimate.

============================  ========  ========  ===========================
stage                         end       minutes   note
============================  ========  ========  ===========================
synthesis and scan swap       00:14     4
floorplan                     00:18     4
placement and repair          00:38     20        4 threads
clock tree                    00:43     5         8 threads from here
after the tree                01:02     19
global route and repair       01:46     44
detailed route                02:45     59
post-route round 1            04:05     79        two DRT-1231 retries
post-route round 2            04:44     39
final stage (closed)          04:59     15
recovery and its report       06:00     60        recovery 47 minutes
views                         06:04     4
============================  ========  ========  ===========================

Sign-off of run U1
~~~~~~~~~~~~~~~~~~

Both sign-off runs of run U1 (``signoff run signoff/pcu.toml --release`` and
``signoff run signoff/pcu_recovered.toml --release``, 8 threads) gave
SIGNOFF PASS, sign-off U1C with 29 checks passed and sign-off U1R with 30,
the frozen table included; antenna, rebuilt, levels and faults were not
applicable, and the closed configuration freezes nothing. Every figure of
U1C equals sign-off T2C's, and every figure of U1R equals sign-off T2R2's,
so the table above holds for run U1 as well. The frozen check found 12,640
cells resized and none added, removed or moved, and no net rerouted.
``runs/signoff.csv`` holds sign-off U1C's figures for the closed
configuration (``--record --only slack,power``) and sign-off T2R2's for the
recovered one, which U1R repeats.

The own checks passed on the recovered database of run U1: ``make xcheck``,
``make scan-flush`` (24 chains, longest 387), ``make vt-mix`` (RVT 72.5%,
LVT 9.4%, SLVT 18.1%; closed database 54.3%, 21.7%, 24.0%),
``make clock-report`` at SS and FF (port registers worst +22.2 and +18.7 ps),
``make utilization`` (60.1%, 5.00:1), ``make views-check`` (late
clock-to-output 991.5 ps at SS, 634.0 ps at FF), ``make throughput`` (5.47
pair tests a cycle, 0.912 a lane, 25.51% survivors at gate level) and
``make power-ss`` (70.95 mW at SS, 1.27 mW standard-cell leakage; closed
71.75 and 1.70 mW).

Causes left in the post-route stage
-----------------------------------

Pin access (DRT-1231)
~~~~~~~~~~~~~~~~~~~~~

Round 1 of run T2 stopped twice on compactor scan-enable pins
(``u_compactor/b_neighbor[21]/SE``, ``u_compactor/g_copy[4].coords[1]/SE``,
both SDFHx1). Neither the placement nor a clock wire was the cause: the cells,
their neighbors and the stored access points were the same before and after
the round, and pin access found every pin. The SE pin of SDFHx1 has a
1.018 um bar on M2, and its access points lie between 0.225 and 1.197 um
from the cell's origin. The main route cut wires at the edges of its
first-pass workers (7 global-routing cells, 3.99 um) and stored each cut as a
wire end with no extension. In incremental routing a kept wire end on a pin
makes that pin a terminal of the worker that holds the end, and the worker
keeps only the access points inside its box. For these two pins the worker
edge fell 17 and 5 nm from an end of the bar, outside the span of its access
points, so the worker holding the end had none and the router stopped. Each stop cost a retry of 9.6 and 13.7 minutes. The
explicit ``pin_access`` before ``detailed_route`` cost another 7.3 minutes a
round for nothing, since the router computes pin access again.

A check over the routed database (11 s) finds the nets with such a wire end
on one of their own pins: exactly these two on run T2's database before the
post-route stage, and none after it. ``flow/eco.tcl`` now removes their wires
before each detailed route and no longer runs ``pin_access`` first. Run T2E
ran two rounds of it on 4 threads, on run T2's routed database, beside
run U1:

=====  =========================  ============================  ============
round  run T2 (8 threads)         run T2E (4 threads)           router stops
=====  =========================  ============================  ============
1      332 nets, 781 markers,     332 nets, 0 markers,          2 / 0
       -73.85 / -11.03 ps,        -75.15 / -11.42 ps,
       65 min                     64 min
2      36 nets, 0 markers,        32 nets, 0 markers,           0 / 0
       +10.33 / +2.20 ps, 40 min  +9.06 / +2.20 ps, 66 min
=====  =========================  ============================  ============

Setup and hold are the own extraction's worst of both corners. Round 1 of
run T2E spent 34 minutes in detailed routing, where run T2's retries had
removed the wires of every net within 2 um of each stopped pin. The change
landed after run U1 had started, so run U1 was built without it.

Rounds after the clock repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Round 1 still comes out worse than its estimate (run T2: setup -70.0 to
-73.9 ps, hold -7.0 to -11.0 ps; run T2E: -75.2 and -11.4 ps), and round 2
closes. Run T1's round 3 changed 10 nets and no figure, so ``make eco`` now
runs two rounds. Splitting the long clock nets on the tree's database, before
routing, was not tried.

Floating tie cells
~~~~~~~~~~~~~~~~~~

The RTL ties ``scan_out`` to 0 until the chains are stitched. Synthesis
makes one TIELO cell and puts a buffer between it and each of the 24
``scan_out`` ports, and the floorplan's tie repair gives each buffer a tie of
its own (RSZ-0042, 25 ties). ``flow/scan_stitch.tcl`` moves each port to its
chain's last flop and deletes the cell that drove the old port net, taking it
for a tie, but it is the buffer, so the buffer's tie is left driving nothing.
The count is 0 in every database up to I/O placement and 24 from global
placement on. Walking back from the old port net and deleting every cell
whose output then drives nothing removes all 24 and leaves the chain ends
as they are (tried on run T2's database in memory). The step runs after
global placement, and 24 fewer cells moved 29,424 of 66,970 cells in
detailed placement (median 0.38 um), so the change starts a new run from
placement. It is not in the flow.

Data slew near the limit
~~~~~~~~~~~~~~~~~~~~~~~~

On run T2's final database 114 nets (246 pins) are over the flow's aim of
256 ps (80% of 320 ps) at SS, the worst at 319.9 ps on pipe A's home record
bit 33. Sizing their drivers one step up, as ``pcu_size_for_slew`` does, on
the extracted wires meets 59 of them and moves no setup or hold figure
(60 cells, 1.05 um2). The other 55 cannot reach the aim by sizing: 24
OA21x2 home-record drivers are the largest OA21, 18 are flop outputs, 7 port
delay cells, and 6 are already at their largest size. Splitting the home
records at the aim cost up to 26 ps of setup slack on a pessimistic estimate
of the new wires.
The sizing step at the aim is not in the flow.

Timing models read the constraints before the parasitics
--------------------------------------------------------

The port budgets count from the register that ``at_mean_arrival`` picks
when the SDC is read, the one nearest the mean clock arrival. ``flow/views.tcl``
read the SDC with the database and the SPEF after it, so the register was
picked from arrivals without wires (``u_scatter/b10_force[0]`` for
``clk_core``, where the extracted database gives ``g_lane[0].u_lane/retire0``).
On run T2R2's database, with the same constraints at SS:

================================  ===============  =============  ===========================
constraints read                  ``force_valid``  ``pos_ready``  ``pos_valid`` to the loader
================================  ===============  =============  ===========================
SPEF, then SDC                    +11.60 ps        +73.31 ps      +158.76 ps
SDC, SPEF, SDC again              +11.60 ps        +73.31 ps      +158.76 ps
SDC, then SPEF (views of T1, T2)  -10.34 ps        +51.37 ps      +180.70 ps
================================  ===============  =============  ===========================

Sign-off reads the parasitics first. ``flow/views.tcl`` now reads the SDC
again after the SPEF, and the clock-to-output arcs of the ``clk_core``
outputs in the SS model moved by +10 to +55 ps on run T2R2's database. The
models of runs T1 and T2 had the wrong reference.

Open
----

- Of the causes above, the round count is changed in the flow of run U1, and
  the pin-access fix landed after run U1 started (run T2E). The tie cells
  and the slew aim are not in the flow, since each needs a clean rebuild to
  show that the block still closes.
- The recovery does not judge shift mode, whose worst slack fell by 194 ps.
