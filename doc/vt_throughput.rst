Oxalis-PCU Vt mix and throughput
================================

Oxalis-PCU is built from the three threshold flavours of the ASAP7 library
(RVT, LVT and SLVT), and the timing repair of every stage may use any of
them. When timing has closed, the leakage recovery swaps cells to a slower
flavour of the same size wherever every path that a swap touches keeps 10 ps
of setup slack, and the worst setup and hold slack, their totals, slew and
capacitance end no worse than on the closed database. The specification
asks for at least 32% RVT and at most 28% SLVT, and for at least 0.75 pair
tests per lane per cycle on the sustained workload with 25% to 26% of the
tested pairs surviving. Both are measured on the leakage-recovered database.

The figures below are from run U1 (run record r13). ``make final`` writes
the closed database and ``make recover`` the recovered one, and sign-off U1C
and sign-off U1R judge them.

Vt mix
------

``make vt-mix`` counts the standard cells of a database by the flavour in
their names and sums their area. Taps, fill, decap and the macros are left
out. The verdict is taken on the whole block by count. The area shares and
the mix of each unit are printed for information.

The recovery of run U1 swapped 12,640 cells (8,563 LVT and 4,077 SLVT to
RVT). By its own extraction, setup slack at SS went from 10.33 to 10.36 ps
and hold slack at FF from 2.20 to 2.78 ps, with no slew or capacitance
violation.

========  ======  =========  ==========  =========  ======  =========  ==========  =========
flavour   closed                                    recovered
--------  ----------------------------------------  ----------------------------------------
\         cells   share (%)  area (um2)  share (%)  cells   share (%)  area (um2)  share (%)
========  ======  =========  ==========  =========  ======  =========  ==========  =========
RVT       37,538  54.3       3,834.2     38.5       50,178  72.5       6,700.2     67.3
LVT       15,040  21.7       4,118.9     41.4       6,477   9.4        1,681.3     16.9
SLVT      16,609  24.0       1,996.0     20.1       12,532  18.1       1,567.6     15.8
total     69,187  100.0      9,949.1     100.0      69,187  100.0      9,949.1     100.0
========  ======  =========  ==========  =========  ======  =========  ==========  =========

The closed database already meets the target by count (54.3% RVT, 24.0%
SLVT), but only 38.5% of the cell area is RVT, since the LVT cells are the
largest on average (0.27 um2 against 0.10 um2 for RVT and 0.12 um2 for
SLVT). After the recovery RVT holds 72.5% of the cells and 67.3% of the
area.

A unit is the first level of the instance path. The cells that synthesis,
repair and clock tree synthesis leave at the top level (glue logic, hold
cells, repair buffers and the clock tree) are counted as ``top``.

==================  ======  ======  =========  ======  =========  ======  =========  ======  =========
unit                cells   RVT by count (%)   SLVT by count (%)  RVT by area (%)    SLVT by area (%)
------------------  ------  -----------------  -----------------  -----------------  -----------------
\                           closed  recovered  closed  recovered  closed  recovered  closed  recovered
==================  ======  ======  =========  ======  =========  ======  =========  ======  =========
block               69,187  54.3    72.5       24.0    18.1       38.5    67.3       20.1    15.8
g_bank[0].u_bank    1,254   51.9    72.3       28.5    21.8       40.6    70.8       24.5    19.2
g_bank[1].u_bank    1,060   46.8    88.1       29.3    7.9        34.7    85.5       25.1    7.4
g_bank[2].u_bank    1,092   48.4    83.4       28.5    10.5       36.1    80.3       24.5    9.5
g_bank[3].u_bank    1,084   47.0    78.5       30.1    14.0       35.6    73.5       25.2    11.7
g_lane[0].u_lane    2,159   56.6    69.3       28.5    22.0       43.7    64.2       24.8    19.7
g_lane[1].u_lane    2,024   64.2    73.7       22.7    19.0       49.7    68.0       19.7    16.9
g_lane[2].u_lane    2,024   64.2    72.1       22.7    19.8       49.7    65.1       19.7    17.6
g_lane[3].u_lane    2,186   50.5    65.6       33.0    23.9       38.2    60.0       29.1    21.5
g_lane[4].u_lane    2,024   64.2    73.9       22.7    18.7       49.6    67.2       19.7    16.7
g_lane[5].u_lane    2,186   50.5    66.4       33.0    23.7       38.2    61.4       29.1    21.4
u_compactor         6,554   56.7    91.5       14.0    4.9        30.2    90.5       8.2     3.1
u_config            713     53.9    98.0       28.8    1.4        34.1    97.8       21.9    0.7
u_drain             1,516   31.0    97.2       22.6    2.0        13.4    98.0       11.9    0.9
u_home_buffer       32      9.4     100.0      0.0     0.0        14.6    100.0      0.0     0.0
u_loader            633     58.6    98.7       13.7    0.3        34.8    97.4       11.2    0.2
u_nbr_buffer        113     38.1    100.0      0.0     0.0        48.6    100.0      0.0     0.0
u_pipe_a            14,845  58.6    67.4       27.5    24.6       46.7    62.1       26.9    24.5
u_pipe_b            14,854  58.9    67.4       27.4    24.8       46.9    62.1       26.8    24.6
u_reg_port          369     36.0    100.0      40.4    0.0        15.0    100.0      27.7    0.0
u_reset_core        6       16.7    33.3       50.0    50.0       4.3     40.0       24.3    24.3
u_reset_reg         6       16.7    100.0      50.0    0.0        4.3     100.0      24.3    0.0
u_scatter           4,479   50.0    75.6       19.7    14.5       28.0    73.1       13.0    9.9
u_stream            2,573   49.6    72.7       27.7    20.0       31.0    71.3       22.3    16.8
top                 5,401   35.9    58.3       7.4     6.7        27.0    39.4       4.9     4.6
==================  ======  ======  =========  ======  =========  ======  =========  ======  =========

Before the recovery, lanes 0, 3 and 5, the four banks, ``u_config`` and
``u_reg_port`` exceed 28% SLVT by count, and ``u_drain``,
``u_home_buffer`` and both reset synchronizers hold less than 32% RVT. After
the recovery every unit meets both limits by count and by area, except
``u_reset_core`` by count, where three of its six cells stay SLVT. The force
pipelines and the lanes keep 80% of the remaining SLVT cells.

Power
-----

Sign-off computes power at TT with the activity of the unstalled
``case=workload`` run on each database. ``make power-ss`` repeats that power
run at SS with the same activity (it comes within 0.24% of sign-off's
figure at TT), and the flow's estimate of leakage without activity comes
from the recovery's report.

=================================================  ======  =========  =================
figure (mW)                                        closed  recovered  source
=================================================  ======  =========  =================
total power at TT, workload activity               73.83   73.52      sign-off U1C, U1R
leakage at TT, workload activity                   1.28    1.22       sign-off U1C, U1R
total power at SS, workload activity               71.75   70.95      ``make power-ss``
standard cells at SS, workload activity            17.98   17.18      ``make power-ss``
leakage of the standard cells at SS, workload      1.70    1.27       ``make power-ss``
leakage at SS without activity, block              2.521   2.137      recovery's report
leakage at SS without activity, standard cells     1.489   1.105      recovery's report
=================================================  ======  =========  =================

The recovery removes 0.44 mW of standard-cell leakage at SS, 26% of it, and
0.8 mW of total power at SS. The macros' figures come from their typical
Liberty views and the budgets of 2.0, 1.2 and 2.5 mW a macro, so the power
figures are estimates.

Throughput
----------

``make throughput`` reads the gate-level runs of the ``workload`` case in a
sign-off folder (``SIGNOFF_DIR``, ``build/signoff/pcu_recovered`` unless
given) and the RTL bench figures of its report. Sign-off simulates the final
netlist of the database from four initial states of the registers (all ones
and three random seeds). The unstalled run prints its figures on ``FIGURE``
lines, and the run with 30% stall prints the same figures on one line marked
as no figure. The lane count is the RTL bench's. The script fails when a
folder holds no workload run, when a line does not parse, when a run does
not pass, and when an unstalled gate-level run misses the target.

==============================  =======  =====  ==================  ========  =========  ======
run                             netlist  stall  pair tests a cycle  per lane  survivors  cycles
==============================  =======  =====  ==================  ========  =========  ======
``case=workload``               final    0%     5.47                0.912     25.51%     23,946
``case=workload,stall=30``      final    30%    5.33                0.888     25.51%     24,582
``case=workload``               RTL      0%     5.47                0.912     25.51%     23,946
==============================  =======  =====  ==================  ========  =========  ======

The block has six lanes, so the target is 4.5 pair tests a cycle. All four
initial states of each gate-level run give the same figures, and the
unstalled run gives exactly the RTL bench's figures. The stalled run is shown
for information, since stalls are not part of the sustained workload.

Reproduction
------------

For run U1, after ``make signoff``:

.. code-block:: sh

   make vt-mix
   make vt-mix FLOW_WORK=$PWD/build/recovered
   make throughput
   make power-ss FLOW_WORK=$PWD/build/recovered
   make power-ss POWER_ACTIVITY=build/signoff/pcu/activity/activity.tcl

Failure on bad inputs
---------------------

Each measurement was run once on an input that it must reject.

- ``make vt-mix`` on a copy of run T2's placed database with every RVT cell
  swapped to SLVT (``tests/measure/damage.tcl``, ``MEASURE_DAMAGE=slvt``):
  ``VT MIX FAIL: RVT 0.0% below 32%, SLVT 80.0% above 28%``.
- ``make throughput`` on a copy of sign-off T2's workload logs in which one
  line of the stalled run lost its cycle count:
  ``THROUGHPUT FAIL: ...run.case=workload,stall=30,seed=2.seed2.log:4 does
  not parse``.
- ``make throughput`` on a folder with no workload log:
  ``THROUGHPUT FAIL: no gate-level workload log in ...``.
