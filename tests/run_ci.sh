#!/usr/bin/env bash
# Lichen continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one named step and count it
step() {
    local name=$1
    shift
    echo "ci: step $name: $*"
    local start=$SECONDS
    if "$@"; then
        echo "ci: step $name passed in $((SECONDS - start)) s"
        passed=$((passed + 1))
    else
        echo "ci: step $name FAILED in $((SECONDS - start)) s"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

step model-tests make test-model
step vectors make check-vectors
step core-path make core-path
step function make function
step flow make ci-flow
step scan-shift make scan-shift
step reset-sim make reset-sim
step early make early EARLY_ODB=build/lichen/global.odb

if [ $failed -ne 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
