#!/usr/bin/env bash
set -euo pipefail

ROOT="$(cd "$(dirname "$0")/../.." && pwd)"
BUILD="${BUILD_DIR:-/var/cache/moray-build/tile}"
PARTITIONS="${1:-$BUILD/standin}"
KIT="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog"
RTL="${RTL_DIR:-$ROOT/rtl}"

for file in "$PARTITIONS/fse_front.sv" "$PARTITIONS/fse_lane.sv" "$KIT/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
mkdir -p "$BUILD"

# The kit ships the gate's behavioural model only at the regular threshold, so the low-threshold name maps onto it.
cat > "$BUILD/icg_l_alias.v" <<'VERILOG'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
VERILOG

verilator --binary --timing --assert -j 2 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module fse_tile_unit_tb -Mdir "$BUILD/obj_tile" -o tile_tb \
  "$RTL/fse_pkg.sv" "$RTL/fse_tile_pkg.sv" \
  "$RTL"/fse_tile.sv "$RTL"/fse_reset_ctrl.sv "$RTL"/fse_rx.sv "$RTL"/fse_cfg.sv "$RTL"/fse_observe_table.sv \
  "$RTL"/fse_tile_station.sv "$RTL"/fse_tile_fifo.sv "$RTL"/fse_det_queue.sv "$RTL"/fse_det_queue_pack.sv \
  "$RTL"/fse_assembly.sv "$RTL"/fse_res_output.sv "$RTL"/fse_clock_gate.sv \
  "$PARTITIONS/fse_front.sv" "$PARTITIONS/fse_lane.sv" \
  "$BUILD/icg_l_alias.v" "$KIT/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$ROOT/tb/unit/fse_tile_unit_tb.sv" > "$BUILD/tile_build.log" 2>&1 || {
    tail -30 "$BUILD/tile_build.log"
    echo "0 passed, 1 failed"
    exit 1
  }

"$BUILD/obj_tile/tile_tb" | tee "$BUILD/tile_run.log"
grep -q "^[0-9]* passed, 0 failed$" "$BUILD/tile_run.log"
