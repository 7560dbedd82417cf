// Scoreboard of gates in flight: in-order queue of gate and good value, fanin compare and flight count.
module fse_scoreboard
  import fse_pkg::*;
#(
  parameter int DEPTH = 32,
  parameter int STAGES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // fanins of the head
  input  logic [4*GATE_BITS-1:0]      fanins,
  output logic [3:0]                  fanin_busy,

  // gates between issue and the queue, and in the directory write
  input  logic [STAGES-1:0]           stage_valid,
  input  logic [STAGES*GATE_BITS-1:0] stage_gate,

  // flight count
  input  logic                        issue_gate,
  input  logic                        retire,
  output logic                        flight_room,
  output logic                        flight_idle,

  // queue
  input  logic                        push,
  input  logic [GATE_BITS-1:0]        push_gate,
  input  logic [1:0]                  push_good,
  input  logic                        pop,
  output logic                        head_valid,
  output logic [GATE_BITS-1:0]        head_gate,
  output logic [1:0]                  head_good
);

  localparam int PTR_BITS = $clog2(DEPTH);

  // FLIGHT COUNT
  // Counts gates from issue to their directory write. The issue decision arrives late, so it
  // selects between counts worked out ahead.
  logic [PTR_BITS:0] flight;
  logic [PTR_BITS:0] flight_issue;
  logic [PTR_BITS:0] flight_hold;

  assign flight_issue = retire ? flight : flight + (PTR_BITS+1)'(1);
  assign flight_hold = retire ? flight - (PTR_BITS+1)'(1) : flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight <= '0;
    end else begin
      flight <= issue_gate ? flight_issue : flight_hold;
    end
  end

  assign flight_room = (flight < (PTR_BITS+1)'(DEPTH));
  assign flight_idle = (flight == '0);

  // QUEUE POINTERS
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [DEPTH-1:0]    entry_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      entry_valid <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + PTR_BITS'(1);
      end
      if (pop) begin
        read_ptr <= read_ptr + PTR_BITS'(1);
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (push && write_ptr == PTR_BITS'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && read_ptr == PTR_BITS'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // QUEUE STORAGE
  logic [GATE_BITS-1:0] entry_gate [DEPTH];
  logic [1:0]           entry_good [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_gclk;

    fse_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (push && write_ptr == PTR_BITS'(i)),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    logic [GATE_BITS-1:0] gate;
    logic [1:0]           good;

    always_ff @(posedge entry_gclk) begin
      gate <= push_gate;
      good <= push_good;
    end

    assign entry_gate[i] = gate;
    assign entry_good[i] = good;
  end

  assign head_valid = entry_valid[read_ptr];
  assign head_gate = entry_gate[read_ptr];
  assign head_good = entry_good[read_ptr];

  // FANIN COMPARE
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fanin_busy[k] = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_valid[i] && entry_gate[i] == fanins[k*GATE_BITS +: GATE_BITS]) begin
          fanin_busy[k] = 1'b1;
        end
      end
      for (int s = 0; s < STAGES; s++) begin
        if (stage_valid[s] && stage_gate[s*GATE_BITS +: GATE_BITS] == fanins[k*GATE_BITS +: GATE_BITS]) begin
          fanin_busy[k] = 1'b1;
        end
      end
    end
  end

endmodule
