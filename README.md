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

![routed layout, run T1](runs/r11_route.png)

Routed layout of run T1 (`runs/r11_clock_repair.rst`), drawn from its GDS by
`flow/layout_png.py`: the four north macros in two pairs beside the force
pipes, the four banks along the south edge between them; the M8 and M9
supply straps cover half of the picture.

## Targets and results

The RTL is frozen at commit 80240fc: no run since has called for an RTL
change, and the outline is fixed at 243 rows of 6,234 sites (die 338.85 x
67.77 um). Run T1 is `make signoff` from an empty work folder at commit
e2ad14b: synthesis to routing, three rounds of the post-route stage
(`make eco`, `flow/eco.tcl`, with the clock repair of
`flow/clock_repair.tcl`), the final stage with leakage recovery, the hand-off
views, the whole sign-off run and the project's own checks, in three hours on
8 threads. "Sign-off T1" is `signoff run signoff/pcu.toml --record` on run
T1's database, the database of record, recorded in `runs/signoff.csv`.

| target | required | measured | run |
|---|---|---|---|
| clock `clk_core`, setup | 1.125 GHz (888.9 ps) at SS, 0.63 V, 100 C | met: `func` SS +10.0 ps (TNS 0), force port output +13.3 ps; TT +119.0 ps; FF +176.8 ps; `shift` SS +310.6 ps | sign-off T1 |
| hold | met at FF with 8 ps uncertainty | met in both modes at every corner (`func` and `shift`: SS +21.4 ps, TT +8.4 ps, FF +2.8 ps) | sign-off T1 |
| clock `clk_reg` | 200 MHz | met in both modes at every corner | sign-off T1 |
| cells | about 50,000 | 61,525 at synthesis; 69,187 standard cells in the final database | sign-off T1, `make utilization` in run T1 |
| pair tests per lane per cycle | at least 0.75 | 0.91 (5.47 tests a cycle, 6 lanes) | sign-off T1, bench `case=workload` |
| survivors of the coarse test | 25% to 26% | 25.51% | sign-off T1 |
| utilization | 54% at the floorplan | 53.8% at the floorplan, 60.1% final | `make utilization` in run T1 |
| outline | 5:1 | 338.85 x 67.77 um (5.00:1), fixed at RTL freeze | run T1 |
| scan | full scan, chains of at most about 600 | 24 chains, longest 387, all flush on the final netlist | `make scan-flush` in run T1 |
| Vt mix | at least 32% RVT, at most 28% SLVT | 74.3% RVT, 8.6% LVT, 17.1% SLVT after the leakage recovery (13,877 cells swapped; leakage at SS 2.52 to 2.09 mW by the flow's estimate) | `make vt-mix` in run T1 |
| clock skew at port registers | within 5% of the period (44.4 ps) of the mean | met: 0 of 151 `clk_core` port registers beyond it, worst +22.2 ps (the reset synchronizer); all registers within 78.1 ps (478.2 to 556.3 ps at SS); `clk_reg` 1.5 ps | `make clock-report` in run T1; sign-off T1 |
| clock slew | 60 ps at TT | 35.8 ps worst, 0 of 8,667 clock pins over | sign-off T1 |
| data slew | 320 ps (Liberty) | 0 pins over; worst 319.9 ps at SS (pipe A's home record) | sign-off T1 |
| static IR drop | 3% per rail | VDD 2.30% (16.1 mV), VSS 1.66% (11.6 mV), both at a bank | sign-off T1 |
| power | at the workload's activity | 73.5 mW (TT), of it 53.9 mW in the macros by their Liberty views | sign-off T1 |
| routing, DRC, LVS | clean | sign-off's routing check finds no rule violations, shorts or opens; DRC and LVS pass; the router's own report after the last round is empty | sign-off T1, run T1 |
| function of the final netlist | equal to the RTL | equivalence, RTL match, structure, crossings and gate-level simulation pass | sign-off T1 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 caught; the one survivor of the second draw is recorded by the command with its location | sign-off T1 |
| coverage | 90% lines and branches | 100% lines (732 of 732), 99.7% branches (291 of 292) | sign-off T1 |

The design is signed off: sign-off T1 gives SIGNOFF PASS with 28 checks
passed (29 inside `make signoff`, where the record check compares the
figures), and frozen, antenna, rebuilt, levels and faults not applicable to
this block; `signoff/pending` is empty. The clock repair of the post-route
stage took the port-register skew from 80.5 ps to within 23 ps of the mean:
long clock nets split among copies of their driver, the late free tap's delay
cell made smaller, and useful skew kept off the port registers.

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
`make views-check` (every hand-off view read back), `make signoff` (a
clean rebuild, the views, the whole sign-off run and the project's own
checks), `make xcheck`, `make scan-flush`, `make vt-mix`,
`make clock-report`, `make utilization`.

## Open items

`signoff/pending` is empty. Beyond the sign-off:

- The post-route stage needs two rounds after a clock change: the first
  round estimates the split clock nets on placement and came out worse than
  its estimate (run T1: setup -73.9 ps, hold -11.0 ps and 781 markers in the
  router's report after round 1), and the second round, on extracted wires,
  met timing with a clean route. `make eco` runs three rounds.
- Incremental detailed routing stops on a compactor scan-enable pin without
  an access point (DRT-1231) in most rounds; the stage removes the wires
  around it and retries, which costs eight to ten minutes a round. The cause
  inside the router was not found.
- The force tables' SRAM clock pins arrive 72.7 and 55.5 ps after the mean of
  all registers (run T1); the macros' timing views are typical only.
- The hand-off timing models of run T1 carry the clock port's driving cell
  in every arc (27.6 ps at SS, 11.0 ps at FF, measured on run T2's database
  in `runs/r12_views.rst`). `flow/views.tcl` now writes them without it, and
  `make views-check` reads every view back; it passed on the views of run
  T2, a repeat of run T1 that was stopped after two of three post-route
  rounds for time and finished target by target (sign-off T2: SIGNOFF
  PASS, 29 passed, setup +10.0 ps, hold +2.8 ps). No top level has been timed with the views.
- 24 tie cells in the final netlist drive nothing (found by the view check,
  run T2); their origin was not traced.
- `make ci` passed on clean clones of commits 045d544 (19 minutes) and
  e2ad14b (12 minutes) and d98d5cc (13 minutes).
