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

![standard cells by unit and the eight macros, run V1](runs/r14_units.png)

The closed database of run V1, drawn by `make picture`
(`flow/unit_picture.py`): each standard cell in the color of its unit, the
macros as dark boxes, and the key with each unit's cell count below. The
leakage recovery moves no cell, so the recovered database looks the same.

## Targets and results

Run V1 is `make signoff` from an empty work folder at the commits that hold
the post-route fixes (`runs/r14_rebuild_at_fixes.rst`, with the time of each
stage). It builds the closed database (synthesis to the final stage, three
post-route rounds), recovers leakage on it in a stage of its own, and writes
the hand-off views from the recovered database. Sign-off V1C
(`signoff/pcu.toml`, the closed database) and sign-off V1R2
(`signoff/pcu_recovered.toml`, the recovered database, with a frozen table
against the closed one and goals at V1C's worst slack) are its sign-off
runs. The recovery of commit 32caceb ran on the closed database after the
first recovered sign-off (V1R1) failed its setup goal by 1.8 ps. The
recovered database is the database of record. The head of `main` builds
the pin plan instead, and its build, run Z1, is in the section below: its
closed sign-off passes and its recovered sign-off is open on the setup goal,
so this table stays run V1's. `runs/signoff.csv` now holds the figures of
sign-offs Z1C and Z1R, which a rebuild of the head is compared with.

| target | required | measured | run |
|---|---|---|---|
| clock `clk_core`, setup | 1.125 GHz (888.9 ps) at SS, 0.63 V, 100 C | met: `func` SS +16.8 ps (TNS 0), TT +144.0 ps, FF +210.2 ps; `shift` SS +369.8 ps | sign-off V1R2 |
| hold | met at FF with 8 ps uncertainty | met in both modes at every corner (SS +18.9 ps, TT +9.1 ps, FF +3.0 ps) | sign-off V1R2 |
| clock `clk_reg` | 200 MHz | met in both modes at every corner | sign-off V1R2 |
| leakage recovery | no timing given back | `func` setup +16.83 to +16.85 ps at SS, hold +3.0 ps at FF in both; 6,692 cells swapped, 0 moved, 0 nets rerouted; `shift` setup +503.2 to +369.8 ps (not judged by the recovery) | sign-off V1C against V1R2 |
| Vt mix | at least 32% RVT, at most 28% SLVT | 64.0% RVT, 18.1% LVT, 17.9% SLVT by count (45.6%, 38.9%, 15.6% by area); closed database 54.3%, 21.6%, 24.0% | `make vt-mix` in run V1 |
| pair tests per lane per cycle | at least 0.75 | 0.912 (5.47 tests a cycle, 6 lanes), at gate level on the recovered netlist and in the RTL bench | `make throughput` on sign-off V1R2 |
| survivors of the coarse test | 25% to 26% | 25.51% | sign-off V1R2 |
| cells | about 50,000 | 61,525 at synthesis; 69,176 standard cells in the final database | sign-off V1R2 |
| outline | 5:1, fixed at RTL freeze | 338.85 x 67.77 um (22,963.9 um2, 5.00:1) | sign-off V1R2 |
| utilization | 54% at the floorplan | 60.1% final | `make utilization` in run V1 |
| scan | full scan, chains of at most about 600 | 24 chains, longest 385, all flush on the final netlist | `make scan-flush` in run V1 |
| clock skew at port registers | within 5% of the period (44.4 ps) of the mean | met: worst +26.1 ps at SS, +19.6 ps at FF; all `clk_core` registers within 76.6 ps (494.3 to 570.9 ps at SS); `clk_reg` 1.9 ps | sign-off V1R2, `make clock-report` in run V1 |
| clock slew | 60 ps at TT | 40.2 ps worst | sign-off V1R2 |
| static IR drop | 3% per rail | VDD 2.34% (16.4 mV), VSS 1.66% (11.6 mV) | sign-off V1R2 |
| power | at the workload's activity | 73.74 mW at TT (73.90 mW closed), of it 53.9 mW in the macros; 71.33 mW at SS (`make power-ss`), standard-cell leakage at SS 1.39 mW (1.71 mW closed) | sign-off V1R2, V1C; run V1 |
| routing, DRC, LVS | clean | no violation, short or open; DRC and LVS pass | sign-off V1C, V1R2 |
| function of the final netlist | equal to the RTL | equivalence, RTL match, structure, crossings and gate-level simulation pass | sign-off V1C, V1R2 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 caught | sign-off V1R2 |
| coverage | 90% lines and branches | 100% lines, 99.7% branches | sign-off V1R2 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written from the recovered database; `make views-check` passes | run V1 |

Both configurations give SIGNOFF PASS: sign-off V1C with 29 checks passed
and sign-off V1R2 with 30 (the frozen table included), with antenna,
rebuilt, levels and faults not applicable; `signoff/pending` was empty for both.
Every own check passes on the recovered database: `make xcheck`,
`make scan-flush`, `make vt-mix`, `make clock-report`, `make utilization`,
`make views-check`, `make throughput` and `make power-ss`.

## Releases

Release 1.0 is commit 06a18bb, signed off on run U1's databases
(`runs/r13_recovery_and_rebuild.rst`). Run V1 rebuilt the flow of commit
15254b0, which differs from 1.0 in scan stitching (no floating tie cells),
in the post-route stage (port budgets read again, slew aim, three rounds)
and in the leakage recovery (margin at the closed WNS, registers and port
paths kept), and its databases replace run U1's as the databases of record.
A release 1.0.1 at 15254b0 was not declared: its rebuild (run W1) repeated
run V1 to the digit up to the routed database and was then stopped to free
the machine for run X1 (`runs/r15_pin_plan.rst`).

## Pin plan and the head of `main`

Every signal pin now stands at a fixed place from `flow/pin_plan.txt`, each
bus in bit order at one pitch (`doc/floorplan.rst`, section Pins), and the
floorplan check fails when a pin is off the plan. The head of `main`
therefore builds a layout whose pins differ from the database of record,
which keeps the pin placer's positions. Builds with the plan:

| run | closed database, own extraction | sign-off | record |
|---|---|---|---|
| X1 (09814b4) | setup +1.08 ps, hold +2.06 ps | X1C: SIGNOFF FAIL, one pin at 23.13 fF against 23.04 fF | `runs/r15_pin_plan.rst` |
| Y1 (3598eee to the route, 52368c4 after it) | setup -7.75 ps on one endpoint, hold +2.06 ps | Y1C: SIGNOFF FAIL, setup at SS -7.75 ps (`u_scatter/b12_retire` to `bank_b_value[62]`); capacitance met (18.93 fF worst) | `runs/r16_closure_fixes.rst` |
| Z1 (c78bdee to the route, 55ac7a7 after it) | setup +12.27 ps, hold +4.38 ps | Z1C: SIGNOFF PASS (setup at SS +12.28 ps, hold at FF +4.38 ps); Z1R: SIGNOFF OPEN, the setup goal alone (+12.31 ps against 16.83 ps) | `runs/r17_hold_margin_and_flavour_pass.rst` |

Run Z1 ran the stages of `make signoff` in its order: `make route` from an
empty work folder, then four post-route rounds and the flavour pass, the
final stage, both sign-offs with `--record` and the own checks. Rounds 1 to
3 repeated run Y1 to the digit, round 4 closed setup, and the last round now
repairs hold to 4 ps. `runs/signoff.csv` holds sign-off Z1C's and Z1R's
figures, and every own check passes on the recovered database. The recovered setup goal (run V1's 16.83 ps) is not met: the
worst path, into the force table's address in pipeline A, keeps +12.3 ps
and is SLVT throughout, and fifth rounds that sized for more setup came
out worse after the reroute. It stands in `signoff/pending`. Release 1.1
needs a recovered database that meets that goal and a `make signoff` that
passes both configurations with `--release`.

## Hand-off views

`make views` writes the views from the database in `FLOW_WORK`; `make
signoff` writes them from the recovered database, into
`build/recovered/results/asap7/pcu/base/views/`. `make views-check` reads
every one back. Chip integration is described in `doc/integration.rst`, and
the Vt mix and the measured throughput in `doc/vt_throughput.rst`.

| view | file | made by |
|---|---|---|
| layout | `pcu.gds` | `make recover` (GDS), copied by `make views` |
| abstract | `pcu.lef` | `make views` |
| timing models, SS and FF | `pcu_slow.lib`, `pcu_fast.lib` (late clock-to-output) and `pcu_slow_early.lib`, `pcu_fast_early.lib` (early, for `read_liberty -min`) | `make views`, one corner a session, each arc timed again on the block |
| netlist | `pcu.v` | `make views` |
| parasitics | `pcu.spef` | `make recover` (extraction), copied by `make views` |
| constraints by mode and corner, plain SDC | `pcu_func_slow.sdc`, `pcu_func_fast.sdc`, `pcu_shift_slow.sdc`, `pcu_shift_fast.sdc` | `make views`, from `constraints/` with the reference registers that sign-off chooses on the database |
| constraints of the models | `timing_model_slow.sdc`, `timing_model_fast.sdc` | `make views` |
| RTL, model, testbench | `rtl/`, `model/`, `tb/` | the repository |

## Tools

The project needs the machine's `signoff` command, which is the sign-off,
and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, default
`/opt/orfs/flow`), OpenROAD, Yosys, KLayout, Verilator, Icarus Verilog and
Python 3. Only SIGNOFF PASS from `signoff run` counts as signed off.

## Test command

    make ci

This runs the model's unit tests, checks that the case files equal what the
generator writes, runs the four-state reset check, runs
`signoff run signoff/pcu.toml --only lock,design,bench,coverage,mutants`,
runs the flow through global placement, holds the placed design to the
floorplan, pin plan and scan targets (`make floorplan-check`), and runs
`signoff run signoff/pcu.toml --early` on the placed database. `.ci/run`
calls it. It passed on a clean clone of commit cb097f5 with an empty
HOME in 18 minutes, on an otherwise idle machine.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco` (post-route repair, four rounds and a flavour
pass), `make final` (the
closed database and its GDS), `make recover` (leakage recovery into
`build/recovered`), `make views`, `make views-check`, `make signoff` (a
clean rebuild, both databases, the views, both sign-off configurations and
the project's own checks), and the measurements `make xcheck`,
`make scan-flush`, `make vt-mix`, `make clock-report`, `make utilization`,
`make throughput`, `make power-ss`, `make top-check` (the views timed at a
small top level between stand-ins for the neighbors) and `make picture`.

## Open items

- Run V1 needed three post-route rounds (round 2 ended at -4.95 ps on one
  endpoint, round 3 at +16.83 ps). Repairing the clock on a first global
  route (trial V2) cured hold before the rounds and halved the routed TNS,
  but two rounds still ended at -13.73 ps, because the data wires lose about
  18 ps from global to detailed routing. The hook is not in the flow
  (`runs/r14_rebuild_at_fixes.rst`).
- The tap rebalance still makes delay cells smaller in most rounds (rounds 1
  and 2 of run X1). Such a round is excused its setup and hold check only
  before the last round, and the stage stops if it would end on one that
  gave timing back unjudged (`runs/r15_pin_plan.rst`).
- Pins over the 256 ps slew aim remain where the driver is already the
  largest of its function (41 before round 3 of run V1). The worst data slew
  is 316.9 ps at SS against the 320 ps limit (sign-off V1C).
- The recovery judges timing through the functional mode only. Shift mode's
  worst path, the register port's command crossing bounded at 888.9 ps in
  both modes, went from +503.2 to +369.8 ps in run V1.
- Registers and the cells on port paths keep their flavour in the recovery,
  since a register swap moves the mean clock arrival from which the port
  budgets count. The recovery therefore saves 0.25 mW of leakage at SS
  where run V1's first recovery, with registers swapped, saved 0.43 mW and
  failed its sign-off.
- The force tables' SRAM clock pins arrive late against the register mean
  (81.1 and 55.9 ps at SS, run V1), and the macros' timing views are typical
  only, so paths through them are estimates.
- The views of the database of record (run V1) were written before the
  plain constraints; `make views` now writes plain SDC, checked on run X1's
  closed database (`make views-check`, 0.000 ps from sign-off X1C).
- The timing models now agree with the netlist and SPEF at the small top
  level within 3.4 ps on run X1's closed database (first models: up to
  48.3 ps), and `make top-check` passes there. Hold at the neighbors needs
  the early models, and only OpenSTA has read them (`doc/integration.rst`,
  Top-level check).
- Run X1's closed database missed one capacitance limit by 0.4%. The
  post-route rounds now aim 10% below each driver's Liberty limit, and
  sign-off Y1C finds the worst pin at 18.93 fF of 23.04 fF.
- The drain's output registers stand up to 70 um from the force pins (run
  X1). The force bus stays between the bank pairs, since `force_valid`'s
  reset path from the center has the least output slack (+15.0 ps at SS,
  sign-off X1C) and the farthest data bit keeps +75.4 ps
  (`doc/floorplan.rst`, Pins).
- The recovered configuration's goals are run V1's closed figures (setup
  16.83 ps, hold 3.01 ps). Run Z1's recovered database meets the hold goal
  (+4.38 ps) and misses the setup goal with +12.31 ps
  (`signoff/pending`).
- With the pin plan the setup margin at SS fell from +16.8 ps (sign-off
  V1C) to +12.28 ps (sign-off Z1C). The worst path now runs from
  `u_pipe_a/carry3[3]` through 24 SLVT gates to the force table's address
  (`u_pipe_a/u_table/u_macro/addr_in[7]`), so the flavour pass cannot lift
  it, and the post-route sizing judges its moves on estimated wires, so a
  larger setup margin in a fifth round came out worse after the reroute
  (trials Z1E5 and Z1E6). A later clock at that table has room on both
  sides (its outputs keep 339 ps of setup slack at SS, its inputs 14.95 ps
  of hold slack at FF), but a fifth round that delayed it drew 31 hold
  buffers and came out at -39.95 ps after the reroute (trial Z1E7, cause
  not traced).
- Run Z1 did not run as one `make signoff` invocation, but as its stages
  in the recipe's order, with a fourth-round trial beside it. Release
  1.0.1 and 1.1 are not declared, and the target table above stays run
  V1's.
- The bench's cycle budget of the pairing pass (2,938 cycles) is 51 cycles
  looser than the bound that the interface now states for it (2,887 by
  its latency allowance at six lanes), so the bench would pass a design
  up to 51 cycles slower than the bound on that pass (`doc/verification.rst`,
  What the bench leaves out).
