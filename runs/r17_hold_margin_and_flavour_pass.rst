r17: four post-route rounds, the last round's hold margin, the flavour pass and run Z1
======================================================================================

``make signoff`` at commit c78bdee repeats run Y1, so sign-off Y1C's setup
miss at SS (-7.75 ps, ``u_scatter/b12_retire`` to ``bank_b_value[62]``)
and its record check came back on a clean checkout. The recovered
configuration also missed both goals, setup (-6.48 ps against 16.833 ps)
and hold (2.058 ps against 3.013 ps). The hold goal asks for run V1's
closed figure, and the rounds repaired hold to 2 ps only.

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - run
     - what was run
     - commit
   * - Z1
     - ``make route`` from an empty work folder, then the post-route rounds
       and the flavour pass as ``make eco`` runs them, ``make final``,
       sign-off Z1C (``--record``) beside ``make recover`` and ``make
       views``, sign-off Z1R (``--record``) and the own checks, in the
       order of the ``make signoff`` recipe
     - c78bdee to the route (no file that the route reads changed after
       it), 55ac7a7 from the rounds on
   * - Z1F
     - the flavour pass alone on a copy of run Z1's routed database
     - 55ac7a7
   * - Z1E4
     - run Z1's round 4 with the hold margin of the earlier rounds (2 ps),
       beside run Z1's round 4, then the flavour pass
     - working copy, not committed
   * - Z1E5, Z1E6
     - a fifth round on Z1E4's database that sized for 20 ps (Z1E5) and
       30 ps (Z1E6) of setup, with hold repaired to 4 ps
     - working copy, not committed
   * - Z1E7
     - a fifth round on run Z1's database with useful skew at macro clock
       pins
     - working copy, not committed

Rounds
------

Rounds 1 to 3 repeated run Y1 to the digit. Round 4 is the fix that trial
Y1E4 had found on a copy of run Y1's closed database. Its sizing put the
b12 retire path back above the 10 ps margin and rerouted 7 nets. As the last
round it now repairs hold to 4 ps (``ECO_LAST_HOLD_MARGIN``), and it put in
6 hold buffers. Every round ended with 0 router markers.

============  ========================  =============  ==================  ========
round         setup WNS (own extr.)     hold WNS       cells, nets         time
============  ========================  =============  ==================  ========
routed        -59.70 ps (TNS -637.9)    -5.06 ps       --                  --
1             -41.72 ps                 +1.47 ps       +130, 395           1,214 s
2             -24.88 ps                 +2.06 ps       +21, 78             1,084 s
3             -7.75 ps                  +2.06 ps       +2, 8               1,011 s
4             +12.27 ps                 +4.38 ps       +7, 19              1,116 s
Z1E4 (4)      +12.27 ps                 +2.06 ps       +1, 7               --
============  ========================  =============  ==================  ========

Round 1's own line reads -79.04 ps, since it times its result before the
constraints are read again on the new clock arrivals. The table gives the
next round's starting figure.

Flavour pass
------------

The rounds judge their sizing on placement estimates of the changed nets,
and a reroute moved run Y1's worst path by 20 ps after the sizing had
judged it. ``flow/eco_flavour.tcl`` therefore only swaps flavours, which
keeps every wire. It reads a fresh extraction, swaps the cells on the setup
paths below 20 ps one flavour faster while setup WNS rises, swaps the cells
on the hold paths below 4 ps one flavour slower where their setup paths keep
35 ps, and extracts the result again before it replaces ``5_route.odb``.

The first form kept the flavour of every cell on a port path, as the
recovery does, and on run Z1's routed database it took back every batch,
since setup WNS stayed at -59.70 ps. The worst path ran from
``u_reset_core/second`` through ``u_reset_core/_7_``, ``wire1561`` and the
scatter's reset gates to ``lane_select[11]``, and each cell on it counted
as a port cell. The flow's SDC leaves ``test_mode`` free, so the reset's
bypass multiplexer joins the reset tree to ``rst_core_n``. A faster cell
only adds setup slack at a port, so the pass now keeps port cells out of
the slower swaps alone. Trial Z1F on the routed database then gave:

::

   Flavour pass: setup pass 1, 307 cells to a faster flavour, setup WNS -11.40 ps, TNS -21.60 ps (slow)
   Flavour pass: hold pass 1, 27 cells to a slower flavour, ..., hold WNS -0.80 ps
   Flavour pass: hold pass 2, 9 cells to a slower flavour, ..., hold WNS 1.25 ps
   Flavour pass: after, setup WNS -11.40 ps, TNS -21.60 ps (slow), hold WNS 1.25 ps, TNS 0.00 ps (fast)

After run Z1's round 4 the pass kept nothing. The worst setup path runs from
``u_pipe_a/carry3[3]`` through 24 gates to the force table's address
(``u_pipe_a/u_table/u_macro/addr_in[7]``) at +12.27 ps, and every gate on it
is already SLVT. Hold met its 4 ps aim.

Fifth round
-----------

Trials Z1E5 and Z1E6 ran a fifth round on Z1E4's database with a larger
setup margin. The sizing reached +13.96 ps on the estimate for Z1E5
(12 cells resized, 11 of them flavour swaps, and 3 pin swaps), and the
reroute brought it to +12.00 ps. Z1E6 rerouted 499 nets and ended at
+8.41 ps. Both rounds were worse than their start and were rejected, so
the last round keeps the 10 ps setup margin, and only its hold margin
changed.

Sign-off Z1C
------------

Sign-off of run Z1's closed database (``signoff/pcu.toml --record``) gives
SIGNOFF PASS with 28 checks passed (``runs/r17_signoff.txt``):

===============================  ====================  ====================
figure                           sign-off Y1C          sign-off Z1C
===============================  ====================  ====================
``func`` setup SS / TT / FF      -7.75 / +136.3 /      +12.28 / +136.3 /
                                 +201.4 ps             +201.4 ps
``func`` hold SS / TT / FF       +19.1 / +7.5 / +2.1   +19.1 / +9.3 / +4.4
                                 ps                    ps
``shift`` setup SS / FF          +461.1 / +670.4 ps    +461.1 / +670.4 ps
output setup at SS               +18.2 ps              +18.2 ps
                                 (``force_valid``)     (``force_valid``)
worst capacitance                18.93 of 23.04 fF     18.93 of 23.04 fF
worst data slew at SS            --                    310.9 of 320 ps
port registers from the mean     16.7 ps at SS         16.7 ps at SS
clock slew at TT                 43.6 ps               43.6 ps
IR drop VDD / VSS                2.30% / 1.75%         2.30% / 1.75%
power at TT                      73.92 mW              73.92 mW
===============================  ====================  ====================

The worst hold endpoint at FF is ``u_config/tbl_addr[4]``'s scan input,
+4.38 ps. ``runs/signoff.csv`` now holds sign-off Z1C's figures.

The recovery ran beside it (652 s): 7,092 cells swapped (2,540 LVT and
4,552 SLVT to RVT), RVT from 54.3% to 64.5% of the cells, setup +12.27 to
+12.30 ps and hold +4.38 ps by its own extraction, standard-cell leakage
at SS from 1.492 to 1.222 mW.

The picture of run Z1's closed database by unit (``make picture``) is
``runs/r17_units.png``.

Sign-off Z1R and the own checks
-------------------------------

Sign-off of run Z1's recovered database (``signoff/pcu_recovered.toml
--record``) gives SIGNOFF OPEN with 28 checks passed, the frozen table
among them. The only item open is the setup goal:

::

   OPEN  goals        6 of 7 items passed, 0 s
           fail setup_slack_ns: 0.012305 (at least 0.016833) [open: ...]
   SIGNOFF OPEN pcu_recovered (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The goal asks for run V1's closed setup slack, 16.83 ps, and the recovery
keeps the closed database's +12.27 ps, so it stands in ``signoff/pending``
with its figure. The hold goal (3.01 ps) is met with +4.38 ps. Every own
check passes on the recovered database:

==========================  ====================================================
check                       result
==========================  ====================================================
``make xcheck``             outputs known from edge 3 after reset
``make scan-flush``         24 chains flush, longest 382 flops
``make vt-mix``             RVT 64.5%, SLVT 17.5% (closed: 54.3%, 24.1%)
``make clock-report``       port registers within limits; force table clocks
                            +72.4 ps (pipeline A) and +51.0 ps (pipeline B)
                            after the register mean at SS
``make utilization``        60.2%, aspect ratio 5.00 : 1
``make views-check``        every view read back, 0.000 ps from the sign-off
``make top-check``          every boundary met, largest difference 3.5 ps
``make throughput``         5.47 pair tests a cycle, 0.912 a lane, 25.51%
                            survivors, at gate level
``make power-ss``           71.30 mW, standard cells at SS 17.53 mW with
                            1.37 mW of leakage
floorplan check             passes on the closed database
==========================  ====================================================

What was not run
----------------

- Run Z1 did not run as a single ``make signoff``. The stages ran in its
  order from an empty work folder, and round 4 ran beside trial Z1E4. The
  rounds and the flavour pass ran from the working copy before commit
  55ac7a7, which differs from it in comments and in one condition, that a
  round starting closed still runs below its margins. No round of run Z1
  started closed.
- A later clock at pipeline A's table gives its address more time. A timing
  query on run Z1's closed database found room on both sides: the table's
  outputs keep 339 ps of setup slack at SS, and its inputs keep 14.95 ps of
  hold slack at FF. Trial Z1E7 (working copy, not committed) let the
  useful-skew step take macro clock pins and ran a fifth round on a copy
  of run Z1's database. It put one buffer in front of the table's clock
  pin, the hold repair then put in 31 hold buffers, 134 nets were routed
  again, and setup came out at -39.95 ps, so the round was rejected. The
  cause was not traced within the session. (A first form stopped with
  EST-0104, since the parasitics were not estimated again after the
  clock buffer.)
- Release 1.1 is not declared, since sign-off Z1R is open.
