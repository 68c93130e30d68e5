#!/usr/bin/env bash
# Power grouping and gating report cases
set -uo pipefail
cd "$(dirname "$0")"
flow=../../../flow
log=$(mktemp)
trap 'rm -f "$log"' EXIT
failed=0

# Expect a failure with a given message
expect_fail() {
    local name=$1 message=$2
    shift 2
    if "$@" > "$log" 2>&1; then
        echo "power cases: FAIL $name passed"
        failed=1
    elif grep -q -- "$message" "$log"; then
        echo "power cases: $name failed as expected: $(grep -- "$message" "$log")"
    else
        echo "power cases: FAIL $name failed without '$message'"
        cat "$log"
        failed=1
    fi
}

# Expect a pass that prints every given line
expect_pass() {
    local name=$1 lines=$2
    shift 2
    if ! "$@" > "$log" 2>&1; then
        echo "power cases: FAIL $name failed"
        cat "$log"
        failed=1
        return
    fi
    while IFS= read -r line; do
        if ! grep -qF -- "$line" "$log"; then
            echo "power cases: FAIL $name lacks '$line'"
            failed=1
            return
        fi
    done <<< "$lines"
    echo "power cases: $name passed"
}

# Run the broken tables
echo "power cases: broken inputs"
expect_fail missing_column "has no column leakage_w" python3 $flow/power_groups.py missing_column.tsv
expect_fail broken_line "line 3 has 4 fields" python3 $flow/power_groups.py broken_line.tsv
expect_fail unknown_name "match no rule: mystery7" python3 $flow/power_groups.py unknown_name.tsv
expect_fail bad_total "not the sum of its parts" python3 $flow/power_groups.py bad_total.tsv
expect_fail missing_file "does not exist" python3 $flow/power_groups.py absent.tsv
expect_fail netlist_mismatch "not in the table" python3 $flow/power_groups.py unknown_name.tsv --netlist small.v

# Run the small design
echo "power cases: small design"
expect_pass names "power: groups add up to the file, 17 instances and 5.1640 mW
top mesh_out                                     1     0.250     0.030     0.002     0.282   5.5%" \
    python3 $flow/power_groups.py good.tsv
expect_pass traced "power: 1 of 1 mesh bits traced, 5 cells
mesh stage                                         5     0.318     0.152     0.006     0.476   9.2%
power: groups add up to the file, 17 instances and 5.1640 mW
power: mesh_in mean toggle rate 1250.0 M/s over 1 bits" \
    python3 $flow/power_groups.py good.tsv --netlist small.v --activity activity.tcl
expect_pass gating "gating: 2 of 4 registers (50.0%) are clocked through an ICG cell
gating: 1 gates have fewer than 16 registers: _5_ (2)
u_record_store.u_memory                      fakeram_256x128    clk     2125.0 no    ce_in 0.100 we_in 0.050           3.101" \
    python3 $flow/gating_report.py small.v activity.tcl --instances good.tsv

if [ $failed -ne 0 ]; then
    echo "power cases: FAIL"
    exit 1
fi
echo "power cases: PASS"
