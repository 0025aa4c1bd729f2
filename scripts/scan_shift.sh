#!/bin/bash
# usage: scripts/scan_shift.sh DATABASE OUTPUT_DIR [LENGTHS], from the project's root
# SCAN_MACRO_DBS names the databases of hardened blocks that the chains pass through.
set -euo pipefail
database=$(realpath "$1")
out=$(realpath -m "$2")
lengths=${3:+$(realpath "$3")}
kit=${KIT_DIR:-build/kit}
sram_libs=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
mkdir -p "$out"

# netlist of a database, with its top, chain count, ports and cell masters
netlist() {
    local db=$1 name=$2
    cat >"$out/$name.tcl" <<TCL
read_db $db
write_verilog $out/$name.v
set block [ord::get_db_block]
set file [open $out/$name.txt w]
puts \$file "top [\$block getName]"
puts \$file "chains [llength [lsearch -all -glob [lmap bterm [\$block getBTerms] {\$bterm getName}] {scan_in\[*}]]"
puts \$file "ports [lmap bterm [\$block getBTerms] {\$bterm getName}]"
puts \$file "masters [lsort -unique [lmap inst [\$block getInsts] {[\$inst getMaster] getName}]]"
close \$file
TCL
    openroad -no_init -exit "$out/$name.tcl" >"$out/$name.log" 2>&1
}

# chain lengths as the chain check traces them
trace() {
    local db=$1 file=$2
    if ! SCAN_DB=$db SCAN_LENGTHS=$file openroad -no_init -exit scripts/scan_chains.tcl >"${file%.txt}.log" 2>&1; then
        grep -E "^FAIL|^SCAN CHAINS" "${file%.txt}.log" | head -n 5
        echo "SCAN SHIFT FAIL: the chain check failed on $db"
        exit 1
    fi
}

netlist "$database" netlist
top=$(awk '$1 == "top" {print $2}' "$out/netlist.txt")
chains=$(awk '$1 == "chains" {print $2}' "$out/netlist.txt")
level=
if grep -qw apb_clk "$out/netlist.txt"; then
    level=-DSCAN_TOP_LEVEL
fi
masters=$(awk '$1 == "masters" {$1 = ""; print}' "$out/netlist.txt")

# hardened blocks, each with its netlist and chain lengths
blocks=
: >"$out/block_lengths.txt"
count=0
for db in ${SCAN_MACRO_DBS:-}; do
    count=$((count + 1))
    name=block$count
    netlist "$(realpath "$db")" "$name"
    block=$(awk '$1 == "top" {print $2}' "$out/$name.txt")
    trace "$(realpath "$db")" "$out/${name}_lengths.txt"
    if ! awk 'NF > 2 {exit 1}' "$out/${name}_lengths.txt"; then
        echo "SCAN SHIFT FAIL: a chain of $block passes a further block"
        exit 1
    fi
    awk -v block="$block" '{print block ":" $1, $2}' "$out/${name}_lengths.txt" >>"$out/block_lengths.txt"
    blocks="$blocks $block"
    masters="$masters $(awk '$1 == "masters" {$1 = ""; print}' "$out/$name.txt")"
    netlists="${netlists:-} $out/$name.v"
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
         print $1, total}' "$out/block_lengths.txt" "$out/traced_lengths.txt" >"$lengths" || {
        echo "SCAN SHIFT FAIL: a chain passes a block that SCAN_MACRO_DBS does not give"
        exit 1
    }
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
            if [ ! -r "$sram_libs/${master}_slow_1p08V_125C.lib" ]; then
                echo "SCAN SHIFT FAIL: no Liberty for $master"
                exit 1
            fi
            models="$models read_liberty -lib $sram_libs/${master}_slow_1p08V_125C.lib;"
            ;;
        sg13g2_*) ;;
        *)
            echo "SCAN SHIFT FAIL: no model for $master"
            exit 1
            ;;
    esac
done
yosys -q -l "$out/models.log" -p "$models write_verilog -noattr $out/cells.v; write_verilog -noattr -blackboxes $out/macros.v"

# build and shift
start=$(date +%s)
verilator --binary -j 4 --build-jobs 4 --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb -DSCAN_TOP="$top" -DSCAN_CHAINS="$chains" $level -Mdir "$out/obj" \
    tb/scan_shift_tb.sv tb/sg13g2_slgcp_1.sv "$out/cells.v" "$out/macros.v" ${netlists:-} "$out/netlist.v" \
    >"$out/verilator.log" 2>&1 || {
    tail -n 20 "$out/verilator.log"
    echo "SCAN SHIFT FAIL: the netlist did not build, see $out/verilator.log"
    exit 1
}
echo "scan_shift: built $top with $chains chains in $(($(date +%s) - start)) s"
"$out/obj/Vscan_shift_tb" +lengths="$lengths" | tee "$out/shift.log"
