r12: hand-off timing models without the driving cell, views read back
======================================================================

The hand-off timing models of run T1 (``r11_clock_repair.rst``) were written
from the flow's SDC with ``set_drive 0`` on the inputs, on the belief that it
replaced the constraints' ``set_driving_cell``. It does not. On a test design
of one register, with the clock propagated, the clock-to-output arc came out
the same with ``set_driving_cell`` alone and with ``set_drive 0`` after it
(50.07 ps against 47.69 ps without a driving cell). ``write_timing_model``
counts the clock port's driving cell into every arc, so a top level would
read hold at the block's outputs better than it is.

=======  ===========================================================  ===========
run      what changed                                                 commit
=======  ===========================================================  ===========
T2       ``make signoff`` from an empty work folder on a replaced     967aefa
         machine; stopped after two of the three post-route rounds,
         then ``make final``, ``make views``, the own checks,
         ``make views-check`` and sign-off T2 by hand (SIGNOFF PASS)
=======  ===========================================================  ===========

Fix
---

``flow/views.tcl`` writes the models from a copy of the functional SDC
without ``set_driving_cell``, one corner a session as before. The copy also
holds ``scan_en`` at 0 by case analysis, where the flow's SDC left it free, so
the models lose the scan-enable arcs (6,672 to 6,152 lines at SS).
``make views-check`` (``tests/views/check.sh``) reads every view back: each
model with the LEF abstract under a wrapper that instantiates the block, the
netlist linked with the SPEF and both modes' SDC, and the GDS.

Run T2
------

The machine had been replaced again, and run T1's databases were gone.
``make signoff`` started at 18:05 from an empty work folder at commit 967aefa
(the flow of run T1 with the new views step). It repeated run T1 figure for
figure: setup -50.3 ps after the hold-cell step of global routing, -70.00 ps
and hold -6.96 ps on the routed database (own extraction), round 1 with 332
nets and 781 markers in the router's report, round 2 with 36 nets, 0 markers,
setup +10.33 ps and hold +2.20 ps. Round 1 took 65 minutes and round 2 40, so
the run was stopped at 22:02 before round 3, to leave the final stage, the
views and the sign-off run time inside the session. The database of run T2 is
therefore round 2's, not round 3's (run T1's round 3 changed 10 nets and no
figure). ``make final`` then swapped 13,842 cells to RVT (leakage at SS 2.52
to 2.09 mW by the flow's estimate, setup 10.04 ps).

Clock-to-output arcs of the ``clk_core`` outputs at 1.44 fF, first entry of
each table:

==============  ===============  ==============  ===========
arc             model of run T1  new model       difference
                method (T2 db)   (run T2)
==============  ===============  ==============  ===========
force_valid SS  972.9 ps         945.3 ps        -27.6 ps
pos_ready SS    878.7 ps         851.2 ps        -27.5 ps
force_valid FF  613.3 ps         602.3 ps        -11.0 ps
pos_ready FF    515.7 ps         504.6 ps        -11.1 ps
==============  ===============  ==============  ===========

The arcs include the block's clock insertion delay, since the budgets count
from the mean register arrival.

``make views-check`` on run T2's views:

::

    netlist ports 273, abstract pins 273, 338850 x 67770 dbu
    late_clock_to_output slow 996.4 ps, fast 628.0 ps
    early_clock_to_output slow 270.1 ps, fast 142.9 ps
    instances 364077 (294882 taps and fill), 68989 nets
    unannotated drivers 818, of them 818 without a load
    mode func clocks clk_core clk_reg
    mode shift clocks clk_core clk_reg
    top cell pcu 338.850 x 67.770 um, abstract 338.850 x 67.770 um, 254 cells
    VIEWS CHECK PASS

The first version of the netlist check failed on this netlist: it counted
taps and fill as cells without Liberty (294,882) and every driver without
parasitics (818). The 818 drive nothing: 788 clock tree dummy loads, 24 tie
cells and the read data bits 63:61 of the two position buffers (reserved
bits of the record), so the check now counts only drivers with a load. With the fast model replaced by the slow one, the check fails as it
must: ``VIEWS CHECK FAIL: fast late_clock_to_output 996.4 ps is not below 85%
of the slow 996.4 ps``.

Own checks on run T2's final database, all PASS: ``make xcheck``,
``make scan-flush`` (24 chains, longest 387), ``make vt-mix`` (RVT 74.3%,
LVT 8.7%, SLVT 17.1%), ``make clock-report`` (port registers worst +22.3 ps
from the mean, all ``clk_core`` registers 478.2 to 556.3 ps), ``make
utilization`` (60.1%, 5.00:1).

Sign-off T2 (``signoff run signoff/pcu.toml --out build/so_t2 -j 10`` on run
T2's final database): **SIGNOFF PASS**, 29 checks passed, record among them
(the figures of ``runs/signoff.csv`` from sign-off T1 compared); not
applicable frozen, antenna, rebuilt, levels, faults (``r12_signoff.txt``,
with the view check's lines). Setup 10.0 ps, hold
2.8 ps, power 73.49 mW, cell area 9,949.1 um2, wire length 585,960 um, as in
sign-off T1.

``r12_route.png`` is run T2's final GDS drawn by ``flow/layout_png.py``
(1,600 pixels wide, as ``r11_route.png``).

What failed or went unchecked
-----------------------------

- Run T2 is not a whole ``make signoff``: it was stopped after round 2 of the
  post-route stage for time, and the rest was run target by target. Run T1
  remains the database of record.
- 24 TIELOx1 cells in the final netlist drive nothing. They were found by the
  view check and not traced to their origin.
- The check reads the views back with OpenROAD, OpenSTA and KLayout only; no
  top level has been timed with them.
