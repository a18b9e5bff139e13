#!/usr/bin/env bash
# Every check of a landing, in order; one line per step and a closing count
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($((SECONDS - start)) s), log $log_dir/$name.log"
    tail -20 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# Function: model, vectors, bench, coverage and mutants
step model          make model-test
step cases          make cases-check
step function       signoff run signoff/dunnock_pwl.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-function
step bench-bad      make bench-bad
step unit-fpu       tests/unit/fpu/run.sh
step unit-lane      tests/unit/lane/run_lane.sh
step unit-shared    make -C tests/unit/shared
step unit-shared-bad make -C tests/unit/shared bad

# Synthesis, cell list and equivalence
step synthesis      make synth
step cells          make check-cells
step cells-bad      make check-cells-cases
step equiv          make equiv

# Layout at full size through detailed routing
step layout         make pnr
step floorplan      make check-floorplan
step floorplan-bad  make check-floorplan-bad
step sources        make check-sources
step early          make pnr-early
step route          make check-route
step route-bad      make check-route-bad
step equiv-final    make equiv EQUIV_NETLIST=build/pnr/final.v EQUIV_DIR=build/equiv-final
step cells-final    make check-cells NETLIST=build/pnr/final.v
step clock-report   make clock-report
step clock-bad      make clock-report-bad
step scan-enable   make scan-enable-report
step scan-enable-bad make scan-enable-report-bad
step paths-cases    make worst-paths-cases
step handoff        make handoff

# Netlist simulations
step scan-shift     make scan-shift
step scan-shift-bad make scan-shift-bad
step reset-sim      make reset-sim
step reset-sim-bad  make reset-sim-bad

echo
[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
