#!/bin/bash
# usage: tests/cases/idle_gate_open.sh [OUT_DIR], from the project's root
# Each net below held high must fail the idle run of each bench with its own message. The
# adaptation gates' enable held high below a closed main root gate stops the run at the
# partition's gate assertion, the adaptation activity flag held high opens both and is seen as
# gate pulses, and the main root enable held high is seen as pulses of the main root gate.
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
        if ! grep -q "^idle check: $name .*idle.* FAILS" <<<"$output"; then
            echo "idle_gate_open: the $name idle run with $net held did not fail"
            failures=1
        elif ! grep -qE "$pattern" "$out/$net/$name"/*idle*.log; then
            echo "idle_gate_open: the $name idle run with $net held did not report $pattern"
            failures=1
        fi
    done
}

expect adapt_clock_enable "idle check: .*pulsed|tcf_partition.sv:[0-9]+: Assertion failed"
expect adapt_active "idle check: .*u_adapt\..* pulsed"
expect main_enable "idle check: .*u_root_gate\.u_cell\.u_idle_monitor pulsed"
exit $failures
