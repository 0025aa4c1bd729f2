#!/bin/bash
# usage: tests/cases/idle_gate_open.sh [OUT_DIR], from the project's root
# the partition's adaptation activity flag held high, and then its main root enable held high: the
# idle run of each bench must fail on gate pulses, the second on the main root gate's
set -u
out=${1:-build/idle_check/case}
failures=0

# expect NET PATTERN: the idle runs of both benches with NET held high fail with PATTERN
expect() {
    local net=$1 pattern=$2 output status
    output=$(tb/idle_check.sh --force "$net" --only idle "$out/$net")
    status=$?
    echo "$output"
    if [ $status -ne 1 ]; then
        echo "idle_gate_open: the idle check with $net held ended with $status, expected 1"
        failures=1
    fi
    for name in partition top; do
        if ! grep -q "^idle check: $name .*idle.* FAILS with [1-9][0-9]* pulses reported" <<<"$output"; then
            echo "idle_gate_open: the $name idle run with $net held did not fail on gate pulses"
            failures=1
        elif ! grep -q "$pattern" "$out/$net/$name"/*idle*.log; then
            echo "idle_gate_open: the $name idle run with $net held did not report $pattern"
            failures=1
        fi
    done
}

expect adapt_active "idle check: .*pulsed"
expect main_enable "idle check: .*u_root_gate\.u_cell\.u_idle_monitor pulsed"
exit $failures
