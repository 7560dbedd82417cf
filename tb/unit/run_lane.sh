#!/usr/bin/env bash
# Builds and runs the lane development testbench with the simulator.
# Usage: run_lane.sh [seed]
#   TREE_DIR   folder with fse_merge_tree.sv and fse_merger.sv (default: rtl)
#   RTL_DIR    folder with the lane RTL (default: rtl)
set -euo pipefail

ROOT="$(cd "$(dirname "$0")/../.." && pwd)"
BUILD="${BUILD_DIR:-/var/cache/moray-build/lane}"
RTL="${RTL_DIR:-$ROOT/rtl}"
TREE="${TREE_DIR:-$RTL}"
KIT="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog"
SEED="${1:-1}"
mkdir -p "$BUILD"

TREE_FILES="$TREE/fse_merge_tree.sv"
if [ -f "$TREE/fse_merger.sv" ]; then
  TREE_FILES="$TREE_FILES $TREE/fse_merger.sv"
fi
for file in $TREE_FILES "$KIT/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$RTL/models/fakeregfile_64x64.sv"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# The kit ships the clock gate's model only at the regular threshold, so the low-threshold name maps onto it.
cat > "$BUILD/icg_l_alias.v" <<'VERILOG'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
VERILOG

# The kit's SRAM model ORs a write into the old word, which breaks any rewrite of a heap word, so the bench uses a
# model that replaces the word and returns garbage in a cycle without an access. The bench reads the heap back
# through its array.
SRAM_MODEL="$BUILD/fakeram_256x128.sv"
cat > "$SRAM_MODEL" <<'VERILOG'
`timescale 1ns/1ps
module fakeram_256x128 (output logic [127:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                        input logic [127:0] wd_in, input logic clk, input logic ce_in);
  logic [127:0] memory [256];
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
    end
  end
endmodule
VERILOG

LANE_FILES="$RTL/fse_lane.sv $RTL/fse_lane_cmd_queue.sv $RTL/fse_lane_issue.sv $RTL/fse_lane_gate_queue.sv
  $RTL/fse_lane_skid.sv $RTL/fse_lane_output.sv $RTL/fse_heap.sv $RTL/fse_heap_reader.sv $RTL/fse_site_block.sv
  $RTL/fse_join.sv $RTL/fse_eval3.sv $RTL/fse_detect.sv $RTL/fse_compact.sv"

verilator --binary --timing --assert -j 2 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module fse_lane_tb -Mdir "$BUILD/obj_lane" -o lane_tb \
  "$RTL/fse_pkg.sv" $LANE_FILES $TREE_FILES \
  "$RTL/fse_clock_gate.sv" "$RTL/fse_sram_256x128.sv" "$RTL/fse_rf_64x64.sv" "$RTL/models/fakeregfile_64x64.sv" \
  "$SRAM_MODEL" "$BUILD/icg_l_alias.v" "$KIT/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$ROOT/tb/unit/fse_lane_tb.sv" > "$BUILD/lane_build.log" 2>&1 || {
    tail -30 "$BUILD/lane_build.log"
    echo "0 passed, 1 failed"
    exit 1
  }

"$BUILD/obj_lane/lane_tb" "+seed=$SEED" ${SIM_ARGS:-} | tee "$BUILD/lane_run.log"
grep -q "^[0-9]* passed, 0 failed$" "$BUILD/lane_run.log"
