#!/bin/bash
# usage: scripts/reset_xcheck.sh LEVEL [--case DIR] [--out DIR], from the project's root
# exit 1 when an output is unknown after reset, 2 when the check could not run
set -uo pipefail

level=${1:-}
shift || true
case_dir=
out=build/reset_xcheck/$level
while [ $# -gt 0 ]; do
    case $1 in
        --case) case_dir=${2:-}; shift 2 ;;
        --out) out=${2:-}; shift 2 ;;
        *) echo "RESET XCHECK FAIL: unknown option $1"; exit 2 ;;
    esac
done

cant_run() {
    echo "RESET XCHECK FAIL $level: $1"
    exit 2
}

design=designs/$level.json
[ -n "$level" ] || cant_run "no level given (tcf_partition or adare_tcf)"
[ -r "$design" ] || cant_run "$design not found"
[ -n "${PDK_ROOT:-}" ] || cant_run "PDK_ROOT is not set"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out" || cant_run "cannot create $out"

# rtl files, with same-named files of the case in their place
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
    || cant_run "no file list in $design"
if [ -n "$case_dir" ]; then
    [ -d "$case_dir" ] || cant_run "case $case_dir not found"
    replaced=0
    for file in "$case_dir"/*.sv; do
        [ -e "$file" ] || continue
        name=$(basename "$file")
        if [[ " $files " == *" rtl/$name "* ]]; then
            files=${files/rtl\/$name/$file}
            replaced=$((replaced + 1))
        fi
    done
    [ "$replaced" -gt 0 ] || cant_run "case $case_dir replaces no RTL file of $level"
fi
for file in $files; do
    [ -r "$file" ] || cant_run "$file not found"
done

# behavioural models of the level's memories
macros=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1])).get('macros', [])))" "$design")
models="$cell_models/sg13g2_udp.v $cell_models/sg13g2_stdcell.v"
for macro in $macros; do
    case $macro in
        RM_IHPSG13_1P_*) models="$models $sram_models/$macro.v $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ;;
        RM_IHPSG13_2P_*) models="$models $sram_models/$macro.v $sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" ;;
    esac
done
models=$(echo "$models" | tr ' ' '\n' | awk '!seen[$0]++' | tr '\n' ' ')
for file in $models; do
    [ -r "$file" ] || cant_run "model $file not found"
done

top_define=
if [ "$level" = adare_tcf ]; then
    top_define=-DXCHECK_TOP
fi

# FUNCTIONAL selects the memories' behavioural core. Icarus prints "sorry" for the cells'
# specify blocks and for bit selects in always_comb, which only widen a sensitivity list.
if ! iverilog -g2012 -DFUNCTIONAL $top_define -s reset_xcheck_tb -o "$out/sim.vvp" \
    $files $models tb/reset_xcheck_tb.sv >"$out/build.log" 2>&1; then
    grep -v "sorry:" "$out/build.log" | head -n 20
    cant_run "Icarus did not build the design, see $out/build.log"
fi

vvp -n "$out/sim.vvp" >"$out/sim.log" 2>&1
grep -E "ns: |RESET XCHECK" "$out/sim.log"

# assertions of the rtl count from the reset on, since before it every input is X
early=$(awk '/^resets asserted/ {exit} /^ERROR:/ {count++} END {print count + 0}' "$out/sim.log")
late=$(awk '/^resets asserted/ {after = 1} after && /^ERROR:/ {count++} END {print count + 0}' "$out/sim.log")
echo "rtl assertions: $early before the reset, $late after it"
if grep -q "^RESET XCHECK PASS $level" "$out/sim.log" && [ "$late" -eq 0 ]; then
    exit 0
elif grep -q "^RESET XCHECK FAIL $level" "$out/sim.log" || [ "$late" -gt 0 ]; then
    awk '/^resets asserted/ {after = 1} after && /^ERROR:/ {print; getline; print}' "$out/sim.log" | head -n 10
    echo "RESET XCHECK FAIL $level: see $out/sim.log"
    exit 1
fi
tail -n 20 "$out/sim.log"
cant_run "the simulation ended without a verdict, see $out/sim.log"
