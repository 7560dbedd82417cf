// Command issue of a lane: starts gates on the heap readers, applies cycle starts in order and runs the clear.
module fse_lane_issue
  import fse_pkg::*;
#(
  parameter int GATES_IN_FLIGHT = 16,
  localparam int FLIGHT_BITS = $clog2(GATES_IN_FLIGHT + 1)
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              head_valid,
  input  logic [1:0]        head_kind,
  output logic              head_pop,

  input  logic [FANINS-1:0] reader_ready,
  input  logic              site_ready,
  input  logic              clear_busy,
  input  logic              gate_done,

  output logic              gate_start,
  output logic              clear_start,
  output logic              flip_seen,             // a cycle start came since the previous gate
  output logic              flip_odd               // and the number of them was odd
);

  logic [FLIGHT_BITS-1:0] in_flight;
  logic                   is_gate;
  logic                   is_cycle;
  logic                   is_clear;
  logic                   is_other;

  assign is_gate = head_valid && head_kind == CMD_GATE;
  assign is_cycle = head_valid && head_kind == CMD_CYCLE;
  assign is_clear = head_valid && head_kind == CMD_CLEAR;
  assign is_other = head_valid && head_kind == 2'd3;

  // ISSUE
  // A clear waits until every earlier gate has answered, so the bitmap and the heap are idle when they restart.
  assign gate_start = is_gate && !clear_busy && &reader_ready && site_ready
                      && in_flight != FLIGHT_BITS'(GATES_IN_FLIGHT);
  assign clear_start = is_clear && !clear_busy && in_flight == '0;
  assign head_pop = gate_start || clear_start || ((is_cycle || is_other) && !clear_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + FLIGHT_BITS'(gate_start) - FLIGHT_BITS'(gate_done);
    end
  end

  // CYCLE STARTS
  // A cycle start travels with the next gate, which flips the heap half before it allocates.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flip_seen <= 1'b0;
      flip_odd <= 1'b0;
    end else if (gate_start || clear_start) begin
      flip_seen <= 1'b0;
      flip_odd <= 1'b0;
    end else if (is_cycle && !clear_busy) begin
      flip_seen <= 1'b1;
      flip_odd <= !flip_odd;
    end
  end

endmodule
