#!/bin/bash
# usage: tests/cases/reset/run_cases.sh [OUT_DIR], from the project's root
# Every run listed in top_cases.txt, and the partition's reset run with a wrong model value, must
# fail with its own message. The top bench is built with the nets of its forced cases named.
set -uo pipefail
out=${1:-build/reset_tests/case}
cases=tests/cases/reset/top_cases.txt
mkdir -p "$out"
[ -r "$cases" ] || { echo "reset cases: $cases not found"; exit 2; }
[ -n "${PDK_ROOT:-}" ] || { echo "reset cases: PDK_ROOT is not set"; exit 2; }
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
failures=0

# expect_failure LOG PATTERN LABEL
expect_failure() {
    if ! grep -q "BENCH FAIL" "$1"; then
        echo "reset cases: $3 did not fail ($1)"
        failures=$((failures + 1))
    elif ! grep -qE "$2" "$1"; then
        echo "reset cases: $3 failed without \"$2\" ($1)"
        failures=$((failures + 1))
    else
        echo "reset cases: $3 fails as expected"
    fi
}

# partition
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/tcf_partition.json'))['files']))")
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module tcf_partition_tb \
    -Mdir "$out/partition" -o sim -Itb $files $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
    tb/tcf_partition_tb.sv > "$out/partition_build.log" 2>&1; then
    echo "reset cases: the partition bench does not build, see $out/partition_build.log"
    exit 2
fi
"$out/partition/sim" +test=../reset/partition_reset_wrong +period_ns=7.272 > "$out/partition_reset_wrong.log" 2>&1
expect_failure "$out/partition_reset_wrong.log" "third edge after the reset: 00000040, model 00000041" \
    "partition reset run with a wrong first read"

# top
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/adare_tcf.json'))['files']))")
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DRESET_CASES \
    -DRESET_CASE_HOLD=dut.write_ready -DRESET_CASE_RESTART=dut.u_fifo_write.restart_write \
    --top-module adare_tcf_tb -Mdir "$out/top" -o sim -Itb $files \
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v tb/adare_tcf_tb.sv > "$out/top_build.log" 2>&1; then
    echo "reset cases: the top bench does not build, see $out/top_build.log"
    exit 2
fi

index=0
while IFS='|' read -r plusargs pattern; do
    plusargs=$(echo "$plusargs" | xargs)
    [ -n "$plusargs" ] && [ "${plusargs:0:1}" != "#" ] || continue
    index=$((index + 1))
    "$out/top/sim" $plusargs +period_ns=7.272 > "$out/top_case$index.log" 2>&1 &
    [ $((index % 4)) -ne 0 ] || wait
done < "$cases"
wait

index=0
while IFS='|' read -r plusargs pattern; do
    plusargs=$(echo "$plusargs" | xargs)
    [ -n "$plusargs" ] && [ "${plusargs:0:1}" != "#" ] || continue
    index=$((index + 1))
    expect_failure "$out/top_case$index.log" "$(echo "$pattern" | xargs)" "$plusargs"
done < "$cases"

[ "$index" -gt 0 ] || { echo "reset cases: no case in $cases"; exit 2; }
[ "$failures" -eq 0 ] || exit 1
exit 0
