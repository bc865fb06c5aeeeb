# Oxalis-PCU

Oxalis-PCU is the pair filter, compaction and force accumulation unit of a
molecular dynamics processor. It loads a home group and a neighbor set of
particle positions, tests every home particle against every neighbor with a
conservative low-precision cutoff check in six match lanes, packs the
surviving pairs into two force pipelines, and accumulates the short-range
forces of each particle in four two-port banks, which drain through the force
port after each pass. It is a flat ASAP7 block timed at 1.125 GHz, with
eight SRAM macros, placed 64 times on the chip between the particle cache
(north) and the integration unit (south).

![routed layout, run Q3H](runs/r09_route.png)

Routed layout of run Q3H (`runs/r09_gates_and_routing.rst`), drawn from its
GDS by `flow/layout_png.py`: the four north macros in two pairs beside the
force pipes, the four banks along the south edge between them; the M8 and M9
supply straps cover half of the picture.

## Targets and results

Figures are from the RTL of commit 80240fc; each names its run under `runs/`
or the sign-off run that gave it. Run Q3H is run P1's synthesis and floorplan
placed, clocked and globally routed with the flow of commit c0d7b83 (run Q3),
then given the hold-cell step of `flow/grt_hold.tcl` (commit 2707588, run in
a session of its own), routed to no violations and finished without leakage
recovery. Run Q4 repeats run Q3's global routing and everything after it with
the committed flow, the step inside the global-routing stage. "Sign-off Q3H"
is `signoff run signoff/pcu.toml -D flow=flow_q3hs` on run Q3H's final
database; "sign-off Q3HV" is the same on run Q3H's routed database finished
with leakage recovery (`PCU_VT_RECOVER=1`, commit 1c8667c, `flow_vtt`), the
final database of record, recorded in `runs/signoff.csv`.

| target | required | measured | run |
|---|---|---|---|
| clock `clk_core`, setup | 1.125 GHz (888.9 ps) at SS, 0.63 V, 100 C | -1.0 ps after the tree (run Q3); -41.5 ps at global route after the hold-cell step; routed and extracted, `func` SS -54.5 ps, TNS -1.66 ns on 96 of 17,970 endpoints (the scatter); TT +121.6 ps, FF +183.7 ps | sign-off Q3HV |
| hold | met at FF with 8 ps uncertainty | met in both modes at every corner (`func` FF +2.2 ps, `shift` SS +0.5 ps); without the recovery one scan input missed by 8.3 ps in `shift` at SS (sign-off Q3H) | sign-off Q3HV |
| clock `clk_reg` | 200 MHz | met in both modes at every corner | sign-off Q3HV |
| cells | about 50,000 | 61,525 at synthesis; 68,521 in the final database | sign-off Q3HV |
| pair tests per lane per cycle | at least 0.75 | 0.91 (5.47 tests a cycle, 6 lanes) | sign-off Q3HV, bench `case=workload` |
| survivors of the coarse test | 25% to 26% | 25.51% | sign-off Q3HV |
| utilization | 54% at the floorplan | 53.8% at the floorplan, 59.8% final | `make utilization` on `flow_vtt` (run Q3HV) |
| outline | 5:1 | 338.85 x 67.77 um (5.00:1) | run Q3HV |
| scan | full scan, chains of at most about 600 | 24 chains, longest 389, all flush on the final netlist | `make scan-flush` on `flow_vtt` (run Q3HV) |
| Vt mix | at least 32% RVT, at most 28% SLVT | 72.4% RVT, 9.1% LVT, 18.5% SLVT after the leakage recovery (12,440 cells swapped; leakage at SS 2.52 to 2.14 mW by the flow's estimate); 54.2%, 21.5%, 24.3% before | `make vt-mix` on `flow_vtt` and `flow_q3hs` |
| clock skew at port registers | within 5% of the period (44.4 ps) of the mean | pass: `clk_core` port registers at most 28.7 ps from the mean at SS; all `clk_core` registers within 66.0 ps | `make clock-report` on `flow_vtt` (run Q3HV); sign-off Q3HV |
| clock slew | 60 ps at TT | 93.0 ps on 21 register clock pins (the scatter's bank B value registers) | sign-off Q3HV |
| static IR drop | 3% per rail | VDD 3.18% (22.3 mV) at bank 3; VSS within 3% | sign-off Q3HV |
| power | at the workload's activity | 73.4 mW (73.7 mW before the leakage recovery) | sign-off Q3HV |
| routing, DRC, LVS | clean | clean: no routing violations after six iterations, DRC and LVS pass | run Q3H, sign-off Q3HV |
| function of the final netlist | equal to the RTL | equivalence, RTL match, structure, crossings and gate-level simulation pass | sign-off Q3HV |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 caught; the one survivor of the second draw is recorded by the command with its location | sign-off Q3HV |
| coverage | 90% lines and branches | 100% lines (732 of 732), 99.7% branches (291 of 292) | sign-off Q3HV |

The design is not signed off. Sign-off Q3HV ended SIGNOFF OPEN: 24 checks
pass, among them routing, drc and lvs for the first time, and slack, clocks,
ir and electrical are open in `signoff/pending`. Against sign-off P2, clock
gates placed among their registers before the trunk (and split where their
registers span more than 60 um), the SRAM clock pins on buffers of their own
and the synthesis buffers swapped from delay cells took the register clock
spread from 188.6 to 65.9 ps and the port registers into their window; the
layer reductions at global routing took detailed routing from about three
hours without finishing to 32 minutes and no violations. With these and the
step that takes hold cells off failing setup paths after global routing
(-72.6 to -41.5 ps there), setup at sign-off went from -96.1 ps (TNS
-11.3 ns) to -54.5 ps (TNS -1.66 ns). The leakage recovery's first run on run
Q3H left the routed database with changed wires that sign-off's routing, DRC
and LVS checks rejected: its extraction in the stage's own session
re-encoded the wires. Extracting in a session of its own, it gave the final
database of record, which passes them. It is still off unless
`PCU_VT_RECOVER=1` is given. The RTL is
not frozen: pipe B's cutoff compare (`cutoff_sq` from the stream near the
center, -14.2 ps) and pipe B's group to the scatter's lane selects (-50.7 ps)
still miss across the block's width, and a copy of the operand or a relay
register beside the pipe would be RTL changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, microarchitecture, interface, design review, verification and measurement notes (reStructuredText) |
| `rtl/` | the Verilog, one module per file; `rtl/macro_models/` holds our own models of the three macros |
| `model/` | the bit-exact reference model, its unit tests and the generator of the bench's case files |
| `tb/` | the self-checking top-level testbench |
| `tests/` | case files (`tests/cases/`, generated), the four-state reset check, scan flush, measurement scripts and the floorplan check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and our Tcl hooks |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `runs/` | the table of runs, a record of each run that decided something, layout pictures |

## Tools

The project needs the machine's `signoff` command, which is the sign-off,
and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, default
`/opt/orfs/flow`), OpenROAD, Yosys, Verilator, Icarus Verilog and Python 3.
Only SIGNOFF PASS from `signoff run signoff/pcu.toml` counts as signed off.

## Test command

    make ci

This runs the model's unit tests, checks that the case files equal what the
generator writes, runs the four-state reset check, runs
`signoff run signoff/pcu.toml --only lock,design,bench,coverage,mutants`,
runs the flow through global placement, holds the placed design to the
floorplan and scan targets (`make floorplan-check`), and runs
`signoff run signoff/pcu.toml --early` on the placed database. `.ci/run`
calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco` (post-route repair), `make final` (through the GDS), `make views` (LEF, Liberty
for each corner, netlist, SPEF, GDS and the SDC of each mode),
`make signoff` (a clean rebuild, the views, the whole sign-off run and the
project's own checks), `make xcheck`, `make scan-flush`, `make vt-mix`,
`make clock-report`, `make utilization`.

## Open items

The open items of the sign-off stand in `signoff/pending`. Beyond them:

- Setup (sign-off Q3HV, -54.5 ps at SS, TNS -1.66 ns): the scatter's index registers to its
  bank value registers (gate a12's leaf clocked about 40 ps after gate a13's,
  and two long wires on weak gates), the scatter's west relays to the lanes
  (-51.0 ps), pipe B's group to the lane selects (-50.7 ps) and pipe B's
  cutoff compare (-14.2 ps).
- Leakage recovery (`flow/vt_recover.tcl`) runs only with
  `PCU_VT_RECOVER=1`; the final database of record was made with it (28
  minutes), and `make signoff` leaves it out unless the variable is given.
- The post-route stage (`make eco`) reroutes the whole block, which moves
  every path: on run Q1 it made setup worse (-96.3 to -146.7 ps), and the
  stage now keeps the routed original in that case. Routing only the changed
  nets failed (2.1 million violations after the first iteration on run P2's
  database).
- Static drop on VDD is 3.18% against 3%, at bank 3 (sign-off Q3HV); the grid over the banks
  needs more metal, which changes the floorplan stage.
- Clock slew at TT is 93.0 ps on 21 register clock pins against 60 ps, and
  364 data pins exceed the 320 ps slew limit at SS, the core reset
  synchronizer's output buffer worst at 494.7 ps (sign-off Q3HV).
- The RTL is not frozen (see above), so the outline is not yet fixed.
- Run Q3H's hold-cell step ran in a session of its own on run Q3's
  global-routed database; run Q4 repeated run Q3's global routing and
  everything after it with the committed flow, the step inside the stage,
  and its sign-off (SIGNOFF OPEN, 25 passed, setup -55.1 ps) matched the figures
  that sign-off Q3H had recorded (`runs/r09_gates_and_routing.rst`). No clean rebuild
  from synthesis has run on the committed flow in this state.
- `make ci` passed on a clean clone of commit 9c05091 in 14 minutes.
