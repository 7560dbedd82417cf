#!/usr/bin/env bash
# Builds and runs the front-end testbench in the simulator.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FRONT_BUILD:-$root/build/front/tb}
rtl=${FRONT_RTL:-$root/rtl}
seed=${1:-1}
mkdir -p "$build"

# The kit's clock gate model uses primitives the simulator does not take, so a behavioural one is written here.
cat > "$build/ICGx1_ASAP7_75t_L.sv" <<'MODEL'
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

# The kit's SRAM model ORs a write into the old word, while the macro replaces it. Directory words are rewritten
# in place, so the bench uses a model that replaces the word and returns unknown data without a chip enable.
cat > "$build/fakeram_256x128.sv" <<'MODEL'
module fakeram_256x128 (output logic [127:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                        input logic [127:0] wd_in, input logic clk, input logic ce_in);
  logic [127:0] mem [256];
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end
endmodule
MODEL

sources=(
  "$rtl/fse_pkg.sv"
  "$rtl/fse_clock_gate.sv"
  "$rtl/fse_sram_256x128.sv"
  "$build/fakeram_256x128.sv"
  "$build/ICGx1_ASAP7_75t_L.sv"
  "$rtl"/fse_front*.sv
  "$rtl"/fse_dir_*.sv
  "$rtl/fse_scoreboard.sv"
  "$rtl/fse_site_sort.sv"
  "$rtl/fse_eval3_good.sv"
  "$root/tb/unit/fse_front_tb.sv"
)

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module fse_front_tb -Mdir "$build/obj" -o fse_front_tb "${sources[@]}" \
  > "$build/compile.log" 2>&1 || { tail -30 "$build/compile.log"; echo "0 passed, 1 failed"; exit 1; }

"$build/obj/fse_front_tb" +verilator+seed+"$seed" | tee "$build/run_$seed.log"
grep -q "^[0-9]* passed, 0 failed$" "$build/run_$seed.log"
