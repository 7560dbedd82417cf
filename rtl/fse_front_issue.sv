// Issue stage: directory read passes, bank selection, stall decision and the read-stage register.
module fse_front_issue
  import fse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // head of the event queue
  input  logic                 head_valid,
  input  logic [1:0]           head_kind,
  input  logic [GATE_BITS-1:0] head_gate,
  input  logic [4*GATE_BITS-1:0] head_fanins,
  input  logic [3:0]           head_used,
  input  logic [15:0]          head_truth,
  input  logic                 head_observe,
  output logic                 pop,

  // checks
  input  logic [3:0]           fanin_busy,     // a write of fanin k is outstanding
  input  logic                 retire,         // a directory write lands at the next edge
  input  logic                 flight_room,
  input  logic                 flight_idle,
  input  logic                 output_open,

  // directory reads of this cycle, one per bank
  output logic [3:0]           read_valid,
  output logic [35:0]          read_index,     // bank b at [9b +: 9]: gate bits 10:2
  input  logic [3:0]           read_way,       // way table entry of each bank's read

  // read stage
  output logic                 s2_valid,
  output logic [1:0]           s2_kind,
  output logic                 s2_last,
  output logic [GATE_BITS-1:0] s2_gate,
  output logic [3:0]           s2_got,
  output logic [7:0]           s2_fanin_bank,
  output logic [3:0]           s2_used,
  output logic [15:0]          s2_truth,
  output logic                 s2_observe,
  output logic [35:0]          s2_read_index,
  output logic [3:0]           s2_read_way
);

  logic [GATE_BITS-1:0] fanin [4];
  logic [1:0]           bank [4];

  for (genvar k = 0; k < 4; k++) begin : g_fanin
    assign fanin[k] = head_fanins[k*GATE_BITS +: GATE_BITS];
    assign bank[k] = fanin[k][1:0];
  end

  // READ PASSES
  // Each pass reads one gate per bank, the lowest pending fanin of the bank. Fanins that name the
  // same gate are served by that one read.
  logic [3:0] done;
  logic [3:0] active;
  logic [3:0] selected;
  logic [3:0] got;
  logic       is_gate;
  logic       last_pass;

  assign is_gate = (head_kind == CMD_GATE);
  assign active = head_used & ~done & {4{is_gate}};

  // in_bank[b][k]: fanin k waits for bank b. to_bank[b][k]: it is the bank's read this pass.
  logic [3:0] in_bank [4];
  logic [3:0] to_bank [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 4; k++) begin
        in_bank[b][k] = active[k] && bank[k] == 2'(b);
      end
      to_bank[b][0] = in_bank[b][0];
      to_bank[b][1] = in_bank[b][1] && !in_bank[b][0];
      to_bank[b][2] = in_bank[b][2] && (in_bank[b][1:0] == 2'b0);
      to_bank[b][3] = in_bank[b][3] && (in_bank[b][2:0] == 3'b0);
    end
  end

  assign selected = to_bank[0] | to_bank[1] | to_bank[2] | to_bank[3];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      got[k] = selected[k];
      for (int j = 0; j < k; j++) begin
        if (selected[j] && fanin[j] == fanin[k]) begin
          got[k] = active[k];
        end
      end
    end
  end

  assign last_pass = ((active & ~got) == 4'b0);

  // SKIPPED READS
  // A head that waited on the scoreboard waits again unless a write landed, so it skips the
  // reads to save their power.
  logic busy_wait;
  logic quiet;

  assign busy_wait = head_valid && is_gate && ((head_used & fanin_busy) != 4'b0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 1'b0;
    end else begin
      quiet <= busy_wait && !retire;
    end
  end

  // BANK CROSSBAR
  always_comb begin
    read_index = '0;
    for (int b = 0; b < 4; b++) begin
      read_valid[b] = (to_bank[b] != 4'b0) && !quiet;
      for (int k = 0; k < 4; k++) begin
        read_index[9*b +: 9] = read_index[9*b +: 9] | ({9{to_bank[b][k]}} & fanin[k][10:2]);
      end
    end
  end

  // ISSUE
  logic issue;
  logic command;

  always_comb begin
    issue = 1'b0;
    if (head_valid && output_open) begin
      case (head_kind)
        CMD_GATE:  issue = ((head_used & fanin_busy) == 4'b0) && flight_room;
        CMD_CLEAR: issue = flight_idle;
        default:   issue = 1'b1;
      endcase
    end
  end

  assign pop = issue && last_pass;
  assign command = issue && (head_kind != 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else if (pop) begin
      done <= '0;
    end else if (issue) begin
      done <= done | got;
    end
  end

  // READ STAGE REGISTER
  logic s2_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= command;
    end
  end

  fse_clock_gate u_s2_gate (
    .clk     (clk),
    .en      (head_valid),
    .scan_en (scan_en),
    .gclk    (s2_gclk)
  );

  always_ff @(posedge s2_gclk) begin
    s2_kind <= head_kind;
    s2_last <= last_pass;
    s2_gate <= head_gate;
    s2_got <= got;
    s2_fanin_bank <= {bank[3], bank[2], bank[1], bank[0]};
    s2_used <= head_used;
    s2_truth <= head_truth;
    s2_observe <= head_observe;
    s2_read_index <= read_index;
    s2_read_way <= read_way;
  end

endmodule
