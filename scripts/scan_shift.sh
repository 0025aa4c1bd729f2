#!/bin/bash
# usage: scripts/scan_shift.sh DATABASE OUTPUT_DIR [LENGTHS], from the project's root
# exit 1 when a chain shifts wrongly, 2 when the shift could not run
# SCAN_MACRO_DBS names the databases of hardened blocks that the chains pass through. A
# LENGTHS file replaces the chain check's, so that a broken copy of a database is shifted
# against the good one's lengths.
set -uo pipefail

cant_run() {
    echo "SCAN SHIFT FAIL: $1"
    exit 2
}

[ $# -ge 2 ] || cant_run "usage: scripts/scan_shift.sh DATABASE OUTPUT_DIR [LENGTHS]"
[ -r "$1" ] || cant_run "$1 not found"
[ -z "${3:-}" ] || [ -r "$3" ] || cant_run "$3 not found"
[ -n "${PDK_ROOT:-}" ] || cant_run "PDK_ROOT is not set"
database=$(realpath "$1")
out=$(realpath -m "$2")
lengths=${3:+$(realpath "$3")}
kit=${KIT_DIR:-build/kit}
sram_libs=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
[ -r "$kit/sg13g2_stdcell_slow_1p08V_125C.lib" ] || cant_run "no cell Liberty in $kit (make kit)"
mkdir -p "$out" || cant_run "cannot create $out"

# netlist of a database, with its top, chains, scan flops and cell masters
# Cells without an output, fill and antenna diodes, are left out. The routed top holds
# 320,000 fill cells, which cost Verilator a minute of its build.
netlist() {
    local db=$1 name=$2
    cat >"$out/$name.tcl" <<'TCL'
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
set file [open $::env(NETLIST_OUT).txt w]
puts $file "top [$block getName]"
puts $file "chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]"
puts $file "ports [lmap bterm [$block getBTerms] {$bterm getName}]"

set count [dict create]
foreach inst [$block getInsts] {
    dict incr count [[$inst getMaster] getName]
}
set physical {}
set flops 0
dict for {name instances} $count {
    set master [[ord::get_db] findMaster $name]
    if {"OUTPUT" ni [lmap mterm [$master getMTerms] {$mterm getIoType}]} {
        lappend physical $name
        continue
    }
    if {[$master getType] eq "CORE" && [$master findMTerm SCD] ne "NULL"} {
        incr flops $instances
    }
    puts $file "master $name $instances"
}
puts $file "flops $flops"
close $file
write_verilog -remove_cells $physical $::env(NETLIST_OUT).v
TCL
    NETLIST_DB=$db NETLIST_OUT=$out/$name openroad -no_init -exit "$out/$name.tcl" >"$out/$name.log" 2>&1 \
        && [ -s "$out/$name.v" ] && grep -q '^flops ' "$out/$name.txt" \
        || cant_run "no netlist from $db, see $out/$name.log"
}

# chain lengths as the chain check traces them
trace() {
    local db=$1 file=$2
    if ! SCAN_DB=$db SCAN_LENGTHS=$file openroad -no_init -exit scripts/scan_chains.tcl >"${file%.txt}.log" 2>&1; then
        grep -E "^FAIL|^SCAN CHAINS" "${file%.txt}.log" | head -n 5
        cant_run "the chain check failed on $db"
    fi
}

netlist "$database" netlist
top=$(awk '$1 == "top" {print $2}' "$out/netlist.txt")
chains=$(awk '$1 == "chains" {print $2}' "$out/netlist.txt")
flops=$(awk '$1 == "flops" {print $2}' "$out/netlist.txt")
[ "$chains" -gt 0 ] || cant_run "$top has no scan_in port"
level=
if grep -qw apb_clk "$out/netlist.txt"; then
    level=-DSCAN_TOP_LEVEL
fi
masters=$(awk '$1 == "master" {print $2}' "$out/netlist.txt")

# hardened blocks, each with its netlist, chain lengths and scan flops
blocks=
netlists=
: >"$out/block_lengths.txt"
count=0
for db in ${SCAN_MACRO_DBS:-}; do
    [ -r "$db" ] || cant_run "$db not found"
    count=$((count + 1))
    name=block$count
    netlist "$(realpath "$db")" "$name"
    block=$(awk '$1 == "top" {print $2}' "$out/$name.txt")
    trace "$(realpath "$db")" "$out/${name}_lengths.txt"
    if ! awk 'NF > 2 {exit 1}' "$out/${name}_lengths.txt"; then
        cant_run "a chain of $block passes a further block"
    fi
    awk -v block="$block" '{print block ":" $1, $2}' "$out/${name}_lengths.txt" >>"$out/block_lengths.txt"
    instances=$(awk -v block="$block" '$1 == "master" && $2 == block {print $3}' "$out/netlist.txt")
    block_flops=$(awk '$1 == "flops" {print $2}' "$out/$name.txt")
    flops=$((flops + ${instances:-0} * block_flops))
    blocks="$blocks $block"
    masters="$masters $(awk '$1 == "master" {print $2}' "$out/$name.txt")"
    netlists="$netlists $out/$name.v"
done

# lengths, with each block's chain added to the chain that passes it
if [ -z "$lengths" ]; then
    trace "$database" "$out/traced_lengths.txt"
    lengths=$out/lengths.txt
    awk 'FILENAME == ARGV[1] {inner[$1] = $2; next}
        {total = $2
         for (i = 3; i <= NF; i++) {
             if (!($i in inner)) {print "no chain " $i > "/dev/stderr"; exit 1}
             total += inner[$i]
         }
         print $1, total}' "$out/block_lengths.txt" "$out/traced_lengths.txt" >"$lengths" \
        || cant_run "a chain passes a block that SCAN_MACRO_DBS does not give"
fi

# every scan flop on a chain, a block's once for each of its instances
shifted=$(awk '{total += $2} END {print total + 0}' "$lengths")
if [ "$shifted" -ne "$flops" ]; then
    cant_run "the chains hold $shifted flops, the netlists $flops scan flops"
fi

# cell models from Liberty, with the clock gate's own model and memories as empty boxes
models="read_liberty -ignore_miss_func $kit/sg13g2_stdcell_slow_1p08V_125C.lib;"
for master in $(tr ' ' '\n' <<<"$masters" | sort -u); do
    case " $blocks " in
        *" $master "*) continue ;;
    esac
    case $master in
        sg13g2_slgcp_1) ;;
        RM_IHPSG13_*)
            [ -r "$sram_libs/${master}_slow_1p08V_125C.lib" ] || cant_run "no Liberty for $master"
            models="$models read_liberty -lib $sram_libs/${master}_slow_1p08V_125C.lib;"
            ;;
        sg13g2_*) ;;
        *) cant_run "no model for $master" ;;
    esac
done
yosys -q -l "$out/models.log" -p "$models write_verilog -noattr $out/cells.v; write_verilog -noattr -blackboxes $out/macros.v" \
    >/dev/null 2>&1 || cant_run "no cell models, see $out/models.log"

# build
# Unknowns start random, so that no chain passes on a simulator's zero start.
start=$(date +%s)
verilator --binary -j 4 --build-jobs 4 --timing --x-assign unique --x-initial unique \
    -Wno-lint -Wno-style \
    --top-module scan_shift_tb -DSCAN_TOP="$top" -DSCAN_CHAINS="$chains" $level -Mdir "$out/obj" \
    tb/scan_shift_tb.sv tb/sg13g2_slgcp_1.sv "$out/cells.v" "$out/macros.v" $netlists "$out/netlist.v" \
    >"$out/verilator.log" 2>&1 || {
    grep -E "^%(Error|Warning)" "$out/verilator.log" | head -n 10
    cant_run "the netlist did not build, see $out/verilator.log"
}
echo "scan_shift: built $top with $chains chains and $flops scan flops in $(($(date +%s) - start)) s"

# shift
"$out/obj/Vscan_shift_tb" +lengths="$lengths" +verilator+rand+reset+2 +verilator+seed+1 >"$out/shift.log" 2>&1
status=$?
grep -E "^(scan_shift_tb|SCAN SHIFT)" "$out/shift.log"
if grep -q "^SCAN SHIFT FAIL: [0-9]* mismatches" "$out/shift.log"; then
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$out/shift.log"; then
    cant_run "the shift simulation did not finish, see $out/shift.log"
fi
