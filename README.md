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

![standard cells by unit and the eight macros, run U1](runs/r13_units.png)

The leakage-recovered database of run U1, drawn by `make picture`
(`flow/unit_picture.py`): each standard cell in the color of its unit, the
macros as dark boxes, and the key with each unit's cell count below.

## Targets and results

Run U1 is `make signoff` from an empty work folder, at commit 953d35c
through the post-route stage and at commit 457e809 from the final stage on
(the later commits change only the recovery's limits and the views' reading
of the constraints; `runs/r13_recovery_and_rebuild.rst`). It builds the
closed database (synthesis to the final stage), recovers leakage on it in a
stage of its own, and writes the hand-off views from the recovered database.
Sign-off U1C (`signoff/pcu.toml`, the closed database) and sign-off U1R
(`signoff/pcu_recovered.toml`, the recovered database, with a frozen table
against the closed one) are the sign-off runs of run U1. They replaced the
recipe's own two runs with the same commands under `--release`.
`runs/signoff.csv` now holds sign-off V1C's figures for the closed
configuration (run V1, `--record`) and sign-off T2R2's for the recovered
one, which U1R repeats figure for figure. The recovered database
is the database of record.

| target | required | measured | run |
|---|---|---|---|
| clock `clk_core`, setup | 1.125 GHz (888.9 ps) at SS, 0.63 V, 100 C | met: `func` SS +10.4 ps (TNS 0), TT +118.9 ps, FF +176.7 ps; `shift` SS +310.6 ps | sign-off U1R |
| hold | met at FF with 8 ps uncertainty | met in both modes at every corner (SS +21.4 ps, TT +8.5 ps, FF +2.8 ps) | sign-off U1R |
| clock `clk_reg` | 200 MHz | met in both modes at every corner | sign-off U1R |
| leakage recovery | no timing given back | worst setup +10.1 to +10.4 ps, worst hold +2.2 to +2.8 ps over both modes and every corner; 12,640 cells swapped, 0 moved, 0 nets rerouted | sign-off U1C against U1R |
| Vt mix | at least 32% RVT, at most 28% SLVT | 72.5% RVT, 9.4% LVT, 18.1% SLVT by count (67.3%, 16.9%, 15.8% by area); closed database 54.3%, 21.7%, 24.0% | `make vt-mix` in run U1 |
| pair tests per lane per cycle | at least 0.75 | 0.91 (5.47 tests a cycle, 6 lanes), at gate level on the recovered netlist and in the RTL bench | `make throughput` on sign-off U1R |
| survivors of the coarse test | 25% to 26% | 25.51% | sign-off U1R |
| cells | about 50,000 | 61,525 at synthesis; 69,187 standard cells in the final database | sign-off U1R |
| outline | 5:1, fixed at RTL freeze | 338.85 x 67.77 um (22,963.9 um2, 5.00:1) | sign-off U1R |
| utilization | 54% at the floorplan | 60.1% final | `make utilization` in run U1 |
| scan | full scan, chains of at most about 600 | 24 chains, longest 387, all flush on the final netlist | `make scan-flush` in run U1 |
| clock skew at port registers | within 5% of the period (44.4 ps) of the mean | met: worst +22.2 ps at SS, +18.7 ps at FF; all `clk_core` registers within 78.1 ps (478.2 to 556.3 ps at SS); `clk_reg` 1.5 ps | `make clock-report` in run U1 |
| clock slew | 60 ps at TT | 35.8 ps worst | sign-off U1R |
| static IR drop | 3% per rail | VDD 2.30% (16.1 mV), VSS 1.66% (11.6 mV) | sign-off U1R |
| power | at the workload's activity | 73.5 mW at TT (73.8 mW closed), of it 53.9 mW in the macros; 71.0 mW at SS (`make power-ss`), standard-cell leakage at SS 1.27 mW (1.70 mW closed) | sign-off U1R, U1C; run U1 |
| routing, DRC, LVS | clean | no violation, short or open; DRC and LVS pass | sign-off U1C, U1R |
| function of the final netlist | equal to the RTL | equivalence, RTL match, structure, crossings and gate-level simulation pass | sign-off U1C, U1R |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20 caught | sign-off U1R |
| coverage | 90% lines and branches | 100% lines, 99.7% branches | sign-off U1R |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written from the recovered database; `make views-check` passes | run U1 |

Both configurations give SIGNOFF PASS with `--release`: sign-off U1C with
29 checks passed and sign-off U1R with 30 (the frozen table included), with
antenna, rebuilt, levels and faults not applicable; `signoff/pending` is
empty. Every own check passes on the recovered database: `make xcheck`,
`make scan-flush`, `make vt-mix`, `make clock-report`, `make utilization`,
`make views-check`, `make throughput` and `make power-ss`.

## Release 1.0

Release 1.0 is commit 06a18bb. Both sign-off configurations pass with
`--release` on run U1's databases and nothing is pending. The flow at the
head of `main` differs from it in scan stitching (no floating tie cells) and
in the post-route stage (pin access, port budgets read again, slew aim,
three rounds); run V1 is its rebuild.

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
| timing models, SS and FF | `pcu_slow.lib`, `pcu_fast.lib` | `make views`, one corner a session |
| netlist | `pcu.v` | `make views` |
| parasitics | `pcu.spef` | `make recover` (extraction), copied by `make views` |
| constraints by mode | `pcu_func.sdc`, `pcu_shift.sdc` | copies of `constraints/` |
| constraints of the models | `timing_model.sdc` | `make views` |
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
floorplan and scan targets (`make floorplan-check`), and runs
`signoff run signoff/pcu.toml --early` on the placed database. `.ci/run`
calls it. It passed on a clean clone of commit de4d41f with an empty
HOME in 35 minutes.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco` (post-route repair, three rounds), `make final` (the
closed database and its GDS), `make recover` (leakage recovery into
`build/recovered`), `make views`, `make views-check`, `make signoff` (a
clean rebuild, both databases, the views, both sign-off configurations and
the project's own checks), and the measurements `make xcheck`,
`make scan-flush`, `make vt-mix`, `make clock-report`, `make utilization`,
`make throughput`, `make power-ss` and `make picture`.

## Open items

- Run V1 (`make signoff` from an empty work folder at the commits that hold
  the post-route fixes, `runs/r14_rebuild_at_fixes.rst`) needed a third
  post-route round (round 2 ended at -4.95 ps on one endpoint, round 3 at
  +16.83 ps). Its closed database gives SIGNOFF PASS (sign-off V1C: setup
  +16.8 ps, hold +3.0 ps, 29 passed, `runs/r14_signoff.txt`), and
  `runs/signoff.csv` holds sign-off V1C's figures. The table above stays run
  U1's until the recovered database of run V1 is signed off.
- The post-route rounds start far below the estimate before them, because
  four clock nets and the port registers' clock are much worse once routed
  (run U1: 80.5 ps from the mean against 24.8 ps on the tree's estimate).
  The global routes show the same faults, and a trial that repaired the
  clock on a first global route (trial V2) took hold at global route from
  -4.1 to +10.0 ps; it is not in the flow.
- The tap rebalance made one delay cell smaller in rounds 2 and 3 of run V1,
  and a round that changes the clock is accepted without the setup check.
- Pins over the 256 ps slew aim remain where the driver is already the
  largest of its function (41 before round 3 of run V1), mostly the
  compactor's OA21x2 home-record drivers and register outputs.
- The recovery judges timing through the functional mode. Shift mode's worst
  path, the register port's command crossing bounded at 888.9 ps in both
  modes, went from +504.7 to +310.6 ps in run U1.
- The force tables' SRAM clock pins arrive late against the register mean,
  and the macros' timing views are typical only, so paths through them are
  estimates.
- No top level has been timed with the views, and their SDC copies need the
  sign-off command's SDC library (`at_mean_arrival`).
