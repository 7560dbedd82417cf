#!/usr/bin/env bash
set -uo pipefail
if [ $# -lt 1 ]; then
  echo "usage: fourstate.sh WORK [PLUSARGS]..." >&2
  exit 2
fi
work=$(realpath -m "$1")
shift
plusargs=("$@")
[ ${#plusargs[@]} -gt 0 ] || plusargs=(+case=directed)
rm -rf "$work"
mkdir -p "$work"

# MODELS
# The kit's SRAM model ORs a write into the old word. The copy writes the word, as the macro does.
kit=$FLOW_HOME/platforms/asap7/verilog
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit/fakeram_256x128.v" > "$work/fakeram_256x128.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram_256x128.v"; then
  echo "FAIL models: the SRAM model's write could not be corrected"
  echo "0 passed, 1 failed"
  exit 1
fi
tools/fourstate/cell_models.sh "$work/cells" || exit 1

{
  for file in $RTL rtl/models/fakeregfile_64x64.sv ${BENCH:-tb/fse_tile_tb.sv} tests/fourstate/fourstate_tb.sv; do
    realpath "$file"
  done
  echo "-v $work/fakeram_256x128.v"
  grep '_LVT_' "$work/cells/cells.f" | sed 's/^/-v /'
} > "$work/files.f"

# RUN
timeout 600 poppy sim -f "$work/files.f" --top fourstate_tb --seed 1 --threads "$THREADS" "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
python3 tools/fourstate/fourstate_judge.py "$work/sim.log" $status
