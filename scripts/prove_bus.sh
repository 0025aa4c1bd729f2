#!/bin/bash
# usage: scripts/prove_bus.sh [OUT_DIR] [--case DIR], from the project's root
# exit 1 when a property is disproved or a cover is not reached, 2 when the proof could not
# run or ended undecided
set -uo pipefail

out=build/formal
case_dir=
while [ $# -gt 0 ]; do
    case $1 in
        --case) case_dir=${2:-}; shift 2 ;;
        -*) echo "PROVE BUS FAIL: unknown option $1"; exit 2 ;;
        *) out=$1; shift ;;
    esac
done

cant_run() {
    echo "PROVE BUS FAIL: $1"
    exit 2
}

config=formal/bridge_bus_hold.sby
[ -r "$config" ] || cant_run "$config not found, run from the project's root"
command -v sby >/dev/null || cant_run "sby not found"
mkdir -p "$out" || cant_run "cannot create $out"

# rtl files, with the case's patches applied to copies of them
if [ -n "$case_dir" ]; then
    [ -d "$case_dir" ] || cant_run "case $case_dir not found"
    cp "$config" "$out/bridge_bus_hold.sby" || cant_run "cannot write $out/bridge_bus_hold.sby"
    rm -rf "$out/case" && mkdir -p "$out/case/rtl" || cant_run "cannot create $out/case"
    patched=0
    for patch_file in "$case_dir"/*.patch; do
        [ -e "$patch_file" ] || continue
        for name in $(sed -n 's#^+++ b/rtl/\([^[:space:]]*\).*#\1#p' "$patch_file"); do
            grep -qx "rtl/$name" "$config" || cant_run "$patch_file patches rtl/$name, which the proof does not read"
            [ -e "$out/case/rtl/$name" ] || cp "rtl/$name" "$out/case/rtl/$name"
            sed -i "s#^rtl/$name\$#$out/case/rtl/$name#" "$out/bridge_bus_hold.sby"
        done
        patch -s -d "$out/case" -p1 <"$patch_file" || cant_run "$patch_file does not apply"
        patched=$((patched + 1))
    done
    [ "$patched" -gt 0 ] || cant_run "case $case_dir has no patch"
    config=$out/bridge_bus_hold.sby
fi

tasks=$(sby --dumptasks "$config") || cant_run "sby cannot read $config"
[ -n "$tasks" ] || cant_run "no tasks in $config"
rm -f "$out"/bridge_bus_hold_*/status
sby -j 4 -f --prefix "$out/bridge_bus_hold" "$config" >"$out/sby.log" 2>&1
sby_status=$?
grep -E "summary:|DONE \(" "$out/sby.log" | sed -E 's/^SBY +[0-9:]+ +//'

# every task must end in a full pass
verdict=PASS
for task in $tasks; do
    status_file=$out/bridge_bus_hold_$task/status
    status=$(awk '{print $1; exit}' "$status_file" 2>/dev/null)
    echo "$task: ${status:-no status}"
    case $status in
        PASS) ;;
        FAIL) [ "$verdict" = PASS ] && verdict=FAIL ;;
        *) verdict=UNDECIDED ;;
    esac
done
if [ "$verdict" = PASS ] && [ "$sby_status" -ne 0 ]; then
    verdict=UNDECIDED
fi

case $verdict in
    PASS)
        echo "PROVE BUS PASS"
        exit 0 ;;
    FAIL)
        echo "PROVE BUS FAIL: see $out/sby.log"
        exit 1 ;;
esac
tail -n 20 "$out/sby.log"
cant_run "the proof ended without a full pass or a counterexample, see $out/sby.log"
