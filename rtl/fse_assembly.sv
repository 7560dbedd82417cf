// Result assembly: detection words and gate results in stream order, STATUS and DETECTED.
module fse_assembly
  import fse_pkg::*;
  import fse_tile_pkg::*;
#(
  localparam int QUEUE_COUNT_BITS = $clog2(CREDITS + 1)
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [QUEUE_COUNT_BITS-1:0]     token_count,
  input  logic [WINDOW*TOKEN_BITS-1:0]    token_window,
  output logic [1:0]                      token_pop,

  input  logic [READ_BITS-1:0]            read_word,
  output logic                            read_pop,

  input  logic [4*QUEUE_COUNT_BITS-1:0]   response_count,
  input  logic [4*WINDOW*LANE_FIELD_BITS-1:0] lane_window,  // lane l, entry k at (WINDOW*l+k)*LANE_FIELD_BITS
  input  logic [WINDOW*COMMON_FIELD_BITS-1:0] common_window,
  output logic [1:0]                      response_pop,

  input  logic [3:0]                      word_valid,
  input  logic [4*4-1:0]                  word_count,
  input  logic [4*WORD_FAULT_BITS-1:0]    word_fault,
  input  logic [3:0]                      word_last,
  output logic [3:0]                      word_pop,

  input  logic                            out_room,
  output logic                            out_valid,
  output logic [255:0]                    out_data,

  output logic                            credit_valid,
  output logic [2:0]                      credit_count  // read word 2, tokens 1:0
);

  logic [1:0]             token_type [WINDOW];
  logic [10:0]            token_argument [WINDOW];
  logic [WINDOW-1:0]      token_present;
  logic [WINDOW-1:0]      response_present;
  logic [WINDOW-1:0]      quiet;                   // no lane reports detections
  logic [WINDOW-1:0]      result_ready;
  logic [GATE_RESULT_BITS-1:0] result [WINDOW];
  logic [3:0]             status_flags [WINDOW];

  logic [3:0]             lane_done;               // lanes whose words for the oldest gate are sent
  logic [3:0]             lane_present;
  logic [3:0]             lane_finished;
  logic [3:0]             status;
  logic                   all_finished;
  logic [1:0]             word_lane;
  logic                   word_ready;
  logic [1:0]             gate_count;
  logic [3:0]             status_set;
  logic [3:0]             sent_count;              // c of the word sent in the cycle before, else 0
  logic                   detected_clear;
  logic                   detected_clk;
  logic [31:0]            detected;

  // UNPACK
  for (genvar k = 0; k < WINDOW; k++) begin : g_slot
    logic [3:0] detections;
    logic [3:0] overflow;
    logic [5:0] common;

    assign token_type[k] = token_window[k*TOKEN_BITS +: 2];
    assign token_argument[k] = token_window[k*TOKEN_BITS + 2 +: 11];
    assign token_present[k] = token_count > QUEUE_COUNT_BITS'(k);
    assign common = common_window[k*COMMON_FIELD_BITS +: COMMON_FIELD_BITS];

    for (genvar l = 0; l < 4; l++) begin : g_lane
      logic [LANE_FIELD_BITS-1:0] fields;

      assign fields = lane_window[(WINDOW*l+k)*LANE_FIELD_BITS +: LANE_FIELD_BITS];
      assign detections[l] = fields[12];
      assign overflow[l] = fields[11];
      assign result[k][16+16*l +: 16] = {3'd0, fields};
    end

    assign response_present[k] = (response_count[0*QUEUE_COUNT_BITS +: QUEUE_COUNT_BITS] > QUEUE_COUNT_BITS'(k))
                               & (response_count[1*QUEUE_COUNT_BITS +: QUEUE_COUNT_BITS] > QUEUE_COUNT_BITS'(k))
                               & (response_count[2*QUEUE_COUNT_BITS +: QUEUE_COUNT_BITS] > QUEUE_COUNT_BITS'(k))
                               & (response_count[3*QUEUE_COUNT_BITS +: QUEUE_COUNT_BITS] > QUEUE_COUNT_BITS'(k));
    assign quiet[k] = detections == 4'd0;
    assign result_ready[k] = token_present[k] & (token_type[k] == TOKEN_GATE) & response_present[k];

    assign result[k][10:0] = token_argument[k];
    assign result[k][12:11] = common[1:0];
    assign result[k][13] = common[2];
    assign result[k][14] = common[3];
    assign result[k][15] = 1'b0;

    assign status_flags[k][ST_STALE] = common[3];
    assign status_flags[k][ST_OVERFLOW] = |overflow;
    assign status_flags[k][ST_SITE_ERROR] = common[4];
    assign status_flags[k][ST_DUP_SITE] = common[5];
  end

  // DETECTION LANES OF THE OLDEST GATE
  // A lane is finished when its last word is sent or its response shows no detections. Words
  // are sent before the response arrives, so a lane that is short of queue space never waits
  // on its own response.
  for (genvar l = 0; l < 4; l++) begin : g_finish
    assign lane_present[l] = response_count[l*QUEUE_COUNT_BITS +: QUEUE_COUNT_BITS] != '0;
    assign lane_finished[l] = lane_done[l] | (lane_present[l] & !lane_window[(WINDOW*l)*LANE_FIELD_BITS + 12]);
  end

  assign all_finished = &lane_finished;

  always_comb begin
    word_lane = 2'd3;
    if (!lane_finished[0]) begin
      word_lane = 2'd0;
    end else if (!lane_finished[1]) begin
      word_lane = 2'd1;
    end else if (!lane_finished[2]) begin
      word_lane = 2'd2;
    end
  end

  assign word_ready = word_valid[word_lane];

  // GATE RESULTS SHARING A WORD
  always_comb begin
    gate_count = 2'd1;
    if (result_ready[1] & quiet[1]) begin
      gate_count = 2'd2;
      if (result_ready[2] & quiet[2]) begin
        gate_count = 2'd3;
      end
    end
  end

  // CHOICE
  always_comb begin
    token_pop = 2'd0;
    word_pop = 4'd0;
    out_valid = 1'b0;
    out_data = '0;
    status_set = 4'd0;
    if (token_present[0]) begin
      case (token_type[0])
        TOKEN_GATE: begin
          if (!all_finished) begin
            out_valid = out_room & word_ready;
            word_pop[word_lane] = out_room & word_ready;
            out_data[1:0] = RES_DETECT;
            out_data[3:2] = word_lane;
            out_data[7:4] = word_count[4*word_lane +: 4];
            out_data[RES_DET_GATE_LSB +: GATE_BITS] = token_argument[0];
            for (int j = 0; j < DET_PER_WORD; j++) begin
              if (4'(j) < word_count[4*word_lane +: 4]) begin
                out_data[RES_DET_FAULT_LSB + 16*j +: 16] = {word_fault[WORD_FAULT_BITS*word_lane + 14*j +: 14], word_lane};
              end
            end
          end else if (result_ready[0]) begin
            out_valid = out_room;
            token_pop = out_room ? gate_count : 2'd0;
            out_data[1:0] = RES_GATES;
            out_data[3:2] = gate_count;
            out_data[RES_GATE_LSB +: GATE_RESULT_BITS] = result[0];
            status_set = status_flags[0];
            if (gate_count >= 2'd2) begin
              out_data[RES_GATE_LSB + GATE_RESULT_BITS +: GATE_RESULT_BITS] = result[1];
              status_set = status_set | status_flags[1];
            end
            if (gate_count == 2'd3) begin
              out_data[RES_GATE_LSB + 2*GATE_RESULT_BITS +: GATE_RESULT_BITS] = result[2];
              status_set = status_set | status_flags[2];
            end
            if (!out_room) begin
              status_set = 4'd0;
            end
          end
        end
        TOKEN_READ: begin
          out_valid = out_room;
          token_pop = {1'b0, out_room};
          out_data[1:0] = RES_CFG;
          out_data[EV_CFG_ADDR_LSB +: 8] = read_word[7:0];
          out_data[EV_CFG_DATA_LSB +: 64] = read_word[8 +: 64];
        end
        TOKEN_STATUS_READ: begin
          out_valid = out_room;
          token_pop = {1'b0, out_room};
          out_data[1:0] = RES_CFG;
          if (token_argument[0][0]) begin
            out_data[EV_CFG_ADDR_LSB +: 8] = REG_DETECTED;
            out_data[EV_CFG_DATA_LSB +: 64] = {32'd0, detected};
          end else begin
            out_data[EV_CFG_ADDR_LSB +: 8] = REG_STATUS;
            out_data[EV_CFG_DATA_LSB +: 64] = {60'd0, status};
          end
        end
        default: begin
          token_pop = 2'd1;
        end
      endcase
    end
  end

  assign response_pop = (token_present[0] && token_type[0] == TOKEN_GATE) ? token_pop : 2'd0;
  assign read_pop = token_present[0] && token_type[0] == TOKEN_READ && out_room;

  // LANE PROGRESS AND STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_done <= '0;
      status <= '0;
    end else begin
      if (response_pop != 2'd0) begin
        lane_done <= '0;
      end else if (|word_pop && word_last[word_lane]) begin
        lane_done[word_lane] <= 1'b1;
      end
      if (token_present[0] && token_type[0] == TOKEN_STATUS_CLEAR) begin
        status <= status & ~token_argument[0][3:0];
      end else begin
        status <= status | status_set;
      end
    end
  end

  // DETECTED
  // A sent word's c is added one cycle later, which keeps the adder off the word choice. A read or the clear
  // token reaches the head at least two cycles after a word, since its gate's result goes out between, so
  // it always sees the sum, and no word is sent while the clear token is at the head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_count <= '0;
    end else begin
      sent_count <= (|word_pop) ? word_count[4*word_lane +: 4] : 4'd0;
    end
  end

  assign detected_clear = token_present[0] && token_type[0] == TOKEN_STATUS_CLEAR && token_argument[0][4];

  fse_clock_gate u_detected_gate (
    .clk     (clk),
    .en      (!rst_n | (sent_count != 4'd0) | detected_clear),
    .scan_en (scan_en),
    .gclk    (detected_clk)
  );

  always_ff @(posedge detected_clk) begin
    if (!rst_n || detected_clear) begin
      detected <= '0;
    end else begin
      detected <= detected + 32'(sent_count);
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
      credit_count <= 3'd0;
    end else begin
      credit_valid <= token_pop != 2'd0;
      credit_count <= {read_pop, token_pop};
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

  // A lane that sent words for the oldest gate must report detections for it.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && response_pop != 2'd0) begin
      for (int l = 0; l < 4; l++) begin
        assert (!lane_done[l] || lane_window[(WINDOW*l)*LANE_FIELD_BITS + 12]);
      end
      assert (!quiet[0] || lane_done == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(|word_pop && detected_clear));
      assert (sent_count == 4'd0 || !(token_present[0] && token_type[0] inside {TOKEN_STATUS_READ, TOKEN_STATUS_CLEAR}));
    end
  end

endmodule
