#!/usr/bin/env bash
# Every check of a landing; one line per step and a closing count
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"

# Each step prints one line and leaves its verdict in the results file of its group.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "pass  $name ($((SECONDS - start)) s)"
    echo "pass $name" >> "$results"
  else
    echo "FAIL  $name ($((SECONDS - start)) s), log $log_dir/$name.log"
    tail -20 "$log_dir/$name.log" | sed 's/^/      /'
    echo "FAIL $name" >> "$results"
  fi
}

# Function: model, vectors, bench, coverage and mutants
function_group() {
  step model          make model-test
  step cases          make cases-check
  step function       signoff run signoff/dunnock_pwl.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/signoff-function
  step bench-bad      make bench-bad
  step bench          make bench
  step bench-four-state make bench-four-state
  step unit-fpu       tests/unit/fpu/run.sh
  step unit-lane      tests/unit/lane/run_lane.sh
  step unit-shared    make -C tests/unit/shared
  step unit-shared-bad make -C tests/unit/shared bad
}

# The testbench against known faults
faults_group() {
  step bench-faults   make bench-faults
}

# Synthesis, layout at full size through detailed routing, hand-off and netlist simulations
implementation_group() {
  step synthesis      make synth
  step cells          make check-cells
  step cells-bad      make check-cells-cases
  step equiv          make equiv

  step layout         make pnr

  # The checks of the routed layout run in two streams, since none writes what another reads.
  ( results="$log_dir/results.views"; views_stream > "$log_dir/views_stream.txt" 2>&1 ) &
  local views_pid=$!
  step floorplan      make check-floorplan
  step floorplan-bad  make check-floorplan-bad
  step sources        make check-sources
  step early          make pnr-early
  step route          make check-route
  step route-bad      make check-route-bad
  step equiv-final    make equiv EQUIV_NETLIST=build/pnr/final.v EQUIV_DIR=build/equiv-final
  step cells-final    make check-cells NETLIST=build/pnr/final.v
  step scan-shift     make scan-shift
  step scan-shift-bad make scan-shift-bad
  step reset-sim      make reset-sim
  step reset-sim-bad  make reset-sim-bad
  wait "$views_pid"
  cat "$log_dir/views_stream.txt"
}

# Clock, scan-enable and path reports and the hand-off views of the routed layout
views_stream() {
  step clock-report   make clock-report
  step clock-bad      make clock-report-bad
  step scan-enable   make scan-enable-report
  step scan-enable-bad make scan-enable-report-bad
  step paths-cases    make worst-paths-cases
  step handoff        make handoff
  step handoff-model-bad make handoff-check-bad
  step handoff-sdc-bad make handoff-sdc-bad

  # The bad SDCs in the open timer take two minutes, so they run beside the bad LEF, GDS
  # and abstract, whose views the hand-off step has written by then.
  step handoff-sdc-sta-bad make handoff-sdc-sta-bad &
  local sta_bad_pid=$!
  step handoff-lef-bad make handoff-lef-bad
  step handoff-gds-bad make handoff-gds-bad
  step handoff-top-bad make handoff-top-bad
  wait "$sta_bad_pid"
}

# Four-lane derivative: its function checks after the known faults, and its flow beside that of
# the release level, each in its own build folder, followed by the flow of its ECO level
derivative_function_group() {
  step d-top          make check-derived-top
  step d-function     signoff run signoff/dunnock_pwl4.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/signoff-function4
  step d-bench        make LEVEL=dunnock_pwl4 bench
}

derivative_implementation_group() {
  step d-synthesis    make LEVEL=dunnock_pwl4 synth
  step d-cells        make LEVEL=dunnock_pwl4 check-cells
  step d-equiv        make LEVEL=dunnock_pwl4 equiv

  step d-layout       make LEVEL=dunnock_pwl4 pnr
  step d-floorplan    make LEVEL=dunnock_pwl4 check-floorplan
  step d-floorplan-bad make LEVEL=dunnock_pwl4 check-floorplan-bad
  step d-sources      make LEVEL=dunnock_pwl4 check-sources
  step d-early        make LEVEL=dunnock_pwl4 pnr-early
  step d-route        make LEVEL=dunnock_pwl4 check-route
  step d-equiv-final  make LEVEL=dunnock_pwl4 equiv EQUIV_NETLIST=build/dunnock_pwl4/pnr/final.v EQUIV_DIR=build/dunnock_pwl4/equiv-final
  step d-cells-final  make LEVEL=dunnock_pwl4 check-cells NETLIST=build/dunnock_pwl4/pnr/final.v
  step d-scan-shift   make LEVEL=dunnock_pwl4 scan-shift
  step d-reset-sim    make LEVEL=dunnock_pwl4 reset-sim

  # The ECO level starts from the derivative's routed database, so its flow follows here.
  step e-synthesis    make LEVEL=dunnock_pwl4_eco1 synth
  step e-cells        make LEVEL=dunnock_pwl4_eco1 check-cells
  step e-equiv        make LEVEL=dunnock_pwl4_eco1 equiv
  step e-early        make LEVEL=dunnock_pwl4_eco1 signoff-early
  step e-layout       make LEVEL=dunnock_pwl4_eco1 pnr
  step e-frozen       make LEVEL=dunnock_pwl4_eco1 check-eco-frozen
  step e-floorplan    make LEVEL=dunnock_pwl4_eco1 check-floorplan
  step e-sources      make LEVEL=dunnock_pwl4_eco1 check-sources
  step e-route        make LEVEL=dunnock_pwl4_eco1 check-route
  step e-equiv-final  make LEVEL=dunnock_pwl4_eco1 equiv EQUIV_NETLIST=build/dunnock_pwl4_eco1/pnr/final.v EQUIV_DIR=build/dunnock_pwl4_eco1/equiv-final
  step e-cells-final  make LEVEL=dunnock_pwl4_eco1 check-cells NETLIST=build/dunnock_pwl4_eco1/pnr/final.v
  step e-scan-shift   make LEVEL=dunnock_pwl4_eco1 scan-shift
  step e-reset-sim    make LEVEL=dunnock_pwl4_eco1 reset-sim
  step e-registers    make LEVEL=dunnock_pwl4_eco1 register-reset-sim
  step e-registers-bad make LEVEL=dunnock_pwl4_eco1 register-reset-sim-bad

  # The speed grade's pins come from the ECO layout.
  step g-pin-table    make check-pin-table
  step g-pin-table-bad make check-pin-table-bad
}

# Speed grade: its lock and design checks, and its own synthesis and layout through detailed
# routing. Its function is the ECO level's, whose bench, coverage and mutants run above; make
# signoff runs the grade's own.
grade_group() {
  # Synthesis makes the patched copies that the design description names.
  step g-synthesis    make LEVEL=dunnock_pwl4_f1200 synth
  step g-design       signoff run signoff/dunnock_pwl4_f1200.toml -j 4 --only lock,design --out build/ci/signoff-design-grade
  step g-cells        make LEVEL=dunnock_pwl4_f1200 check-cells
  step g-layout       make LEVEL=dunnock_pwl4_f1200 pnr
  step g-floorplan    make LEVEL=dunnock_pwl4_f1200 check-floorplan
  step g-sources      make LEVEL=dunnock_pwl4_f1200 check-sources
  step g-route        make LEVEL=dunnock_pwl4_f1200 check-route
  step g-cells-final  make LEVEL=dunnock_pwl4_f1200 check-cells NETLIST=build/dunnock_pwl4_f1200/pnr/final.v
}

# ECO level: its function checks on the patched RTL, bench and model, and its own known fault
eco_function_group() {
  step e-model        make LEVEL=dunnock_pwl4_eco1 model-test
  step e-cases        make LEVEL=dunnock_pwl4_eco1 cases-check
  step e-function     signoff run signoff/dunnock_pwl4_eco1.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/signoff-function-eco1
  step e-bench        make LEVEL=dunnock_pwl4_eco1 bench
  step e-bench-bad    make LEVEL=dunnock_pwl4_eco1 bench-bad
  step e-saturation   make LEVEL=dunnock_pwl4_eco1 count-saturation
  step e-fault        make LEVEL=dunnock_pwl4_eco1 bench-faults FAULT_VERDICTS=build/dunnock_pwl4_eco1/verif/faults/one_lane_count.verdict
}

# The groups share no build folder, so they run side by side to keep CI near half an hour.
# The lines of the others are printed once they end.
rm -f "$log_dir"/results.*

# Both levels' syntheses read the cell list, so it is written once before the groups start.
if ! make cells > "$log_dir/cell-list.log" 2>&1; then
  tail -20 "$log_dir/cell-list.log"
  echo "the cell list could not be built"
  exit 1
fi
( results="$log_dir/results.function"; function_group > "$log_dir/function_group.txt" 2>&1 ) &
function_pid=$!
( results="$log_dir/results.faults"; faults_group > "$log_dir/faults_group.txt" 2>&1
  results="$log_dir/results.derivative_function"; derivative_function_group > "$log_dir/derivative_function_group.txt" 2>&1 ) &
faults_pid=$!
( results="$log_dir/results.derivative_implementation"
  derivative_implementation_group > "$log_dir/derivative_implementation_group.txt" 2>&1 ) &
derivative_pid=$!
( results="$log_dir/results.eco_function"; eco_function_group > "$log_dir/eco_function_group.txt" 2>&1 ) &
eco_pid=$!
( results="$log_dir/results.grade"; grade_group > "$log_dir/grade_group.txt" 2>&1 ) &
grade_pid=$!
results="$log_dir/results.implementation"
implementation_group
wait "$function_pid" "$faults_pid" "$derivative_pid" "$eco_pid" "$grade_pid"
cat "$log_dir/function_group.txt" "$log_dir/faults_group.txt" "$log_dir/derivative_function_group.txt" \
  "$log_dir/derivative_implementation_group.txt" "$log_dir/eco_function_group.txt" "$log_dir/grade_group.txt"

passed=$(cat "$log_dir"/results.* | grep -c '^pass ')
failed=$(cat "$log_dir"/results.* | grep -c '^FAIL ')
failures=$(cat "$log_dir"/results.* | sed -n 's/^FAIL //p' | tr '\n' ' ')
expected=$(grep -cE '^  step ' "$0")

echo
[ -z "$failures" ] || echo "failed: $failures"
echo "$passed passed, $failed failed"
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "$((passed + failed)) of $expected steps gave a verdict"
  exit 1
fi
[ "$failed" -eq 0 ]
