#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
views=${1:?views folder}
work=$root/build/views_check
python=${PYTHON_EXE:-python3}

fail() {
  echo "VIEWS CHECK FAIL: $1"
  exit 1
}

mkdir -p "$work"
cd "$root" || exit 1
for view in pcu.v pcu.lef pcu_slow.lib pcu_fast.lib pcu.spef pcu.gds pcu_func.sdc pcu_shift.sdc; do
  [ -s "$views/$view" ] || fail "no view $views/$view"
done

# TIMING MODELS AND ABSTRACT
# Each corner's model is read in a session of its own under a wrapper that instantiates the
# block, as a top level would.
for corner in slow fast; do
  VIEWS_DIR=$views VIEWS_CORNER=$corner VIEWS_WORK=$work FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    openroad -exit -no_init -no_splash tests/views/model.tcl > "$work/model_$corner.log" 2>&1
  grep '^VIEWS\|^netlist ports' "$work/model_$corner.log"
  grep -q '^VIEWS MODEL PASS' "$work/model_$corner.log" || fail "$corner model, see $work/model_$corner.log"
done

# The fast model must be faster than the slow one at both ends. A fast model written with
# the slow corner loaded too takes the slow clock-to-output and hides hold misses at the top.
figure() {
  awk -v key="$2" '$1 == "VIEWS" && $3 == key { print $4 }' "$work/model_$1.log"
}
for key in late_clock_to_output early_clock_to_output; do
  slow=$(figure slow $key)
  fast=$(figure fast $key)
  [ -n "$slow" ] && [ -n "$fast" ] || fail "no $key figure"
  awk -v slow="$slow" -v fast="$fast" 'BEGIN { exit !(fast < 0.85 * slow) }' \
    || fail "fast $key $fast ps is not below 85% of the slow $slow ps"
  echo "$key slow $slow ps, fast $fast ps"
done

# NETLIST, PARASITICS AND CONSTRAINTS
VIEWS_DIR=$views FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
  openroad -exit -no_init -no_splash -threads 3 tests/views/netlist.tcl > "$work/netlist.log" 2>&1
sed -n '/^instances /,$p' "$work/netlist.log"
grep -q '^VIEWS NETLIST PASS' "$work/netlist.log" || fail "netlist, see $work/netlist.log"

# LAYOUT
"$python" tests/views/gds.py "$views" > "$work/gds.log" 2>&1
cat "$work/gds.log"
grep -q '^VIEWS GDS PASS' "$work/gds.log" || fail "layout, see $work/gds.log"

echo "VIEWS CHECK PASS"
