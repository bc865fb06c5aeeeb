Oxalis-PCU interface
====================

Oxalis-PCU takes position records on its north edge, returns one force
record for every particle that took part in a pass on its south edge, and is
programmed through a register port on its west edge. This note gives what a
neighbor or a testbench sees at those ports. The arithmetic that turns
positions into forces is defined in the specification (section Arithmetic)
and is not repeated here. The reference model implements it, and every force
record is checked against the model bit for bit.

Ports
-----

=================  ====  =====  ==========  ==================================================
port               dir   edge   clock       meaning
=================  ====  =====  ==========  ==================================================
clk_core           in    west   --          core clock, 888.9 ps
rst_core_n         in    west   async       core reset, active low
clk_reg            in    west   --          register port clock, 5 ns, asynchronous to clk_core
rst_reg_n          in    west   async       register port reset, active low
pos_valid          in    north  clk_core    a position record is offered
pos_data[63:0]     in    north  clk_core    position record
pos_ready          out   north  clk_core    the block takes the record at this edge
force_valid        out   south  clk_core    a force record is offered
force_data[71:0]   out   south  clk_core    force record
force_ready        in    south  clk_core    the receiver takes the record at this edge
reg_req            in    west   clk_reg     register request
reg_write          in    west   clk_reg     1 for a write, 0 for a read
reg_addr[11:0]     in    west   clk_reg     word address
reg_wdata[31:0]    in    west   clk_reg     write data
reg_ack            out   west   clk_reg     acknowledge
reg_rdata[31:0]    out   west   clk_reg     read data, valid while reg_ack is high
scan_en            in    west   --          scan shift enable, 0 in functional mode
test_mode          in    west   --          raw resets for test, 0 in functional mode
scan_in[23:0]      in    west   --          scan chain inputs
scan_out[23:0]     out   west   --          scan chain outputs
=================  ====  =====  ==========  ==================================================

In functional mode ``scan_en`` and ``test_mode`` are held at 0. Each reset
pin goes through a two-flop synchronizer in its own domain, on assertion and
on release, so its clock must run while the reset is low. The block therefore
sees a reset two to three cycles of that clock after the pin falls and leaves
it two to three cycles after the pin rises.

Records
-------

=========================  =========  ==============================================
record                     bits       field
=========================  =========  ==============================================
position (``pos_data``)    15:0       x, unsigned, periodic box of 65,536 units
                           31:16      y
                           47:32      z
                           56:48      particle index, 0 to 511
                           60:57      type, 0 marks an empty slot
                           63:61      reserved, ignored
force (``force_data``)     20:0       fx, 21-bit two's complement
                           41:21      fy
                           62:42      fz
                           71:63      particle index
=========================  =========  ==============================================

Stream ports
------------

A transfer on the position port or the force port takes place at a rising
edge of ``clk_core`` at which both valid and ready are high. Nothing else
moves data, so the block ignores a record that is offered and withdrawn
before a transfer, and the receiver of force records may lower
``force_ready`` at any time.

The rules at the pins are:

- ``force_data`` and ``reg_rdata`` come straight from flops. ``pos_ready``,
  ``force_valid`` and ``reg_ack`` come from flops gated by the reset of their
  domain, which in test mode is the raw pin, so in test mode they fall with
  the pin without a clock edge.
- ``pos_valid`` and ``pos_data`` go straight into flops. ``force_ready``
  passes at most a few gates to the enables of the force port's output flops.
- The position and force signals have 360 ps of the core period outside the
  block, in and out. The register signals have 2.25 ns of the ``clk_reg``
  period outside the block, in and out.
- Once ``force_valid`` is high it stays high, with ``force_data`` stable,
  until the transfer. Only a core reset lowers it earlier.
- ``pos_ready`` may rise and fall without a record being offered. The
  position source needs no rule beyond the transfer condition.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``:

#. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata``, and holds all four until ``reg_ack`` rises.
#. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
#. The host lowers ``reg_req``.
#. The block lowers ``reg_ack``. The host raises ``reg_req`` for the next
   access only after ``reg_ack`` is low.

Only one access is therefore ever in flight, and two register accesses never
meet. The acknowledge comes after the request has crossed to the core, been
performed and crossed back, which takes a few ``clk_reg`` cycles. A TABLE
access can wait far longer (see below), and no access is served while the
core is in reset or clearing its banks. A host must not put a time limit on
an acknowledge shorter than one pass.

Registers
---------

Addresses are word addresses. Every access is acknowledged, including those
to unmapped addresses, which read 0, ignore writes and are never held. Unused
bits read 0. Address bits are decoded in full, so no register appears at a
second address.

===========  ============  =====  ========  =====  =================================================
address      name          bits   reset     held   meaning
===========  ============  =====  ========  =====  =================================================
0x000        CUTOFF        14:0   0         no     cutoff radius in coordinate units
0x001        PASS_LENGTH   15:0   0xFFFF    no     [7:0] H - 1, [15:8] N - 1
0x002        TABLE_SHIFT   3:0    0         no     right shift of r2 before the table
0x003        STATUS        3:0    --        no     read only: [0] loading, [1] streaming,
                                                   [2] draining, [3] clearing; writes ignored
0x100-0x1FF  TABLE         31:0   --        yes    force table entry ``address[7:0]``: [31:16]
                                                   base, [15:0] slope
===========  ============  =====  ========  =====  =================================================

The column "held" marks accesses that wait for the force pipelines to be
idle. A TABLE write goes to both copies of the table and a read returns copy
A. The table is undefined after power-up and is kept through both resets.
STATUS shows the state at the cycle in which the core performs the read, so
its bits are exact only while nothing changes, for example while a long pass
streams (0x2) or between passes once the drain has ended (0x0).

=========  =====================================================================
STATUS     high while
=========  =====================================================================
[0]        a pass has some, but not all, of its records
[1]        a pass is streaming
[2]        the banks are draining a pass
[3]        the banks are being cleared after a core reset
=========  =====================================================================

Passes
------

Framing
~~~~~~~

A pass is H home records followed by N neighbor records on the position
port, with H and N from 1 to 256 each. When the first record of a pass is
accepted, the block samples CUTOFF, PASS_LENGTH and TABLE_SHIFT together and
uses that copy for the whole pass. The first H records go to home buffer
addresses 0 to H - 1 and the next N to neighbor buffer addresses 0 to N - 1.
The record after them is the first record of the next pass.

The pass makes H times N pair tests. Home records are taken in groups of
``LANES`` (6), and the last group holds the remaining H mod ``LANES``
records when H is not a multiple of ``LANES``. Grouping changes no result.

Results
~~~~~~~

A particle is touched in a pass if it is the index of a home record whose
type is not 0, or the neighbor of a pair that passes the full test. At the end
of a pass the block sends exactly one force record for every touched index,
in increasing index order, even when the sum is zero, and sends nothing for
any other index. All records of a pass leave before any record of the next.

Overlap
~~~~~~~

Passes overlap as follows, and the host sees only their effect on
``pos_ready``:

- The records of pass k + 1 are accepted once pass k has streamed its last
  neighbor, so the load of pass k + 1 overlaps the end of pass k and its
  drain.
- When pass k + 1 is loaded while pass k still drains, ``pos_ready`` stays
  low until pass k + 1 starts streaming and has streamed its last neighbor.
- Pass k + 1 starts streaming only after the drain of pass k has read and
  cleared every bank row, so each pass reports its own forces alone.

Meeting points
--------------

The table below gives the outcome wherever two requests can meet on one
register, table or bank, and for the limits of a pass. Where the outcome
depends on timing that the host cannot see, the table says that the order is
free and what the host does to fix it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - CUTOFF, PASS_LENGTH or TABLE_SHIFT written while a pass loads,
       streams or drains
     - The write is performed at once and acknowledged. It applies to the
       first pass whose first record is accepted after the write was
       performed, and never to a pass already begun. A write acknowledged
       before the host offers the first record of a pass applies to that
       pass. A write issued after that record was accepted applies to the
       pass after it. Between the two, the order is free.
   * - TABLE write while a pass streams or its pairs are in the pipelines
     - The write waits until no pass streams and no pair is queued or in a
       pipeline, and no new pass starts streaming while it waits. Each pass
       uses the table as it stood when the pass started streaming. A write
       acknowledged before the first record of a pass is offered applies to
       that pass. A write issued while that pass streams applies only to
       later passes. A write issued while a loaded pass waits for the
       previous drain goes first and applies to the waiting pass, so the
       host issues a table write either before the first record of the pass
       that must use it or after it has seen that the previous pass streams
       (STATUS).
   * - TABLE read while the pipelines use the tables
     - The read waits as a write does and returns the entry as the last
       performed write left it. The acknowledge can take up to the rest of
       the current pass. Position records keep being accepted meanwhile,
       and a loaded pass does not start streaming until the read is done.
   * - Any register access during a TABLE access that waits
     - Impossible, because the port carries one access at a time. A host that
       must change CUTOFF or PASS_LENGTH without delay avoids TABLE accesses
       while a pass streams.
   * - ``force_ready`` held low through a drain while the next pass loads
     - The drain stops and resumes where it stopped, so no record is lost,
       repeated or reordered. The next pass loads completely, and
       ``pos_ready`` then stays low, since the next pass streams only after
       the drain has ended.
   * - H = 1 or N = 1
     - A normal pass. With H = 1 one lane tests the neighbors. With N = 1
       each group streams one neighbor, and the stream waits at each group
       change, because a group is loaded only while fewer than two groups are
       loaded and not yet retired. No group is overwritten while its pairs
       are queued, however small N is.
   * - H = 256 or N = 256
     - A normal pass, and the reset value of PASS_LENGTH.
   * - H not a multiple of ``LANES``
     - The last group holds H mod ``LANES`` home records. The unused lanes
       test nothing, and no record comes from them.
   * - A record of type 0
     - It takes its buffer slot and counts in H or N and in the H times N pair
       tests. It is in no pair, and a home record of type 0 does not touch its
       index.
   * - Equal indices in a home and a neighbor record
     - The pair counts as a pair test but never matches. The index still gets
       one record if it is touched.
   * - One index in several home records, or in several neighbor records
     - All their contributions are summed, with 21-bit wrap, into one record.
   * - Two pairs of one cycle for one neighbor, or for two neighbors in one
       bank
     - Invisible at the ports. The first merge before the bank, and the second
       are issued in different cycles, so every sum is exact for any stall
       pattern.
   * - ``rst_core_n`` alone in mid-traffic
     - Every pass in flight is abandoned, including loaded records, queued
       pairs, lane sums and a partial drain. Records already sent stand, and
       the host sends the pass again. CUTOFF, PASS_LENGTH and TABLE_SHIFT
       return to their reset values, and the table is kept. No transfer
       completes on the position or force port while the synchronized reset
       is active. After release the banks are cleared in 128 cycles, and
       ``pos_ready`` stays low until the clear ends.
   * - Register access across ``rst_core_n``
     - A request that is pending at the reset, or that arrives during the
       reset or the clear, is served after the clear ends, including one made
       in the first ``clk_reg`` cycle after the release. A write that was
       performed and then undone by the reset may be performed again. Every
       write is idempotent, so the result is the reset value if ``reg_ack``
       for the write rose before the bank clear ended, and the written value
       otherwise. The host writes its settings again after a core reset.
   * - ``rst_reg_n`` alone in mid-traffic
     - ``reg_ack`` is low during the reset and the port's request level falls.
       An access that the core has not yet performed is abandoned, and one
       already performed stands, so after a write cut by the reset the
       register holds either value and the host writes it again. The core,
       its passes and its registers are unaffected, and records keep flowing
       on both stream ports.
   * - Register access right after ``rst_reg_n``
     - The host may raise ``reg_req`` while ``rst_reg_n`` is low or in the
       first ``clk_reg`` cycle after the release. The port takes it only
       after four ``clk_reg`` cycles and once the core's acknowledge level is
       low, so an acknowledge of the abandoned access never completes the new
       request.

Not specified
-------------

The number of cycles from a record to its force record, the cycle in which a
register access is performed and the exact cycles of the STATUS bits are not
part of the interface. A testbench checks the order and values of records and
register data, and counts cycles only for throughput: the target of the
sustained workload, and the issue rule of the specification (section
Throughput) with an allowance for latency of ``LANES`` + 157 cycles for the
pipeline and the bank row scan plus ``LANES`` + 4 cycles for each group (163
and 10 at six lanes). Under that rule a pass without stalls, from its first
record accepted to its last force record sent, takes no more than H + N
cycles of load, the rule's issue cycles of each group but at least N, one
cycle for each force record and the allowance (Oxalis-PCU
microarchitecture, section Latency allowance).
