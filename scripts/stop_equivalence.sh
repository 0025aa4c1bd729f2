#!/bin/bash
# usage: scripts/stop_equivalence.sh [--cases FILE] OUT_DIR, from the project's root
# Builds tb/stop_retiming_tb.sv on the RTL and the reference top of tests/cases/stop_retiming and
# runs it three at a time. Without --cases every run must pass. With --cases each listed run is
# built on copies of the RTL with its patch applied, and must fail and print its own message.
# Exit 1 when a run gives the wrong verdict, 2 when the runs could not be made.
set -uo pipefail

cases=""
while [ $# -gt 1 ]; do
    case $1 in
        --cases) cases=$2; shift 2 ;;
        *) echo "stop equivalence: unknown option $1"; exit 2 ;;
    esac
done
out=${1:-build/stop_equivalence}
jobs=3
reference=tests/cases/stop_retiming/reference

# runs, one a line: the patch or "-", its plusargs, and for a failing case " | " and the text it
# must print
runs="- +seed=1
- +seed=2 +apb_period_ns=9
- +seed=3 +latency=12
- +seed=4 +apb_period_ns=23"
if [ -n "$cases" ]; then
    [ -r "$cases" ] || { echo "stop equivalence: $cases not found"; exit 2; }
    runs=$(grep -v '^#' "$cases" | grep -v '^ *$')
fi

cant_run() {
    echo "stop equivalence: $1"
    exit 2
}

[ -n "${PDK_ROOT:-}" ] || cant_run "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  tb/sg13g2_slgcp_1.sv"
mkdir -p "$out" || cant_run "cannot create $out"

# the top's files without the partition, which the bench replaces by its stand-in
files=$(python3 -c "import json, sys; print(' '.join(f for f in json.load(open(sys.argv[1]))['files'] if f != 'rtl/tcf_partition.sv'))" \
    designs/adare_tcf.json) || cant_run "no file list in designs/adare_tcf.json"
for file in "$reference"/adare_tcf_reference.sv "$reference"/tcf_bridge_reference.sv \
    "$reference"/tcf_packer_reference.sv "$reference"/tcf_zero_suppress_reference.sv; do
    [ -r "$file" ] || cant_run "$file not found"
done

# build NAME [PATCH]
build() {
    local name=$1 patch=${2:-} sources=$files copy
    if [ -n "$patch" ]; then
        [ -r "$patch" ] || cant_run "$patch not found"
        copy=$out/${name}_rtl
        rm -rf "$copy"
        for file in $files; do
            mkdir -p "$copy/$(dirname "$file")" && cp "$file" "$copy/$file" || cant_run "cannot copy $file"
        done
        patch -s -p1 -d "$copy" < "$patch" > "$out/${name}_patch.log" 2>&1 \
            || cant_run "$patch does not apply, see $out/${name}_patch.log"
        sources=$(for file in $files; do echo "$copy/$file"; done)
    fi
    rm -rf "$out/$name"
    if ! verilator --binary --timing -j $jobs -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL \
        --top-module stop_retiming_tb -Mdir "$out/$name" -o sim $sources $reference/*.sv $models \
        tb/stop_retiming_partition.sv tb/stop_retiming_tb.sv > "$out/${name}_build.log" 2>&1; then
        tail -n 20 "$out/${name}_build.log"
        cant_run "the $name bench does not build, see $out/${name}_build.log"
    fi
}

for patch in $(awk '{ print $1 }' <<< "$runs" | sort -u); do
    if [ "$patch" = "-" ]; then
        build rtl
    else
        build "$(basename "$patch" .patch)" "$(dirname "$cases")/$patch"
    fi
done

log_name() {
    echo "$1" | tr -d '+' | tr ' =/.:' '_-___'
}

index=0
while IFS='|' read -r run pattern; do
    read -r patch plusargs <<< "$run"
    bench=rtl
    [ "$patch" = "-" ] || bench=$(basename "$patch" .patch)
    index=$((index + 1))
    ( timeout 1200 "$out/$bench/sim" $plusargs > "$out/$(log_name "$bench $plusargs").log" 2>&1 ) &
    [ $((index % jobs)) -ne 0 ] || wait
done <<< "$runs"
wait

# A run passes when it prints BENCH PASS and no failure. A case passes when its run fails and
# prints its message.
failures=0
while IFS='|' read -r run pattern; do
    read -r patch plusargs <<< "$run"
    bench=rtl
    [ "$patch" = "-" ] || bench=$(basename "$patch" .patch)
    pattern=$(echo "$pattern" | xargs)
    log=$out/$(log_name "$bench $plusargs").log
    if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
        verdict=pass
    else
        verdict=fail
    fi
    figures=$(grep '^FIGURE' "$log" | awk '{ printf "%s %s, ", $2, $3 }' | sed 's/, $//')
    if [ -z "$pattern" ]; then
        if [ $verdict = pass ]; then
            echo "stop equivalence: $bench $plusargs passes ($figures)"
        else
            echo "stop equivalence: $bench $plusargs FAILS, see $log"
            grep -m 5 '^ERROR' "$log"
            failures=$((failures + 1))
        fi
    elif [ $verdict = fail ] && grep -Eq "$pattern" "$log"; then
        echo "stop equivalence: $bench $plusargs fails as expected: $(grep -E -m 1 "$pattern" "$log")"
    else
        echo "stop equivalence: $bench $plusargs should fail printing '$pattern', see $log"
        failures=$((failures + 1))
    fi
done <<< "$runs"
echo "stop equivalence: $failures wrong verdicts"
exit $((failures > 0))
