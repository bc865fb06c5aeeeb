r11: clock repair after routing, and the router's markers
=========================================================

Sign-off R1G (``r10_rebuild_and_eco.rst``) left two checks open: clocks
(port registers up to 91.1 ps from the mean, clock slew 67.9 ps at TT on four
pins) and electrical (one data pin at 322.8 ps). This record traces the
clock misses on run R1G's routed database, adds a clock step to the
post-route stage, and follows it on copies of that database (runs S1, S2, S5)
and on a clean rebuild from synthesis (run R2).

=======  ===========================================================  ===========
run      what changed                                                 commit
=======  ===========================================================  ===========
S1       run R1G's routed database through the stage with the clock   trial before
         step, two splitting passes, useful skew aiming at 30 ps      9e78e08
S2       one splitting pass, port window against the mean of all      9e78e08
         registers, useful skew at 20 ps, SDC read again
R2       clean rebuild from synthesis to the routed database with     75c72df
         the flow of run R1; then the stage                           (route)
S5       as S2, flavour swaps keep their wires, the router's count    f6a1ae6
         logged but not used
T1       ``make signoff`` from an empty work folder: synthesis to     e2ad14b
         routing, three post-route rounds, final stage, views,
         the whole sign-off run and the own checks
=======  ===========================================================  ===========

Causes found
------------

Port registers. On run R1G's final database at SS (SPEF of sign-off R1G,
arrival of the late rising edge), the 151 ``clk_core`` port registers ran from
534.9 ps (the drain's force registers) to 653.0 ps. The two latest,
``u_loader/buf_wdata[2]`` and ``[3]``, hung on ``pcu_skew_28`` and
``pcu_skew_88``: the post-route stage's own useful skew had delayed two
position registers. The next 19 (606 to 628 ps) were loader registers below
the free tap ``free_3``, whose root net ``clknet_0_clk_core_free_buffer_3``
carried 20 loads over 36 x 38 um, two bank SRAM feeds among them, on 4.2 kOhm
of routed wire:

::

    clkbuf_0_clk_core_free_buffer_3/Y (BUFx24_ASAP7_75t_L)    20   74.1 fF   49.1   34.2   509.6
    clkbuf_4_1_0_clk_core_free_buffer_3/A                          176.7   57.5   567.2
    clkbuf_4_1_0_clk_core_free_buffer_3/Y (BUFx24_ASAP7_75t_L)  6   17.8 fF   28.3   58.1   625.3

The position registers also carried up to four HB4xp67 hold cells each on
``pos_data`` (420 ps at SS): the input budget counts from the mean of all
registers, and a capture clock 50 ps after it asks for that much hold delay.

Register arrivals by trunk tap showed the free taps ``free_2`` and ``free_3``
40 ps after the mean of all 8,580 ``clk_core`` registers (591.7 and 598.0
against 553.7 ps), each behind an HB4xp67 delay cell that the trunk put there
before routing.

Clock slew. The four pins over 60 ps at TT were three drain entry registers
on ``clknet_leaf_1_u_drain/g_entry[0].gclk_entry`` (70.8 ps at SS) and one
scatter register on a leaf of gate a13 (63.8 ps at SS).

Fix
---

``flow/clock_repair.tcl`` runs at the start of each post-route round, before
the timing repair:

- port registers come off useful-skew buffers, and useful skew leaves them
  alone;
- a clock net whose loads see more than 100 ps (buffer inputs) or 55 ps
  (register clock pins) at SS is halved across its loads' box, and each half
  gets a copy of the driver at its middle, on the driver's own input;
- a free tap whose registers come more than 10 ps after the mean of all
  registers gets the next smaller delay cell;
- the SDC is read again so that the port budgets follow the new mean.

On run R1G's database, timed in an analysis session with sign-off's SPEF and
the changed nets estimated from placement, the port registers went from 87.2
to 43.1 ps from their own mean after the split alone, and to 21.0 ps after
the delay cells (HB4xp67 to HB1xp67 at ``free_2``, to HB3xp67 at ``free_0``
and ``free_3``). The split parts came to 18.5 ps (drain), 16.7 ps (scatter) and
37.2 ps (``free_3``) of slew.

The stage's own log, against the mean of all registers:

=====  ============================  ============================
run    port registers before         after the clock step
=====  ============================  ============================
S2     534.9 to 653.0 ps, 99.0 ps    534.9 to 567.1 ps, 16.8 ps
R2     535.5 to 634.2 ps, 80.5 ps    535.5 to 567.0 ps, 15.9 ps
=====  ============================  ============================

Routing
-------

Run S1 split the same nets a second time in the same session (the parts'
slews read stale), and detailed routing stopped on
``u_compactor/g_copy[4].coords[1]/SE`` (DRT-1231). With the wires of the 229
nets on that cell and its neighbors removed, it routed and kept 303
violations through 64 iterations; setup came out at -21.4 ps and the round
was rejected. Run S2 (131 changed nets) stopped on the same pin, then kept
164 violations. Routing the 113 nets named in them again gave 164 once more,
and so did the whole block routed again along its global routes, which took
setup from +6.1 to -37.6 ps and hold to -5.6 ps:

::

    ECO: 164 routing violations left (5_4_eco_drc.rpt)
    ECO: before, setup WNS 6.10 ps, TNS 0.00 ps, hold WNS 2.07 ps, ...
    ECO: after, setup WNS -37.55 ps, TNS -114.00 ps, hold WNS -5.61 ps, ...

99 of the 164 lay between a clock net and its neighbor. Sign-off's routing
check on that rerouted database passed (``signoff run --only routing -D
flow=flow_s2 -D stage=5_4_eco_rejected``), with the note that nets with a
non-default rule are held to the LEF's spacing. The router holds them to the
rule's double spacing. The stage therefore logs the router's count and
leaves the verdict to sign-off; only a DRT-1231 stop that persists through
four attempts sends a round to the full reroute. Flavour swaps keep a cell's
footprint, so they no longer count as changed pins (run S2's swaps of
compactor scan flops had taken the wires of their scan-enable nets).

Run R2 rebuilt the block from synthesis with the flow of run R1 and came out
identical to it at the routed database (setup -70.00 ps, TNS -636.41 ps, hold
-6.96 ps, 41 slew misses by the stage's extraction). Its first round sized
setup to +10.3 ps, delayed 130 registers for useful skew and changed 332 nets;
detailed routing stopped twice on compactor scan-enable pins, then kept 781
violations. The round was started three times as the stage changed and
stopped each time for the runs on run R1G's database; no round of run R2
finished.

Estimates and the routed clock
------------------------------

Run S5's first round (124 changed nets, the same DRT-1231 stop, 164 markers
in the router's report) came out at setup -37.6 ps and hold -4.9 ps on its own
extraction, where the repair had left +10.4 ps on estimated parasitics. Five
endpoints failed, all behind the reset synchronizer's second stage, which
sits below tap ``free_3``:

::

    clock_balance_0_91/Y (BUFx2_ASAP7_75t_L)       2   11.8 fF   78.1   48.9   497.4
    clkbuf_0_clk_core_free_buffer_3/Y (BUFx24)     10   38.4 fF   39.2   57.2   554.5
    clkbuf_4_13_0_clk_core_free_buffer_3/Y         9   20.0 fF   24.1   48.4   602.9
    u_reset_core/second$_DFF_P_/CLK                                       607.4
    ...
    force_valid (out)                                                     1089.6
    -40.1   slack (VIOLATED)

The split gave ``free_3``'s root two BUFx24 loads on a BUFx2 balance buffer,
and the split halves were estimated with M5's resistance; routed, each half
still carried 38 fF and the tap came later, not earlier (reset synchronizer
607.4 ps against 569.9 ps in run R1G). The estimate had also left ``free_3``
within 10 ps of the mean, so its delay cell kept its size. The second round
reads all of these nets extracted.

Run S5's second round found ``free_3`` 43.6 ps after the mean and took its
delay cell down to HB1xp67 in three steps; the port registers came within
17.0 ps of the mean. Sizing took setup from -21.2 to +10.2 ps, two registers
took a useful-skew buffer, and no hold repair was needed. Six nets changed;
detailed routing stopped once more on the same compactor pin and then left
27 markers:

::

    ECO: 27 routing violations in the router's report (5_4_eco_drc.rpt), 164 behind the routed database
    ECO: before, setup WNS -21.24 ps, TNS -79.90 ps, hold WNS -4.91 ps, TNS -34.12 ps, 0 slew and 0 capacitance violations
    ECO: after, setup WNS 10.45 ps, TNS 0.00 ps, hold WNS 2.07 ps, TNS 0.00 ps, 0 slew and 0 capacitance violations

Sign-off S5
-----------

Run S5's second round went through the final stage with leakage recovery
(14,368 cells swapped to a slower flavour, setup WNS after it 10.16 ps by the
stage's extraction), then ``signoff run signoff/pcu.toml -D flow=flow_s5
--record -j 12``: SIGNOFF FAIL, 26 checks passed, and the only failures were
the pending rows for clocks and electrical, which had nothing left to fail
(the command asks for such a row to be removed). Both rows were removed, and
``runs/signoff.csv`` holds this run's record.

==========================  ==============  ==============
figure                      sign-off R1G    sign-off S5
==========================  ==============  ==============
setup func SS               +6.2 ps         +10.2 ps
output setup SS             --              +14.9 ps (force_valid)
setup func TT / FF          --              +119.8 / +219.2 ps
hold func SS / FF           --  / +2.8 ps   +21.5 / +2.8 ps
hold shift SS / FF          +2.4 ps / --    +21.5 / +2.7 ps
port-register skew, SS      91.1 ps         17.1 ps (0 of 151 over 44.4)
clock slew, TT              67.9 ps (4)     34.7 ps (0)
data slew, SS, worst        322.8 ps (1)    319 ps (0 over)
IR drop VDD / VSS           2.30% / 1.66%   2.30% / 1.66%
power                       73.5 mW         73.46 mW
routing, DRC, LVS           pass            pass
==========================  ==============  ==============

The project's own measurements on run S5's final database: ``make
clock-report`` PASS (port registers worst +17.1 ps from the mean, all
``clk_core`` registers 478.1 to 555.7 ps, spread 77.6 ps), ``make vt-mix``
PASS (RVT 75.0%, LVT 8.3%, SLVT 16.7%), ``make utilization`` PASS (60.1%,
5.00:1), ``make scan-flush`` PASS (24 chains, longest 387).

Run T1, ``make signoff`` end to end
-----------------------------------

The machine was replaced before the repeat of sign-off S5 finished, and run
S5's databases went with it. ``make signoff`` was then run from an empty
work folder at commit e2ad14b (the flow of f6a1ae6; e2ad14b changes only
records), 8 threads for the long stages: 13:36 to 16:34, three hours, for
synthesis, placement, tree, routing (identical to run R1 and run R2: setup
-50.3 ps after the hold-cell step, 14 violations at the fifth iteration, 0 at
the end), three post-route rounds, the final stage, the views, the whole
sign-off run and the own checks. The stage's log:

::

    round 1: Clock repair: 151 port registers from 535.5 to 634.2 ps, ... worst 80.5 ps from it
             Clock repair: 4 clock nets split, 4 delay cells made smaller
             Clock repair: 151 port registers from 535.5 to 567.0 ps, ... worst 15.9 ps from it
             Useful skew: 45, 43, 42 clock pins delayed
             ECO: 152 cells more, 332 nets new or changed
             ECO: 781 routing violations in the router's report (5_4_eco_drc.rpt), 0 behind the routed database
             ECO: before, setup WNS -70.00 ps, TNS -636.41 ps, hold WNS -6.96 ps, TNS -15.70 ps, 41 slew ...
             ECO: after, setup WNS -73.85 ps, TNS -578.03 ps, hold WNS -11.03 ps, TNS -189.39 ps, 0 slew ...
    round 2: Clock repair: 151 port registers from 535.7 to 613.8 ps, ... worst 60.9 ps from it
             Clock repair: clk_trunk_delay_3 HB4xp67 -> HB3xp67 -> HB2xp67 -> HB1xp67
             Clock repair: 151 port registers from 535.7 to 574.8 ps, ... worst 22.7 ps from it
             Useful skew: 7 clock pins delayed
             ECO: 8 cells more, 36 nets new or changed
             ECO: 0 routing violations in the router's report (5_4_eco_drc.rpt), 781 behind the routed database
             ECO: after, setup WNS 10.33 ps, TNS 0.00 ps, hold WNS 2.20 ps, TNS 0.00 ps, 0 slew and 0 capacitance violations
    round 3: ECO: 0 cells more, 10 nets new or changed, 0 routing violations; setup WNS 10.33 ps, hold 2.20 ps

Round 1 was kept for its clock change although setup and hold were worse, as
in run S5; round 2 read the split nets extracted, took ``free_3``'s delay
cell down to HB1xp67 as run S5's second round did, and its detailed route
cleared all 781 of round 1's markers. Leakage recovery in the final stage
swapped 13,877 cells (leakage at SS 2.52 to 2.09 mW by the flow's estimate;
setup WNS 10.33 to 10.04 ps). The hand-off views (LEF, Liberty at SS and FF,
netlist, SPEF, GDS, SDC of both modes) were written.

Sign-off inside ``make signoff``: **SIGNOFF PASS**, 29 checks passed; not
applicable frozen, antenna, rebuilt, levels, faults (``r11_signoff.txt``).
The own checks in the same target all pass.

=========================  ====================  ============================
figure                     sign-off S5           run T1
=========================  ====================  ============================
setup func SS              +10.2 ps              +10.0 ps
output setup func SS       +14.9 ps              +13.3 ps (force_valid)
setup func TT / FF         +119.8 / +219.2 ps    +119.0 / +176.8 ps
hold func SS / TT / FF     +21.5 / -- / +2.8 ps  +21.4 / +8.4 / +2.8 ps
setup shift SS / FF        --                    +310.6 / +614.8 ps
hold shift SS / FF         +21.5 / +2.7 ps       +21.4 / +2.8 ps
port-register skew, SS     17.1 ps               22.2 ps (0 of 151 over 44.4)
clock slew, TT             34.7 ps               35.8 ps (0 of 8,667 over 60)
data slew, SS, worst       319 ps                319.9 ps (0 over 320)
IR drop VDD / VSS          2.30% / 1.66%         2.30% / 1.66%
power (workload, TT)       73.46 mW              73.48 mW
register clock spread, SS  77.6 ps               78.1 ps (478.2 to 556.3)
final standard cells       --                    69,187
Vt mix RVT / LVT / SLVT    75.0 / 8.3 / 16.7%    74.3 / 8.6 / 17.1%
utilization, final         60.1%                 60.1%
scan chains                24, longest 387       24, longest 387
=========================  ====================  ============================

The SRAM clock pins of the two force tables arrive 72.7 and 55.5 ps after the
mean of all registers (``make clock-report``); the macros' timing views are
typical only, and sign-off's slack check passes with them.

``signoff run signoff/pcu.toml --out build/so_t1 --record -j 14`` repeated the
sign-off on run T1's database to write ``runs/signoff.csv``.

What failed or went unchecked
-----------------------------

- Run S5 is run R1G's routed database (made by earlier versions of the
  post-route stage) with two rounds of the stage at f6a1ae6, not a rebuild
  from synthesis; run R2 finished no round. Run T1 is the rebuild.
- The split halves are estimated on placement, and the estimates were
  optimistic by about 50 ps (round 1 of run S5); a clock change therefore
  needs a second round on extracted wires.
- Every round stopped at least once on DRT-1231 at the same compactor
  scan-enable pin; each retry costs eight to ten minutes. The cause inside
  the router was not found.
- The router's 27 remaining markers of run S5 were not examined one by one;
  sign-off's routing check, DRC and LVS pass.
- A repeat of sign-off S5 with the emptied pending list did not finish: the
  machine was replaced, and run S5's databases were lost with it. Run T1
  replaces it as the database of record.
- Round 1 of run T1 left 781 markers in the router's report and worse setup
  and hold; only the second round's detailed route cleared them. A first
  round whose clock change is estimated badly is kept regardless, so the
  stage depends on a second round.
- The hand-off views of run T1 were written but not read back by another
  tool.
