// Command input register and command queue of a lane, with the link ready toward the front end.
module fse_lane_cmd_queue
  import fse_pkg::*;
#(
  localparam int DEPTH = 10,
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1),
  localparam int CMD_BITS = 2 + GATE_BITS + 2 + 2*FANINS + FANINS + 16 + 1 + SITES + SITES*SITE_BITS
                            + FANINS*LOC_BITS + 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        init_done,

  input  logic                        cmd_valid,
  input  logic [1:0]                  cmd_kind,
  input  logic [GATE_BITS-1:0]        cmd_gate,
  input  logic [1:0]                  cmd_good,
  input  logic [2*FANINS-1:0]         cmd_fanin_good,
  input  logic [FANINS-1:0]           cmd_fanin_stale,
  input  logic [15:0]                 cmd_truth,
  input  logic                        cmd_observe,
  input  logic [SITES-1:0]            cmd_site_valid,
  input  logic [SITES*SITE_BITS-1:0]  cmd_sites,
  input  logic [FANINS*LOC_BITS-1:0]  cmd_loc,
  input  logic [1:0]                  cmd_status,
  output logic                        rsp_ready,

  output logic                        head_valid,
  output logic [1:0]                  head_kind,
  output logic [GATE_BITS-1:0]        head_gate,
  output logic [1:0]                  head_good,
  output logic [2*FANINS-1:0]         head_fanin_good,
  output logic [FANINS-1:0]           head_fanin_stale,
  output logic [15:0]                 head_truth,
  output logic                        head_observe,
  output logic [SITES-1:0]            head_site_valid,
  output logic [SITES*SITE_BITS-1:0]  head_sites,
  output logic [FANINS*LOC_BITS-1:0]  head_loc,
  output logic [1:0]                  head_status,
  input  logic                        head_pop
);

  // INPUT REGISTER
  logic                input_valid;
  logic [CMD_BITS-1:0] input_command;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_command <= {cmd_kind, cmd_gate, cmd_good, cmd_fanin_good, cmd_fanin_stale, cmd_truth, cmd_observe,
                      cmd_site_valid, cmd_sites, cmd_loc, cmd_status};
  end

  // QUEUE
  // Entry 0 is always the oldest, so the head needs no read multiplexer in front of the heap way tables.
  // The input register bypasses the queue when the queue is empty.
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [COUNT_WIDTH-1:0] push_slot;
  logic [CMD_BITS-1:0]    entry [DEPTH];
  logic                   empty;
  logic                   shift;
  logic                   push;
  logic [CMD_BITS-1:0]    head;

  assign empty = count == '0;
  assign shift = head_pop && !empty;
  assign push = input_valid && !(empty && head_pop);
  assign push_slot = count - COUNT_WIDTH'(shift);
  assign count_next = count - COUNT_WIDTH'(shift) + COUNT_WIDTH'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                entry_clock;
    logic                load_input;
    logic                load_shift;
    logic [CMD_BITS-1:0] entry_q;

    assign load_input = push && push_slot == COUNT_WIDTH'(i);
    if (i + 1 < DEPTH) begin : g_shift
      assign load_shift = shift && COUNT_WIDTH'(i + 1) < count;
    end else begin : g_tail
      assign load_shift = 1'b0;
    end

    fse_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (load_input || load_shift),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (load_input) begin
        entry_q <= input_command;
      end else begin
        entry_q <= entry[(i+1)%DEPTH];
      end
    end

    assign entry[i] = entry_q;
  end

  // HEAD
  assign head_valid = empty ? input_valid : 1'b1;
  assign head = empty ? input_command : entry[0];
  assign {head_kind, head_gate, head_good, head_fanin_good, head_fanin_stale, head_truth, head_observe,
          head_site_valid, head_sites, head_loc, head_status} = head;

  // LINK READY
  // After ready falls the sender may still deliver LINK_SLACK beats, and the beat in the input register must also
  // find a place, so ready is held only while that many entries are free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_ready <= 1'b0;
    end else begin
      rsp_ready <= init_done && count_next <= COUNT_WIDTH'(DEPTH - LINK_SLACK - 2);
    end
  end

endmodule
