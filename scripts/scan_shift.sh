#!/bin/bash
# Scan shift simulation of a stitched netlist: scan_shift.sh NETLIST CHAIN_REPORT WORK_DIR
set -euo pipefail
netlist=$1
report=$2
work=$3
mkdir -p "$work"

bash scripts/cell_models.sh "$work"

lengths=$(awk '/^chain /{printf "+length%s=%s ", $2, $5}' "$report")
if [ "$(echo "$lengths" | wc -w)" != 8 ]; then
    echo "SCAN FAIL the chain report $report does not list eight chains"
    exit 1
fi

iverilog -g2012 -o "$work/scan_shift" -s scan_shift_tb \
    "$work/cells_L.v" "$work/cells_SL.v" tb/models/fakeram7_2048x39.v tb/models/fakeram_256x64.v \
    "$netlist" tb/scan_shift_tb.sv > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "SCAN FAIL netlist does not build"; exit 1; }
vvp -n "$work/scan_shift" $lengths | tee "$work/run.log"
grep -q "^SCAN PASS" "$work/run.log"
