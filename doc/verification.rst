Oxalis-PCU verification
=======================

The testbench ``pcu_tb`` checks the whole ``pcu`` block at its pins against
the reference model. It plays case files that the case generator derives
from the model, so the bench itself holds no arithmetic. Every force record is compared bit for bit,
every register read against its expected value, and the handshakes and
resets of all three ports are checked by assertions in the bench.

Each run selects one case file and a stall pattern. Sign-off builds the
bench once with Verilator and runs it for each entry of the plusargs list,
with ``+period_ns`` of ``clk_core`` appended. A run passes when its last line
is ``BENCH PASS``.

Bench
-----

The design stands once, as ``dut``, with its parameters as built. The bench
drives ``scan_en``, ``test_mode`` and ``scan_in`` at 0.

=============  ===========================================================
item           setting
=============  ===========================================================
``clk_core``   period from ``+period_ns`` (0.8889 ns unless given)
``clk_reg``    5 ns, first rising edge at 1.37 ns, so its edges drift
               through every phase of ``clk_core``
resets         both pins low for 40 core cycles with both clocks running,
               then released at a falling edge of their own clock
inputs         driven at the falling edge of their own clock
outputs        judged at the rising edge, as the design samples them
=============  ===========================================================

The bench has four parts:

- The player reads the case file and works through its ops in order. It
  drives the position port, queues register accesses, collects the
  expected force records and drives the resets.
- The force monitor takes every record that completes on the force port
  and compares it with the expected record of the same position.
- The register agent runs the queued accesses one at a time with the
  four-phase handshake. It holds the request and its fields until
  ``reg_ack`` rises, then lowers ``reg_req`` and waits for ``reg_ack`` to
  fall before the next access starts.
- The protocol monitors check the port rules on every edge of their clock.

Stalls
~~~~~~

``+stall=P`` inserts an idle cycle before each position record with
probability P percent, and lowers ``force_ready`` in any cycle with the same
probability. ``+seed=S`` seeds three independent random streams (position
port, force port and register data), so a failing run can be repeated
exactly. The force records must not depend on the stall pattern, because
the specification makes every sum independent of the order of additions.

Case files
----------

A case file is ``tests/cases/NAME.hex``, selected by ``+case=NAME``. It holds
one 80-bit word per line in hexadecimal, read by ``$readmemh``, with ``//``
comments allowed. The op code is in bits 79:72. The files are written by
``model/gen_cases.py`` from the reference model and committed with it.

====  ==========  ================================  ==================================================
op    name        fields                            bench action
====  ==========  ================================  ==================================================
00    END         none                              waits for every expected record and register
                                                    access, watches 400 more cycles, then reports
01    WRITE       [43:32] address, [31:0] data      one register write
02    READ        [43:32] address, [31:0] data      one register read, compared with the data field
03    RECORD      [63:0] position record            sent on the position port
04    EXPECT      [71:0] force record               appended to the expected force records
05    DRAIN       none                              waits until every expected record so far has
                                                    been received
06    TESTS       [31:0] pair tests, [63:32]        counted for the figures
                  survivors, of the next pass
07    CORE_RESET  [31:0] wait, [47:32] hold         reset of the core alone (below)
08    REG_RESET   [31:0] wait, [47:32] hold         reset of the register port alone (below)
09    IDLE        [31:0] cycles                     the player idles for that many core cycles
0A    BUDGET      [31:0] cycles                     cycle budget of the ops up to the next DRAIN
                                                    (below)
====  ==========  ================================  ==================================================

A WRITE or READ holds the player until the access completes. With bit 71
set it runs in parallel with the ops that follow, and the next register op
waits for it. Force records may arrive before the player reaches their
EXPECT ops; they are held and compared as soon as the expectation is known.

Core reset
~~~~~~~~~~

The player waits the given number of core cycles, holds ``force_ready``
low in the last three of them so that a force record is pending, and
lowers ``rst_core_n`` at a falling edge. While the pin is low the bench
offers position records and holds ``force_ready`` high, so any transfer
that the design allows would complete. Records completed in the first two
edges after the pin falls are accepted, since the reset synchronizer needs
them. After the hold, the records received so far must match the expected
order as a prefix, and every expected record not yet received is dropped.
The pin then rises and the next op starts in the same cycle. A hold of one
cycle is a valid pulse, which the core sees for one cycle. The pin then
rises after the first edge, and the bench goes on offering records and
taking force records through the second edge before it drops the rest.

Cycle budget
~~~~~~~~~~~~

A BUDGET op opens a window at the first position record accepted after it.
The next DRAIN closes it once every expected record has arrived, and the
run fails when the window, up to the last force record received, is longer
than the budget. Stalls on either port stretch a pass, so a run with
``+stall`` prints the count and does not check it.

The ``edges`` case ends with the pairing pass under a budget. It has six
groups, whose six home records stand one coarse cell (256 units) apart in
x, and each of its 256 neighbors survives in exactly three lanes of every
group, lanes 0 to 2 and 3 to 5 in turn. Neighbors that follow each other have consecutive indices,
so they lie in different banks. By the issue rule of the specification
(section Throughput), every cycle then issues two pairs, the single
leftover of each neighbor beside the first pair of the next, except the
cycles of retire slots. The budget adds up these terms:

==================================================  ======
term                                                cycles
==================================================  ======
load, one record a cycle (H = 36, N = 256)          292
issue, two pairs a cycle (4,608 pairs)              2,304
retire slots, three a group                         18
drain, one record a cycle (68 touched particles)    68
pipeline depth, bank row scan and group changes     256
total                                               2,938
==================================================  ======

A compactor that sends each single leftover alone issues 1.5 pairs a cycle
on this pass and needs 768 cycles more.

Register port reset
~~~~~~~~~~~~~~~~~~~

The agent waits the given number of ``clk_reg`` cycles and lowers
``rst_reg_n``. The access in progress, and any queued before the reset op,
are abandoned without a check. A WRITE or READ that directly follows the
reset op is queued at once, so its request rises at the same edge as
``rst_reg_n``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - check
     - rule (specification section)
   * - Every force record equals its EXPECT op, in order and bit for bit.
     - Arithmetic, Touched particles, Pass framing, Overlap of passes
   * - No force record arrives beyond the expected ones, checked at each core
       reset and at the end.
     - Touched particles
   * - Every READ returns its data field.
     - Registers, Force table access
   * - ``reg_rdata`` is stable while ``reg_ack`` is high, and ``reg_ack`` is
       never high without a request.
     - Register port
   * - Once ``force_valid`` is high with ``force_ready`` low, ``force_valid``
       stays high and ``force_data`` stable until the transfer.
     - Ports
   * - ``pos_ready`` and ``force_valid`` are low from the third ``clk_core``
       edge after ``rst_core_n`` falls until it rises.
     - Resets, ``rst_core_n`` alone
   * - ``pos_ready`` is low for 128 edges after every release of
       ``rst_core_n``, from the third edge after the pin fell.
     - Resets, ``rst_core_n`` alone
   * - A register access requested after a core reset has acted is
       acknowledged no earlier than 128 core cycles after the release.
     - Resets, ``rst_core_n`` alone
   * - ``reg_ack`` is low from the third ``clk_reg`` edge after ``rst_reg_n``
       falls until it rises.
     - Resets, ``rst_reg_n`` alone
   * - No unknown value on ``pos_ready``, ``force_valid`` and ``reg_ack``
       after reset, nor on ``force_data`` while it is valid.
     - Resets, Ports
   * - The unstalled ``workload`` run reaches at least 0.75 pair tests per
       lane a cycle, 4.5 at six lanes.
     - Throughput
   * - An unstalled pass that follows a BUDGET op ends within its budget.
     - Throughput, the issue rule
   * - Some transfer, register access or reset step happens within every
       50,000 core cycles.
     - watchdog

A failing check prints ``BENCH FAIL`` with the op index of the case file
that was being played, and, for a force record, the index of its EXPECT op
with both records decoded. The run stops after ten failures.

Runs
----

The case files are built by the generator from the model, each from its own
fixed seed. The bench seed chooses only the stall pattern, the records that
the bench offers during a core reset and the unused write data of reads.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - plusargs
     - what the run covers
   * - ``+case=workload``
     - The sustained workload: the whole force table, then two back-to-back
       passes with H = N = 256 and 25% to 26% coarse survivors. It gives the
       figures and the activity for power, and fails below the throughput
       target.
   * - ``+case=workload +stall=30 +seed=2``
     - The same passes with idle cycles on the position port and the force
       port held back 30% of the time. The records must be those of the
       unstalled run.
   * - ``+case=registers +seed=3``
     - Reset values, unused bits, the read-only STATUS, unmapped addresses and
       table entries. Settings written while a pass loads and while it
       streams, STATUS while a pass loads and streams, TABLE reads held while
       passes stream, and a TABLE write held through one pass and seen by the
       next alone.
   * - ``+case=registers +stall=15 +seed=10``
     - The same under stalls, so that the held accesses meet the passes at
       other cycles.
   * - ``+case=edges +stall=20 +seed=4``
     - H or N of 1, H not a multiple of ``LANES`` with dense survivors at the
       group ends, indices 0 and 511, every neighbor in one bank, type 0
       records, equal indices, repeated home indices, the largest separation
       across the box edge, table address wrap, H = 256 with N = 3, a long
       pass followed at once by a short one, symmetric saturation, and the
       pairing pass under a cycle budget.
   * - ``+case=edges +seed=7``
     - The same with no stall, so that passes and groups follow each other
       as closely as the design allows. This run checks the budget of the
       pairing pass.
   * - ``+case=reset_core +seed=5``
     - ``rst_core_n`` alone while a pass streams, while a pass loads and while
       force records drain. Every register that a reset changes is read in
       the first cycle after the release, and each cut pass is sent again and
       compared. Then 37 resets cut a pass of two groups with dense
       survivors, 4 to 292 cycles after its last record in steps of 8, held
       for 1, 2 or 5 cycles in turn. Every neighbor survives in all six
       lanes, so the cuts fall every 8 cycles through the stream of both
       groups and their retires, while the lane sums of one group or the
       other are non-zero. The same pass is sent again after every reset and
       compared, so a sum that a reset leaves behind changes a record.
   * - ``+case=reset_core +stall=25 +seed=8``
     - The same with backpressure, so that force records are held at the
       port when the reset falls.
   * - ``+case=reset_reg +seed=6``
     - ``rst_reg_n`` alone right after a completed read, while a TABLE read
       waits for a streaming pass, and while position and force records
       flow. A WRITE or READ is issued in the first ``clk_reg`` cycle after
       each release.
   * - ``+case=reset_reg +stall=25 +seed=9``
     - The same with stalls on both stream ports.

The ten runs take about four seconds together on the RTL.

Review findings
---------------

The design review keeps each finding with its failing case. The table below
names the runs and bench checks that cover it.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - id
     - covered by
   * - R1
     - The ``edges`` runs (H = 13 with dense survivors at every group end,
       repeated home indices, every neighbor in one bank, H = 256 with
       N = 3, a long pass then a short one) and both ``workload`` runs, each
       compared bit for bit. A fault in the group bit changes force records.
   * - R2
     - The ``reset_core`` runs read CUTOFF, PASS_LENGTH, TABLE_SHIFT, a table
       entry and STATUS in the first cycle after the release, so a replayed
       write shows as a wrong value. The ``reset_reg`` runs abandon a waiting
       TABLE read, then write and read back in the first cycle after the
       release.
   * - R3
     - The ``reset_core`` runs send a pass cut by a reset again and compare
       it, once after a reset in mid-stream and once after a reset during a
       drain. At every release, the initial one included, the bench checks
       that ``pos_ready`` stays low through the bank clear and that no
       register access is acknowledged before the clear ends.
   * - R4
     - Every core reset falls with a position record offered and with
       ``force_ready`` held low just before, so that a draining record is
       pending. From the third edge on the bench rejects ``pos_ready`` or
       ``force_valid`` high, and at every register port reset it rejects
       ``reg_ack`` high likewise.
   * - R5
     - The unstalled ``workload`` run prints the figures that the sign-off
       goals hold.
   * - R6
     - The ``edges`` runs, saturation pass. The largest table value meets
       negative and positive displacements, so home and neighbor get plus
       and minus 1,048,575.
   * - R7
     - Not a bench item. Placed timing at SS covers it.
   * - R8
     - Not a bench item. The floorplan and pin check and the clock tree
       report cover it.
   * - M1
     - The ``edges`` runs, H = 256 with N = 3 and N = 1, where a group
       streams in fewer cycles than its pairs need.
   * - M2
     - The ``registers`` runs, TABLE reads while passes 1 and 2 stream and a
       TABLE write held through pass 4. Pass 5 must see the new entry, and
       pass 4 the old one.
   * - M3
     - The ``reset_reg`` runs, reset while a TABLE read is held and reset
       right after a completed read, each followed by an access in the first
       cycle after the release. The bench rejects ``reg_ack`` high without a
       request and compares every read.
   * - M4
     - The ``registers`` runs, CUTOFF written while pass 1 loads and
       PASS_LENGTH and TABLE_SHIFT while it streams, then pass 2 with
       H = 64 and N = 32. The ``reset_reg`` runs, CUTOFF written during
       pass 2.
   * - M5
     - The ``edges`` runs, a pass with H = N = 256 followed at once by one
       with H = N = 8, and both ``workload`` runs.

Figures
-------

The unstalled run of the ``workload`` case prints the figures. It counts
core cycles from the first position record accepted to the last force
record received, both inclusive.

===============================  ==============================================
line                             meaning
===============================  ==============================================
``FIGURE pair_tests_per_cycle``  pair tests of the TESTS ops over those cycles
``FIGURE lanes``                 ``LANES``, 6
``FIGURE survivor_pct``          coarse survivors over pair tests, in percent
``FIGURE cycles``                the cycles counted
===============================  ==============================================

The run fails when ``pair_tests_per_cycle`` is below 0.75 times
``LANES``, or when it has no window to count. The specification defines
this target, so a change that only slows the issue of pairs is an error
once it costs that much. The RTL gives 5.47 over 23,946 cycles. Other runs
print the same rate as a note only, because stalls and resets are not part
of the sustained workload.

Four-state reset check
----------------------

Verilator has two states, so the bench cannot see an unknown value that a
missing reset leaves behind. ``make xcheck`` runs ``tests/xcheck/run.sh``,
which builds the RTL, the own macro models and a four-state model of the
kit's clock gate cell (``tests/xcheck/icg_model.v``) with Icarus Verilog
and simulates the bench ``tests/xcheck/pcu_xcheck_tb.v``. Only the pins are
driven from time 0, so every flop, latch and macro row starts unknown.

The bench holds both reset pins low for 40 core cycles with both clocks
running and releases each at a falling edge of its own clock. It then plays
the case file ``reset_core`` up to its first DRAIN op, which programs the
table entries and settings of its first pass (H = 16, N = 32), sends the
pass and compares the 48 force records with the EXPECT ops. From the third
rising edge of its clock after the reset pin falls, which is the
synchronizer's latency, to the end of the run, every edge must see known
values on these outputs:

================  ===================================
output            checked
================  ===================================
``pos_ready``     every ``clk_core`` edge
``force_valid``   every ``clk_core`` edge
``force_data``    while ``force_valid`` is high
``scan_out``      every ``clk_core`` edge
``reg_ack``       every ``clk_reg`` edge
``reg_rdata``     while ``reg_ack`` is high for a read
================  ===================================

``reg_rdata`` is not checked for a write, because the specification defines
it only for reads and a TABLE write leaves the response register as it was,
unknown after power-up. The script prints ``XCHECK PASS`` or
``XCHECK FAIL`` and exits non-zero on a failure, a build error of Icarus or
a run beyond 60 seconds. It takes about two seconds. An RTL directory given
as its argument replaces ``rtl/``.

The RTL passes, with all outputs known from the third edge on and the 48
records equal to the case file. To see the check fail, we ran it on a copy
of the RTL in which the drain's record count ``count`` in ``pcu_drain`` had
lost its reset. ``force_valid`` was then unknown from core cycle 44, the
first edge at which the synchronized reset no longer held it low, and the
script stopped after ten errors with ``XCHECK FAIL`` and exit status 1.

Mutant survivors
----------------

Sign-off draws 30 mutants over the whole RTL and 20 more in control logic.
The draw is redrawn where the sign-off proof shows a mutant equivalent, so
edits to the RTL move it. On the RTL before the tests below were added, five
mutants survived, and the reasons for them are given here. Three are now
caught. The other two change no output under any input and stay survivors,
because the sign-off proof gives up on them within its time limit.

The run of the CI target on commit 5554ac3 gave:

=======  =======  ======  =========
draw     mutants  caught  survivors
=======  =======  ======  =========
all      30       29      1 (``east_nbr_valid``)
control  20       19      1 (``add1``)
=======  =======  ======  =========

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - mutant
     - verdict
     - reason or test
   * - ``pcu_lane``, lane 2, ``~rst_n`` stuck at 0 in ``clear0``, so a
       core reset does not clear the lane's sum set of even groups
     - caught by ``case=reset_core``
     - The lane sum sweep cuts a pass while lane 2's set holds a partial sum
       of group 0. The pass sent again after the reset adds onto that sum,
       and the force record of the lane's home particle differs.
   * - ``pcu_compactor``, ``~|left_rest`` stuck at 1, and ``left_one``
       stuck at 0
     - caught by ``case=edges +seed=7``
     - A single leftover pair then issues alone. Every force record stays
       exact, and the workload at six lanes falls only from 5.47 to 5.22
       pair tests a cycle, still above the target of 4.5, so only the issue
       rule of the specification (section Throughput) catches it. The
       pairing pass takes 2,787 cycles on the RTL and 3,555 with either
       mutant, against a budget of 2,938, and the run fails.
   * - ``pcu_lane``, lane 4, ``add1`` loses its reset (``if (!rst_n)`` held
       false)
     - survivor, equivalent
     - ``add1`` picks set 1 as the base of the lane's adder and enables the
       write of set 1. The two addends are selected by ``a_add`` and
       ``b_add``, which keep their reset, and ``clear1`` clears set 1 in
       every reset cycle. A stale ``add1`` in the cycle after a reset
       therefore writes set 1 back with its own value, zero, plus two zero
       addends.
   * - ``pcu_stream``, ``east_nbr_valid`` stuck at 1
     - survivor, equivalent
     - The eastern lanes then test the relay's held neighbor record in
       every cycle and set mask bits in cycles without a neighbor. The
       compactor ANDs every mask bit with ``valid_s4``, which is the S1
       valid delayed by the same number of flops with the same reset, so a
       mask bit is taken only in cycles in which ``east_nbr_valid`` is high
       in the unchanged RTL too. The valid term in the lane therefore
       changes only the toggling of the mask flops.

To back the two equivalent verdicts, we ran all ten runs with each mutant
switched on and compared every output (``pos_ready``, ``force_valid``,
``force_data``, ``scan_out`` at each ``clk_core`` edge, ``reg_ack`` and
``reg_rdata`` at each ``clk_reg`` edge) with the run of the unchanged RTL.
Both gave identical traces in all ten runs, while the ``clear0`` mutant
differed in both ``reset_core`` runs and the ``left_one`` mutant in all
ten. For the ``add1`` mutant we also cut the lane sum pass at every cycle
from 4 to 299 after its last record, with reset pulses of one, two and
three cycles, and every record matched.

What the bench leaves out
-------------------------

- Scan shift and ``test_mode``, which a separate shift simulation covers.
- Four-state behaviour. Verilator has two states, so the unknown-value
  checks matter only in other simulators. The four-state reset check above
  covers the reset and one pass.
- Exact cycle counts. The interface leaves latency and the cycles of the
  STATUS bits free, so only the throughput target and the budget of the
  pairing pass are checked, the latter with an allowance for latency.
- The budget of the pairing pass is looser than the interface's bound. Its
  2,938 cycles hold 256 for latency and 18 for retire slots, while the
  interface's latency allowance at six lanes gives 2,887 for that pass, so a
  design up to 51 cycles slower than the bound still passes.
