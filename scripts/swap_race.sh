#!/bin/bash
# usage: scripts/swap_race.sh [--rtl DIR] [--lanes N] OUT_DIR, from the project's root
# Builds the swap race bench on the partition's RTL (or on the copy of it under DIR) and runs it.
# Exit 0 on BENCH PASS, 1 when the bench fails, 2 when it could not be built or run.
set -uo pipefail

rtl=.
lanes=6
while [ $# -gt 1 ]; do
    case $1 in
        --rtl) rtl=$2; shift 2 ;;
        --lanes) lanes=$2; shift 2 ;;
        *) echo "swap race: unknown option $1"; exit 2 ;;
    esac
done
out=${1:-build/swap_race}

cant_run() {
    echo "swap race: $1"
    exit 2
}

[ -n "${PDK_ROOT:-}" ] || cant_run "PDK_ROOT is not set"
command -v verilator > /dev/null || cant_run "verilator not found"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out" || cant_run "cannot create $out"

files=$(python3 -c "import json; print(' '.join(json.load(open('designs/tcf_partition.json'))['files']))") \
    || cant_run "no file list in designs/tcf_partition.json"
sources=""
for file in $files; do
    [ -r "$rtl/$file" ] || cant_run "$rtl/$file not found"
    sources="$sources $rtl/$file"
done

# the SRAM's behavioural model and the clock gate's cell, as in the other partition benches
rm -rf "$out/sim"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module tcf_partition_swap_race_tb -GADAPT_LANES="$lanes" -Mdir "$out/sim" -o sim -Itb $sources \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" tb/tcf_partition_swap_race_tb.sv > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    cant_run "the bench does not build, see $out/build.log"
fi

# a run that hangs is cut off and counts as one that could not run
start=$(date +%s)
status=0
timeout 300 "$out/sim/sim" > "$out/run.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
tail -n 12 "$out/run.log"
echo "swap race: ran in $seconds s, log in $out/run.log"
if [ $status -eq 124 ]; then
    cant_run "the run timed out"
fi
if grep -qx 'BENCH PASS' "$out/run.log" && ! grep -q 'BENCH FAIL\|%Error' "$out/run.log"; then
    exit 0
fi
if grep -qx 'BENCH FAIL' "$out/run.log"; then
    exit 1
fi
cant_run "no verdict in $out/run.log (exit status $status)"
