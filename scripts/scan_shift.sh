#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh: shift simulation of the chains that scan_shift.tcl found
# ============================================================================
set -euo pipefail

home=$1
test -s "$home/sources" && test -s "$home/scan_shift_tb.v" || {
    echo "scan: no netlist or testbench in $home"
    exit 1
}

# This level's netlist and those of its partitions
netlists=()
while read -r source; do
    test -s "$home/$source" || {
        echo "scan: no netlist $home/$source"
        exit 1
    }
    netlists+=("$home/$source")
done < "$home/sources"

# Cell models from the Liberty functions. Yosys leaves out the clock gate,
# which has its own model. Every corner has the same functions.
libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{R,L,SL}VT_SS_*)
commands=""
for library in $libraries; do
    commands+="read_liberty -ignore_miss_func $library; "
done
yosys -q -l "$home/cells.log" -p "${commands} write_verilog -noattr $home/cells.v"

iverilog -g2005 -o "$home/scan_shift.vvp" -s scan_shift_tb \
    "$home/scan_shift_tb.v" "${netlists[@]}" "$home/cells.v" \
    models/*.v tests/xprop/ICGx1_ASAP7_75t_R.v
vvp -n "$home/scan_shift.vvp" | tee "$home/scan_shift.log"
grep -qx "SCAN PASS" "$home/scan_shift.log"
