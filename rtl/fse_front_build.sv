// Build stage: fanin words, good-machine evaluation, merge command and the command link.
module fse_front_build
  import fse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // read stage
  input  logic                 s2_valid,
  input  logic [1:0]           s2_kind,
  input  logic                 s2_last,
  input  logic [GATE_BITS-1:0] s2_gate,
  input  logic [3:0]           s2_got,
  input  logic [7:0]           s2_fanin_bank,
  input  logic [3:0]           s2_used,
  input  logic [15:0]          s2_truth,
  input  logic                 s2_observe,
  input  logic [359:0]         bank_word,      // bank b at [90b +: 90]
  input  logic [3:0]           bank_valid,
  input  logic [3:0]           bank_fresh,

  // sites of the build stage
  input  logic [SITES-1:0]     site_valid,
  input  logic [SITES*SITE_BITS-1:0] sites,
  input  logic [1:0]           site_status,

  // build stage towards the scoreboard
  output logic                 build_busy,     // a gate waits in the build stage
  output logic                 build_gate,     // a gate leaves the build stage
  output logic [GATE_BITS-1:0] build_gate_number,
  output logic [1:0]           build_good,
  output logic                 output_open,
  output logic                 lanes_up,

  // command link
  input  logic [3:0]           wb_ready,
  output logic                 cmd_valid,
  output logic [1:0]           cmd_kind,
  output logic [10:0]          cmd_gate,
  output logic [1:0]           cmd_good,
  output logic [7:0]           cmd_fanin_good,
  output logic [3:0]           cmd_fanin_stale,
  output logic [15:0]          cmd_truth,
  output logic                 cmd_observe,
  output logic [7:0]           cmd_site_valid,
  output logic [159:0]         cmd_sites,
  output logic [351:0]         cmd_loc,
  output logic [1:0]           cmd_status
);

  localparam int CMD_BITS = 566;

  // BUILD STAGE REGISTER
  logic                 b_valid;
  logic [1:0]           b_kind;
  logic [GATE_BITS-1:0] b_gate;
  logic [3:0]           b_used;
  logic [15:0]          b_truth;
  logic                 b_observe;
  logic                 fields_gclk;

  logic                 b_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (!b_stall) begin
      b_valid <= s2_valid && s2_last;
    end
  end

  fse_clock_gate u_fields_gate (
    .clk     (clk),
    .en      (s2_valid),
    .scan_en (scan_en),
    .gclk    (fields_gclk)
  );

  always_ff @(posedge fields_gclk) begin
    b_kind <= s2_kind;
    b_gate <= s2_gate;
    b_used <= s2_used;
    b_truth <= s2_truth;
    b_observe <= s2_observe;
  end

  // FANIN WORDS
  // A fanin register loads in the pass that read its bank and holds through later passes.
  logic [89:0] fanin_word [4];
  logic [3:0]  fanin_valid;
  logic [3:0]  fanin_fresh;

  for (genvar k = 0; k < 4; k++) begin : g_fanin
    logic [1:0] bank;
    logic       fanin_gclk;

    assign bank = s2_fanin_bank[2*k +: 2];

    fse_clock_gate u_fanin_gate (
      .clk     (clk),
      .en      (s2_valid && s2_got[k]),
      .scan_en (scan_en),
      .gclk    (fanin_gclk)
    );

    logic [89:0] word;
    logic [1:0]  flags;

    always_ff @(posedge fanin_gclk) begin
      word <= bank_word[90*bank +: 90];
      flags <= {bank_fresh[bank], bank_valid[bank]};
    end

    assign fanin_word[k] = word;
    assign fanin_valid[k] = flags[0];
    assign fanin_fresh[k] = flags[1];
  end

  // FANIN VALUES AND LOCATORS
  logic [7:0]   fanin_good;
  logic [3:0]   fanin_stale;
  logic [351:0] loc;

  always_comb begin
    loc = '0;
    for (int k = 0; k < 4; k++) begin
      logic live;
      logic fresh;

      live = b_used[k] && fanin_valid[k];
      fresh = fanin_fresh[k];
      if (!b_used[k]) begin
        fanin_good[2*k +: 2] = V0;
      end else if (!fanin_valid[k]) begin
        fanin_good[2*k +: 2] = VX;
      end else begin
        fanin_good[2*k +: 2] = fanin_word[k][89:88];
      end
      fanin_stale[k] = live && !fresh;
      for (int l = 0; l < LANES; l++) begin
        if (live && fresh) begin
          loc[(4*l+k)*LOC_BITS +: LOC_BITS] = fanin_word[k][LOC_BITS*l +: LOC_BITS];
        end
      end
    end
  end

  // GOOD MACHINE
  logic [1:0] good;

  fse_eval3_good u_eval (
    .truth  (b_truth),
    .inputs (fanin_good),
    .value  (good)
  );

  assign build_busy = b_valid && b_kind == CMD_GATE;
  assign build_gate = build_busy && !b_stall;
  assign build_gate_number = b_gate;
  assign build_good = good;

  // COMMAND
  logic [CMD_BITS-1:0] built;

  assign built = {site_status, loc, sites, site_valid, b_observe, b_truth, fanin_stale,
                  fanin_good, good, b_gate, b_kind};

  // LANE READY
  logic [3:0] ready_seen;
  logic [3:0] lane_ready;
  logic       lanes_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ready <= '0;
      ready_seen <= '0;
    end else begin
      lane_ready <= wb_ready;
      ready_seen <= ready_seen | lane_ready;
    end
  end

  assign lanes_ready = (lane_ready == 4'hf);
  assign lanes_up = (ready_seen == 4'hf);

  // HOLD REGISTER
  // A command that cannot leave because a lane dropped ready waits here, and a second one
  // waits in the build stage. Issue stops while the hold register is full, so no third one
  // follows.
  logic [CMD_BITS-1:0] hold;
  logic                hold_full;
  logic                hold_load;
  logic                hold_gclk;
  logic                send;

  assign send = lanes_ready && (hold_full || b_valid);
  assign b_stall = b_valid && hold_full && !lanes_ready;
  assign hold_load = b_valid && (lanes_ready ? hold_full : !hold_full);
  assign output_open = lanes_ready && !hold_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
    end else if (lanes_ready) begin
      hold_full <= hold_full && b_valid;
    end else begin
      hold_full <= hold_full || b_valid;
    end
  end

  fse_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (hold_load),
    .scan_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold <= built;
  end

  // COMMAND OUTPUT REGISTER
  logic                cmd_gclk;
  logic [CMD_BITS-1:0] cmd_next;

  assign cmd_next = hold_full ? hold : built;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= send;
    end
  end

  fse_clock_gate u_cmd_gate (
    .clk     (clk),
    .en      (send),
    .scan_en (scan_en),
    .gclk    (cmd_gclk)
  );

  always_ff @(posedge cmd_gclk) begin
    {cmd_status, cmd_loc, cmd_sites, cmd_site_valid, cmd_observe, cmd_truth, cmd_fanin_stale,
     cmd_fanin_good, cmd_good, cmd_gate, cmd_kind} <= cmd_next;
  end

endmodule
