#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one step and count it
run_step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "ci: $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
        tail -25 "$log" | sed 's/^/    /'
    fi
}

# Check the model and the generated cases
run_step model python3 model/mxe.py --self-test
run_step cases make check-cases

# Run the testbench, coverage and mutants under sign-off
run_step function make signoff-function

# Show the ring run failing on faults planted in the REVISION logic
run_step revision make check-revision-mutants

# Show the ring run failing on faults planted in the drain_wait logic of STATUS
run_step status make check-status-mutants

# Show the crossing run failing on each fault in the reset scheme of the crossings
run_step crossing make check-crossing-faults

# Run the crossing power-up from X and from random flop states
run_step power-up make check-crossing-power-up

# Lay out through placement with the flow's own checks
run_step place make place

# Prove the placed netlist equal to the RTL
run_step equiv make equiv-place

# Hold the placed design to the floorplan and scan targets
run_step floorplan make check-floorplan
run_step floorplan-case make check-floorplan-case

# Run the own checks and show each failing on its bad input
run_step checks make checks
run_step checks-case make checks-case
run_step views-case make views-case

# Check constraints and taps on the placed design
run_step early make early

echo "ci: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
    exit 1
fi
