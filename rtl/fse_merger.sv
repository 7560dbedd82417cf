// Two-way merger of sorted entry blocks, one output block a cycle.
module fse_merger
  import fse_pkg::*;
#(
  localparam int ENTRY_BITS = LANE_FAULT_BITS + 7,
  localparam int BLOCK_BITS = MERGE_WIDTH * ENTRY_BITS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [1:0]              in_valid,
  input  logic [2*BLOCK_BITS-1:0] in_block,
  input  logic [1:0]              in_last,
  output logic [1:0]              in_ready,

  output logic                    out_valid,
  output logic [BLOCK_BITS-1:0]   out_block,
  output logic                    out_last,
  input  logic                    out_ready
);

  localparam int EMPTY_BIT = ENTRY_BITS - 1;
  localparam int KEY_LSB = 6;                      // sort key is {empty, lane fault number}

  typedef logic [ENTRY_BITS-1:0] entry_t;
  typedef logic [MERGE_WIDTH-1:0][ENTRY_BITS-1:0] block_t;

  // INPUT BUFFERS
  // With no block held, the port block itself is the current block, so a gate's first blocks merge in the cycle
  // they arrive.
  logic [1:0]             accept;
  block_t                 slot_block [2][2];
  logic                   slot_last [2][2];
  logic [1:0]             stored [2];              // blocks held, 0 to 2
  logic [1:0]             read_slot;
  logic [1:0]             write_slot;
  logic [MERGE_WIDTH-2:0] consumed [2];            // positions of the current block already sent
  logic [1:0]             exhausted;               // the gate's last block on this input is all sent

  for (genvar s = 0; s < 2; s++) begin : g_input
    assign in_ready[s] = !stored[s][1];
    assign accept[s] = in_valid[s] && in_ready[s];

    for (genvar k = 0; k < 2; k++) begin : g_slot
      logic   slot_clock;
      block_t block_q;
      logic   last_q;

      fse_clock_gate u_slot_gate (
        .clk     (clk),
        .en      (accept[s] && write_slot[s] == k),
        .scan_en (scan_en),
        .gclk    (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        block_q <= in_block[s*BLOCK_BITS +: BLOCK_BITS];
        last_q <= in_last[s];
      end

      assign slot_block[s][k] = block_q;
      assign slot_last[s][k] = last_q;
    end
  end

  // WINDOWS
  // A window holds the next MERGE_WIDTH unsent entries of an input, each at its own position. A sent position of
  // the current block shows the entry of the following block, or an empty one when the current block is the
  // gate's last. Once its last block is all sent, an input shows only empties until the gate ends, because the
  // block behind it belongs to the next gate. The position selects come from registers only, to keep a single
  // and-or level ahead of the comparators.
  block_t                 port_block [2];
  logic [1:0]             current_last;
  logic [MERGE_WIDTH-1:0] open_mask [2];
  logic [MERGE_WIDTH-1:0] from_slot [2][2];
  logic [MERGE_WIDTH-1:0] from_port [2];
  block_t                 window [2];
  logic [MERGE_WIDTH-1:0] window_real [2];
  logic [MERGE_WIDTH-1:0] following_real [2];
  logic [MERGE_WIDTH-1:0] first_open [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      port_block[s] = in_block[s*BLOCK_BITS +: BLOCK_BITS];
      current_last[s] = (stored[s] != 2'd0) ? slot_last[s][read_slot[s]] : in_last[s];
      open_mask[s] = {1'b0, consumed[s]};

      for (int j = 0; j < MERGE_WIDTH; j++) begin
        for (int k = 0; k < 2; k++) begin
          if (open_mask[s][j]) begin
            from_slot[s][k][j] = stored[s] == 2'd2 && read_slot[s] != 1'(k);
          end else begin
            from_slot[s][k][j] = stored[s] != 2'd0 && read_slot[s] == 1'(k);
          end
        end
        from_port[s][j] = open_mask[s][j] ? stored[s] == 2'd1 : stored[s] == 2'd0;

        window[s][j] = ({ENTRY_BITS{from_slot[s][0][j]}} & slot_block[s][0][j])
                     | ({ENTRY_BITS{from_slot[s][1][j]}} & slot_block[s][1][j])
                     | ({ENTRY_BITS{from_port[s][j]}} & port_block[s][j]);
        window[s][j][EMPTY_BIT] = window[s][j][EMPTY_BIT] || exhausted[s] || (open_mask[s][j] && current_last[s]);
        window_real[s][j] = !window[s][j][EMPTY_BIT];

        if (stored[s] == 2'd2) begin
          following_real[s][j] = !slot_block[s][!read_slot[s]][j][EMPTY_BIT];
        end else begin
          following_real[s][j] = !port_block[s][j][EMPTY_BIT];
        end
        first_open[s][j] = !open_mask[s][j] && (j == 0 || open_mask[s][(j+MERGE_WIDTH-1)%MERGE_WIDTH]);
      end
    end
  end

  // BLOCK SELECT
  // Entry i of the first window meets entry MERGE_WIDTH-1-i of the second. The smaller of each pair is sent, so
  // the MERGE_WIDTH smallest unsent entries leave as a bitonic sequence.
  localparam int HALF = MERGE_WIDTH / 2;

  logic [MERGE_WIDTH-1:0] take_first;
  logic [MERGE_WIDTH-1:0] first_below_cross;
  logic [MERGE_WIDTH-1:0] taken [2];
  logic [1:0]             advance;

  always_comb begin
    for (int i = 0; i < MERGE_WIDTH; i++) begin
      int partner;
      partner = (MERGE_WIDTH + HALF - 1 - i) % MERGE_WIDTH;
      take_first[i] = window[0][i][EMPTY_BIT:KEY_LSB] <= window[1][MERGE_WIDTH-1-i][EMPTY_BIT:KEY_LSB];
      first_below_cross[i] = window[0][i][EMPTY_BIT:KEY_LSB] <= window[1][partner][EMPTY_BIT:KEY_LSB];
      taken[0][i] = take_first[i];
      taken[1][MERGE_WIDTH-1-i] = !take_first[i];
    end

    for (int s = 0; s < 2; s++) begin
      advance[s] = taken[s][MERGE_WIDTH-1];
    end
  end

  // FIRST SORT LEVEL
  // The first compare-exchange of the sort (entries i and i+HALF) stands ahead of the stage register. Two entries
  // of one window are ordered by position and sent mask, so only pairs across the windows need comparators.
  block_t                 stage1_next;
  logic [HALF-1:0]        in_order;

  always_comb begin
    for (int i = 0; i < HALF; i++) begin
      entry_t low;
      entry_t high;

      case ({take_first[i], take_first[i+HALF]})
        2'b11:   in_order[i] = !(open_mask[0][i] && !open_mask[0][i+HALF]);
        2'b10:   in_order[i] = first_below_cross[i];
        2'b01:   in_order[i] = !first_below_cross[i+HALF];
        default: in_order[i] = open_mask[1][HALF-1-i] && !open_mask[1][MERGE_WIDTH-1-i];
      endcase

      low = take_first[i] ? window[0][i] : window[1][MERGE_WIDTH-1-i];
      high = take_first[i+HALF] ? window[0][i+HALF] : window[1][HALF-1-i];
      stage1_next[i] = in_order[i] ? low : high;
      stage1_next[i+HALF] = in_order[i] ? high : low;
    end
  end

  // GATE END
  // Real entries remain after this block when the two windows hold more than MERGE_WIDTH of them, or when a window
  // is all real and its list goes on past it. Non-last blocks are full, so a list goes on past a window that
  // starts a block exactly when that block is not its last. The comparators are not on this path.
  logic       pair_real;
  logic [1:0] beyond;
  logic       more;
  logic       gate_end;

  always_comb begin
    pair_real = 1'b0;
    for (int i = 0; i < MERGE_WIDTH; i++) begin
      pair_real = pair_real || (window_real[0][i] && window_real[1][MERGE_WIDTH-1-i]);
    end

    for (int s = 0; s < 2; s++) begin
      beyond[s] = !current_last[s] && (consumed[s] == '0 || (first_open[s] & following_real[s]) != '0);
    end

    more = pair_real || (&window_real[0] && beyond[0]) || (&window_real[1] && beyond[1]);
    gate_end = !more;
  end

  // PIPELINE CONTROL
  logic       stage1_valid;
  logic       stage1_free;
  logic       stage2_free;
  logic [1:0] needs_following;
  logic [1:0] available;
  logic       fire;

  assign stage2_free = !out_valid || out_ready;
  assign stage1_free = !stage1_valid || stage2_free;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      needs_following[s] = consumed[s] != '0 && !current_last[s];
      case (stored[s])
        2'd0:    available[s] = in_valid[s];
        2'd1:    available[s] = in_valid[s] || !needs_following[s];
        default: available[s] = 1'b1;
      endcase
    end
  end

  assign fire = stage1_free && available[0] && available[1];

  // BUFFER STATE
  // A block leaves when its last position is sent, but a gate's last block stays until the gate ends. The gate's
  // end also drops the following block when the window reached into it.
  logic [1:0] pop_one;
  logic [1:0] pop_two;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      pop_one[s] = fire && (gate_end ? current_last[s] : advance[s] && !current_last[s]);
      pop_two[s] = fire && gate_end && !current_last[s];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stored[s] <= 2'd0;
        read_slot[s] <= 1'b0;
        write_slot[s] <= 1'b0;
        consumed[s] <= '0;
        exhausted[s] <= 1'b0;
      end else begin
        stored[s] <= stored[s] + 2'(accept[s]) - 2'(pop_one[s]) - {pop_two[s], 1'b0};
        read_slot[s] <= read_slot[s] ^ pop_one[s];
        write_slot[s] <= write_slot[s] ^ accept[s];

        if (fire) begin
          exhausted[s] <= !gate_end && (exhausted[s] || advance[s] && current_last[s]);
          if (gate_end) begin
            consumed[s] <= '0;
          end else if (advance[s]) begin
            consumed[s] <= consumed[s] & taken[s][MERGE_WIDTH-2:0];
          end else begin
            consumed[s] <= consumed[s] | taken[s][MERGE_WIDTH-2:0];
          end
        end
      end
    end
  end

  // STAGE 1 REGISTER
  logic   stage1_clock;
  block_t stage1_block;
  logic   stage1_last;

  fse_clock_gate u_stage1_gate (
    .clk     (clk),
    .en      (fire),
    .scan_en (scan_en),
    .gclk    (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_block <= stage1_next;
    stage1_last <= gate_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= fire || (stage1_valid && !stage2_free);
    end
  end

  // REST OF THE BITONIC SORT
  block_t sort_level [MW_BITS];

  always_comb begin
    sort_level[0] = stage1_block;
    for (int level = 0; level < MW_BITS - 1; level++) begin
      int distance;
      distance = (HALF / 2) >> level;
      sort_level[level+1] = sort_level[level];
      for (int i = 0; i < MERGE_WIDTH; i++) begin
        if ((i & distance) == 0) begin
          entry_t low;
          entry_t high;
          low = sort_level[level][i];
          high = sort_level[level][i+distance];
          if (high[EMPTY_BIT:KEY_LSB] < low[EMPTY_BIT:KEY_LSB]) begin
            sort_level[level+1][i] = high;
            sort_level[level+1][i+distance] = low;
          end
        end
      end
    end
  end

  // STAGE 2 REGISTER
  logic stage2_clock;
  logic stage2_load;

  assign stage2_load = stage1_valid && stage2_free;

  fse_clock_gate u_stage2_gate (
    .clk     (clk),
    .en      (stage2_load),
    .scan_en (scan_en),
    .gclk    (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    out_block <= sort_level[MW_BITS-1];
    out_last <= stage1_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage2_load || (out_valid && !out_ready);
    end
  end

endmodule
