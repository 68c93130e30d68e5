#!/usr/bin/env bash
# Lichen continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

# Run one named step into its log, and print the log when it ends
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: step $name started: $*"
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "ci: step $name passed in $((SECONDS - start)) s"
        echo "$name" > "$logs/$name.passed"
    else
        echo "ci: step $name FAILED in $((SECONDS - start)) s"
        tail -40 "$logs/$name.log" | sed "s/^/ci: $name: /"
    fi
}

# Two lanes side by side. The flow lane runs OpenROAD on the Makefile's 8 threads and
# sign-off's function checks take 6 jobs, within the machine's 15 cores.
flow_lane() {
    step flow make ci-flow
    step scan-shift make scan-shift
    step spare-census make spare-census SPARE_ODB=build/lichen/global.odb SPARE_LIST=build/lichen/spares_global.csv
    step early-1062 make early-1062 EARLY_ODB=build/lichen/global.odb
    step early-1125 make early-1125 EARLY_ODB=build/lichen/global.odb
}

function_lane() {
    step model-tests make test-model
    step vectors make check-vectors
    step power-cases make power-cases
    step core-path make core-path
    step faults make faults
    step function make function FUNCTION_JOBS=6
    step lock-1125 signoff run signoff/lichen-1125.toml --only lock,design --out build/signoff/lock-1125
    step reset-sim make reset-sim
    step reset-gate make reset-gate
    step eco-procs make eco-procs
    step lane-clear make lane-clear
}

rm -f "$logs"/*.passed
flow_lane &
flow_pid=$!
function_lane &
function_pid=$!
wait $flow_pid $function_pid

# Count the steps
for name in model-tests vectors power-cases core-path faults function lock-1125 flow scan-shift spare-census reset-sim reset-gate eco-procs lane-clear early-1062 early-1125; do
    if [ -f "$logs/$name.passed" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
if [ $failed -ne 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
