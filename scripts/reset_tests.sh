#!/bin/bash
# usage: scripts/reset_tests.sh [--only RUN] OUT_DIR, from the project's root
# builds both benches and runs their reset and order tests, four at a time; exit 1 when a run
# fails, 2 when the runs could not be made
set -uo pipefail

only=""
while [ $# -gt 1 ]; do
    case $1 in
        --only) only=$2; shift 2 ;;
        *) echo "reset tests: unknown option $1"; exit 2 ;;
    esac
done
out=${1:-build/reset_tests}

# runs, one a line: the bench, then its plusargs
runs="top +test=reset_first_cycle
top +test=random_reset
top +test=random_reset +seed=3
top +test=bridge_sweep +reset=core
top +test=bridge_sweep +reset=apb
top +test=bridge_sweep +reset=link
top +test=fifo_sweep +reset=core
top +test=fifo_sweep +reset=apb
top +test=fifo_sweep +reset=link
partition +test=reset
partition +test=pass_order"
if [ -n "$only" ]; then
    runs=$only
fi

cant_run() {
    echo "reset tests: $1"
    exit 2
}

[ -n "${PDK_ROOT:-}" ] || cant_run "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out" || cant_run "cannot create $out"

# build BENCH TOP DESIGN MODELS
build() {
    local files
    files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$3") \
        || cant_run "no file list in $3"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module "$2" \
        -Mdir "$out/$1" -o sim -Itb $files $4 $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v "tb/$2.sv" \
        > "$out/$1_build.log" 2>&1; then
        tail -n 20 "$out/$1_build.log"
        cant_run "the $1 bench does not build, see $out/$1_build.log"
    fi
}

snapshot_models="$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
fifo_models="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
if grep -q "^top " <<< "$runs"; then
    build top adare_tcf_tb designs/adare_tcf.json "$snapshot_models $fifo_models"
fi
if grep -q "^partition " <<< "$runs"; then
    build partition tcf_partition_tb designs/tcf_partition.json "$snapshot_models"
fi

log_name() {
    echo "$1" | tr -d '+' | tr ' =' '_-'
}

index=0
while read -r bench plusargs; do
    [ -n "$bench" ] || continue
    [ -x "$out/$bench/sim" ] || cant_run "no $bench bench for $plusargs"
    index=$((index + 1))
    "$out/$bench/sim" $plusargs +period_ns=7.272 > "$out/$(log_name "$bench $plusargs").log" 2>&1 &
    [ $((index % 4)) -ne 0 ] || wait
done <<< "$runs"
wait

# a run passes when it prints BENCH PASS and no failure
failures=0
while read -r bench plusargs; do
    [ -n "$bench" ] || continue
    log=$out/$(log_name "$bench $plusargs").log
    if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
        verdict=pass
    else
        verdict=FAIL
        failures=$((failures + 1))
    fi
    time=$(sed -n 's/.*walltime \([0-9.]*\) s.*/\1/p' "$log")
    echo "reset tests: $bench $plusargs: $verdict (${time:-no report} s, $log)"
done <<< "$runs"
[ "$failures" -eq 0 ] || exit 1
exit 0
