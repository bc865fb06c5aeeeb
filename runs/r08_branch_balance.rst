r08: balanced clock branches, scan chains by clock leaf, denser upper grid
=========================================================================

Run N (r07) left three causes behind its misses. This record traces them on
run N's databases and follows the fixes through run P1, which starts from
run N's synthesis with the flow of commit 4cc2d64.

Causes found in run N
---------------------

Hold buffers. Each of the 5,131 hold buffers in run N's tree database was
followed to the first pin that is not another hold buffer:

==================================  =======
first load                          buffers
==================================  =======
scan input (SI) of a register       3,980
logic                               1,068
data input (D) of a register        67
SRAM input                          16
==================================  =======

The scan chains are stitched by placement before the tree exists, in bands
along the block, so most links join registers on different clock leaves,
and every link to a later leaf needs delay at FF.

Branch skew. Mean arrival at the registers of each clock gate and each free
tap, at SS, on run N's tree database and on its final database with the
extracted routes:

==========================================  ========  =========
branch                                      tree (ps)  final (ps)
==========================================  ========  =========
``clk_core_free_buffer_6``                  445       459
``u_pipe_b/u_gate_0``                       469       484
``u_compactor/g_copy[5].u_gate_copy``       486       558
``clk_core_free_buffer_2``                  509       604
``u_scatter/u_gate_b11``                    541       667
==========================================  ========  =========

The tree builder balances the registers below one gate or tap, not the
branches against each other (111 ps apart after the tree). Routing then
added 15 ps to some branches and 125 ps to others. The trunk was the cause
of most of that: the routed feed (167 um, one BUFx24) reached the center
buffer at 204 ps of slew, where placement had estimated 130 ps, and the west
half arrived 27 ps after the east half::

    clk_trunk_center   A 124.5  Y 187.3  slewA 203.7   (tree database: A 118.0, slewA 130.8)
    clk_trunk_half_0   A 233.5  Y 280.3  slewA 143.6   (tree database: A 189.0, slewA 58.9)
    clk_trunk_half_1   A 206.0  Y 244.3  slewA  72.6

Static drop. The signoff IR report of run N gave an average drop of 26.6 mV
on VSS, above the 3% limit on its own, with the worst at 59.5 mV. With M8
and M9 straps of 1.6 um at a 20 um pitch, the two layers act as sheets of
about 5 ohm a square, and a bump's current spreads through about 2.7 ohm
before it reaches M7, about 30 mV at 11 mA a bump.

Fixes (commit 4cc2d64)
----------------------

- A repeater every 42 um on the trunk's feed and on each center-to-half run.
- ``flow/clock_balance.tcl``: each branch is delayed at its root, one BUFx2 a
  round, until its mean reaches the latest branch's at both corners.
- ``flow/scan_order.tcl``: the ``clk_core`` chains are made again from whole
  clock leaves, taken west to east, each leaf's registers kept together in
  nearest-neighbor order; the scan ports get their buffers.
- The flow SDC checks the scan ports, so hold repair reaches them (run N
  missed hold in ``shift`` by 89.7 ps at the scan inputs).
- The core reset synchronizer is fenced at the center of the core.
- M8 and M9 straps at a 6.4 um pitch; the feed model takes every M9 strap of
  the pad's net under each 16 um pad.

Two first attempts failed and were changed before the commit. Balance cells
put in with ``insert_buffer`` left every branch under an instance name with
escaped brackets unchanged, without a message (55 of 111 branches kept their
arrival through eight rounds), so the cells are now put in with database
calls. Balanced with HB delay cells at SS, the branches stayed up to 58 ps
apart at FF, since an HB4xp67 takes 90 ps at SS and 36 ps at FF, where the
tree's buffers scale by about 1.7; the hold misses on scan inputs tripled.
Done with BUFx2 buffers, the two corners move together. In the tree
builder's own session, ``repair_design`` after these steps stopped with
ORD-2018; the steps now run in a session of their own
(``flow/tree_post.tcl``).

Effect after the tree, before repair
------------------------------------

Run P1's tree database, with the steps applied one by one in a separate
session (hold as total negative slack at FF before repair, setup at SS):

=======================  ========  ========  ==========  =========  =========
step                     SI hold   D hold    SRAM hold   setup WNS  setup
                         TNS (ns)  TNS (ns)  TNS (ns)    (ps)       endpoints
=======================  ========  ========  ==========  =========  =========
tree only                -20.4     -16.4     -5.4        -242.5     887
branches balanced        -23.0     -8.3      -9.3        -171.7     702
and chains by leaf       -2.8      -8.2      -9.4        -492.2     804
=======================  ========  ========  ==========  =========  =========

Branch means at SS spread over 163.1 ps after the tree and 29.4 ps after
the balance (584 buffers). The chains were remade from 923 leaves, longest
380 registers; links between leaves fell from 5,932 to 900. The scan inputs'
wire grew from 60.5 to 65.9 mm (half-perimeter, port nets included). The
setup figure after the chains counts the new scan links before
``repair_design``, which follows in the flow.

Run P1 after the tree and at global routing
-------------------------------------------

Run P1 (commit 4cc2d64; run N's synthesis, 8 threads for placement and the
tree, 12 for global routing). The figures at global routing are the step's
last, after its hold repair and incremental routes.

===================================  ==================  ==================
figure                               run N               run P1
===================================  ==================  ==================
hold buffers after the tree          5,131               2,862
of them on scan inputs               3,980               687
setup after the tree and repair      -2.7 ps             -6.4 ps
hold left after the tree's repair    none                -41.3 ps, table A
                                                         address
cell area after the tree             13,424 um2 (61%)    13,205 um2 (60%)
global route overflow                0                   0 (26.9% used)
setup at global route, repaired      -123.3 ps,          -41.9 ps,
                                     TNS -6.92 ns        TNS -0.88 ns
hold at global route, repaired       3 endpoints         -38.4 ps on 11
                                                         endpoints (table
                                                         addresses)
===================================  ==================  ==================

The hold misses left at the table addresses come from the table's clock:
the SRAM skew step had put a delay buffer in front of each table's clock
pin, and the buffer, placed at the macro's origin, reached the clock pin
through 43 ps of wire at FF. Hold repair then put HB4xp67 cells on the
address paths, 108 and 140 ps each at SS on the setup path. Commit 412bf74
places clock cells at their load's pin. Run P2 repeats the tree and global
routing on run P1's placement with it: hold after the tree's repair met with
its 10 ps margin (2,833 hold buffers), setup -10.0 ps, TNS -0.16 ns. At global
routing, setup repair reached -11.8 ps (TNS -0.06 ns, 8 endpoints); after the
hold repair and the incremental routes the step ended at setup -51.4 ps,
TNS -0.83 ns on 104 endpoints, hold met (+9.0 ps), no overflow (26.9% used).

The setup misses left at global routing in both runs end at
``u_pipe_b/v4``: the cutoff compare of pipe B, whose ``cutoff_sq`` operand
comes from the stream near the center of the block, about 130 um away,
through a ripple compare of 15 majority gates.

Detailed routing of run P1, 12 threads::

    iteration      0       1      2      3     5     6     10    13    24    39
    violations  24,850  5,002  4,104   861   313   245    84    16     3     2

Run N had 1,899 violations after iteration 3, and run K 3,208. After
iteration 10 the router worked on one tile at a time, one to fifteen minutes
an iteration; it was stopped in iteration 46, still at 2 violations, three
hours in.

Run P2, routed and the last sign-off run
----------------------------------------

Run P1's detailed routing had not finished when a routed database was
needed for the session's sign-off run, so run P2 (commit 412bf74, run P1's
placement) was routed with ``DETAILED_ROUTE_END_ITERATION=3`` given on the
command line, 14 threads, 33 minutes::

    iteration      0       1      2     3
    violations  24,304  4,871  3,941   704

Run N left 1,899 violations after the same four iterations. The final stage
ran without leakage recovery (``PCU_SKIP_VT_RECOVER=1``, in a copy of the
run, ``flow_p2s``): the recovery, started beside it, began at setup WNS
-96.1 ps on the extracted routes and split every batch on the hold TNS
limit, and it was stopped.

Sign-off P2: ``signoff run signoff/pcu.toml -D flow=flow_p2s --out build/so_p2
--record -j 12``, 13 minutes, recorded in ``runs/signoff.csv``. Verdict
SIGNOFF OPEN: 21 checks passed; routing, ir, drc, lvs, slack, clocks and
electrical are open in ``signoff/pending`` (whose rows still gave run N's
figures during the run and were then rewritten with these). Excerpt in
``r08_signoff.txt``; picture ``r08_route.png``, in which the M8 and M9
straps cover half the area.

==============================  =====================  =====================
figure                          sign-off N             sign-off P2
==============================  =====================  =====================
setup, ``func`` SS              -186.7 ps, TNS         -96.1 ps, TNS -11.3 ns,
                                -14.81 ns, 472 ends    430 ends
setup, ``func`` TT / FF         -21.2 / +38.6 ps       +86.7 / +192.8 ps
hold, ``func`` FF               -20.1 ps, 50 ends      -19.5 ps, 123 ends,
                                                       TNS -1.08 ns
hold, ``shift`` SS / FF         -89.7 / -62.3 ps       +14.6 / -19.5 ps
port register skew, SS          77.2 ps, 39 of 151     45.4 ps, 1 of 151
clock slew, TT                  219.3 ps               142.9 ps, 109 pins
data slew, SS                   338 pins               279 pins
ports without a buffer          48                     0
static drop VDD / VSS           5.12% / 8.50%          3.20% / within 3%
power                           73.7 mW                74.9 mW
routing violations              1,899                  636
LVS shorts                      104                    41
standard cells, utilization     72,556, 61.5%          70,898, 60.8%
==============================  =====================  =====================

The project's own measurements on the same database (``FLOW_WORK`` set to
``build/flow_p2s``): ``make scan-flush`` 24 chains, longest 380, all flush;
``make vt-mix`` RVT 54.4%, LVT 21.5%, SLVT 24.1%, pass; ``make utilization``
60.8%, 5.00:1, pass; ``make clock-report`` fail: ``clk_core`` registers 598.9
to 787.5 ps at SS (188.6 ps), the scatter alone 178.1 ps, most other units
within 15 to 75 ps, and one port register (the core reset synchronizer)
45.4 ps from the mean.

The scatter keeps most of the skew: its gates b11 to b13 clock registers
spread over 150 um, under the half-core limit at which a gate is split, and
their routed leaves run 100 to 150 ps later than the balance estimated at
placement. The worst setup path ends at the enable of one of those gates.

What failed or went unchecked: detailed routing of run P2 was cut at four
iterations, so routing, DRC and LVS judge an unfinished route; run P1's
detailed routing, which had reached 2 violations after iteration 39, was
stopped in its 46th iteration, still at 2, and has no routed database; the leakage recovery and the post-route stage did not run on
either database.
