#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-6}
out=build/ci
export FLOW_BUILD=${FLOW_BUILD:-build/flow}
mkdir -p "$out"
rm -f "$out/summary"
passed=0
failed=0

# Run one step, print its outcome and count it
step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    echo "=== $name: passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED after $((SECONDS - start)) s"
    failed=$((failed + 1))
  fi
}

# Check the sources, the testbench, its coverage and its mutants at both levels
step "node sources, testbench, coverage and mutants" signoff run signoff/ce_node.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out "$out/node_rtl"
step "top sources, testbench, coverage and mutants" signoff run signoff/ce_array.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out "$out/top_rtl"

# Check the clock gates in reset and the configuration copy over every bench run, and see the check fail on the frozen register file
step "bench assertions" make bench_checks bench_checks_selftest

# Check the late change on patched copies of the sources at both levels
step "late change sources" make eco-sources
step "late change node sources, testbench and mutants" signoff run signoff/ce_node_eco.toml --only lock,design,bench,mutants -j "$jobs" --out "$out/node_eco"
step "late change top sources, testbench and mutants" signoff run signoff/ce_array_eco.toml --only lock,design,bench,mutants -j "$jobs" --out "$out/top_eco"

# Place the node, prove its netlist equal to the RTL and hold it to the floorplan and scan targets
step "node flow through placement" make ce_node-detail_place
step "node placement report" make ce_node-report
step "node equivalence" make ce_node-equivalence
step "node floorplan and scan targets" make ce_node-check ce_node-check_selftest

# Hold the constraints to the specification's limits on the placed node and the synthesized top
step "node constraints on the placed layout" signoff run signoff/ce_node.toml --early "$FLOW_BUILD/ce_node/results/3_4_place.def" -j "$jobs" --out "$out/node_early"
step "top synthesis" make ce_array-synth
step "top feed points against the power grid" make ce_array-power_sources_check ce_array-power_sources_selftest
step "top constraints on the synthesized netlist" signoff run signoff/ce_array.toml --early "$FLOW_BUILD/ce_array/results/1_synth.v" \
  -D node_views="$FLOW_BUILD/ce_node/results/views" -j "$jobs" --out "$out/top_early"

echo "$passed passed, $failed failed" | tee "$out/summary"
[ "$failed" -eq 0 ]
