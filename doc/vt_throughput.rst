Oxalis-PCU Vt mix and throughput
================================

Oxalis-PCU is built from the three threshold flavours of the ASAP7 library
(RVT, LVT and SLVT), and the timing repair of every stage may use any of
them. When timing has closed, the leakage recovery swaps cells to a slower
flavour of the same size wherever every path that a swap touches keeps
10 ps of setup slack, or the closed database's worst setup slack where that
is larger, and the worst setup and hold slack, their totals, slew and
capacitance end no worse than on the closed database. Registers, the cells
of the clock network and the cells between a port and its registers keep
their flavour. A register of another flavour loads the clock with another
pin capacitance, which moves the mean clock arrival that the port budgets
count from (Oxalis-PCU run record r14, section Leakage recovery on run V1).
The specification asks for at least 32% RVT and at most 28% SLVT, and for
at least 0.75 pair tests per lane per cycle on the sustained workload with
25% to 26% of the tested pairs surviving. Both are measured on the
leakage-recovered database.

The figures below are from run V1 (run record r14). ``make final`` writes
the closed database and ``make recover`` the recovered one, and sign-off V1C
and sign-off V1R2 judge them.

Vt mix
------

``make vt-mix`` counts the standard cells of a database by the flavour in
their names and sums their area. Taps, fill, decap and the macros are left
out. The verdict is taken on the whole block by count. The area shares and
the mix of each unit are printed for information.

The recovery of run V1 swapped 6,692 of 20,082 candidates (2,461 LVT and
4,231 SLVT to RVT). By its own extraction, setup slack at SS went from
16.83 to 16.85 ps and hold slack at FF stayed at 3.01 ps, with no slew or
capacitance violation.

========  ======  =========  ==========  =========  ======  =========  ==========  =========
flavour   closed                                    recovered
--------  ----------------------------------------  ----------------------------------------
\         cells   share (%)  area (um2)  share (%)  cells   share (%)  area (um2)  share (%)
========  ======  =========  ==========  =========  ======  =========  ==========  =========
RVT       37,566  54.3       3,844.0     38.6       44,258  64.0       4,533.9     45.6
LVT       14,974  21.6       4,110.7     41.3       12,513  18.1       3,869.6     38.9
SLVT      16,636  24.0       1,997.8     20.1       12,405  17.9       1,549.0     15.6
total     69,176  100.0      9,952.5     100.0      69,176  100.0      9,952.5     100.0
========  ======  =========  ==========  =========  ======  =========  ==========  =========

The closed database already meets the target by count (54.3% RVT, 24.0%
SLVT), but only 38.6% of the cell area is RVT, since the LVT cells are the
largest on average (0.27 um2 against 0.10 um2 for RVT and 0.12 um2 for
SLVT). Most LVT cells are registers (8,336 of the 8,667 scan flops), and
the registers keep their flavour, so after the recovery RVT holds 64.0% of
the cells and 45.6% of the area.

A unit is the first level of the instance path. The cells that synthesis,
repair and clock tree synthesis leave at the top level (glue logic, hold
cells, repair buffers and the clock tree) are counted as ``top``.

==================  ======  ======  =========  ======  =========  ======  =========  ======  =========
unit                cells   RVT by count (%)   SLVT by count (%)  RVT by area (%)    SLVT by area (%)
------------------  ------  -----------------  -----------------  -----------------  -----------------
\                           closed  recovered  closed  recovered  closed  recovered  closed  recovered
==================  ======  ======  =========  ======  =========  ======  =========  ======  =========
block               69,176  54.3    64.0       24.0    17.9       38.6    45.6       20.1    15.6
g_bank[0].u_bank    1,269   51.9    69.3       28.3    17.3       40.7    52.4       24.4    15.5
g_bank[1].u_bank    1,073   47.5    72.0       29.0    11.6       35.6    52.9       24.9    10.5
g_bank[2].u_bank    1,083   47.9    72.3       28.7    11.7       35.8    53.3       24.7    10.3
g_bank[3].u_bank    1,084   47.0    68.3       30.1    16.1       35.7    50.2       25.2    13.7
g_lane[0].u_lane    2,159   56.5    64.0       28.5    22.3       43.7    49.6       24.8    19.9
g_lane[1].u_lane    2,025   64.2    70.1       22.7    17.6       49.7    54.3       19.7    15.6
g_lane[2].u_lane    2,024   64.2    70.9       22.7    16.9       49.7    55.0       19.7    15.0
g_lane[3].u_lane    2,186   50.5    64.6       33.0    21.5       38.2    50.2       29.1    19.3
g_lane[4].u_lane    2,024   64.2    68.5       22.7    18.9       49.7    53.1       19.7    16.6
g_lane[5].u_lane    2,186   50.6    66.1       33.0    20.7       38.3    51.6       29.1    18.5
u_compactor         6,551   56.6    66.1       14.0    6.3        30.2    35.6       8.3     3.8
u_config            711     53.7    76.5       28.8    7.5        34.0    50.5       21.9    6.3
u_drain             1,513   30.7    55.9       22.5    2.4        13.0    27.5       11.9    1.1
u_home_buffer       32      9.4     100.0      0.0     0.0        14.6    100.0      0.0     0.0
u_loader            637     59.3    79.4       13.7    1.6        35.7    50.8       11.1    1.1
u_nbr_buffer        111     36.0    100.0      0.0     0.0        46.7    100.0      0.0     0.0
u_pipe_a            14,825  58.6    63.8       27.6    24.2       46.7    50.7       27.0    24.3
u_pipe_b            14,871  58.9    64.2       27.4    24.0       47.0    51.2       26.8    24.0
u_reg_port          369     36.0    51.8       40.4    24.9       15.0    25.8       27.7    17.1
u_reset_core        6       16.7    33.3       50.0    33.3       4.3     10.0       24.3    18.6
u_reset_reg         6       16.7    33.3       50.0    33.3       4.3     10.0       24.3    18.6
u_scatter           4,475   49.6    59.1       20.0    12.8       27.8    33.7       13.3    8.7
u_stream            2,560   49.3    57.4       27.9    21.5       30.7    36.3       22.5    18.0
top                 5,396   37.1    54.0       7.4     7.0        28.0    37.7       4.7     4.5
==================  ======  ======  =========  ======  =========  ======  =========  ======  =========

Before the recovery, lanes 0, 3 and 5, the four banks, ``u_config``,
``u_reg_port`` and both reset synchronizers exceed 28% SLVT by count, and
``u_drain``, ``u_home_buffer`` and both reset synchronizers hold less than
32% RVT. After the recovery every unit meets both limits by count except the
two reset synchronizers, where two of six cells stay SLVT. By area
``u_drain``, ``u_reg_port`` and the reset synchronizers stay below 32% RVT,
since their registers and port paths keep their flavour. The force
pipelines and the lanes keep 78% of the remaining SLVT cells.

Power
-----

Sign-off computes power at TT with the activity of the unstalled
``case=workload`` run on each database. ``make power-ss`` repeats that power
run at SS with the same activity, and the flow's estimate of leakage without
activity comes from the recovery's report.

=================================================  ======  =========  =================
figure (mW)                                        closed  recovered  source
=================================================  ======  =========  =================
total power at TT, workload activity               73.90   73.74      sign-off V1C, V1R2
leakage at TT, workload activity                   1.28    1.23       sign-off V1C, V1R2
total power at SS, workload activity               71.81   71.33      ``make power-ss``
standard cells at SS, workload activity            18.04   17.56      ``make power-ss``
leakage of the standard cells at SS, workload      1.71    1.39       ``make power-ss``
leakage at SS without activity, block              2.519   2.269      recovery's report
leakage at SS without activity, standard cells     1.488   1.238      recovery's report
=================================================  ======  =========  =================

The recovery removes 0.25 mW of standard-cell leakage at SS without
activity, 17% of it, and 0.48 mW of total power at SS. Run V1's first
recovery, with registers swapped, removed 0.43 mW but failed its sign-off on
an input port path. The macros' figures come from their typical Liberty
views and the budgets of 2.0, 1.2 and 2.5 mW a macro, so the power figures
are estimates.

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
not pass, and when an unstalled gate-level run misses the target. On
sign-off V1R2's folder (run V1's recovered netlist) it gives:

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

For run V1, after ``make signoff``:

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
