// Per-gate fields of the gates in flight, read once by the join and once by the drop stage.
module fse_lane_gate_queue
  import fse_pkg::*;
#(
  parameter int DEPTH = 16,
  localparam int POINTER_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [GATE_BITS-1:0] push_gate,
  input  logic [1:0]           push_good,
  input  logic [2*FANINS-1:0]  push_fanin_good,
  input  logic                 push_stale,
  input  logic [15:0]          push_truth,
  input  logic                 push_observe,
  input  logic [1:0]           push_status,
  input  logic                 push_flip_seen,
  input  logic                 push_flip_odd,

  input  logic                 join_pop,
  output logic [2*FANINS-1:0]  join_fanin_good,
  output logic [15:0]          join_truth,
  output logic [1:0]           join_good,
  output logic                 join_observe,

  input  logic                 done_pop,
  output logic [GATE_BITS-1:0] done_gate,
  output logic [1:0]           done_good,
  output logic                 done_observe,
  output logic                 done_stale,
  output logic [1:0]           done_status,
  output logic                 done_flip_seen,
  output logic                 done_flip_odd
);

  localparam int ENTRY_BITS = GATE_BITS + 2 + 2*FANINS + 1 + 16 + 1 + 2 + 2;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] join_pointer;
  logic [POINTER_BITS-1:0] done_pointer;
  logic [ENTRY_BITS-1:0]   entry [DEPTH];
  logic [ENTRY_BITS-1:0]   join_entry;
  logic [ENTRY_BITS-1:0]   done_entry;

  // The issue stage keeps no more than DEPTH gates in flight, so a push never meets a full queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      join_pointer <= '0;
      done_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      join_pointer <= join_pointer + POINTER_BITS'(join_pop);
      done_pointer <= done_pointer + POINTER_BITS'(done_pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] entry_q;

    fse_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (push && write_pointer == POINTER_BITS'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= {push_gate, push_good, push_fanin_good, push_stale, push_truth, push_observe, push_status,
                  push_flip_seen, push_flip_odd};
    end

    assign entry[i] = entry_q;
  end

  // READ PORTS
  assign join_entry = entry[join_pointer];
  assign done_entry = entry[done_pointer];

  logic [GATE_BITS-1:0] unused_join_gate;
  logic                 unused_join_stale;
  logic [1:0]           unused_join_status;
  logic [1:0]           unused_join_flip;
  logic [2*FANINS-1:0]  unused_done_fanin_good;
  logic [15:0]          unused_done_truth;

  assign {unused_join_gate, join_good, join_fanin_good, unused_join_stale, join_truth, join_observe,
          unused_join_status, unused_join_flip} = join_entry;
  assign {done_gate, done_good, unused_done_fanin_good, done_stale, unused_done_truth, done_observe, done_status,
          done_flip_seen, done_flip_odd} = done_entry;

endmodule
