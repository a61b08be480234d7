#!/bin/bash
# Four-state reset simulation of a netlist in Icarus: reset_sim.sh NETLIST WORK_DIR [PLUSARGS]
set -euo pipefail
netlist=$1
work=$2
shift 2
mkdir -p "$work"

bash scripts/cell_models.sh "$work"
iverilog -g2012 -o "$work/reset_x" -s reset_x_tb \
    "$work/cells_L.v" "$work/cells_SL.v" tb/models/fakeram7_2048x39.v tb/models/fakeram_256x64.v \
    "$netlist" tb/reset_x_tb.sv > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "RESET FAIL netlist does not build"; exit 1; }
vvp -n "$work/reset_x" "$@" | tee "$work/run.log"
grep -q "^RESET PASS" "$work/run.log"
