r09: clock gates among their registers, routing layers, hold cells off setup paths
===================================================================================

Sign-off P2 (``r08_branch_balance.rst``) left four questions: why the scatter's
gates came 100 to 150 ps late once routed, why detailed routing needed about
three hours, what made the worst setup paths, and whether the post-route stage
could mend them. This record traces each on runs P2 and P1 and follows the
fixes through runs Q1 to Q3H. All runs start from run P1's synthesis and
floorplan.

=======  ===========================================================  =========
run      what changed                                                 commit
=======  ===========================================================  =========
Q1       run P1's placement; clock gates placed among their           790dcd9
         registers and split at 60 um; layer reductions 30/20/15%
         on M2/M3/M4 at global routing
Q1E      run Q1's routed database through ``make eco``                790dcd9
Q2       as Q1, placed again at a target density of 0.60             790dcd9
Q3       as Q2, with the synthesis buffers swapped to BUFx2 and the   c0d7b83
         SRAM clock pins on buffers of their own
Q3H      run Q3's global-routed database with hold cells taken off    2707588
         failing setup paths (``flow/grt_hold.tcl``, run as a
         session of its own), routed and finished
=======  ===========================================================  =========

Causes found
------------

Clock gates moved after the trunk. The trunk gives each clock gate the tap of
the slice where placement left it; the tree builder then moves the gate to the
root of the tree that it builds below it, among the gate's registers. In run
P2 the scatter's gate ``east`` stood at x = 111 um after placement, took the
tap at x = 89 um, and was moved to x = 314 um; its tree shared one net of
56 fF with the gate a12, 211 um away, and a12's registers were clocked 150 ps
late (sign-off P2's worst setup paths, a12's index register to bank values
and to gate b13's enable). Between placement and the tree, 52 of 101 gates moved more than 10 um
along the block this way, five more than 50 um.

Detailed routing time. Run P1's last violations all lay at the compactor's
east end, x 190 to 196 um, y 38 to 45 um, on M2 to M4 beside an M5 strap's
via stack. Global routing had run at a flat 5% reduction: M2 to M4 carried 30
to 38% of their tracks, M5 13% and M7 3%. On run P2's tree database three
settings were compared by global routing alone (no repair):

==============================  ============  ============  ============
reduction M2 / M3 / M4, above   usage M2      wire (um)     overflow
==============================  ============  ============  ============
5 / 5 / 5%, 5%                  37.1%         699,017       0
30 / 20 / 15%, 5%               42.8%         711,641       0
45 / 30 / 20%, 5%               47.0%         --            0 (192 s)
==============================  ============  ============  ============

The middle setting moved 36,000 track units of demand off M2 and 12,000 off M3
onto M5 and M6 for 1.8% more wire; it is in ``flow/grt_pre.tcl``.

SRAM clock pins on register leaves. Each SRAM clock pin was hung on the
nearest ungated register leaf. On run Q1's tree two such leaves gave their
registers 107 and 80 ps of clock slew at SS (the limit is 60 ps at TT).

Synthesis buffers. Synthesis maps its buffers to HB1xp67, the smallest buffer
by area, which is a delay cell: 1,259 in run P1's netlist, about 1,170 still
in run P2's final netlist. On run Q1's worst path at global routing one with
ten loads took 112 ps at SS.

Hold cells on setup paths. After global routing, run Q1's worst routed path
(sign-off Q1, -96.3 ps) ran from bank 0's read data to its own write data
through an HB4xp67 hold cell that drove 14 fF in 221 ps at SS. The write data
pins need 50 ps of hold; the short path from the bank's value register called
for the cell, and the hold repair put it on the part that both paths share.
Run Q3 ended its global routing at -72.6 ps on the same kind of path, after
its setup repair had reached -0.5 ps before the hold repair.

Fixes
-----

- ``flow/cts_pre.tcl``: every clock gate is placed among its registers before
  the trunk assigns taps; a gate whose registers span more than 60 um is
  copied, one copy for each run of at most 60 um (ten gates split in run Q1).
- ``flow/grt_pre.tcl``: 30%, 20% and 15% reductions on M2, M3 and M4.
- ``flow/config.mk``: placement target density 0.60; at 0.66 the compactor's
  cells packed the south of its fence, and its east end reached 0.99 of its
  area in 5 um bins after the tree (run Q1), 0.84 at 0.60 (run Q2).
- ``flow/cts_post.tcl``: each SRAM clock pin on a BUFx12f of its own beside
  it, fed from the net that feeds the nearest leaf's driver.
- ``flow/buffer_swap.tcl``: the synthesis buffers become BUFx2 of the same
  flavour before placement.
- ``flow/grt_hold.tcl`` (after the global-routing step's repair): hold cells
  on failing setup paths are taken out and hold is repaired by
  ``flow/hold_fix.tcl`` on pins whose setup slack can carry a delay cell.

After the tree
--------------

Figures after the tree step and its repair (estimated parasitics; branch
spread at SS before the balance):

==========================  ============  ============  ============
figure                      run P2        run Q1        run Q3
==========================  ============  ============  ============
branch spread, SS           163.1 ps      63.7 ps       62.3 ps
balance cells               584           118           100
setup endpoints before      663           434           262
repair
setup after repair          -10.0 ps      -10.7 ps      -1.0 ps
setup TNS after repair      -0.16 ns      -0.012 ns     -0.004 ns
hold cells (census)         2,833         1,842         1,312
==========================  ============  ============  ============

Global and detailed routing
---------------------------

==========================  ============  ============  ============  ============
figure                      run P2        run Q1        run Q3        run Q3H
==========================  ============  ============  ============  ============
setup, global route         -51.4 ps      -57.4 ps      -72.6 ps      -41.5 ps
setup TNS                   -0.83 ns      -2.77 ns      -0.82 ns      -0.32 ns
hold                        +9.0 ps       +7.6 ps       -2.5 ps       +10.0 ps
global route usage          26.9%         30.2%         29.9%         --
overflow                    0             0             0             0
==========================  ============  ============  ============  ============

Detailed routing of run Q1, 8 threads, 30 minutes in all::

    iteration      0       1      2     3    4    5    6    7    8
    violations  20,146  3,410  2,537  271  107   31   15   15    0

Run P1, on the same placement at the flat 5%, had 861 violations after
iteration 3 and 2 after iteration 39 (about three hours). Run Q1's last
violations lay at the same place, the compactor's east end.

Run Q2 was stopped during its detailed routing, once run Q3 carried its
changes further.

The post-route stage (run Q1E)
------------------------------

``make eco`` on run Q1's routed database: extracted, it read setup -96.3 ps,
TNS -7.03 ns, hold -9.6 ps and 297 slew violations, the same as sign-off;
its repair on the extracted parasitics reached -80.5 ps by its own estimate,
2,369 nets changed; the whole block was routed again (0 violations) and
extracted: setup -146.7 ps, TNS -3.27 ns, hold -23.1 ps, 168 slew violations.
The stage then stopped with an error after its last line, although it had
written the database. A reroute moves every path, not only the repaired ones,
so the stage now keeps the routed original when setup or hold gets worse, and
it ends with an explicit exit.

The incremental alternative, which keeps the untouched nets' wires and routes
only the changed nets from the stored guides, was tried on run P2's routed
database (``flow_e2``): the router's first iteration ended with 2.1 million
violations, and the trial was stopped.

Placing the hold cells whose loads stood more than 10 um away at their loads
(92 cells in run Q1, before detailed routing) was tried as well: the
global-route estimate went from -57.4 to -77.3 ps, since legalization moved
the capture clock of the worst path, and it was not kept.

Sign-off Q1
-----------

``signoff run signoff/pcu.toml -D flow=flow_q1s --out build/so_q1 -j 8``
(run Q1's final database, no leakage recovery): SIGNOFF FAIL, only because
the pending rows for routing, drc and lvs named misses that no longer exist,
and the record check compared the cell area with sign-off P2's. Routing 0
violations, DRC and LVS clean. Open: slack (setup SS -96.3 ps, TNS -7.0 ns on
289 endpoints; hold FF -4.2 ps on 18 endpoints, shift FF -15.5 ps on 19),
clocks (port registers 52.9 ps from the mean at SS, 12 of 151 over; clock
slew 101.9 ps at TT on 57 pins), electrical (297 pins over 320 ps at SS), IR
(VDD 3.19%). Power 73.8 mW, utilization 59.8%.

Own measurements on run Q1 (``FLOW_WORK=build/flow_q1s``): utilization 59.8%,
5.00:1, pass; Vt mix RVT 54.6%, LVT 21.2%, SLVT 24.2%, pass; scan flush 24
chains, longest 385, pass; clock report fail: ``clk_core`` registers 477.9 to
636.7 ps (158.7 ps; sign-off P2's database 188.6 ps), the scatter 149.3 ps,
12 port registers beyond 44.4 ps (the loader's position registers worst,
+52.9 ps).

Run Q3H, routed, and sign-off Q3H
---------------------------------

Run Q3H took run Q3's global-routed database through the hold-cell step in a
session of its own (``flow/grt_hold.tcl``'s commands, with the database read
and written around them): 12 hold cells with negative setup slack came out,
setup went from -72.6 to -41.5 ps (TNS -817 to -316 ps) and hold from -2.5 ps
to -24.6 ps; ``flow/hold_fix.tcl`` then put 27 delay cells on pins with setup
slack to spare, in four rounds, and hold stood at +10.0 ps with setup
unchanged, after legalization and the incremental route as well. Detailed
routing, 8 threads, 32 minutes::

    iteration      0       1      2     3    4    5    6
    violations  19,228  2,585  1,863   75    4    4    0

The final stage ran twice on the routed database: without leakage recovery
(``flow_q3hs``) and with it (``flow_q3h``, ``PCU_SKIP_VT_RECOVER`` unset, the
default at commit 2707588). The recovery swapped 12,440 cells in 59 batches
and 28 minutes (RVT 54.2 to 72.4%, LVT 21.5 to 9.1%, SLVT 24.3 to 18.5%;
leakage at SS 2.519 to 2.143 mW, standard cells 1.488 to 1.112 mW) with setup
-54.64 to -54.50 ps and hold +0.79 to +2.16 ps by its own extraction.

Sign-off on the recovered database (``--out build/so_q3hr``) failed routing,
drc and lvs: 23,583 M2 minimum-area violations, 4,047 M3 corner-spacing
violations, 7 wires, vias or pins of the database missing from the GDS. The
same database without the recovery has none of them. The two final DEF files
give the same net different wires (net ``_000_``: a chain of vias and short
M2 and M3 segments after the recovery, plain M2 and M3 segments without it),
although the flavours' LEF views differ only in their threshold layers; a
single swap on run Q3H's database left that net's wires unchanged. The
recovery had extracted the routed database in its own session before the flow
wrote it, and ``extract_parasitics`` alone on run Q3H's database gives net
``_000_`` the same changed wires: OpenRCX re-encodes the wires that it
extracts. The recovery now runs only with ``PCU_VT_RECOVER=1`` (commit
b2b0a00) and extracts in a session of its own (commit 1c8667c), which read
the same parasitics (setup -54.64 ps, hold +0.79 ps, 817 drivers without
parasitics, as before); the post-route stage now writes its rerouted block
before it extracts it. That sign-off run was recorded; the recording was then
replaced by sign-off Q3H below.

Sign-off Q3H: ``signoff run signoff/pcu.toml -D flow=flow_q3hs --out
build/so_q3hs --record -j 7`` (run Q3H's final database without leakage
recovery), 17 minutes; its recording was later replaced by sign-off Q3HV
below. Verdict SIGNOFF OPEN: 24
checks passed, routing, drc and lvs among them; slack, clocks, ir and
electrical are open in ``signoff/pending``; frozen, antenna, rebuilt, levels,
faults and record not applicable (record wrote its figures).

==============================  =====================  =====================  =====================
figure                          sign-off P2            sign-off Q1            sign-off Q3H
==============================  =====================  =====================  =====================
setup, ``func`` SS              -96.1 ps, TNS -11.3    -96.3 ps, TNS -7.0     -54.6 ps, TNS -1.68
                                ns, 430 ends           ns, 289 ends           ns, 96 ends
setup, ``func`` TT / FF         +86.7 / +192.8 ps      +81.1 / +150.3 ps      +121.3 / +183.0 ps
hold, ``func`` FF               -19.5 ps, 123 ends     -4.2 ps, 18 ends       +1.7 ps
hold, ``shift`` SS / FF         +14.6 / -19.5 ps       +8.3 / -15.5 ps        -8.3 / -0.1 ps (one
                                                                              scan input)
port registers, SS              45.4 ps, 1 of 151      52.9 ps, 12 of 151     within the window
clock slew, TT                  142.9 ps, 109 pins     101.9 ps, 57 pins      94.2 ps, 21 pins
data slew over 320 ps, SS       279 pins               297 pins               364 pins
static drop VDD                 3.20%                  3.19%                  3.19%
power                           74.9 mW                73.8 mW                73.7 mW
routing violations              636                    0                      0
DRC, LVS                        13 markers, 41 shorts  clean                  clean
standard cells                  70,898                 68,796                 68,521
utilization                     60.8%                  59.8%                  59.8%
==============================  =====================  =====================  =====================

Own measurements on run Q3H (``FLOW_WORK=build/flow_q3hs``): ``make
utilization`` 59.8%, 5.00:1, pass; ``make vt-mix`` RVT 54.2%, LVT 21.5%, SLVT
24.3%, pass; ``make scan-flush`` 24 chains, longest 389, all flush;
``make clock-report`` pass: ``clk_core`` registers 489.1 to 555.1 ps (65.9 ps),
the scatter 51.9 ps, the stream 55.0 ps, port registers at most 28.6 ps from
their mean; ``clk_reg`` 4.6 ps. The same four on the recovered database
(``flow_q3h``) gave the same figures but the Vt mix (RVT 72.4%, LVT 9.1%,
SLVT 18.5%, pass).

Remaining setup misses at SS (sign-off Q3H), by start and end:

======  ========  =================================================
ends    worst     path
======  ========  =================================================
32      -54.6 ps  scatter a12 index registers to bank A values
30      -51.0 ps  scatter west A relays to the lanes
3       -50.7 ps  pipe B's group to the scatter's lane selects
3       -27.2 ps  core reset synchronizer to the lane selects
10      -26.3 ps  scatter west B relays to the lanes
1       -14.2 ps  the stream's ``cutoff_sq`` to pipe B's ``v4``
======  ========  =================================================

The first is a clock and wire problem: gate a12's leaf is clocked about 40 ps
after gate a13's (90 ps with the derates), and a NOR3x1 and an XOR2x2 each
drive about 23 fF of wire on the path. The last two rows cross half the block
from one register; a copy of ``cutoff_sq`` beside each pipe, or a relay
register, would be an RTL change, so the RTL is not frozen.

Sign-off Q3HV: the leakage-recovered database
----------------------------------------------

With the extraction in a session of its own (commit 1c8667c), the final stage
ran again on run Q3H's routed database with ``PCU_VT_RECOVER=1``
(``flow_vtt``, 4 threads): the same 12,440 swaps in 59 batches, setup -54.64
to -54.50 ps and hold +0.79 to +2.16 ps by the flow's extraction, leakage at
SS 2.519 to 2.143 mW. ``signoff run signoff/pcu.toml -D flow=flow_vtt --out
build/so_vtt --record -j 14``, 6 minutes, recorded in ``runs/signoff.csv``;
excerpt in ``r09_signoff.txt``, picture ``r09_route.png`` (from this GDS).
Verdict SIGNOFF OPEN: 24 passed, routing, drc and lvs among them; open slack
(setup SS -54.5 ps, TNS -1.66 ns on 96 endpoints; hold met in both modes at
every corner, ``shift`` SS +0.5 ps), clocks (slew 93.0 ps at TT, 21 pins),
ir (VDD 3.18%), electrical (364 slew pins at SS); power 73.4 mW. ``make
vt-mix`` on ``flow_vtt``: RVT 72.4%, LVT 9.1%, SLVT 18.5%, pass; ``make
utilization`` 59.8%, 5.00:1, pass; ``make scan-flush`` 24 chains, longest 389,
all flush; ``make clock-report`` pass, ``clk_core`` registers within 66.0 ps,
port registers at most 28.7 ps from their mean.

Run Q4: the committed flow from run Q3's tree
---------------------------------------------

Run Q4 (commit 2707588) took run Q3's tree database through global routing,
this time with ``flow/grt_hold.tcl`` inside the stage as
``POST_GLOBAL_ROUTE_TCL``. The step printed the same figures as in run Q3H
(setup -72.6 to -41.5 ps, 12 cells out, 27 in, hold +10.0 ps). Detailed
routing, 8 threads, 32 minutes, no violations after iteration 6::

    iteration      0       1      2     3    4    5    6
    violations  19,165  2,652  1,731   30   22    5    0

``signoff run signoff/pcu.toml -D flow=flow_q4 --out build/so_q4 -j 8`` (no
leakage recovery, not recorded): SIGNOFF OPEN, 25 passed, record among them
(its figures within the tolerances of sign-off Q3H's); open slack (setup SS
-55.1 ps, TNS -1.71 ns on 99 endpoints; the same scan input -8.5 ps in
``shift`` at SS), clocks (slew 94.6 ps at TT, 21 pins), ir (VDD 3.19%),
electrical (344 slew pins at SS, and one output buffer at 23.14 fF against
23.04 fF at every corner). TT +121.9 ps, FF +184.3 ps; ``func`` hold at FF
+2.7 ps.

What failed or went unchecked: run Q2 was stopped in detailed routing; run
Q3's own final stage and sign-off were stopped in favour of run Q3H; run
Q3H's hold-cell step ran in a session of its own, not inside the
global-routing stage (run Q4 repeats it inside and ends within 0.5 ps of run
Q3H at sign-off); the post-route stage made run Q1 worse and is not part of
run Q3H; the leakage recovery of record ran with ``PCU_VT_RECOVER=1`` given
on the command line, and ``make signoff`` leaves it out; no run rebuilt
the block from synthesis with the committed flow in this state.
