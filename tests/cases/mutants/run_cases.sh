#!/bin/bash
# usage: tests/cases/mutants/run_cases.sh [OUT_DIR], from the project's root
# Every run listed in cases.txt must fail with its own message. The top bench is built as the
# idle check builds it, with the forced nets of the cases named.
set -uo pipefail
out=${1:-build/idle_check/mutants}
cases=tests/cases/mutants/cases.txt
mkdir -p "$out"
[ -r "$cases" ] || { echo "idle cases: $cases not found"; exit 2; }
[ -n "${PDK_ROOT:-}" ] || { echo "idle cases: PDK_ROOT is not set"; exit 2; }
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
failures=0

files=$(python3 -c "import json; print(' '.join(json.load(open('designs/adare_tcf.json'))['files']))")

# build NAME HOLD_NET: the top bench with the cases' nets, the hold case on HOLD_NET
build() {
    if ! verilator --binary --timing -j 4 --output-groups 2 --output-split-cfuncs 1000 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --x-initial unique --x-assign unique \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL -DIDLE_CHECK -DIDLE_CASES \
        -DIDLE_CASE_STREAM=dut.stream_enable -DIDLE_CASE_TEST_ENABLE=dut.u_core_root_gate.test_enable \
        "-DIDLE_CASE_HOLD=$2" "-DIDLE_CASE_GROUP=dut.u_packer.gen_group[2].new_q" \
        -DIDLE_CASE_WINDOW=dut.u_packer.window_active --top-module adare_tcf_tb -Mdir "$out/$1" -o sim -Itb $files \
        $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        tb/sg13g2_slgcp_1.sv tb/adare_tcf_tb.sv tb/tcf_idle_monitor.sv > "$out/$1_build.log" 2>&1; then
        echo "idle cases: the $1 bench does not build, see $out/$1_build.log"
        exit 2
    fi
}

# A case whose plusargs name +build=pointer runs on a second build, in which the hold case
# holds a bit of the link side's decoded write pointer instead.
build top dut.u_hold_sync.sync_out
if grep -q "+build=pointer" "$cases"; then
    build pointer "dut.u_fifo_read.write_binary[0]"
fi

index=0
while IFS='|' read -r plusargs pattern; do
    plusargs=$(sed 's/^ *//; s/ *$//' <<< "$plusargs")
    [ -n "$plusargs" ] && [ "${plusargs:0:1}" != "#" ] || continue
    index=$((index + 1))
    sim=$out/top/sim
    [[ "$plusargs" != *"+build=pointer"* ]] || sim=$out/pointer/sim
    timeout 300 "$sim" +verilator+seed+1 $plusargs +period_ns=7.272 > "$out/case$index.log" 2>&1 &
    [ $((index % 4)) -ne 0 ] || wait
done < "$cases"
wait

index=0
while IFS='|' read -r plusargs pattern; do
    plusargs=$(sed 's/^ *//; s/ *$//' <<< "$plusargs")
    [ -n "$plusargs" ] && [ "${plusargs:0:1}" != "#" ] || continue
    index=$((index + 1))
    log="$out/case$index.log"
    pattern=$(sed 's/^ *//; s/ *$//' <<< "$pattern")
    if ! grep -q "BENCH FAIL" "$log"; then
        echo "idle cases: $plusargs did not fail ($log)"
        failures=$((failures + 1))
    elif ! grep -qE "$pattern" "$log"; then
        echo "idle cases: $plusargs failed without \"$pattern\" ($log)"
        failures=$((failures + 1))
    else
        echo "idle cases: $plusargs fails as expected"
    fi
done < "$cases"

[ "$index" -gt 0 ] || { echo "idle cases: no case in $cases"; exit 2; }
[ "$failures" -eq 0 ] || exit 1
exit 0
