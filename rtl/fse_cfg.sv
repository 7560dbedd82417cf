// Event decode, configuration registers, admission and result credits.
module fse_cfg
  import fse_pkg::*;
  import fse_tile_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   head_valid,
  input  logic [255:0]           head_data,
  output logic                   head_pop,
  input  logic                   next_load,
  input  logic [255:0]           next_data,
  output logic                   init_done,

  input  logic                   front_ready,
  input  logic [3:0]             lane_ready,

  output logic                   front_valid,
  output logic [1:0]             front_kind,
  output logic [240:0]           front_event,
  output logic                   front_observe,

  output logic                   token_valid,
  output logic [TOKEN_BITS-1:0]  token_data,
  output logic                   read_valid,
  output logic [READ_BITS-1:0]   read_word,

  input  logic                   credit_valid,
  input  logic [2:0]             credit_count     // read word returned 2, tokens returned 1:0
);

  logic                   front_ready_q;
  logic [3:0]             lane_ready_q;
  logic [CREDIT_BITS-1:0] credits;
  logic [READ_CREDIT_BITS-1:0] read_credits;

  logic [1:0]             next_kind;
  logic [7:0]             next_address;
  logic                   entry_clk;
  logic                   is_gate;                 // flags of the head entry, decoded as it loads
  logic                   is_cycle;
  logic                   is_observe_write;
  logic                   is_clear;
  logic                   is_status_write;
  logic                   is_status_read;
  logic                   is_read_word;
  logic                   makes_token;
  logic [10:0]            lookup_gate;             // copy of the head entry's gate number for the table

  logic [10:0]            gate;
  logic [7:0]             address;
  logic [63:0]            write_data;
  logic                   admit;

  logic [63:0]            observe_data;
  logic [31:0]            sim_cycle;
  logic [63:0]            read_data;
  logic                   sim_cycle_clk;
  logic                   token_clk;
  logic                   token_valid_next;
  logic [TOKEN_BITS-1:0]  token_next;
  logic                   read_clk;
  logic                   read_valid_next;

  // LINK READY AND INITIALISATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_ready_q <= 1'b0;
      lane_ready_q <= '0;
      init_done <= 1'b0;
    end else begin
      front_ready_q <= front_ready;
      lane_ready_q <= lane_ready;
      init_done <= init_done | (&lane_ready_q & front_ready_q);
    end
  end

  // ENTRY DECODE
  // The kind and register flags are decoded as an entry loads into the head and are reset, so admission and
  // the clock gate enables never see the head's data before the first event.
  assign next_kind = next_data[EV_KIND_LSB +: 2];
  assign next_address = next_data[EV_CFG_ADDR_LSB +: 8];

  fse_clock_gate u_entry_gate (
    .clk     (clk),
    .en      (!rst_n | next_load),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      is_gate <= 1'b0;
      is_cycle <= 1'b0;
      is_observe_write <= 1'b0;
      is_clear <= 1'b0;
      is_status_write <= 1'b0;
      is_status_read <= 1'b0;
      is_read_word <= 1'b0;
      makes_token <= 1'b0;
    end else begin
      is_gate <= next_kind == EV_GATE;
      is_cycle <= next_kind == EV_CYCLE;
      is_observe_write <= next_kind == EV_CFG_WRITE && next_address[7:5] == 3'd0;
      is_clear <= next_kind == EV_CFG_WRITE && next_address == REG_CONTROL && next_data[EV_CFG_DATA_LSB];
      is_status_write <= next_kind == EV_CFG_WRITE && next_address == REG_STATUS;
      is_status_read <= next_kind == EV_CFG_READ && (next_address == REG_STATUS || next_address == REG_DETECTED);
      is_read_word <= next_kind == EV_CFG_READ && next_address != REG_STATUS && next_address != REG_DETECTED;
      makes_token <= next_kind == EV_GATE || next_kind == EV_CFG_READ
                     || (next_kind == EV_CFG_WRITE && next_address == REG_STATUS)
                     || (next_kind == EV_CFG_WRITE && next_address == REG_CONTROL && next_data[EV_CFG_DATA_LSB]);
    end
  end

  // The table looks up its own copy of the gate number, so the wire from the west strip to the table falls
  // in the cycle before the lookup. The table itself is still read in the decode stage, so a write from the
  // head reaches the entry behind it without a bypass.
  always_ff @(posedge entry_clk) begin
    lookup_gate <= next_data[EV_GATE_LSB +: GATE_BITS];
  end

  // HEAD FIELDS
  assign gate = head_data[EV_GATE_LSB +: GATE_BITS];
  assign address = head_data[EV_CFG_ADDR_LSB +: 8];
  assign write_data = head_data[EV_CFG_DATA_LSB +: 64];

  // ADMISSION
  // Every kind waits for the front end and a credit, which keeps the stream in order.
  assign admit = head_valid & init_done & front_ready_q & (credits != '0) & (!is_read_word | (read_credits != '0));
  assign head_pop = admit;

  // FRONT END BEAT
  assign front_valid = admit & (is_gate | is_cycle | is_clear);
  assign front_kind = is_gate ? CMD_GATE : (is_cycle ? CMD_CYCLE : CMD_CLEAR);
  assign front_event = head_data[240:0];

  // OBSERVE TABLE
  fse_observe_table u_observe (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_enable   (admit & is_observe_write),
    .write_address  (address[4:0]),
    .write_data     (write_data),
    .read_address   (address[4:0]),
    .read_data      (observe_data),
    .lookup_gate    (lookup_gate),
    .lookup_observe (front_observe)
  );

  // SIM_CYCLE
  fse_clock_gate u_sim_cycle_gate (
    .clk     (clk),
    .en      (!rst_n | (admit & (is_cycle | is_clear))),
    .scan_en (scan_en),
    .gclk    (sim_cycle_clk)
  );

  always_ff @(posedge sim_cycle_clk) begin
    if (!rst_n || is_clear) begin
      sim_cycle <= '0;
    end else begin
      sim_cycle <= sim_cycle + 32'd1;
    end
  end

  // READ DATA
  always_comb begin
    if (address[7:5] == 3'd0) begin
      read_data = observe_data;
    end else if (address == REG_SIM_CYCLE) begin
      read_data = {32'd0, sim_cycle};
    end else if (address == REG_ID) begin
      read_data = {16'h4653, 32'd0, 4'(REVISION), 4'(LANES), 8'(MERGE_WIDTH)};
    end else begin
      read_data = '0;
    end
  end

  // TOKEN
  // CLEAR sends a STATUS write with no flag bits that clears DETECTED, so the count is cleared at the
  // assembly in stream order.
  always_comb begin
    token_valid_next = admit & makes_token;
    read_valid_next = admit & is_read_word;
    if (is_gate) begin
      token_next = {gate, TOKEN_GATE};
    end else if (is_status_write) begin
      token_next = {7'd0, write_data[3:0], TOKEN_STATUS_CLEAR};
    end else if (is_clear) begin
      token_next = {6'd0, 1'b1, 4'd0, TOKEN_STATUS_CLEAR};
    end else if (is_status_read) begin
      token_next = {10'd0, address == REG_DETECTED, TOKEN_STATUS_READ};
    end else begin
      token_next = {11'd0, TOKEN_READ};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      token_valid <= token_valid_next;
      read_valid <= read_valid_next;
    end
  end

  fse_clock_gate u_token_gate (
    .clk     (clk),
    .en      (token_valid_next),
    .scan_en (scan_en),
    .gclk    (token_clk)
  );

  always_ff @(posedge token_clk) begin
    token_data <= token_next;
  end

  // READ WORD
  fse_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_valid_next),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= {read_data, address};
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(token_valid_next) + (credit_valid ? CREDIT_BITS'(credit_count[1:0]) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_credits <= READ_CREDIT_BITS'(READ_CREDITS);
    end else begin
      read_credits <= read_credits - READ_CREDIT_BITS'(read_valid_next) + READ_CREDIT_BITS'(credit_valid & credit_count[2]);
    end
  end

  // CHECKS
  // The state is arbitrary until a reset has acted, so the checks start after the first one.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (credits <= CREDIT_BITS'(CREDITS));
      assert (read_credits <= READ_CREDIT_BITS'(READ_CREDITS));
    end
  end

endmodule
