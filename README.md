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

![routed layout, run P2](runs/r08_route.png)

Routed layout of run P2 (`runs/r08_branch_balance.rst`), drawn from its GDS
by `flow/layout_png.py`: the four north macros in two pairs beside the force
pipes, the four banks along the south edge between them; the M8 and M9
supply straps cover half of the picture.

## Targets and results

Figures are from the RTL of commit 80240fc; each names its run under `runs/`
or the sign-off run that gave it. Run P2 is run P1's placement (commit
4cc2d64, run N's synthesis) with the clock tree and routing of commit
412bf74; its detailed routing was cut at four iterations on the command line
and its final stage left the leakage recovery out. "Sign-off P2" is
`signoff run signoff/pcu.toml -D flow=flow_p2s --record` on run P2's final
database, recorded in `runs/signoff.csv`.

| target | required | measured | run |
|---|---|---|---|
| clock `clk_core`, setup | 1.125 GHz (888.9 ps) at SS, 0.63 V, 100 C | -10.0 ps after the tree; -51.4 ps at global route after repair; routed and extracted, `func` SS -96.1 ps, TNS -11.3 ns on 430 of 17,965 endpoints; TT +86.7 ps, FF +192.8 ps | run P2, sign-off P2 |
| hold | met at FF with 8 ps uncertainty | `func` and `shift` FF -19.5 ps on 123 endpoints (lane sums into the scatter); `shift` SS +14.6 ps | sign-off P2 |
| clock `clk_reg` | 200 MHz | met in both modes at every corner | sign-off P2 |
| cells | about 50,000 | 61,525 at synthesis; 70,898 in the final database | sign-off P2, `make utilization` on run P2 |
| pair tests per lane per cycle | at least 0.75 | 0.91 (5.47 tests a cycle, 6 lanes) | sign-off P2, bench `case=workload` |
| survivors of the coarse test | 25% to 26% | 25.51% | sign-off P2 |
| utilization | 54% at the floorplan | 54.3% at the floorplan, 55% placed, 60% after the tree, 60.8% final | runs P1 and P2, `make utilization` |
| outline | 5:1 | 338.85 x 67.77 um (5.00:1) | run P2 |
| scan | full scan, chains of at most about 600 | 24 chains, longest 380, all flush on the final netlist | `make scan-flush` on run P2 |
| Vt mix | at least 32% RVT, at most 28% SLVT | 54.4% RVT, 21.5% LVT, 24.1% SLVT (no leakage recovery) | `make vt-mix` on run P2 |
| clock skew at port registers | within 5% of the period (44.4 ps) of the mean | `clk_core` port registers 45.4 ps from the mean at SS, 1 of 151 beyond (the core reset synchronizer); all registers spread over 188.6 ps, the scatter alone 178.1 ps; `clk_reg` 4.5 ps | sign-off P2, `make clock-report` on run P2 |
| clock slew | 60 ps at TT | 142.9 ps on 109 register clock pins of the scatter | sign-off P2 |
| static IR drop | 3% per rail | VDD 3.20% (22.4 mV) at bank 3; VSS within 3% | sign-off P2 |
| power | at the workload's activity | 74.9 mW | sign-off P2 |
| routing, DRC, LVS | clean | 636 routing violations left after four iterations, most at the compactor's east end; 13 DRC markers and 41 LVS shorts there | run P2, sign-off P2 |
| function of the final netlist | equal to the RTL | equivalence, RTL match, structure, crossings and gate-level simulation pass | sign-off P2 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 caught; the one survivor of the second draw is recorded by the command with its location | sign-off P2 |
| coverage | 90% lines and branches | 100% lines (732 of 732), 99.7% branches (291 of 292) | sign-off P2 |

The design is not signed off. Sign-off P2 ended SIGNOFF OPEN: 21 checks
pass, and routing, ir, drc, lvs, slack, clocks and electrical are open in
`signoff/pending`. Against sign-off N (run N, `runs/r07_routing.rst`), the
clock branches balanced after the tree and the scan chains made again by
clock leaf cut the hold buffers from 5,131 to about 2,830, the worst setup
miss from -186.7 to -96.1 ps, the shift-mode hold miss from -89.7 ps to
-19.5 ps, the port registers beyond the skew window from 39 to 1, and the
routing violations after four iterations from 1,899 to 704; the denser M8
and M9 mesh cut the static drop from 5.1% and 8.5% to 3.2% and under 3%.
The RTL is not frozen: the worst setup endpoint at global routing, the force
pipes' cutoff compare, may call for an RTL change, and the outline follows
the synthesized area until the freeze. `make ci` passed on a clean clone of
commit 4cc2d64 in 21 minutes.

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

- Detailed routing does not converge within a session: run P1 went from
  24,850 violations to 2 in 39 iterations (two hours on 12 threads, the last
  ones on one tile at a time) and was stopped in its 46th iteration, still at 2;
  run P2, on which the last sign-off ran, was cut at four iterations
  (`runs/r08_branch_balance.rst`).
- The scatter's clock gates b11 to b13 clock registers spread over 150 um,
  under the half-core span at which a gate is split; their routed leaves come
  100 to 150 ps later than the branch balance estimated at placement, which
  gives most of the remaining register skew (178 ps in the scatter), the
  clock slew misses and the worst setup path (run P2). Splitting such gates
  at a smaller span, or balancing on global-route parasitics, is next.
- The RTL is not frozen (see above), so the outline is not yet fixed.
- The cutoff compare of each force pipe (`v4`) takes its `cutoff_sq` operand
  from the stream near the center of the block, through a ripple compare;
  it is the worst setup endpoint at global routing in runs P1 and P2. A copy
  of the operand beside each pipe would need a proof that the setting is
  steady while pairs are in the pipe.
- Hold repair puts HB delay cells on paths that are also setup-critical
  (108 and 140 ps at SS on a table address in run P1), since the flow's
  hold repair may use them; buffers would cost less at SS.
- Leakage recovery (`flow/vt_recover.tcl`) is in the final stage but has not
  yet finished on a routed database of this block.
- The post-route stage (`make eco`) has run only on a small block.
