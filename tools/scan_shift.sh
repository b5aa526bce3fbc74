#!/bin/bash
# Scan shift simulation of a layout netlist: tools/scan_shift.sh WORK_DIR NETLIST SCAN_CHAINS
set -euo pipefail

work=$1
netlist=$2
chains=$3
tools/cell_models.sh "$work/cells"

python3 scripts/scan_shift_tb.py "$chains" "$work/scan_shift_tb.sv"
python3 scripts/strip_ports.py "$netlist" "$work/netlist.v"

poppy sim -nospecify --top scan_shift_tb "$work/scan_shift_tb.sv" "$work/netlist.v" \
    "$work"/cells/*.v rtl/sim/fakeram7_256x256.sv rtl/sim/fakeram7_256x32.sv > "$work/scan_shift.log" 2>&1 \
    || { tail -30 "$work/scan_shift.log"; exit 1; }
tail -20 "$work/scan_shift.log"
grep -q '^SCAN SHIFT PASS' "$work/scan_shift.log"
