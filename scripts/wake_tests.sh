#!/bin/bash
# usage: scripts/wake_tests.sh [--only RUN] [--cases FILE] [--sims DIR] OUT_DIR, from the project's root
# Builds the wake and gate benches into DIR (OUT_DIR by default) unless they are newer than every
# input, and runs them three at a time. Without --cases every run must pass; with --cases every
# listed run must fail and print its own message. A case's bench written as top:NAME is built
# from copies of the RTL with NAME.patch beside the cases file applied. Exit 1 when a run gives
# the wrong verdict, 2 when the runs could not be made.
set -uo pipefail

only=""
cases=""
sims=""
while [ $# -gt 1 ]; do
    case $1 in
        --only) only=$2; shift 2 ;;
        --cases) cases=$2; shift 2 ;;
        --sims) sims=$2; shift 2 ;;
        *) echo "wake tests: unknown option $1"; exit 2 ;;
    esac
done
out=${1:-build/wake_tests}
jobs=3

# runs, one a line: the bench, its plusargs, and for a failing case " | " and the text it must print
runs="partition +test=stop_sweep
partition +test=wake_frame
top +test=stop_pulse
top +test=stopped_registers
top +test=stream_drain
top +test=idle_resets
top +test=stop_restart
top +test=stop_restart +period_ns=12
top +test=stop_flight"
if [ -n "$cases" ]; then
    [ -r "$cases" ] || { echo "wake tests: $cases not found"; exit 2; }
    runs=$(grep -v '^#' "$cases" | grep -v '^ *$')
fi
if [ -n "$only" ]; then
    runs=$(awk -v only="$only" '{ for (i = 1; i <= NF; i++) if ($i == only) { print; next } }' <<< "$runs")
fi
[ -n "$runs" ] || { echo "wake tests: no run selected"; exit 2; }

cant_run() {
    echo "wake tests: $1"
    exit 2
}

[ -n "${PDK_ROOT:-}" ] || cant_run "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out" || cant_run "cannot create $out"
sims=${sims:-$out}
mkdir -p "$sims" || cant_run "cannot create $sims"

# build BENCH TOP DESIGN MODELS [PATCH]
build() {
    local files patch=${5:-} copy
    files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$3") \
        || cant_run "no file list in $3"
    if [ -x "$sims/$1/sim" ] && [ -z "$(find $files "tb/$2.sv" "$3" $patch -newer "$sims/$1/sim")" ]; then
        return
    fi
    if [ -n "$patch" ]; then
        copy=$sims/$1_rtl
        rm -rf "$copy"
        for file in $files; do
            mkdir -p "$copy/$(dirname "$file")" && cp "$file" "$copy/$file" || cant_run "cannot copy $file"
        done
        patch -s -p1 -d "$copy" < "$patch" > "$sims/$1_patch.log" 2>&1 \
            || cant_run "$patch does not apply, see $sims/$1_patch.log"
        files=$(for file in $files; do echo "$copy/$file"; done)
    fi
    if ! verilator --binary --timing -j $jobs --output-groups 2 --output-split-cfuncs 1000 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module "$2" \
        -Mdir "$sims/$1" -o sim -Itb $files $4 $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v "tb/$2.sv" \
        > "$sims/$1_build.log" 2>&1; then
        tail -n 20 "$sims/$1_build.log"
        cant_run "the $1 bench does not build, see $sims/$1_build.log"
    fi
}

snapshot_models="$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
fifo_models="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
if grep -q "^partition " <<< "$runs"; then
    build partition tcf_partition_wake_tb designs/tcf_partition.json "$snapshot_models"
fi
if grep -q "^top " <<< "$runs"; then
    build top adare_tcf_gates_tb designs/adare_tcf.json "$snapshot_models $fifo_models"
fi
for bench in $(awk '$1 ~ /^top:/ { print $1 }' <<< "$runs" | sort -u); do
    build "${bench/:/_}" adare_tcf_gates_tb designs/adare_tcf.json "$snapshot_models $fifo_models" \
        "$(dirname "$cases")/${bench#top:}.patch"
done

log_name() {
    echo "$1" | tr -d '+' | tr ' =/.:' '_-___'
}

index=0
while IFS='|' read -r run pattern; do
    read -r bench plusargs <<< "$run"
    [ -x "$sims/${bench/:/_}/sim" ] || cant_run "no $bench bench for $plusargs"
    index=$((index + 1))
    start=$(date +%s.%N)
    ( timeout 900 "$sims/${bench/:/_}/sim" $plusargs +period_ns=7.272 > "$out/$(log_name "$bench $plusargs").log" 2>&1
      echo "$start $(date +%s.%N)" > "$out/$(log_name "$bench $plusargs").time" ) &
    [ $((index % jobs)) -ne 0 ] || wait
done <<< "$runs"
wait

# A run passes when it prints BENCH PASS and no failure. A case passes when its run fails and
# prints its message.
failures=0
while IFS='|' read -r run pattern; do
    read -r bench plusargs <<< "$run"
    pattern=$(echo "$pattern" | xargs)
    name=$(log_name "$bench $plusargs")
    log=$out/$name.log
    seconds=$(awk '{printf "%.0f", $2 - $1}' "$out/$name.time" 2>/dev/null)
    if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
        verdict=pass
    else
        verdict=FAIL
    fi
    if [ -n "$cases" ]; then
        if [ $verdict = pass ]; then
            echo "wake cases: $bench $plusargs passed, expected a failure ($log)"
            failures=$((failures + 1))
        elif ! grep -qE -- "$pattern" "$log"; then
            echo "wake cases: $bench $plusargs failed without \"$pattern\" ($log)"
            failures=$((failures + 1))
        else
            echo "wake cases: $bench $plusargs fails as expected (${seconds:-?} s)"
        fi
    else
        [ $verdict = pass ] || failures=$((failures + 1))
        echo "wake tests: $bench $plusargs: $verdict (${seconds:-?} s, $log)"
    fi
done <<< "$runs"
[ "$failures" -eq 0 ] || exit 1
exit 0
