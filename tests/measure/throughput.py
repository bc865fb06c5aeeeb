#!/usr/bin/env python3
import glob
import json
import os
import re
import sys

MIN_TESTS_PER_LANE = 0.75
SURVIVOR_PCT = (25.0, 26.0)

HEADER = re.compile(r"case workload: stall (\d+)%, seed (\d+), clk_core ([\d.]+) ns$")
MEASURED = re.compile(r"case workload: ([\d.]+) pair tests a cycle over (\d+) cycles at (\d+)% stall, "
                      r"([\d.]+)% survivors \(no figure\)$")
FIGURE = re.compile(r"FIGURE (\w+) ([\d.]+)$")
LOG_NAME = re.compile(r"run\.(case=workload[^/]*)\.(\w+)\.log$")


def fail(message):
    print(f"THROUGHPUT FAIL: {message}")
    sys.exit(1)


def bench_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the figures of {path} ({error})")
    names = ["bench_pair_tests_per_cycle", "bench_lanes", "bench_survivor_pct", "bench_cycles"]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return {name[len("bench_"):]: float(figures[name]) for name in names}


# The sustained workload (no stall) prints its figures on FIGURE lines. Every other
# workload run prints one line with the same figures, marked (no figure).
def read_run(path):
    run = {"stall": None, "seed": None, "passed": False}
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            where = f"{path}:{number}"
            if line.startswith("case workload: stall"):
                match = HEADER.match(line)
                if not match:
                    fail(f"{where} does not parse: {line}")
                run["stall"], run["seed"] = int(match[1]), int(match[2])
            elif line.startswith("case workload:") and "pair tests" in line:
                match = MEASURED.match(line)
                if not match:
                    fail(f"{where} does not parse: {line}")
                if "tests_per_cycle" in run:
                    fail(f"{where} is a second throughput line")
                run["tests_per_cycle"] = float(match[1])
                run["cycles"] = int(match[2])
                run["survivor_pct"] = float(match[4])
                if run["stall"] is not None and int(match[3]) != run["stall"]:
                    fail(f"{where} gives {match[3]}% stall, the run's header {run['stall']}%")
            elif line.startswith("FIGURE"):
                match = FIGURE.match(line)
                if not match:
                    fail(f"{where} does not parse: {line}")
                key = {"pair_tests_per_cycle": "tests_per_cycle"}.get(match[1], match[1])
                if key in run:
                    fail(f"{where} repeats {match[1]}")
                run[key] = int(float(match[2])) if key == "cycles" else float(match[2])
            elif line == "BENCH PASS":
                run["passed"] = True
    if run["stall"] is None:
        fail(f"{path} has no workload header line")
    for key in ["tests_per_cycle", "survivor_pct", "cycles"]:
        if key not in run:
            fail(f"{path} has no workload line with {key.replace('_', ' ')}")
    if not run["passed"]:
        fail(f"{path} does not end in BENCH PASS")
    return run


def main():
    if len(sys.argv) != 2:
        fail("usage: throughput.py SIGNOFF_DIR")
    folder = sys.argv[1]
    bench = bench_figures(folder)
    lanes = bench["lanes"]
    if lanes <= 0:
        fail(f"bench_lanes is {lanes:g}")

    paths = sorted(glob.glob(os.path.join(folder, "gatesim", "final", "run.case=workload*.log")))
    if not paths:
        fail(f"no gate-level workload log in {os.path.join(folder, 'gatesim', 'final')}")
    runs = []
    for path in paths:
        match = LOG_NAME.search(path)
        if not match:
            fail(f"{path} is not named run.CASE.INIT.log")
        run = read_run(path)
        if "lanes" in run and run["lanes"] != lanes:
            fail(f"{path} has {run['lanes']:g} lanes, the RTL bench {lanes:g}")
        run["name"], run["init"] = match[1], match[2]
        runs.append(run)

    # TABLE
    print(f"sign-off folder {folder}, {lanes:g} lanes")
    row = "{:<42} {:<6} {:>6} {:>5} {:>12} {:>9} {:>10} {:>7}"
    print(row.format("run", "init", "stall", "seed", "tests/cycle", "per lane", "survivors", "cycles"))
    for run in sorted(runs, key=lambda run: (run["stall"], run["name"], run["init"])):
        print(row.format("gate-level " + run["name"], run["init"], f"{run['stall']}%", run["seed"],
                         f"{run['tests_per_cycle']:.2f}", f"{run['tests_per_cycle'] / lanes:.3f}",
                         f"{run['survivor_pct']:.2f}%", run["cycles"]))
    print(row.format("RTL bench case=workload", "", "0%", "", f"{bench['pair_tests_per_cycle']:.2f}",
                     f"{bench['pair_tests_per_cycle'] / lanes:.3f}", f"{bench['survivor_pct']:.2f}%",
                     f"{bench['cycles']:.0f}"))
    print()

    # TARGETS
    # The target applies to the sustained workload on the gate-level netlist. The stalled runs
    # are shown for information.
    sustained = [run for run in runs if run["stall"] == 0]
    if not sustained:
        fail("no gate-level run of the sustained workload (0% stall)")
    failures = []
    for run in sustained:
        label = f"{run['name']} {run['init']}"
        per_lane = run["tests_per_cycle"] / lanes
        if per_lane < MIN_TESTS_PER_LANE:
            failures.append(f"{label} {per_lane:.3f} tests a lane below {MIN_TESTS_PER_LANE}")
        if not SURVIVOR_PCT[0] <= run["survivor_pct"] <= SURVIVOR_PCT[1]:
            failures.append(f"{label} {run['survivor_pct']:.2f}% survivors outside "
                            f"{SURVIVOR_PCT[0]:g}% to {SURVIVOR_PCT[1]:g}%")
        if (run["tests_per_cycle"], run["cycles"]) != (bench["pair_tests_per_cycle"], bench["cycles"]):
            print(f"note: {label} differs from the RTL bench")
    if failures:
        fail(", ".join(failures))
    worst = min(sustained, key=lambda run: run["tests_per_cycle"])
    print(f"THROUGHPUT PASS: {worst['tests_per_cycle']:.2f} pair tests a cycle on the sustained workload "
          f"at gate level, {worst['tests_per_cycle'] / lanes:.3f} a lane (at least {MIN_TESTS_PER_LANE}), "
          f"{worst['survivor_pct']:.2f}% survivors, {len(sustained)} runs")


main()
