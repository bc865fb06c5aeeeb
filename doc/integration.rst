Oxalis-PCU integration
======================

Oxalis-PCU is the pair filter, compaction and force accumulation unit of a
molecular dynamics processor. It is one flat ASAP7 block of 338.85 x 67.77 um
with eight SRAM macros, timed at 1.125 GHz. The chip places 64 copies, one per
interaction tile, each between the particle cache to the north and the
integration unit to the south.

The database of record is the leakage-recovered database of run V1, signed
off as sign-off V1R2 (Oxalis-PCU run record r14, the post-route causes fixed
at their source, and a clean rebuild). ``make signoff`` writes the views from
it into ``build/recovered/results/asap7/pcu/base/views``, and
``make views-check`` reads every one of them back (Oxalis-PCU measurements,
section Hand-off views). The views of runs T1 and T2 must not be used: their
timing models took the port budgets from the wrong reference register.
Every figure below names the run that made it.

==================  ============================  ==========================================
view                file                          content
==================  ============================  ==========================================
layout              ``pcu.gds``                   one top cell ``pcu``
abstract            ``pcu.lef``                   CLASS BLOCK, pins, obstructions
timing models       ``pcu_slow.lib``,             functional mode at SS and FF, late
                    ``pcu_fast.lib``              clock-to-output, without the driving cell
early models        ``pcu_slow_early.lib``,       the same with the early clock-to-output,
                    ``pcu_fast_early.lib``        read with ``read_liberty -min``
netlist             ``pcu.v``                     final netlist with scan chains
parasitics          ``pcu.spef``                  extracted final database
constraints         ``pcu_func_slow.sdc``, and    plain SDC of each mode and corner
                    the same for ``fast`` and
                    ``shift``
model constraints   ``timing_model_slow.sdc``,    the functional SDC without
                    ``timing_model_fast.sdc``     ``set_driving_cell``
==================  ============================  ==========================================

Outline and abutment
--------------------

The outline is a 5:1 rectangle of 338.85 x 67.77 um, fixed at RTL freeze. The
position port stands on the north edge and abuts the particle cache. The force
port stands on the south edge and abuts the integration unit. Clocks, resets,
the register port and the test pins enter at the west end, and the east edge
has no pins. The core lies about 1.1 um inside the die on every side, and no
shape of the block lies outside its outline, so the block needs no keep-out
beyond it.

Signals use M2 to M7, and sign-off's routing check finds no net above M7. M8
and M9 carry the supply mesh alone. The abstract obstructs every layer from M1
to M9 over the outline, so the chip routes nothing across the block:

- Chip signals pass around the block, never over it.
- The chip's micro-bumps, on the layer above M9, land on the block's M9
  straps. That is the only supply connection, since the straps stop short of
  the north and south edges and cannot be joined by abutment.
- The obstruction ends at x = 337.716 um, 1.134 um short of the east edge.
  The chip treats that strip as blocked too.

The abstract declares no SYMMETRY. The pin table and the bump model below
hold for the unrotated orientation.

Pins
----

All signal pins are 0.024 um wide and reach 0.084 um into the die. West pins
are on M4, north and south pins on M5. Because both neighbors abut, the
particle cache's position pins and the integration unit's force pins must
stand at the same x and on M5.

Every signal pin stands where the pin plan puts it (Oxalis-PCU floorplan,
clocking and power, section Pins), as a fixed pin, and a rebuild never moves
it. Each bus runs in index order at one pitch: ``pos_data[0]`` to
``pos_data[63]`` then ``pos_valid`` and ``pos_ready`` at 0.288 um from
x = 119.532 um, and ``force_data[0]`` to ``force_data[71]`` then
``force_valid`` and ``force_ready`` at 0.336 um from x = 158.748 um. The
particle cache and the integration unit mirror this plan, each pin at the
same x on M5. The table below is made from the LEF of run X1, the first
build with the pin plan. The database of record (run V1) was built before
the plan and keeps the pin placer's positions, which this note listed at
commit 15254b0.

.. code-block:: sh

   make views FLOW_WORK=$PWD/build/recovered
   python3 doc/pin_table.py --run X1 build/recovered/results/asap7/pcu/base/views/pcu.lef > doc/pins.rst

.. include:: pins.rst

Power
-----

The supply pins are the M9 straps of the block's grid. VDD and VSS alternate
3.2 um apart, each net at a 6.4 um pitch with 1.6 um straps, running north to
south over the core height (pin table above, ``flow/pdn.tcl``). Below them,
M8 straps of the same size, M7, M6 and M5 straps and the M1 and M2 rails
complete the grid (Oxalis-PCU floorplan, clocking and power, section Power
grid).

The static drop was analyzed with the chip's micro-bumps as ideal sources.
The bumps have a 40 um pitch in a checkerboard of VDD and VSS, and two rows
cross the block at y = 13 and 53 um, so each rail has a bump every 80 um
along a row, the rows offset by 40 um. Each 16 um pad covers two or three M9
straps of its net and feeds each at three points 6 um apart (y = 7, 13, 19
and 47, 53, 59 um). The 60 points of each rail are listed in
``signoff/pcu.common.toml`` (table ``power``). The bumps sit near these x
positions:

======  ==========  =========================================
rail    row (y)     bumps near x (um)
======  ==========  =========================================
VDD     13 um       9, 86, 169, 246, 329
VDD     53 um       47, 127, 207, 287
VSS     13 um       47, 127, 207, 287
VSS     53 um       6, 89, 166, 249, 326
======  ==========  =========================================

The drop figures hold for this alignment only. Unless the tile pitch is a
multiple of 80 um, the copies see the array at different offsets, and we have
not analyzed any other offset.

=============================  =========================================  =============
figure                         value                                      run
=============================  =========================================  =============
static IR drop, VDD            2.34% (16.4 mV of 0.70 V), beside a bank   sign-off V1R2
static IR drop, VSS            1.66% (11.6 mV), at a bank                 sign-off V1R2
power at the workload, TT      73.74 mW, of it 53.9 mW in the macros      sign-off V1R2
64 copies at the workload      4.72 W (64 x 73.74 mW)                     sign-off V1R2
leakage at SS, workload        1.39 mW in the standard cells              run V1
=============================  =========================================  =============

The limit of 3% per rail is the block's own, and the drops of the chip's grid
and the block's grid add. The block needs 78% of a 3% VDD budget and 55% of a
3% VSS budget. If the chip holds the whole path from its supply to the cells
to 3% per rail, everything above the bumps may drop 0.66% (4.6 mV) on VDD and
1.34% (9.4 mV) on VSS.

The drop and power figures are estimates. The macros draw only what their Liberty views and
the specification's figures state (2.0 mW per 256x64 buffer, 1.2 mW per
256x32 table, 2.5 mW per bank). The activity comes from the testbench's
sustained workload in a run without cell delays, so glitch power is left out.

Clocks
------

``clk_core`` and ``clk_reg`` enter on M4 near the north end of the west edge.

=============  ==========  ==========  ==========================================
clock          functional  shift       serves
=============  ==========  ==========  ==========================================
``clk_core``   888.9 ps    10 ns       everything but the register port
``clk_reg``    5 ns        10 ns       the register port, asynchronous to the core
=============  ==========  ==========  ==========================================

``clk_core`` feeds a trunk that runs from the pin to the center and splits
into eight slices, and the tree builder builds the tree below each slice's
taps (Oxalis-PCU floorplan, clocking and power, section Clocking). ``clk_reg``
has a small tree of its own. The two clocks need no phase relation, since the
register port crosses to the core through synchronizers. In functional mode
``clk_core`` must run at least twice as fast as ``clk_reg``.

Insertion delays are register clock arrivals after the pin, midway between
early and late. The sign-off and clock-report figures include the delay of
the BUFx2 that the constraints drive each input from (27.6 ps at SS and
11.0 ps at FF, run T2). The models' arcs do not. The FF spreads come from
``make clock-report CLOCK_CORNER=fast`` on run V1's recovered database.

.. list-table::
   :header-rows: 1
   :widths: 12 8 16 24 18 22

   * - clock
     - corner
     - mean
     - registers, earliest to latest (spread)
     - port registers, worst from the mean
     - model clock-tree arcs, rise, min to max
   * - ``clk_core``
     - SS
     - 521.7 ps, sign-off V1R2
     - 494.3 to 570.9 ps (76.6), run V1
     - 26.1 ps, sign-off V1R2
     - 455.2 to 586.2 ps, run V1
   * - ``clk_core``
     - TT
     - 400.0 ps, sign-off V1R2
     - not measured
     - 22.2 ps, sign-off V1R2
     - no TT model
   * - ``clk_core``
     - FF
     - 331.4 ps, sign-off V1R2
     - 310.5 to 366.9 ps (56.5), run V1
     - 19.6 ps, sign-off V1R2
     - 292.7 to 373.8 ps, run V1
   * - ``clk_reg``
     - SS
     - 108.7 ps, sign-off V1R2
     - 107.8 to 109.7 ps (1.9), run V1
     - 1.0 ps, sign-off V1R2
     - 80.3 to 85.6 ps, run V1
   * - ``clk_reg``
     - TT
     - 80.5 ps, sign-off V1R2
     - not measured
     - 1.0 ps, sign-off V1R2
     - no TT model
   * - ``clk_reg``
     - FF
     - 65.0 ps, sign-off V1R2
     - 64.0 to 66.1 ps (2.1), run V1
     - 1.1 ps, sign-off V1R2
     - 52.4 to 56.8 ps, run V1

The timing models carry these arcs:

- A minimum and a maximum clock-tree arc on each clock pin. They are scalars
  and do not follow the input transition.
- Setup and hold arcs from the clock to each data input, and a setup arc
  alone to each reset.
- A clock-to-output arc to every output, ``scan_out`` included.
- None on ``scan_in``, ``scan_en`` or ``test_mode``, since the functional SDC
  holds ``scan_en`` and ``test_mode`` at 0 and leaves ``scan_in`` unchecked.

Every arc includes the block's insertion delay, since the port budgets count
from the mean register arrival. The chip's tree meets the block as follows:

- Each copy's ``clk_core`` pin is balanced as a sink whose insertion delay is
  the model's clock-tree arc, so that the block's registers are clocked
  together with the port registers of the particle cache and the integration
  unit beside it. The port budgets assume exactly that. Any skew between them
  comes out of the 360 ps that the neighbor has.
- The block's insertion delay grows 1.6 times from FF to SS, like cell delay.
  A chip tree with long wires scales less, so the balance is checked at SS
  and FF alike.
- The budgets' minimum is 0 ps, so the block's hold margin at its inputs
  assumes that the neighbors launch no earlier than the block's mean register
  arrival. Hold at each boundary is checked with the fast model.
- The chip drives each clock pin with a transition no slower than a
  BUFx2_ASAP7_75t_R gives into it, because the clock-tree arcs are scalars.
- ``clk_reg`` is balanced only against the register port's host. Its budgets
  are 2.25 ns of 5 ns.
- In shift mode both clocks run at 100 MHz. No chain crosses from one clock
  to the other, so the clocks need no phase relation in shift mode either.

Resets and bring-up
-------------------

Each reset pin goes through a two-flop synchronizer in its own domain, on
assertion and on release, and no flop has an asynchronous clear. The clock of
a domain must therefore run while its reset is low. The block sees a reset
two to three cycles after the pin falls and leaves it two to three cycles
after the pin rises. The chip may drive the pins asynchronously. The
functional SDC bounds each pin to the first synchronizer stage within one
core period and gives it no hold relation. The resets act as follows
(Oxalis-PCU specification, section Resets):

=================  ==============================================================
reset alone        effect
=================  ==============================================================
``rst_core_n``     Every pass in flight is abandoned. CUTOFF, PASS_LENGTH and
                   TABLE_SHIFT return to their reset values, and the force table
                   keeps its contents. ``pos_ready`` and ``force_valid`` are low
                   during the reset. After release the banks are cleared in 128
                   ``clk_core`` cycles, with ``pos_ready`` low and STATUS[3] high.
                   A pending register request is served after the clear.
``rst_reg_n``      ``reg_ack`` is low during the reset. An access that the core
                   has not performed is abandoned, and one already performed
                   stands. After release the port takes a request only after four
                   ``clk_reg`` cycles and once the core's acknowledge is low. The
                   core, its passes and its registers are unaffected.
=================  ==============================================================

At power-up the host brings a copy up in this order:

#. Hold ``scan_en`` and ``test_mode`` at 0, start both clocks and hold both
   resets low. A core reset of one cycle is seen for one cycle (Oxalis-PCU
   verification, section Core reset). The testbench holds both pins low for
   40 core cycles.
#. Release both resets. The host may raise ``reg_req`` at once, and the
   request is served once the port's four cycles and the bank clear have
   passed.
#. Write CUTOFF, PASS_LENGTH and TABLE_SHIFT, with TABLE_SHIFT chosen so
   that ``CUTOFF * CUTOFF <= 2^(16 + TABLE_SHIFT)``.
#. Write all 256 entries of the force table (0x100 to 0x1FF). The table is
   undefined after power-up and is kept through both resets.
#. Once every write has been acknowledged, offer the first pass on the
   position port: H home records, then N neighbor records.

The order of the three registers and the table is free before the first
pass, since nothing streams yet. What matters is that every write is
acknowledged before the first record is offered. The access rules of the
register port (Oxalis-PCU interface, sections Register port and Meeting
points) are:

- One access is in flight at a time. The host raises ``reg_req`` for the next
  access only after ``reg_ack`` is low.
- Every access is acknowledged, unmapped addresses included.
- TABLE accesses wait until no pass streams and no pair is in a pipeline, and
  nothing is served during a core reset or the bank clear. The host puts no
  time limit shorter than one pass on an acknowledge.
- CUTOFF, PASS_LENGTH and TABLE_SHIFT are sampled with the first record of a
  pass. A write acknowledged before that record is offered applies to the
  pass, and one issued after it was accepted applies to the next pass.
- A table write that a pass must use is issued before that pass's first
  record, or after STATUS shows that the previous pass streams.
- After a core reset the host writes CUTOFF, PASS_LENGTH and TABLE_SHIFT
  again. After a register port reset it repeats a write that the reset cut.
  Every write is idempotent.

Test
----

``scan_en`` drives the clock gates' test enable and selects the scan path.
``test_mode`` selects the raw reset pins in place of the synchronized resets,
so that a tester controls the resets. Both are 0 in functional mode. The
chain inputs and outputs are buffered beside their west edge pins.

Chain 0 holds the ``clk_reg`` registers, and chains 1 to 23 the ``clk_core``
registers. All 8,667 flops are in chains (run V1, ``make scan-flush``):

=====  =====  =====  =====  =====  =====  =====  =====
chain  flops  chain  flops  chain  flops  chain  flops
=====  =====  =====  =====  =====  =====  =====  =====
0      87     6      370    12     373    18     365
1      373    7      371    13     373    19     375
2      370    8      379    14     379    20     364
3      381    9      363    15     373    21     380
4      364    10     385    16     367    22     373
5      376    11     371    17     385    23     370
=====  =====  =====  =====  =====  =====  =====  =====

The longest chains hold 385 flops. ``scan_out`` repeats ``scan_in`` after as
many shift cycles as the chain has flops, inverted when that count is odd,
since the scan flop has only an inverted output and the chains hold no
inverters.

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns. The tester drives the resets and holds them steady while it shifts.
Both sign-off modes hold ``scan_en`` and ``test_mode`` constant, so no path
from either is timed at sign-off. They are changed only while the clocks are
stopped.

Timing views
------------

==========  =======  ===========  ==========================================
corner      supply   temperature  use
==========  =======  ===========  ==========================================
SS          0.63 V   100 C        setup, ``pcu_slow.lib``
TT          0.70 V   25 C         power, clock slew and IR drop at sign-off
FF          0.77 V   0 C          hold, ``pcu_fast.lib``
==========  =======  ===========  ==========================================

One set of RC rules serves the slow and the fast corner. Both modes derate
cells and wires by 5% either way, and the macros by 10%.

=========  ========================  ================  ============================
mode       clocks                    held              uncertainty (setup / hold)
=========  ========================  ================  ============================
func       ``clk_core`` 888.9 ps,    ``scan_en`` 0,    27 ps and 150 ps / 8 ps
           ``clk_reg`` 5 ns          ``test_mode`` 0
shift      both 10 ns                ``scan_en`` 1,    150 ps / 8 ps
                                     ``test_mode`` 1
=========  ========================  ================  ============================

The port budgets count from the register nearest the mean clock arrival of the
port's clock. Sign-off picks that register while it reads ``constraints/``, in
one session for each mode and corner, so the pick can differ between SS and FF.
``make views`` reads each mode in the same way on the database it is given and
writes the register it finds into the views' SDC by name. The views therefore
hold one file for each mode and corner (``pcu_func_slow.sdc``,
``pcu_func_fast.sdc``, ``pcu_shift_slow.sdc`` and ``pcu_shift_fast.sdc``), and
each says in its first line which corner it serves. They contain standard SDC
commands with literal values only, with ``set_propagated_clock`` and
on-chip-variation analysis included, so a chip flow reads them without the
sign-off command. ``timing_model_slow.sdc`` and ``timing_model_fast.sdc`` are
the functional files without ``set_driving_cell``.

We note two points for a chip flow that times the block with OpenSTA:

- Every port delay names its reference pin, for example
  ``-reference_pin [get_pins {...$_DFF_P_/CLK}]``. The name must be kept in
  braces, because it contains ``$`` and brackets.
- The kit's Liberty view of the clock gate (ICGx*) gives its falling arc the
  condition ``(ENA) + (!ENA * SE)``. With ``scan_en`` at 1 that condition always
  holds, and OpenSTA then disables the gate's default arc, so no rising edge
  reaches a gated register in shift mode. Sign-off and ``make views`` read a
  copy of the view without the condition, and a chip flow must do the same to
  time shift mode.

``make views-check`` times the views' netlist and SPEF at SS and FF with these
files and the kit's Liberty views, in a session without the sign-off command's
SDC library. It compares the result with sign-off's own endpoint report of the
same database (``timing/<mode>/<corner>/sta.tsv`` in the folder that
``SIGNOFF_DIR`` names, by default ``build/signoff/pcu_recovered``):

- Every endpoint that is an output port is compared, for setup and hold.
- Every endpoint whose worst path in that report starts at a data input
  (``pos_data``, ``pos_valid``, ``force_ready``, the register port's inputs,
  and ``scan_in`` in shift mode) is timed in the views too, and its worst path
  there must start at the same input.
- The worst slacks must agree within 0.5 ps.
- In func mode each port group needs at least one endpoint compared, and in
  shift mode ``scan_in`` and ``scan_out`` do.
- The reference registers in the views' SDC must be those in sign-off's
  ``effective.sdc``.

The check fails on any of these, and on a missing file or a report line it
cannot read. Sign-off reports only the worst path of each endpoint, so an input
is compared only where it starts the worst path to some endpoint.

On run X1's closed database the check passed against sign-off X1C: 445
endpoints in ``func`` and 536 in ``shift`` at each corner, the largest
difference 0.000 ps (Oxalis-PCU run record r15).


.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - ports
     - mode
     - budget outside the block (max / min)
   * - ``pos_valid``, ``pos_data``, ``force_ready``
     - func
     - 360 ps / 0 in, ``clk_core``
   * - ``pos_ready``, ``force_valid``, ``force_data``
     - func
     - 360 ps / 0 out, ``clk_core``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - func
     - 2.25 ns / 0 in, ``clk_reg``
   * - ``reg_ack``, ``reg_rdata``
     - func
     - 2.25 ns / 0 out, ``clk_reg``
   * - ``rst_core_n``, ``rst_reg_n``
     - func
     - at most 888.9 ps to the first synchronizer stage, no hold
   * - ``scan_in``, ``scan_out``
     - func
     - not checked
   * - every port but the clocks, ``scan_en`` and ``test_mode``
     - shift
     - 4 ns / 0 in and out, on ``clk_reg`` for the register port, ``rst_reg_n``, ``scan_in[0]`` and ``scan_out[0]``, on ``clk_core`` for the rest

Every input is driven from a BUFx2_ASAP7_75t_R and every output drives 5 fF,
in both modes. The models leave the driving cell out, because
``write_timing_model`` counts the clock port's driving cell into every arc
and ``set_drive 0`` does not remove it (run record r12, hand-off timing
models without the driving cell). At the top, the chip's own drivers and
wires replace both assumptions.

=========================================  ===========================================  =============
figure                                     value                                        run
=========================================  ===========================================  =============
func setup at SS, worst                    +16.9 ps                                     sign-off V1R2
func hold at SS / TT / FF                  +18.9 / +9.1 / +3.0 ps                       sign-off V1R2
shift setup at SS, hold at FF              +369.8 ps, +3.0 ps                           sign-off V1R2
latest clock-to-output at 5 fF, SS / FF    973.2 / 610.8 ps (``force_valid``)           run V1
earliest clock-to-output at 5 fF, SS / FF  252.5 / 141.5 ps (``scan_out[0]``)           run V1
``force_valid`` at 1.44 fF, SS / FF        956.6 / 590.1 ps                             run V1
``pos_ready`` at 1.44 fF, SS / FF          859.5 / 504.1 ps                             run V1
=========================================  ===========================================  =============

The macros have typical timing views only, so every path into or out of a
macro is an estimate, derated by 10% either way at SS and FF. Among them are
the paths of the force tables, whose clock pins arrive late (see below).
Every port is registered beside its pins, so no data arc of the models passes
through a macro. The power and IR drop figures rest on the macros' views as
well.

Top-level check
---------------

We time one copy of the block at a small top level with both kinds of views,
so that the chip team knows how far the timing models can be trusted at each
boundary (``make top-check VIEWS_DIR=...``, ``tests/top``).

- The top ``pcu_top`` holds the block between three stand-ins made of ASAP7
  cells. A particle cache launches ``pos_valid`` and ``pos_data`` from
  DFFHQNx1 registers and captures ``pos_ready``. An integration unit captures
  ``force_valid`` and ``force_data`` and launches ``force_ready``. A host on
  ``clk_reg`` launches the register requests and captures ``reg_ack`` and
  ``reg_rdata``. Each stand-in drives the block through a BUFx2 and receives
  through a BUFx2, and a BUFx2 drives each clock pin of the block.
- Every net between the block and the top is 26 um of M5 (0.5 kOhm, 4.5 fF).
- The stand-in registers take the clock at the block's mean register arrival,
  which the netlist session measures at each corner, derated 5% either way
  like the reference register of the block's own constraints. This is the
  balance that the section Clocks asks of the chip.
- ``tests/top/top.sdc`` carries the block's uncertainties and derates and
  holds ``scan_en`` and ``test_mode`` at 0. The resets and the scan ports are
  not timed.
- Each corner is timed twice, in a session of its own each time: with
  ``pcu_slow.lib`` or ``pcu_fast.lib``, and with ``pcu.v``, the corner's cell
  libraries of all three flavours, the macros' typical views and ``pcu.spef``
  read with ``read_spef -path u_pcu -keep_capacitive_coupling``. The model
  session reads ``pcu_<corner>_early.lib`` with ``read_liberty -min`` where
  the views hold one.

The check fails when a boundary path misses, when the model and the netlist
differ by more than 5 ps on a boundary, or when a stand-in takes more than
its share of the budget (360 ps on the position and force ports, 2.25 ns on
the register port). Both views meet the same top, so any difference is the
model's error. The 5 ps tolerance is about a third of the block's setup
margin at sign-off V1C, and the interpolation in the model's tables stays
below 1 ps.

Timing models
~~~~~~~~~~~~~

``write_timing_model`` writes a first model, and ``flow/views.tcl`` then
times every arc again on the block in the same session and writes the
models from those figures:

- Each setup and hold arc of a data input is timed with the constraints'
  derates, since the top cannot derate the paths inside the block. It is a
  table over the clock pin's and the data pin's transition (5, 20, 40, 80 and
  160 ps).
- Each clock-to-output arc is a table over the clock pin's transition and
  the load. It stays underated, because the top derates it as a cell delay.
  The late value goes into ``pcu_<corner>.lib`` and the early value into
  ``pcu_<corner>_early.lib``, which must be read with
  ``read_liberty -min``. A tool that reads the late model alone times hold
  at the neighbors with the late clock-to-output.
- Each output's transition is the port's own at the block's load, not the
  driver's.
- Under the first model's own conditions (no derate, ideal transitions) the
  session must give back every arc of the first model within 0.05 ps, or
  ``make views`` stops. On run X1's closed database that held for 452 check
  arcs and 262 clock-to-output arcs.

The clock-to-output arcs therefore assume that the chip derates cell delays
by 5%, as the block's constraints do. The clock-tree arcs stay as the first
model writes them (scalar, underated, at ideal transitions). OpenSTA does
not use them in path timing. The reset inputs keep the first model's arcs,
now derated, which do not express the 888.9 ps budget to the first
synchronizer stage, so the top leaves the resets untimed.

Boundary slacks
~~~~~~~~~~~~~~~

The table is made by ``make top-check`` on views that ``make views`` wrote
at commit 52368c4 from run X1's closed database. Slack is in ps, and the
difference is the model's slack less the netlist's. Every boundary is met in
both views and every difference is within 3.4 ps, so the check passes. The
first models, which ``write_timing_model`` wrote alone, differed by up to
48.3 ps (Oxalis-PCU run record r15).

==============  =====  ======  ======  ========  ==========  ===============
boundary        check  corner  model   netlist   difference  first models
==============  =====  ======  ======  ========  ==========  ===============
position in     setup  SS       333.7     331.1        +2.6            +36.4
position in     hold   SS       220.9     219.2        +1.7            +37.0
pos ready       setup  SS       347.5     345.9        +1.6            +17.9
pos ready       hold   SS       267.4     265.9        +1.5            +48.3
force out       setup  SS       255.8     253.2        +2.6            +19.1
force out       hold   SS       112.1     112.8        -0.7             +8.7
force ready     setup  SS       260.7     258.0        +2.7            +28.7
force ready     hold   SS       205.1     204.3        +0.8            +37.5
register in     setup  SS      4487.7    4485.6        +2.1            +20.3
register in     hold   SS       164.8     163.9        +0.9            +14.9
register out    setup  SS      4466.1    4464.6        +1.5             -2.2
register out    hold   SS       159.3     156.8        +2.5             -4.0
position in     setup  FF       603.6     602.4        +1.2            +22.4
position in     hold   FF        93.9      93.3        +0.6            +23.1
pos ready       setup  FF       589.6     588.4        +1.2             +7.5
pos ready       hold   FF       132.3     132.2        +0.1            +20.0
force out       setup  FF       518.2     515.7        +2.5             +9.0
force out       hold   FF        42.6      46.0        -3.4             +3.4
force ready     setup  FF       542.0     541.0        +1.0            +21.5
force ready     hold   FF        98.0      97.7        +0.3            +23.6
register in     setup  FF      4669.1    4668.4        +0.7             +9.6
register in     hold   FF        72.8      72.4        +0.4             +5.4
register out    setup  FF      4669.2    4667.7        +1.5             +7.0
register out    hold   FF        74.7      73.6        +1.1             +0.1
==============  =====  ======  ======  ========  ==========  ===============

On the views of run Y1's recovered database, written at the same commit,
the check also passed, every difference between -3.4 and +2.8 ps
(Oxalis-PCU run record r16).

On a copy of the views with the ``force_ready`` setup arc of
``pcu_slow.lib`` lowered by 20 ps the check fails (``force_ready`` setup at
SS, +22.7 ps).

Differences and their causes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We traced one path each way through every boundary in both views, and
mended one cause at a time:

- ``write_timing_model`` sets the derates aside. On the position port's
  setup at SS its arc was -182.6 ps, where the block's own paths give
  -147.9 ps: 306.9 ps of late data, 474.9 ps of early capture clock and a
  20.1 ps setup time. The derates make up 39.6 ps of the difference. The
  derated arcs took 21 to 38 ps off the inputs' differences.
- Each output had the late clock-to-output alone. ``pos_ready``'s arc at SS
  held the 877 ps path from ``u_loader/ready``, where its early path, from
  the core reset synchronizer, takes about 784 ps. The early models took 5
  to 62 ps off the hold differences at the outputs.
- The first model was timed with ideal transitions. At the top the clock pin
  sees 58 ps at SS, which makes the block's clock about 16 ps later. This
  partly cancelled the two causes above.
- The output arcs carried the driver's transition. On long port nets such as
  ``force_data[50]`` the receiver sees a slower one.
- The top's netlist session itself dropped the coupling capacitors that the
  SPEF lists from the other net's node (3.2 of the 5.6 fF on
  ``reg_rdata[14]``) when the SPEF was read under ``-path``. It now reads
  them with ``-keep_capacitive_coupling``, which moved ``register out`` at
  SS by 22.4 ps and showed a model error that the loss had hidden.
- The clock-tree arcs are no cause. Raised by 100 ps in a copy of the model,
  they left every slack as it was.

Two differences remain above 2.5 ps. At SS the model's clock pin arrives
about 1.7 ps late, because Liberty holds one lumped pin capacitance
(2.57 fF) for the block's clock net. At FF on ``force out`` hold the model's
pin transition is 59.9 ps where the receiver on the resistive
``force_data[50]`` net sees 76.9 ps, which costs 3.4 ps on the pessimistic
side.

Limits
~~~~~~

- The stand-ins' wires are estimates, not routes of the chip.
- The stand-in latency is the measured mean, not an arc of the model. The
  model's clock-tree arcs give the earliest and the latest register, and a
  tree builder that balances to the maximum arc clocks the neighbors late.
- The resets, the scan ports and shift mode are not timed at the top.

Open items and limits
---------------------

- The early models must be read for hold at the neighbors. ``make
  views-check`` reads the plain SDC with the netlist and does not read the
  models, so only ``make top-check`` reads the early models back.
- Only OpenSTA has read the models. Their clock-to-output arcs hold for a
  chip that derates cell delays by 5%.
- The models cover the functional mode alone and have no scan-enable arcs.
  Shift mode at the top needs the netlist and SPEF with the shift SDC. No
  capture mode is constrained.
- The drop figures hold for one alignment of the bump array, and the array
  has not been checked against the chip's bump map.
- The force tables' SRAM clock pins arrive 81.1 and 55.9 ps after the mean
  of all registers at SS, and 46.8 and 21.2 ps at FF (run V1).
- The kit has no antenna rules, and the abstract carries no antenna data.
  DRC ran on 48 of the die's 238 windows, and LVS took the macros as black
  boxes by their LEF pins (sign-off V1R2). No DRC has been run across an
  abutted edge.
