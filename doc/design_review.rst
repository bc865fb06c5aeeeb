Oxalis-PCU design review
========================

The plan was reviewed before any design work by working concrete cases
through it (R1 to R8). A second review of the plan and the requirements gave
five more cases (M1 to M5), which were settled in the specification and the
model before the RTL was written. Every finding of these two reviews was
shown with its failing case and fixed, and no requirement was eased. Bench
runs are named by their ``case`` plusarg, and a part of a run by the label
that its case file gives it.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Pairs of the old group are still queued when the lanes load the next
       group. With one home copy those pairs take the new group's positions
       and indices, so dx, the lane that receives +F and the retired sums are
       wrong at every group change.
     - The compactor keeps the home records of two groups, and every queued
       mask and leftover pair carries a group bit that selects its copy. A
       group retires only after its last pair has left the pipelines.
     - Bench run ``case=edges``, parts ``odd_group`` (H = 13, dense survivors
       at the group ends), ``one_bank`` and ``group_limit``. Bench run
       ``case=workload``. Sign-off mutants.
   * - R2
     - high
     - The register crossing used toggles that reset on one side only. A
       core reset alone made the core see a toggle and repeat the last
       write. A register-port reset alone started a transfer from reset
       fields, or acknowledged and lost a new write.
     - The crossing is a four-phase handshake by levels, idle at 0 on both
       sides, and a reset lowers only its own side's level. After a
       register-port reset no request starts until the core's acknowledge
       level has fallen.
     - Bench runs ``case=reset_core`` (a READ in the first cycle after the
       release) and ``case=reset_reg`` (WRITE and READ right after each
       release, registers read back).
   * - R3
     - high
     - Only the drain cleared the banks. The first update after power-up
       read undefined data and rows with the touched bit set drained as extra
       records. After a core reset in mid-pass, the next pass added onto stale
       sums.
     - After every release of ``rst_core_n`` the four banks are cleared row by
       row in 128 cycles, with ``pos_ready`` low until the clear ends.
     - Bench run ``case=reset_core`` (pass 2 cut while it streams, then sent
       again and checked). Four-state reset simulation. Sign-off gate-level
       runs from random and all-ones starts.
   * - R4
     - high
     - With an asynchronously asserted reset, ``pos_ready`` stayed high until
       the next edge while the loader dropped the record, so the cache
       counted a record as sent that was lost. ``force_valid`` and
       ``reg_ack`` had the same fault, and the reset edge could land inside
       the setup window of synchronous-reset flops.
     - Both resets are synchronized on assertion and release, no flop has an
       asynchronous clear, and ``pos_ready``, ``force_valid`` and
       ``reg_ack`` are gated by the synchronized reset of their domain.
     - Bench runs ``case=reset_core`` and ``case=reset_reg``, each reset
       asserted with transfers pending. The bench asserts that no handshake
       completes while a synchronized reset is active.
   * - R5
     - medium
     - With 28% survivors, which the first plan allowed, two passes reach
       5.9 pair tests a cycle against the required 6.0. At 9 lanes the two
       pipelines cannot take a quarter of the tests. The first budget also
       left out the load of the first pass.
     - The workload holds 25% to 26% survivors, ``LANES`` is limited to 6 to
       8, and the budget counts every load and drain over two passes (0.78
       tests a lane per cycle at 8 lanes).
     - Bench run ``case=workload`` (``FIGURE`` lines, 25.51% survivors),
       held by the sign-off goals.
   * - R6
     - medium
     - A product saturated to -1,048,576 turns into a neighbor force of
       +1,048,576, which wraps to -1,048,576 in 21 bits, so both particles
       are pushed the same way.
     - Products saturate symmetrically to plus or minus 1,048,575.
     - Bench run ``case=edges``, part ``saturation``. Model unit tests
       ``Saturation``.
   * - R7
     - medium
     - The neighbor broadcast, the masks of the outer lanes and the +F return
       cross up to half the block, about 150 um, not the third that the first
       plan assumed. The stages with logic on those wires could not close.
     - Each of these wires gets a relay register with no logic, and the mask
       queue depth, credit round trip and retire wait follow from the longer
       pipeline.
     - Placed timing at SS, with the worst paths of each unit in the run
       record.
   * - R8
     - medium
     - The north macros are 42 um tall in a 60 um core. Clock taps every
       40 um fall onto macros, and position pins above the buffers leave the
       input register 44 um from its pins.
     - Trunk buffers and taps stand only in rows, with the center taps
       serving the rows below the north macros and above the banks. The
       position pins lie where rows reach the north edge, with the input
       register beside them.
     - Floorplan and pin check in CI. Clock tree skew and insertion report.
       Placed timing of the position port against its 360 ps budget.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - high
     - With few neighbors a group streams in a few cycles, and the stream
       loads a third group over home records whose pairs are still queued.
     - The stream loads a group only while fewer than two groups are loaded
       and not yet retired.
     - Bench run ``case=edges``, parts ``group_limit`` (H = 256, N = 3,
       every pair survives) and ``one_neighbor`` (N = 1).
   * - M2
     - high
     - A register access to the force table meets the lookups of the two
       pipelines on the single-port table macros.
     - A TABLE access is held until the core is idle, and the next pass does
       not start streaming while an access waits.
     - Bench run ``case=registers``, passes 1 and 2 (TABLE reads while they
       stream) and passes 4 and 5 (a TABLE write held through pass 4, seen
       by pass 5 alone).
   * - M3
     - high
     - After a register-port reset the acknowledge of an old access, still
       high in the core, completes a new request that was never performed.
     - The core abandons an access it has not performed when the request
       level falls, and after release the port waits four ``clk_reg``
       cycles and for the acknowledge level to be low.
     - Bench run ``case=reset_reg`` (reset with a TABLE read held by a
       streaming pass, and reset right after a completed read).
   * - M4
     - high
     - Overlapped passes share the one live PASS_LENGTH, so settings written
       for the next pass change the framing and cutoff of the current one.
     - CUTOFF, PASS_LENGTH and TABLE_SHIFT are sampled with the first record
       of a pass and handed to the stream when the pass starts.
     - Bench run ``case=registers``, pass 1 (CUTOFF written during its
       load, PASS_LENGTH and TABLE_SHIFT while it streams, pass 2 with
       H = 64 and N = 32). Bench run ``case=reset_reg``, passes 2 and 3.
   * - M5
     - high
     - A short pass starts accumulating while the drain of the previous pass
       is still reading the banks, so its sums mix with the old pass's.
     - The next pass streams only after the drain has read and cleared every
       bank row.
     - Bench run ``case=edges``, part ``long_short`` (H = N = 256, then
       H = N = 8 at once). Bench run ``case=workload``.

Changes after the reviews
-------------------------

Two changes were made after both reviews. ``LANES`` is 6 rather than the
planned 8, since trial synthesis gave 59,005 cells at 6 lanes and 63,363 at
8. The pipeline gained P0 ahead of the subtract, and P12 and P13 after the
plan's P11. Neither changes a port, register or result. They had a review of
their own, in which we worked the cases below cycle by cycle through the RTL
and recomputed the budgets. Cycles are counted from the issue cycle I, so that
Pk is cycle I + 1 + k. C1 to C4 found no fault. C5 was settled in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - id
     - severity
     - case
     - fix
     - covered by
   * - C1
     - none
     - Issue and framing at 6 lanes. A mask of six pairs issues in three
       cycles, and one of three or five leaves a single pair that goes with
       the lowest pair of the next mask. H = 256 makes 43 groups, the last
       with four records, and the group limit of two holds. The credit
       round trip ends when an entry leaves the head, so it stays at 8
       cycles and 10 entries, and the workload never queues more than 7.
     - None needed. The window, the retire slots and the group framing take
       ``LANES`` as a parameter, and a full mask holds the window for three
       cycles, against four at 8 lanes.
     - Bench runs ``case=edges``, parts ``odd_group``, ``group_limit``,
       ``one_neighbor`` and ``pairing``, and ``case=workload``.
   * - C2
     - none
     - Throughput and size at 6 lanes. Two passes take 512 cycles of load,
       22,016 of neighbors (2 x 43 x 256), about 320 of credit stalls at the
       retires, 1,024 of drain and 80 of fill, which is 23,950 cycles, or
       5.47 tests a cycle against the required 4.5 (0.91 a lane). The stream
       sets the rate, because a neighbor brings 1.5 pairs on average and the
       issue takes two a cycle. The cell count is 59,005 at trial and 61,393
       after the timing copies, 18% and 23% above the estimate.
     - None needed. Six is the lowest lane count the requirements accept,
       and the outline (337.5 x 67.5 um at 54%) is sized from synthesis.
     - Bench run ``case=workload`` (23,946 cycles). Runs r01 and r03.
   * - C3
     - none
     - P0 reads the home copy in cycle I + 1. The last pair of a group
       issues before its first retire slot, while the copy that the next
       group reuses is written no earlier than five cycles after the last
       retire slot. The mask queue and credits lie ahead of issue and do not
       change.
     - None needed.
     - Bench runs ``case=edges``, parts ``group_limit`` and
       ``one_neighbor``, and ``case=workload``.
   * - C4
     - none
     - P12 and P13. The last pair of a group, issued in cycle I, adds its +F
       in the lane at I + 13, and the first retire slot, issued at I + 1 or
       later, reads the sum at I + 14 or later. Pairs and retires reach A0
       15 cycles after their issue, so two slots of one neighbor merge in
       P13 and a bank takes one update a cycle. Forwarding covers an update
       one cycle behind, and the macro covers two. A sum set is added to
       again no earlier than 15 cycles after its retire clears it. The drain
       starts two cycles after the last bank write.
     - None needed.
     - Bench runs ``case=edges``, parts ``one_bank``, ``duplicate_home``
       and ``equal_index``, and ``case=reset_core``.
   * - C5
     - low
     - A group's last neighbor has no survivors, so its empty entry closes
       the group. The neighbor before it has three survivors, and the queue
       holds entries behind the empty one. The single leftover pair then
       issues alone, although the next group's first neighbor waits behind
       the empty entry and does not clash, while the specification (section
       Throughput) has the two issue together. Case: H = 12, N = 20,
       neighbor 18 in lanes 0 to 2 of group 0, neighbor 19 in none, and
       neighbor 0 in lane 3 of group 1 and in another bank. One cycle is
       lost at such a group end, and no result changes. The same holds at
       8 lanes.
     - The rule in the specification (section Throughput) now states the
       exception, and the window is unchanged. The cycle is lost at most
       once a group, and the workload never meets the case.
     - Not covered by a directed bench case. The bench's cycle budgets
       allow for the lost cycle.
