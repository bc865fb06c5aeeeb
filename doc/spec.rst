Oxalis-PCU specification
========================

Oxalis-PCU is the pair filter, compaction and force accumulation unit of a
molecular dynamics processor. It takes a home group and a neighbor set of
particles on its position port, tests every home particle against every
neighbor, computes the short-range force of each pair within the cutoff and
returns the summed force of every particle that took part on its force port.
It is one flat ASAP7 block, timed at 1.125 GHz, placed 64 times on the chip
between the particle cache (north) and the integration unit (south).

The level and top module is ``pcu``. The parameter ``LANES`` is 6.

Records
-------

Position record (``pos_data``, 64 bits):

========  =======  ====================================================
bits      field    meaning
========  =======  ====================================================
15:0      x        unsigned coordinate, periodic box of 65,536 units
31:16     y        as x
47:32     z        as x
56:48     index    particle index, 0 to 511
60:57     type     0 marks an empty slot, 1 to 15 are treated alike
63:61     --       reserved, ignored
========  =======  ====================================================

Force record (``force_data``, 72 bits):

========  =======  ====================================================
bits      field    meaning
========  =======  ====================================================
20:0      fx       21-bit two's complement
41:21     fy       as fx
62:42     fz       as fx
71:63     index    particle index
========  =======  ====================================================

Arithmetic
----------

All of this section is exact. The reference model (``model/pcu_model.py``)
implements it line by line, and the testbench compares every force record
bit for bit.

Displacement
~~~~~~~~~~~~

For a home particle h and a neighbor n, each axis gives the wrapped
displacement::

    d = signed16(n - h)          (x, y and z alike)

so the periodic image is taken by 16-bit two's complement wrap.

Coarse test
~~~~~~~~~~~

Each lane tests its home particle against the streamed neighbor with the
upper bytes of the coordinates only::

    D = signed8(n[15:8] - h[15:8])        (per axis, -128 to 127)
    K = (CUTOFF + 255) >> 8               (0 to 128)
    survive = |Dx| <= K and |Dy| <= K and |Dz| <= K
              and type_h != 0 and type_n != 0 and index_h != index_n

The test is conservative: every pair that passes the full test below also
passes it. Proof, per axis: ``n - h = 256 (n_hi - h_hi) + e`` with
``e = n_lo - h_lo`` in [-255, 255], and ``256 D`` equals ``256 (n_hi - h_hi)``
modulo 65,536. If ``256 D + e`` is itself the representative ``d`` in
[-32768, 32767], then ``256 |D| <= |d| + 255 < CUTOFF + 256``, so
``|D| <= floor((CUTOFF + 255) / 256) = K``. Otherwise ``256 D + e`` lies
below -32768, which needs ``D = -128`` and gives ``d >= 32513``; the full test
can then pass only if ``CUTOFF > 32513``, where ``K = 128 >= |D|``.

Full test
~~~~~~~~~

::

    r2 = dx*dx + dy*dy + dz*dz          (unsigned, below 2^32)
    pass = survive and r2 < CUTOFF * CUTOFF

A pair that fails the full test contributes nothing.

Force over distance
~~~~~~~~~~~~~~~~~~~

The force table holds 256 entries of 32 bits. Entry ``E`` has a base value
``B = signed16(E[31:16])`` and a slope ``S = signed16(E[15:0])``::

    t    = r2 >> TABLE_SHIFT
    addr = t[15:8]                      (bits of t above 15 are ignored)
    frac = t[7:0]
    g    = B + ((S * frac + 128) >> 8)  (arithmetic shift: round half up)

``g`` lies in [-65408, 65406], a 17-bit value. The host chooses
``TABLE_SHIFT`` so that ``CUTOFF * CUTOFF <= 2^(16 + TABLE_SHIFT)``; with a
smaller shift the address wraps.

Components
~~~~~~~~~~

For each axis::

    p = g * d                           (33-bit product)
    f = (p + 128) >> 8                  (round half up)
    F = min(max(f, -1048575), 1048575)  (symmetric saturation)

The home particle receives ``+F`` and the neighbor ``-F``. Because the
saturation is symmetric, ``-F`` always fits in 21 bits. Since ``d`` points from
the home particle to the neighbor, a positive table value pulls the pair
together and a repulsive force needs negative entries.

Accumulation
~~~~~~~~~~~~

Every sum wraps at 21 bits per component, so the order of additions never
changes a result. Within a pass, the result for particle ``i`` is the wrapped
sum of ``+F`` over the pairs in which ``i`` is the home particle and ``-F``
over the pairs in which ``i`` is the neighbor.

Touched particles
~~~~~~~~~~~~~~~~~

A particle is touched in a pass if it is the index of a home record with a
type other than 0, or the neighbor of a pair that passes the full test.
Every touched particle produces exactly one force record at the end of its
pass, even if its sum is zero. Indices that appear twice among the home
records are summed into one record.

Registers
---------

The register port carries word addresses. An address not listed reads 0 and
ignores writes; the access is acknowledged as usual.

===========  ============  =====  ========  ==========================================
address      name          bits   reset     meaning
===========  ============  =====  ========  ==========================================
0x000        CUTOFF        14:0   0         cutoff radius in coordinate units
0x001        PASS_LENGTH   15:0   0xFFFF    [7:0] H - 1, [15:8] N - 1 (1 to 256 each)
0x002        TABLE_SHIFT   3:0    0         right shift of r2 before the table
0x003        STATUS        3:0    --        read only: [0] loading, [1] streaming,
                                            [2] draining, [3] clearing
0x100-0x1FF  TABLE         31:0   --        force table entry ``address[7:0]``
===========  ============  =====  ========  ==========================================

Unused bits read 0. A TABLE write goes to both copies of the table; a read
returns copy A. The table is not cleared by a reset.

STATUS is a snapshot for software. Loading is high from a pass's first
record until its last record is accepted, streaming from when the stream
takes the pass until the compactor has issued the pass's last retire slot,
draining from then until the drain has read and cleared all 128 bank rows,
which ends after the pass's last force record, and clearing during the bank
clear after a core reset. Two bits can be high at once while passes
overlap.

Operation
---------

Pass framing
~~~~~~~~~~~~

A pass is framed by PASS_LENGTH, which gives the home count H and the
neighbor count N. The first H records accepted go to the home buffer
(addresses 0 to H-1), and the next N to the neighbor buffer. CUTOFF,
PASS_LENGTH and TABLE_SHIFT are sampled together when the first record of a
pass is accepted, and that copy is used for the whole pass. The host can
therefore write the next pass's settings at any time after the first record
of the current pass has been sent.

The pass runs in groups of ``LANES`` home particles: group ``g`` holds home
records ``g*LANES`` to ``min(H, (g+1)*LANES) - 1``. For each group the lanes
load their home records, the neighbor buffer is streamed once, one record a
cycle, and every lane applies the coarse test. Surviving pairs go to the two
force pipelines, and their results to the lane sums (``+F``) and the
accumulator banks (``-F``). After the group's last pair has left the
pipelines, each lane's sum is added into its home particle's bank entry.

After the last group the banks drain every touched entry through the force
port, in increasing index order, and clear it.

Overlap of passes
~~~~~~~~~~~~~~~~~

The loader accepts the records of pass k+1 as soon as the stream has read
the last neighbor record of pass k, so loading of pass k+1 overlaps the tail
of pass k and its drain. Pass k+1 starts streaming only after the drain of
pass k has read and cleared every bank row, so each pass reports its own
forces alone. Force records of pass k always leave before those of pass k+1.

Force table access
~~~~~~~~~~~~~~~~~~

The force pipelines cannot stall, and each table copy is a single-port
macro. A TABLE read or write is therefore held until no pass is streaming
and no pair is queued or in a pipeline, and the next pass does not start
streaming while a TABLE access is waiting. The access is acknowledged only
after it has been performed. A pass uses the table as it stands when the
pass starts streaming. Accesses to any address outside 0x100 to 0x1FF are
never held.

Group limit
~~~~~~~~~~~

The compactor keeps the home records of two groups. The stream loads a new
group into the lanes only while fewer than two groups are loaded and not yet
retired, so a group is never overwritten while any of its pairs is queued,
whatever N is.

Throughput
~~~~~~~~~~

The target is at least 0.75 pair tests per lane per cycle on the sustained
workload: two or more back-to-back passes with H = N = 256, with particles
spread uniformly over one cube, distinct indices and types 1 to 15, the side
chosen so that 25% to 26% of the tested pairs survive the coarse test,
counted from the first record accepted to the last force record sent. A pass
makes H * N pair tests.

The issue of pairs to the two force pipelines also follows a rule of its
own, which holds for any mix of survivors. The compactor takes the surviving
pairs of one neighbor after another, each neighbor's in lane order. Two
pairs clash when their neighbors are different particles in one accumulator
bank (equal index bits 1:0), or when they belong to one lane in two
different groups. Outside the cycles in which a group's retire slots issue:

- while the neighbor in issue has two or more pairs left, two of them issue
  in every cycle;
- when a neighbor with three or more surviving pairs has a single pair left,
  that pair issues in the same cycle as the first pair of the next neighbor
  with survivors, provided that neighbor is already waiting, the two pairs
  do not clash, and no group ends between them on a neighbor without
  survivors.

A neighbor with a single surviving pair may take a cycle of its own.

Resets
------

Each reset pin is synchronized on assertion and on release by a two-flop
synchronizer in its own clock domain, so its clock must run during reset.
No flop has an asynchronous clear. ``test_mode`` selects the raw pins in
place of the synchronized resets.

``rst_core_n`` alone:

- Every pass in flight is abandoned: loaded records, queued pairs, lane sums,
  partial drains. The host sends the pass again.
- CUTOFF, PASS_LENGTH and TABLE_SHIFT return to their reset values. The
  force table keeps its contents.
- ``pos_ready`` and ``force_valid`` are low while the reset is asserted, so no
  transfer completes on either port during reset.
- After release, the four banks are cleared row by row (128 cycles) and
  ``pos_ready`` stays low until the clear ends.
- A register request that is pending, or arrives meanwhile, is served after
  the clear ends. A write that was performed and then undone by the reset
  may be performed again; every register write is idempotent.

``rst_reg_n`` alone:

- ``reg_ack`` is low while the reset is asserted and the port's request
  level falls.
- The core abandons an access that it has not yet performed when the request
  level falls before it acknowledges. An access already performed stands.
- After release the port keeps its request level low for four ``clk_reg``
  cycles and then until the core's acknowledge level is low, and only then
  accepts ``reg_req``. An old acknowledge can therefore never complete a new
  request.
- The core's state, passes and registers are unaffected.

Register port
-------------

The port is a four-phase handshake on ``clk_reg``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them
until ``reg_ack`` rises. For a read, ``reg_rdata`` is valid while ``reg_ack``
is high. The host then lowers ``reg_req``, and ``reg_ack`` falls after it.
The port crosses to the core by a request level and an acknowledge level,
both idle at 0, each through a two-flop synchronizer. The command fields are
held stable while the request level is high, and the read data while the
acknowledge level is high.

Clocks and test
---------------

=============  =========  ==========  ===========================================
clock          func       shift       serves
=============  =========  ==========  ===========================================
``clk_core``   888.9 ps   10 ns       everything but the register port
``clk_reg``    5 ns       10 ns       the register port, asynchronous to the core
=============  =========  ==========  ===========================================

In functional mode ``clk_core`` must run at least twice as fast as ``clk_reg``.

Full scan is inserted after synthesis. ``scan_en`` drives the clock gates'
test enable, ``test_mode`` selects the raw reset pins, and the chains stay
within one clock domain. The RTL carries ``scan_in`` and ``scan_out`` with
``scan_out`` tied low until the chains are stitched.

Ports
-----

=================  ====  =====  ==========================================
port               dir   edge   meaning
=================  ====  =====  ==========================================
clk_core           in    west   core clock
rst_core_n         in    west   core reset, active low
clk_reg            in    west   register port clock
rst_reg_n          in    west   register port reset, active low
pos_valid          in    north  a position record is offered
pos_data[63:0]     in    north  position record
pos_ready          out   north  the record is taken at this edge
force_valid        out   south  a force record is offered
force_data[71:0]   out   south  force record
force_ready        in    south  the record is taken at this edge
reg_req            in    west   register request
reg_write          in    west   1 for a write
reg_addr[11:0]     in    west   word address
reg_wdata[31:0]    in    west   write data
reg_ack            out   west   acknowledge
reg_rdata[31:0]    out   west   read data, valid while reg_ack is high
scan_en            in    west   scan shift enable
test_mode          in    west   test mode: raw resets
scan_in[23:0]      in    west   scan chain inputs
scan_out[23:0]     out   west   scan chain outputs
=================  ====  =====  ==========================================

A transfer on the position or force port takes place at a rising edge of
``clk_core`` at which both valid and ready are high. ``force_data`` and
``reg_rdata`` come straight from flops. ``pos_ready``, ``force_valid`` and
``reg_ack`` come from flops gated by the reset of their domain, which in test
mode is the raw pin, so in test mode they fall with the pin without a clock
edge.
``pos_valid`` and ``pos_data`` go straight into flops; ``force_ready`` passes
at most a few gates to the enables of the force port's output flops. Once
``force_valid`` is high, it and ``force_data`` hold until the transfer.
