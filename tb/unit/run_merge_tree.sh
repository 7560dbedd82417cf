#!/usr/bin/env bash
# Builds and runs a merger unit bench with the simulator.
# Usage: run_merge_tree.sh [seed]
#   BENCH          the bench's top module: fse_merge_tree_tb (default) or fse_merger_order_tb
#   MERGER_SOURCE  the merger's RTL (default: rtl/fse_merger.sv)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
bench=${BENCH:-fse_merge_tree_tb}
build=${BUILD_DIR:-$root/build/merge}
seed=${1:-1}
mkdir -p "$build"

# The clock gate cell needs a simulation model, so a behavioural one is written into the build folder.
cat > "$build/ICGx1_ASAP7_75t_L.sv" <<'MODEL'
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$bench" --Mdir "$build/obj" -o "$bench" \
  "$root/rtl/fse_pkg.sv" \
  "$build/ICGx1_ASAP7_75t_L.sv" \
  "${MERGER_SOURCE:-$root/rtl/fse_merger.sv}" \
  "$root/rtl/fse_clock_gate.sv" \
  "$root/rtl/fse_merge_tree.sv" \
  "$root/tb/unit/$bench.sv" > "$build/verilator.log"

"$build/obj/$bench" +seed="$seed" | tee "$build/sim_$seed.log"
grep -q '^[0-9]* passed, 0 failed$' "$build/sim_$seed.log"
