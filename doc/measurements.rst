Oxalis-PCU measurements
=======================

Sign-off measures timing, layout and power. We measure the rest of the
targets with four scripts of our own and read the hand-off views back with a
fifth, each run by a make target on a database of the flow. Every script
prints its figures and ends with one line that starts with the measurement's
name and PASS or FAIL. It exits with a non-zero status on a failure, and
also when it cannot run, for example when the database is missing.

================  ===========================================  ==================
target            script                                       database variable
================  ===========================================  ==================
``scan-flush``    ``tests/scan/flush.sh``                      ``SCAN_ODB``
``vt-mix``        ``tests/measure/vt_mix.tcl``                 ``VT_ODB``
``clock-report``  ``tests/measure/clock_report.tcl``           ``CLOCK_ODB``
``utilization``   ``tests/measure/utilization.tcl``            ``UTILIZATION_ODB``
================  ===========================================  ==================

Each database variable defaults to ``6_final.odb`` in the flow's results folder,
and ``VIEWS_DIR`` to the ``views`` folder beside it. An
earlier stage is measured by naming its database, for example
``make scan-flush SCAN_ODB=build/flow/results/asap7/pcu/base/3_place.odb``.
``MEASURE_THREADS`` sets the threads of every run (3 unless given).

Scan flush
----------

The chains are traced in the database from each ``scan_in`` port through the
scan data pins to the matching ``scan_out`` port. The trace passes through
the buffers, delay cells and inverters that repair inserts, and counts the
inverters. It fails when a chain branches, loops, ends open or holds more
than 600 flops, and when a scan flop lies in no chain.

The netlist written from the same database is then simulated with
Verilator. The cell models are read from the slow corner's Liberty views of
all three threshold flavours, and ``tests/scan/icg_models.v`` adds the clock
gate, which Liberty leaves without a function. The macros use their
simulation models from ``rtl/macro_models``. The bench holds ``test_mode``
and ``scan_en`` at 1, runs both clocks at 10 ns and shifts 1,200 cycles of a
random pattern into every chain at once.

For each chain the bench finds the delay and polarity at which
``scan_out`` repeats ``scan_in`` over at least 64 cycles. The delay is the
number of flops in the chain. Every ``SDFHx*`` stage inverts, since the cell
has only QN, so a chain with an odd count of flops and inverters is expected
to invert. A chain passes when it flushes, when its delay and polarity
equal the database's, and when it holds at most 600 flops.
``SCAN_NETLIST`` replaces the written netlist in the simulation, while the
chains are still read from ``SCAN_ODB``.

Vt mix
------

Standard cells are counted by the suffix of their name (``_R``, ``_L``,
``_SL``). Taps, fill and decap cells and the macros are left out. The
script prints count and area for each flavour and fails unless at least
32% of the cells are RVT and at most 28% SLVT. The target applies to the
leakage-recovered database. Earlier stages are reported against it too.

Clock report
------------

The report reads the database with the Liberty views of one corner
(``CLOCK_CORNER``, slow unless given) and the flow's constraints
(``CLOCK_SDC``, ``flow/flow.sdc``) with clocks propagated. Parasitics come
from ``CLOCK_SPEF``, the final database's SPEF unless given; with
``CLOCK_SPEF=`` empty they are estimated from placement, for an earlier
stage. The
latency of a register is taken at its clock pin for the rising edge,
midway between the early and late arrival, so that the 5% derates widen
neither end.

For each clock the script prints the number of registers and the minimum,
mean and maximum latency and the skew, over all registers and for each
unit (the first level of the instance path, such as ``u_pipe_a`` or one
lane). It lists the latency of every SRAM clock pin and its distance from
the mean of its clock. Port registers are those that capture from a data
input or launch to a data output of the position, force or register port.
Each must lie within 5% of the period or 30 ps of its clock's mean, as
the sign-off timing check asks for ASAP7, and the report fails otherwise.
Sign-off remains the judge of that rule. This report shows where a
miss comes from.

Utilization
-----------

The script prints the die and core outlines, the area of the standard cells
without taps and fill, of the taps and of the macros, the utilization as
cells, taps and macros over the core, and the die's aspect ratio. It fails
unless the die is 5:1 (within 1%) and the cells fit the core, and on a
database that has no floorplan yet. The floorplan starts at 54%.

Hand-off views
--------------

``make views`` writes each corner's timing model in an OpenROAD session that
has loaded only that corner. The model is written from a copy of the
functional SDC without ``set_driving_cell``. ``write_timing_model`` counts
the clock port's driving cell into every arc, and ``set_drive 0`` does not
remove a driving cell in OpenSTA, as a two-register test design showed (the
clock-to-output arc grew by the buffer's delay either way).

The check reads every view back in sessions of its own:

- Each timing model with the LEF abstract, under a wrapper netlist that
  instantiates the block once and wires each port to a top-level port of the
  same name. Every port of the hand-off netlist must be a signal pin of the
  abstract and a port of the model, and no abstract pin may be missing from
  the netlist. Both clocks are propagated through the model's clock arcs,
  the outputs carry the constraints' 5 fF, and the latest and earliest
  clock-to-output arrivals are printed.
- Both corners' figures are compared. The fast model's latest and earliest
  clock-to-output must each be below 85% of the slow model's. A fast model
  written with the slow corner loaded as well takes the slow clock-to-output,
  which would hide hold misses at the top.
- The netlist, linked against the slow corner's cells and the macros, with
  the SPEF read onto it. Every driver must be annotated. Both modes' SDC
  must read without error and define ``clk_core`` and ``clk_reg``.
- The GDS, read with KLayout's Python module. Its only top cell must be
  ``pcu``, and its bounding box must equal the abstract's size.

Failure on bad inputs
---------------------

Each measurement was run once on an input that it must reject.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - target
     - bad input
     - result
   * - ``scan-flush``
     - A netlist from ``tests/scan/damage.tcl`` with the scan data pins of
       flop 100 of chains 5 and 6 exchanged (``SCAN_DAMAGE=cross``), given
       as ``SCAN_NETLIST``
     - chains 5 and 6 reported as not reproducing their ``scan_in``,
       ``SCAN FLUSH FAIL``
   * - ``vt-mix``
     - A copy of the placed database from ``tests/measure/damage.tcl`` with
       every RVT cell swapped to SLVT (``MEASURE_DAMAGE=slvt``)
     - RVT 0.0% and SLVT 80.3%, ``VT MIX FAIL``
   * - ``clock-report``
     - A copy of a database with a clock tree, from
       ``tests/measure/damage.tcl`` with the clock pin of the ``pos_ready``
       register behind four delay cells (``MEASURE_DAMAGE=clock``)
     - that register outside the window, ``CLOCK REPORT FAIL``
   * - ``utilization``
     - The synthesized database ``1_synth.odb``, which has no floorplan
     - ``UTILIZATION FAIL``
   * - ``views-check``
     - A copy of run T2's views with the fast timing model replaced by the
       slow one
     - clock-to-output not below 85% of the slow model's,
       ``VIEWS CHECK FAIL``

The damaged inputs are written to ``build/scan`` and ``build/measure``:

.. code-block:: sh

   SCAN_ODB=build/flow/results/asap7/pcu/base/3_place.odb SCAN_DAMAGE=cross \
   SCAN_DAMAGED=build/scan/crossed.v openroad -exit -no_init -no_splash tests/scan/damage.tcl
   make scan-flush SCAN_ODB=build/flow/results/asap7/pcu/base/3_place.odb SCAN_NETLIST=build/scan/crossed.v

   MEASURE_ODB=build/flow/results/asap7/pcu/base/3_place.odb MEASURE_DAMAGE=slvt \
   MEASURE_DAMAGED=build/measure/all_slvt.odb openroad -exit -no_init -no_splash tests/measure/damage.tcl
   make vt-mix VT_ODB=build/measure/all_slvt.odb
