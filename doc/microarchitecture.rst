Oxalis-PCU microarchitecture
============================

The block is one flat level. Every unit below is a module of its own in
``rtl/``, one module per file.

Units
-----

==================  ==========  ===================================================
module              clock       job
==================  ==========  ===================================================
pcu                 both        top: pins, unit instances, buffer port muxes
pcu_reg_port        clk_reg     register handshake, request and acknowledge levels
pcu_config          clk_core    registers, STATUS, force table access
pcu_loader          clk_core    position port, buffer writes, pass framing
pcu_stream          clk_core    group and neighbor sequencing, credits, group limit
pcu_lane            clk_core    home record, coarse test, two +F sum sets
pcu_compactor       clk_core    mask queue, leftover, pair issue, retire slots
pcu_force_pipe      clk_core    r2, cutoff, table, interpolation, products (x2)
pcu_scatter         clk_core    -F merge for one neighbor, routing to banks
pcu_accum_bank      clk_core    read-modify-write with forwarding, drain, clear (x4)
pcu_drain           clk_core    force port, touched-entry order
pcu_sram_256x64     clk_core    wrapper of fakeram_256x64 (home, neighbor buffers)
pcu_sram_256x32     clk_core    wrapper of fakeram7_256x32 (table A, table B)
pcu_rf_128x64       clk_core    wrapper of fakeregfile_128x64 (banks)
pcu_clock_gate      any         wrapper of the kit's ICG cell
pcu_sync            any         two-flop level synchronizer
pcu_reset_sync      any         two-flop reset synchronizer with test bypass
==================  ==========  ===================================================

Memories
--------

All macros register address and control on the rising edge and give read
data in the following cycle. A read and a write of one row at the same edge
return the old data.

==========  ======================  ================  ==========================
instance    macro                   ports             use
==========  ======================  ================  ==========================
home buf    fakeram_256x64          one, shared       home records of a pass
nbr buf     fakeram_256x64          one, shared       neighbor records of a pass
table A/B   fakeram7_256x32         one               one copy a pipeline
bank 0-3    fakeregfile_128x64      read + write      bank ``index[1:0]``, row ``index[8:2]``
==========  ======================  ================  ==========================

A bank word holds fx in bits 20:0, fy in 41:21, fz in 62:42 and the touched
flag in bit 63, so a bank word with its index is a force record.

Buffer ports
~~~~~~~~~~~~

The loader writes the buffers and the stream reads them. The loader writes
only while the stream holds ``buffers_free`` high, so the two never meet on
one port; ``pcu`` selects the write address while a write enable is high.

Loader and stream
-----------------

=================  ====  =====================================================
signal             dir   meaning (from the loader's side)
=================  ====  =====================================================
home_we            out   write the home buffer
nbr_we             out   write the neighbor buffer
buf_waddr[7:0]     out   buffer address
buf_wdata[63:0]    out   record
pass_ready         out   a loaded pass waits in the buffers
pass_home_m1[7:0]  out   H - 1 of that pass
pass_nbr_m1[7:0]   out   N - 1 of that pass
pass_cutoff[14:0]  out   CUTOFF sampled with the pass's first record
pass_shift[3:0]    out   TABLE_SHIFT sampled likewise
pass_take          in    one cycle: the stream starts the waiting pass
buffers_free       in    the stream will read no more buffer data
clearing           in    banks are being cleared after reset
loading            out   a pass is partly loaded (STATUS)
=================  ====  =====================================================

The loader accepts records while ``buffers_free`` is high, no loaded pass
waits and ``clearing`` is low. ``pass_take`` is given only while
``pass_ready`` is high; the stream lowers ``buffers_free`` in the same cycle
and raises it again after its last buffer read of the pass.

Configuration and core
----------------------

=================  ====  =====================================================
signal             dir   meaning (from the configuration's side)
=================  ====  =====================================================
cutoff[14:0]       out   CUTOFF register
pass_length[15:0]  out   PASS_LENGTH register
table_shift[3:0]   out   TABLE_SHIFT register
table_hold         out   a TABLE access waits: start no new pass
core_idle          in    no pass streaming, no pair queued or in a pipeline
tbl_en             out   table access this cycle (both copies)
tbl_we             out   write
tbl_addr[7:0]      out   entry
tbl_wdata[31:0]    out   entry value
tbl_rdata[31:0]    in    copy A's read data, the cycle after ``tbl_en``
loading            in    STATUS[0]
streaming          in    STATUS[1]
draining           in    STATUS[2]
clearing           in    STATUS[3]; no request is served while high
=================  ====  =====================================================

``tbl_en`` is raised only while ``table_hold`` and ``core_idle`` are both
high, and ``core_idle`` stays high while ``table_hold`` is high, since the
stream starts no pass then.

Register port and configuration
-------------------------------

==================  ==================================================
signal              meaning
==================  ==================================================
req_level           request, clk_reg to clk_core
cmd_write           held while req_level is high
cmd_addr[11:0]      held while req_level is high
cmd_wdata[31:0]     held while req_level is high
ack_level           acknowledge, clk_core to clk_reg
rsp_rdata[31:0]     held while ack_level is high
==================  ==================================================

Each receiving side synchronizes the level with ``pcu_sync`` and takes the
fields only behind its synchronized level.

Pair flow
---------

The stream reads a group's home records into the lanes and the compactor's
home copy, then broadcasts the neighbor records one a cycle. Each lane
returns one mask bit a cycle. The compactor queues each non-empty mask with
its neighbor record and group bit, and an end-of-group entry after the
group's last neighbor. It issues up to two slots a cycle, one to each force
pipeline:

- a pair (lane, group, home record, neighbor record);
- a retire (lane, group, home index), after every pair of the group;
- nothing.

Two slots of one cycle never name two different neighbors, or a neighbor and
a retire, in the same bank, so each bank takes at most one update a cycle
and the pipelines never stall. The stream sends a neighbor only while it
holds a credit for a mask queue entry.

A pipeline's pair result returns ``+F`` to its lane, and ``-F`` goes through
the scatter to the bank of the neighbor's index. Both slots of a cycle that
name the same neighbor merge their ``-F`` in the scatter. A retire reads and
clears the lane's sum set of its group after the lane has added the last
``+F`` of that group, and its sum reaches the bank at the same pipeline depth
as a pair's ``-F``.

Banks
-----

An update reads its row one cycle ahead and adds in the next. The adder
takes the read data, or the sum written in the previous cycle when that was
to the same row, so back-to-back updates of one particle see the previous
sum. The write sets the touched bit. After the last update of a pass the
drain reads the four banks a row at a time, sends each touched entry in
index order and writes the row to zero. After ``rst_core_n`` is released all
128 rows of all four banks are written to zero.

Pipeline
--------

The pipeline is cut so that each stage holds at most one adder or one
partial product array, a relay stage holds no logic at all, and the stage
after a macro read holds only a register or a compare. The table counts
cycles from the neighbor buffer read (S stages) and from the issue of a slot
(P and A stages).

=======  ============  ====================================================
stage    unit          work
=======  ============  ====================================================
S0       stream        neighbor picked under a credit, address to the buffer
S1       stream        read data to the broadcast register at the center
S2       stream        relay register in each half
S3       lane          coarse test against the record of the neighbor's group
S4       compactor     mask relay, neighbor record delayed to match
S5       compactor     empty masks dropped, the rest enqueued
I        compactor     window and issue of two slots (one-cycle loop)
P0       force pipe    issued slot and its home copy entry registered
P1       force pipe    dx, dy, dz and their magnitudes
P2       force pipe    squares, as two 16 by 8 partial products each
P3       force pipe    six partial products reduced to r2 in carry-save form
P4       force pipe    r2 add, cutoff compare, table address to the macro
P5       force pipe    table entry registered
P6, P7   force pipe    S * frac, then B plus the rounded product
P8, P9   force pipe    g * d as two 17 by 8 partial products, rounding, saturation
P10      scatter       +F and -F registered at the center, lane selects decoded
P11      scatter       +F relay in each half, selects registered in each lane,
                       -F held at the center
P12      lane          lane sum add, or retire read and clear of the group's set
P13      scatter       retiring sums from each half, -F negation and merge
A0       bank          bank select, row read
A1       bank          add with forwarding, write with the touched bit (one-cycle loop)
=======  ============  ====================================================

The registers that feed the partial product arrays of P2 and P8 are kept in
one copy for each array, so an operand bit never drives more than one array
through a buffer tree. The scatter decodes each slot's lane and group into
add, clear and read selects for every lane at P10, and each lane registers
its own at P11. The lane sum adder and the retire pick therefore take their
selects straight from flops.

Home records follow the neighbor path one stage behind the buffer: the home
buffer read is S0, the home copy is written from the S1 register and the
lanes' records from the S2 relay. A group's records are read while the
previous group streams, so the stream moves to the next group without a gap
whenever that group is loaded.

Issue
~~~~~

The window holds the leftover of the older mask and the queue head. Each
cycle the compactor issues the two lowest pairs of the leftover if it has
two or more. With one pair left it adds the lowest pair of the head unless
the two neighbors lie in one bank with different indices, or the two pairs
name one lane in different groups. When they clash and the head has two
pairs or more, the head's two lowest pairs issue instead and the leftover
pair waits, since two pairs of one neighbor never clash. With no pair left
it issues the two lowest pairs of the head. Whenever the leftover ends in a
cycle, the head moves into the window in the same cycle.

Pairs of one group may therefore issue after pairs of the next group. This
is harmless because every sum wraps and a group retires only when its own
last mask has left the window.

When the last mask of a group has left the window, the next cycles issue that
group's retire slots, two a cycle unless the two home indices lie in one
bank with different values. Pairs wait meanwhile. The retire slots follow the
group's last pair down the pipelines, so each retire reads its lane's sum in
P12 one cycle after the last +F of the group was added. To keep every bank
update at the same depth, -F is held at the center for two cycles, and both
enter the bank slots in P13.

Mask queue depth
~~~~~~~~~~~~~~~~

A credit is taken at S0 and returned when the entry leaves the queue head
for the window, or at once when the mask is empty.

========================================================  ======
step                                                      cycle
========================================================  ======
neighbor sent, credit taken (S0)                          0
mask and neighbor record at the compactor (S5)            5
entry in the queue head                                   6
entry moves into the window, credit return registered     6
stream's credit count updated                             7
next send on the same credit                              8
========================================================  ======

The round trip is therefore 8 cycles, and at one mask a cycle eight entries
are in flight. The queue holds 10 entries, the head included. The two more
let the stream run ahead while a leftover of three or more pairs holds the
head back, so the window still finds a mask after it.

Latency allowance
~~~~~~~~~~~~~~~~~

Oxalis-PCU interface, section Not specified, bounds an unstalled pass by its
load, its issue under the rule of the specification, its drain at one record
a cycle and an allowance for the cycles in which none of these moves. The
allowance follows from the stages above. The last column gives the figures
of the built block, which has six lanes.

.. list-table::
   :header-rows: 1
   :widths: 64 20 16

   * - cycles outside the load, the issue and the drain
     - cycles
     - at six lanes
   * - last record to the first neighbor read: the loader's flag, the take
       and the first group's ``LANES`` home reads
     - ``LANES`` + 4
     - 10
   * - first neighbor read to its issue: S1 to S5 and the queue head
     - 5
     - 5
   * - last slot's issue to the drain's first row read: P0 to P13, A0, A1 and
       the drain's idle detect
     - 18
     - 18
   * - drain: row reads that send no record, and the output register
     - 130
     - 130
   * - fixed part
     - ``LANES`` + 157
     - 163
   * - each group: its retire slots and the group change
     - ``LANES`` + 4
     - 10

The drain reads a bank row a cycle, but it queues at most two rows with
touched entries, so a row with a single touched entry can take two cycles.
The worst cases, one entry in the last row or touched and empty rows in turn,
end 130 cycles later than a drain of one record a cycle.

A group adds its retire slots, two a cycle, or one a cycle when their home
indices share a bank, so at most ``LANES`` cycles. While N is short the group
limit holds the stream, since group g + 2 is read only after group g has
retired. Two groups then take at most 2 ``LANES`` + 10 cycles besides their
issue: 8 from the last neighbor read to the window for an end entry without
pairs, the retire slots, 2 for the retire flag and the next group's start, and
the ``LANES`` home reads. That is ``LANES`` + 5 a group, and each group's
count holds at least N, one cycle or more, so a group adds at most ``LANES`` +
4 cycles.
