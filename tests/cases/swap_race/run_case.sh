#!/bin/bash
# usage: tests/cases/swap_race/run_case.sh [OUT_DIR], from the project's root
# The swap race bench must fail, reporting a split set, on a copy of the partition's RTL with
# unheld.patch applied, which lets a replacement take place at any accepting edge.
set -uo pipefail
out=${1:-build/swap_race/case}
copy=$out/rtl_copy

rm -rf "$copy"
mkdir -p "$copy" || { echo "swap race case: cannot create $copy"; exit 1; }
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/tcf_partition.json'))['files']))") \
    || { echo "swap race case: no file list in designs/tcf_partition.json"; exit 1; }
for file in $files; do
    mkdir -p "$copy/$(dirname "$file")" && cp "$file" "$copy/$file" \
        || { echo "swap race case: cannot copy $file"; exit 1; }
done
if ! patch -s -N -p1 -d "$copy" -i "$PWD/tests/cases/swap_race/unheld.patch" < /dev/null > "$out/patch.log" 2>&1; then
    cat "$out/patch.log"
    echo "swap race case: unheld.patch does not apply"
    exit 1
fi

status=0
scripts/swap_race.sh --rtl "$copy" "$out" || status=$?
if [ $status -ne 1 ]; then
    echo "swap race case: the bench ended with $status on the unheld copy, expected 1"
    exit 1
fi
if ! grep -q "is a split set\|is from a split set" "$out/run.log"; then
    echo "swap race case: the bench failed on the unheld copy without reporting a split set"
    exit 1
fi
echo "swap race case: the bench fails on the unheld copy as it must"
grep -m 3 "split set" "$out/run.log"
grep "scenarios:" "$out/run.log"
