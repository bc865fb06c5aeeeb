r16: capacitance aim, clock-gate skew, derated timing models and run Y1
=======================================================================

Sign-off X1C failed on one pin, ``u_drain/_1947_/Y`` at 23.13 fF against
its 23.04 fF Liberty limit, and met setup at SS by only 1.08 ps, on the
enable of a clock gate in the scatter. The views' timing models were
optimistic at a small top level by up to 48.3 ps. This record covers the
fixes and run Y1, the rebuild with them.

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - run
     - what was run
     - commit
   * - X1E1
     - one post-route round on run X1's closed database, capacitance aim only
     - 3598eee
   * - X1E2
     - the same with clock-gate skew in both useful-skew calls
     - working copy, not committed
   * - X1E3
     - X1E2 with the parasitics estimated again after the gates' buffers
     - working copy, not committed
   * - X1E4
     - the same with clock-gate skew before the sizing alone
     - 2366527
   * - Y1
     - ``make signoff`` from an empty work folder, stopped at the start of
       post-route round 1, then ``make eco``, ``make final``, sign-off Y1C
       beside ``make recover`` and ``make views`` by hand, in the recipe's
       order
     - 3598eee to the route, 52368c4 from ``make eco`` on

Capacitance
-----------

The post-route rounds judged capacitance by the timer's count of misses,
which compares within an absolute tolerance of about a femtofarad. On run
X1's closed database it counted no miss, while ``report_check_types
-max_capacitance`` showed the AOI21x1 at 23.13 fF (slack -0.09 fF). The
AOI21x1 is the largest AOI21 of the kit, so sizing alone cannot mend it.
Its net runs 66 um from the drain's logic east of bank 3 to the output
register of ``force_data[28]``.

``flow/slew_fix.tcl`` now reads each driver's limit from the Liberty files,
and the rounds aim 10% below it (``CAP_MARGIN``), as they aim 20% below the
slew limit: a driver over the aim is sized up, and one at its largest size
gets a buffer halfway along its net. The rounds and the recovery count
misses against the Liberty limits. On run X1's closed database two drivers
were within 10% of their limit, both AOI21x1 in the drain, and both nets
were split (trial X1E1).

Clock-gate skew
---------------

Trial X1E1 fixed both nets but took setup from +1.08 to -2.78 ps, so the
round was rejected. The worst path ends on the enable of
``u_scatter/u_gate_b13/u_icg_part1``, a copy of the scatter's b13 gate, and
starts at ``u_scatter/a12_index[6]``, a register below gate a12:

::

   593.25 ^ u_scatter/a12_index[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  1240.47 v u_scatter/u_gate_b13/u_icg_part1/ENA (ICGx1_ASAP7_75t_R)
  1290.03 ^ u_scatter/u_gate_b13/u_icg_part1/CLK (ICGx1_ASAP7_75t_R)
    -2.78   slack (VIOLATED)

The launching register takes its clock through gate a12 and two tree levels
(593 ps), and the capturing gate sits at the root of its own tree (401 ps
after the edge), so the path starts 192 ps late against its end. In X1E1 the
sizing swapped pins on this path, the estimate put it above the 20 ps target,
and the reroute brought it to -2.78 ps.

``flow/useful_skew.tcl`` now also takes a clock gate whose enable keeps less
than 20 ps. Its clock goes through a buffer when every register below it
launches with the deficit and twice the 10 ps margin to spare; a gate with a
port register below it is left alone. The b13 copy gates two registers,
which launched with 171 ps to spare. ``flow/eco.tcl`` runs this step before
the sizing, on extracted wires, and gives each gate one buffer a round:

- X1E2 ran it in both useful-skew calls. The second call gave the b13 gates
  a second buffer, and the hold repair then stopped with EST-0104
  (inconsistent parasitics state).
- X1E3 estimated the parasitics again after the first call and stopped the
  same way.
- X1E4 ran it before the sizing alone. Both b13 gates took a buffer, and the
  sizing found no setup miss left at its 10 ps margin.

=============================  ============  ============  ============
figure (own extraction)        run X1        X1E1          X1E4
=============================  ============  ============  ============
setup WNS                      +1.08 ps      -2.78 ps      +11.71 ps
hold WNS                       +2.06 ps      +2.06 ps      +2.06 ps
capacitance misses             1             0             0
round                          (closed)      rejected      accepted
=============================  ============  ============  ============

Timing models
-------------

``flow/views.tcl`` times every arc of ``write_timing_model``'s model again
on the block: the input checks with the derates, the clock-to-output late
and early (``pcu_<corner>_early.lib``) and the ports' own transitions. The
top check's netlist session keeps the SPEF's coupling capacitors. On the
views of run X1's closed database every boundary figure now agrees within
3.4 ps, against up to 48.3 ps before, and ``make top-check`` passes. The
causes, traced on the block, and the table are in Oxalis-PCU integration,
section Top-level check.

Run Y1
------

Run Y1 started at 04:41 UTC on an otherwise idle machine (the trials above
and views trials at 4 threads beside it). Up to the routed database
it repeated run X1 exactly, since no file that those stages read had
changed: global route -10.8 / -142.0 ps, and the same wire length
(586,264 um) and via count (716,737) after detailed routing. The recipe was
stopped at the start of post-route round 1 (07:05), the clone moved to
52368c4, which adds the clock-gate skew and the new timing models, and the
recipe's later steps ran by hand from ``make eco`` on. No file that the
stages up to the route read differs between the two commits.

Stage ends: synthesis 04:45, placement 05:03, tree 05:23, global route
06:04, detailed route 07:04, rounds 07:51, 08:25 and 09:00 (34 to 39
minutes each), final 09:10, sign-off Y1C 09:30.

==================================  ======================  ======================
figure (own extraction)             run X1                  run Y1
==================================  ======================  ======================
routed, setup WNS / TNS             -59.70 / -637.91 ps     -59.70 / -637.91 ps
after round 1                       -62.79 ps, hold -15.50  -41.72 ps, hold +1.47
after round 2                       -2.39 ps, hold +2.06    -24.88 ps, hold +2.06
after round 3                       +1.08 ps, hold +2.06    -7.75 ps, hold +2.06
capacitance misses after round 3    1 (sign-off X1C)        0
==================================  ======================  ======================

Round 1 split both drain nets and gave the b13 gates a buffer each, and it
split three clock nets, so it was excused from its check and left a note.
Round 2 improved both slacks and cleared the note. Round 3 was the last
round and was judged in full. Its sizing found the scatter's
``lane_select[8]`` at -24.88 ps and put the block at +12.27 ps on the
estimate, while the reroute left a single endpoint at -7.75 ps. The round
still improved setup, so it was accepted, and the stage ended on a missing
database. Every round ended with 0 router
markers.

Sign-off Y1C
------------

Sign-off of run Y1's closed database (``signoff/pcu.toml``) gives SIGNOFF
FAIL with 27 checks passed, on setup at SS alone and on the record, which
still holds sign-off V1C's figures (``runs/r16_signoff.txt``):

::

   FAIL  slack        35 of 36 items passed, 307 s
           fail setup/func/SS: -0.007753 ns (at least 0), u_scatter/b12_retire$_DFF_P_/QN to u_scatter/bank_b_value[62]$_DFF_P_/D; 1 of 17974 endpoints miss, by 0.007753 ns in all
   PASS  electrical   13 of 13 items passed, 293 s
   SIGNOFF FAIL pcu (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

=============================  ====================  ====================
figure                         sign-off X1C          sign-off Y1C
=============================  ====================  ====================
``func`` setup SS / TT / FF    +1.08 / +136.3 /      -7.75 / +136.3 /
                               +201.4 ps             +201.4 ps
``func`` hold SS / TT / FF     +2.8 / +7.5 / +2.1    +19.1 / +7.5 / +2.1
                               ps                    ps
output setup at SS             +15.0 ps              +18.2 ps
                               (``force_valid``)     (``force_valid``)
worst capacitance              23.13 of 23.04 fF     18.93 of 23.04 fF
port registers from the mean   not listed here       16.7 ps at SS
clock slew at TT               43.6 ps               43.6 ps
IR drop VDD / VSS              2.30% / 1.75%         2.30% / 1.75%
power at TT                    73.92 mW              73.92 mW
=============================  ====================  ====================

The capacitance aim works: the drain's nets are split and the worst pin has
18.93 fF. Setup does not close. The one miss starts at the scatter's retire
flag of group b12 and ends on the bank B sum register, and it appeared only
after round 3's reroute.

The picture of run Y1's closed database by unit (``make picture``) is
``runs/r16_units.png``. The drain (yellow) stands east of bank 3 as in run
X1.

``make views`` then wrote run Y1's views from the recovered database, and
``make top-check`` passed on them in 2 min 43 s: every boundary met, the
largest difference +2.8 ps (``force_ready`` setup at SS) and -3.4 ps
(``force out`` hold at FF), the stand-ins within 145.5 of 360 ps and
152.2 of 2,250 ps. The worst boundary slacks from the netlist and SPEF are
254.3 ps setup (``force out``) and 112.7 ps hold at SS, and 45.9 ps hold at
FF (``force out``).

The recovery ran on the closed database beside sign-off Y1C (951 s): 7,103
cells swapped (2,546 LVT and 4,557 SLVT to RVT), RVT from 54.3% to 64.5% of
the cells, setup -7.75 to -6.48 ps and hold +2.06 ps by its own extraction.

A fourth round, run alone on a copy of run Y1's closed database
(``make eco ECO_ROUNDS=1`` at commit e7d8f44, trial Y1E4), took setup from
-7.75 to +12.27 ps by its own extraction, hold +2.06 ps, with one cell
added, 7 nets rerouted and 0 router markers (1,829 s). Its database was not
taken through the final stage or signed off.

What was not run
----------------

- Run Y1's recovered sign-off and its own checks did not run within the
  session, and ``signoff/pcu_recovered.toml`` keeps
  run V1's goals, since the closed database misses.
- ``runs/signoff.csv`` was not recorded again.
- Release 1.1 is not declared: no closed database with the pin plan meets
  every check, and the recipe did not run in one piece.
- Trial X1E4's database was not signed off.
