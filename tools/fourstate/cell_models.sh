#!/usr/bin/env bash
# Writes the kit's cell models for the LVT and SLVT names into FOLDER. The kit models only RVT,
# and the function is the same at every threshold. The UDPs stay in the LVT copy alone, since a
# second definition of them is an error.
set -euo pipefail
folder=$1
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$folder"
for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
  name=$(basename "$file" .v)
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" > "$folder/${name/RVT/LVT}.v"
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e '/^primitive/,/^endprimitive/d' "$file" > "$folder/${name/RVT/SLVT}.v"
done
ls "$folder"/*.v > "$folder/cells.f"
