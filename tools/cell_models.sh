#!/bin/bash
# Kit cell models for simulation under the names of every threshold: tools/cell_models.sh DIR
set -euo pipefail

# The kit ships RVT models only. The LVT and SLVT cells are the same logic, so run-time copies take their names.
mkdir -p "$1"
for file in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do
    name=$(basename "$file")
    cp "$file" "$1/$name"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" > "$1/${name/RVT/LVT}"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$file" > "$1/${name/RVT/SLVT}"
done
