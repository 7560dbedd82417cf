// Evaluates the faulty machines, checks them against the detected-fault bitmap and keeps the bitmap up to date.
module fse_detect
  import fse_pkg::*;
#(
  localparam int MW = MERGE_WIDTH,
  localparam int KEY_BITS = LANE_FAULT_BITS,
  localparam int BANKS = 4,
  localparam int KEPT = 3                          // blocks between the bitmap read and the drop stage
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   clear_start,
  output logic                   clear_busy,
  output logic                   init_done,

  input  logic                   join_valid,
  input  logic [MW-1:0]          join_machine,
  input  logic [MW*KEY_BITS-1:0] join_key,
  input  logic [MW*2*FANINS-1:0] join_inputs,
  input  logic [MW-1:0]          join_output_site,
  input  logic [MW-1:0]          join_output_stuck,
  input  logic [15:0]            join_truth,
  input  logic [1:0]             join_good,
  input  logic                   join_observe,
  input  logic                   join_first,
  input  logic                   join_last,
  input  logic                   join_nonempty,
  output logic                   join_take,

  output logic                   head_valid,
  output logic [MW*KEY_BITS-1:0] head_key,
  output logic [MW*2-1:0]        head_value,
  output logic [MW-1:0]          head_survivor,
  output logic [MW-1:0]          head_detected,
  output logic                   head_first,
  output logic                   head_last,
  output logic                   head_marked,        // the head block's bitmap writes are all placed
  input  logic                   head_pop
);

  localparam logic [15:0] LFSR_SEED = 16'hACE1;

  // CLEAR
  // Every reset and every campaign clear zero the bitmap, one word of every bank a cycle.
  logic [5:0] clear_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_word <= '0;
      init_done <= 1'b0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_word <= '0;
    end else if (clear_busy) begin
      clear_word <= clear_word + 1'b1;
      if (clear_word == 6'd63) begin
        clear_busy <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // LFSR
  logic [15:0] lfsr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= LFSR_SEED;
    end else if (clear_start) begin
      lfsr <= LFSR_SEED;
    end else if (join_take && join_nonempty) begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  // EVALUATION
  logic [KEY_BITS-1:0] key [MW];
  logic [1:0]          raw_value [MW];
  logic [1:0]          value [MW];
  logic [MW-1:0]       differ;
  logic [MW-1:0]       detectable;

  for (genvar i = 0; i < MW; i++) begin : g_eval
    assign key[i] = join_key[i*KEY_BITS +: KEY_BITS];

    fse_eval3 u_eval (
      .truth  (join_truth),
      .inputs (join_inputs[i*2*FANINS +: 2*FANINS]),
      .value  (raw_value[i])
    );

    assign value[i] = join_output_site[i] ? {1'b0, join_output_stuck[i]} : raw_value[i];
    assign differ[i] = join_machine[i] && value[i] != join_good;
    assign detectable[i] = differ[i] && value[i] != VX && join_good != VX && join_observe;
  end

  // WORD SELECTION
  // For each bank the first differing machine at or after the bank's start position, counted cyclically in the
  // block, names the word to read. Machines of that bank that need another word are not checked in this block.
  logic [BANKS-1:0] select_valid;
  logic [5:0]       select_word [BANKS];

  logic [MW_BITS-1:0] position [BANKS][MW];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      select_valid[b] = 1'b0;
      select_word[b] = '0;
      for (int d = 0; d < MW; d++) begin
        position[b][d] = lfsr[3*b +: MW_BITS] + MW_BITS'(d);
        if (!select_valid[b] && differ[position[b][d]] && key[position[b][d]][1:0] == 2'(b)) begin
          select_valid[b] = 1'b1;
          select_word[b] = key[position[b][d]][13:8];
        end
      end
    end
  end

  // READ ISSUE
  // A block enters the read stage only when the drop-stage buffer can take it and the block before it whatever the
  // drop stage does, because the bitmap macros cannot hold their read data.
  logic                  read_valid;
  logic [MW*KEY_BITS-1:0] read_key;
  logic [MW*2-1:0]        read_value;
  logic [MW-1:0]          read_differ;
  logic [MW-1:0]          read_detectable;
  logic [BANKS-1:0]       read_select_valid;
  logic [6*BANKS-1:0]     read_select_word;
  logic                   read_first;
  logic                   read_last;
  logic [1:0]             kept_count;
  logic                   read_clock;

  assign join_take = join_valid && 3'(kept_count) + 3'(read_valid) <= 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= join_take;
    end
  end

  fse_clock_gate u_read_gate (
    .clk     (clk),
    .en      (join_take),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_key <= join_key;
    for (int i = 0; i < MW; i++) begin
      read_value[2*i +: 2] <= value[i];
    end
    read_differ <= differ;
    read_detectable <= detectable;
    read_select_valid <= select_valid;
    for (int b = 0; b < BANKS; b++) begin
      read_select_word[6*b +: 6] <= select_word[b];
    end
    read_first <= join_first;
    read_last <= join_last;
  end

  // BITMAP MACROS
  logic [63:0]      bitmap_data [BANKS];
  logic [BANKS-1:0] write_valid;                    // write register, drives the macros' write port
  logic [5:0]       write_word [BANKS];
  logic [63:0]      write_mask [BANKS];
  logic [BANKS-1:0] last_valid;                     // the write of the cycle before
  logic [5:0]       last_word [BANKS];
  logic [63:0]      last_mask [BANKS];
  logic [BANKS-1:0] pend_valid;
  logic [5:0]       pend_word [BANKS];
  logic [63:0]      pend_mask [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fse_rf_64x64 u_bitmap (
      .clk   (clk),
      .ren   (join_take && select_valid[b]),
      .raddr (select_word[b]),
      .rdata (bitmap_data[b]),
      .wen   (clear_busy || write_valid[b]),
      .waddr (clear_busy ? clear_word : write_word[b]),
      .wdata (clear_busy ? 64'd0 : {64{1'b1}}),
      .wmask (clear_busy ? {64{1'b1}} : write_mask[b])
    );
  end

  // DETECTED CHECK
  // The word read misses the writes still in the write, last-write and pending registers, and the detections of
  // the blocks waiting for the drop stage. All of them are merged in here, so a detection is seen by every later gate.
  logic [KEY_BITS-1:0] kept_key [KEPT][MW];
  logic [MW-1:0]       kept_detected [KEPT];
  logic [KEPT-1:0]     kept_valid;
  logic [63:0]         merged [BANKS];
  logic [MW-1:0]       checked;
  logic [MW-1:0]       forwarded;
  logic [MW-1:0]       marked;
  logic [MW-1:0]       survivor;
  logic [MW-1:0]       detected;
  logic [KEY_BITS-1:0] read_number [MW];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      merged[b] = bitmap_data[b];
      if (write_valid[b] && write_word[b] == read_select_word[6*b +: 6]) begin
        merged[b] = merged[b] | write_mask[b];
      end
      if (last_valid[b] && last_word[b] == read_select_word[6*b +: 6]) begin
        merged[b] = merged[b] | last_mask[b];
      end
      if (pend_valid[b] && pend_word[b] == read_select_word[6*b +: 6]) begin
        merged[b] = merged[b] | pend_mask[b];
      end
    end
    for (int i = 0; i < MW; i++) begin
      read_number[i] = read_key[i*KEY_BITS +: KEY_BITS];
      checked[i] = read_differ[i] && read_select_valid[read_number[i][1:0]]
                   && read_number[i][13:8] == read_select_word[6*read_number[i][1:0] +: 6];
      marked[i] = merged[read_number[i][1:0]][read_number[i][7:2]];
      forwarded[i] = 1'b0;
      for (int n = 0; n < KEPT; n++) begin
        for (int j = 0; j < MW; j++) begin
          if (kept_valid[n] && kept_detected[n][j] && kept_key[n][j] == read_number[i]) begin
            forwarded[i] = 1'b1;
          end
        end
      end
      survivor[i] = read_differ[i] && !(checked[i] && (marked[i] || forwarded[i]));
      detected[i] = survivor[i] && read_detectable[i];
    end
  end

  // DROP-STAGE BUFFER
  // Entry 0 is the block in the drop stage.
  logic [MW*2-1:0] kept_value [KEPT];
  logic [MW-1:0]   kept_survivor [KEPT];
  logic [KEPT-1:0] kept_first;
  logic [KEPT-1:0] kept_last;
  logic [1:0]      push_slot;
  logic            shift;

  assign shift = head_pop && kept_count != 2'd0;
  assign push_slot = kept_count - 2'(shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_count <= '0;
    end else begin
      kept_count <= kept_count - 2'(shift) + 2'(read_valid);
    end
  end

  for (genvar n = 0; n < KEPT; n++) begin : g_kept
    logic                kept_clock;
    logic                load_read;
    logic                load_shift;
    logic [KEY_BITS-1:0] key_q [MW];
    logic [MW*2-1:0]     value_q;
    logic [MW-1:0]       survivor_q;
    logic [MW-1:0]       detected_q;
    logic                first_q;
    logic                last_q;

    assign kept_valid[n] = 2'(n) < kept_count;
    assign load_read = read_valid && push_slot == 2'(n);
    if (n + 1 < KEPT) begin : g_shift
      assign load_shift = shift && 2'(n + 1) < kept_count;
    end else begin : g_tail
      assign load_shift = 1'b0;
    end

    fse_clock_gate u_kept_gate (
      .clk     (clk),
      .en      (load_read || load_shift),
      .scan_en (scan_en),
      .gclk    (kept_clock)
    );

    always_ff @(posedge kept_clock) begin
      if (load_read) begin
        for (int i = 0; i < MW; i++) begin
          key_q[i] <= read_key[i*KEY_BITS +: KEY_BITS];
        end
        value_q <= read_value;
        survivor_q <= survivor;
        detected_q <= detected;
        first_q <= read_first;
        last_q <= read_last;
      end else begin
        key_q <= kept_key[(n+1)%KEPT];
        value_q <= kept_value[(n+1)%KEPT];
        survivor_q <= kept_survivor[(n+1)%KEPT];
        detected_q <= kept_detected[(n+1)%KEPT];
        first_q <= kept_first[(n+1)%KEPT];
        last_q <= kept_last[(n+1)%KEPT];
      end
    end

    assign kept_key[n] = key_q;
    assign kept_value[n] = value_q;
    assign kept_survivor[n] = survivor_q;
    assign kept_detected[n] = detected_q;
    assign kept_first[n] = first_q;
    assign kept_last[n] = last_q;
  end

  assign head_valid = kept_valid[0];
  assign head_value = kept_value[0];
  assign head_survivor = kept_survivor[0];
  assign head_detected = kept_detected[0];
  assign head_first = kept_first[0];
  assign head_last = kept_last[0];

  always_comb begin
    for (int i = 0; i < MW; i++) begin
      head_key[i*KEY_BITS +: KEY_BITS] = kept_key[0][i];
    end
  end

  // BITMAP WRITES
  // Each bank writes one word a cycle and parks one more in its pending register. The pending word retires in the
  // bank's next cycle without a new write. A block holds the drop stage only while a bank has a further word to write
  // and its pending register is full.
  logic          progress;                          // the head block has placed some of its writes
  logic [MW-1:0] remaining_q;
  logic [MW-1:0] remaining;
  logic [MW-1:0] taken;
  logic [BANKS-1:0] write_valid_next;
  logic [5:0]       write_word_next [BANKS];
  logic [63:0]      write_mask_next [BANKS];
  logic [BANKS-1:0] pend_valid_next;
  logic [BANKS-1:0] pend_load;
  logic [5:0]       pend_word_next [BANKS];
  logic [63:0]      pend_mask_next [BANKS];
  logic [MW-1:0]    candidate [BANKS];
  logic [MW-1:0]    group1 [BANKS];
  logic [MW-1:0]    group2 [BANKS];
  logic [BANKS-1:0] has1;
  logic [BANKS-1:0] has2;
  logic [5:0]       word1 [BANKS];
  logic [5:0]       word2 [BANKS];
  logic [63:0]      mask1 [BANKS];
  logic [63:0]      mask2 [BANKS];
  logic [BANKS-1:0] pend_hit1;
  logic [BANKS-1:0] pend_hit2;

  assign remaining = progress ? remaining_q : (head_valid ? kept_detected[0] : '0);

  always_comb begin
    taken = '0;
    for (int b = 0; b < BANKS; b++) begin
      // groups of the two first words
      has1[b] = 1'b0;
      has2[b] = 1'b0;
      word1[b] = '0;
      word2[b] = '0;
      for (int i = 0; i < MW; i++) begin
        candidate[b][i] = remaining[i] && kept_key[0][i][1:0] == 2'(b);
        if (candidate[b][i] && !has1[b]) begin
          has1[b] = 1'b1;
          word1[b] = kept_key[0][i][13:8];
        end
      end
      for (int i = 0; i < MW; i++) begin
        group1[b][i] = candidate[b][i] && kept_key[0][i][13:8] == word1[b];
        if (candidate[b][i] && !group1[b][i] && !has2[b]) begin
          has2[b] = 1'b1;
          word2[b] = kept_key[0][i][13:8];
        end
      end
      mask1[b] = '0;
      mask2[b] = '0;
      for (int i = 0; i < MW; i++) begin
        group2[b][i] = candidate[b][i] && !group1[b][i] && kept_key[0][i][13:8] == word2[b];
        if (group1[b][i]) begin
          mask1[b][kept_key[0][i][7:2]] = 1'b1;
        end
        if (group2[b][i]) begin
          mask2[b][kept_key[0][i][7:2]] = 1'b1;
        end
      end
      pend_hit1[b] = pend_valid[b] && has1[b] && pend_word[b] == word1[b];
      pend_hit2[b] = pend_valid[b] && has2[b] && pend_word[b] == word2[b];

      // write and pending choice
      write_valid_next[b] = 1'b1;
      write_word_next[b] = word1[b];
      write_mask_next[b] = mask1[b];
      pend_valid_next[b] = pend_valid[b];
      pend_load[b] = 1'b0;
      pend_word_next[b] = word2[b];
      pend_mask_next[b] = mask2[b];
      if (!has1[b]) begin
        write_valid_next[b] = pend_valid[b];
        write_word_next[b] = pend_word[b];
        write_mask_next[b] = pend_mask[b];
        pend_valid_next[b] = 1'b0;
      end else if (!has2[b]) begin
        taken = taken | group1[b];
        if (pend_hit1[b]) begin
          write_mask_next[b] = mask1[b] | pend_mask[b];
          pend_valid_next[b] = 1'b0;
        end
      end else if (pend_hit1[b] || pend_hit2[b] || !pend_valid[b]) begin
        taken = taken | group1[b] | group2[b];
        pend_valid_next[b] = 1'b1;
        pend_load[b] = 1'b1;
        if (pend_hit1[b]) begin
          write_mask_next[b] = mask1[b] | pend_mask[b];
        end
        if (pend_hit2[b]) begin
          pend_mask_next[b] = mask2[b] | pend_mask[b];
        end
      end else begin
        taken = taken | group1[b];
      end
    end
  end

  // MARK DECISION
  // The head block is marked unless some bank meets a third word among its remaining entries and its pending
  // register. It is written over pairs and triples of entries, because the first-word search above is too deep for
  // the pop path. The assertion holds it to the write choice.
  logic [MW-1:0] apart [MW];                        // two entries of one bank with different words
  logic [MW-1:0] apart_pend;                        // an entry with another word than its bank's pending register
  logic          third_word;

  always_comb begin
    for (int i = 0; i < MW; i++) begin
      for (int j = 0; j < MW; j++) begin
        apart[i][j] = kept_key[0][i][1:0] == kept_key[0][j][1:0] && kept_key[0][i][13:8] != kept_key[0][j][13:8];
      end
      apart_pend[i] = pend_valid[kept_key[0][i][1:0]] && pend_word[kept_key[0][i][1:0]] != kept_key[0][i][13:8];
    end

    third_word = 1'b0;
    for (int i = 0; i < MW; i++) begin
      for (int j = i + 1; j < MW; j++) begin
        if (remaining[i] && remaining[j] && apart[i][j] && apart_pend[i] && apart_pend[j]) begin
          third_word = 1'b1;
        end
        for (int k = j + 1; k < MW; k++) begin
          if (remaining[i] && remaining[j] && remaining[k] && apart[i][j] && apart[i][k] && apart[j][k]) begin
            third_word = 1'b1;
          end
        end
      end
    end
  end

  assign head_marked = head_valid && !third_word;

  // CHECKS
  // The state is arbitrary until a reset has acted, so the checks start after the first one.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  mark_rule: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) head_marked == (head_valid && (remaining & ~taken) == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      progress <= 1'b0;
    end else begin
      progress <= head_valid && !head_pop;
    end
  end

  always_ff @(posedge clk) begin
    remaining_q <= remaining & ~taken;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
      last_valid <= '0;
      pend_valid <= '0;
    end else if (clear_start || clear_busy) begin
      write_valid <= '0;
      last_valid <= '0;
      pend_valid <= '0;
    end else begin
      write_valid <= write_valid_next;
      last_valid <= write_valid;
      pend_valid <= pend_valid_next;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_write
    logic        write_clock;
    logic        last_clock;
    logic        pend_clock;
    logic [5:0]  write_word_q;
    logic [63:0] write_mask_q;
    logic [5:0]  last_word_q;
    logic [63:0] last_mask_q;
    logic [5:0]  pend_word_q;
    logic [63:0] pend_mask_q;

    fse_clock_gate u_write_gate (
      .clk     (clk),
      .en      (write_valid_next[b]),
      .scan_en (scan_en),
      .gclk    (write_clock)
    );

    fse_clock_gate u_last_gate (
      .clk     (clk),
      .en      (write_valid[b]),
      .scan_en (scan_en),
      .gclk    (last_clock)
    );

    fse_clock_gate u_pend_gate (
      .clk     (clk),
      .en      (pend_load[b]),
      .scan_en (scan_en),
      .gclk    (pend_clock)
    );

    always_ff @(posedge write_clock) begin
      write_word_q <= write_word_next[b];
      write_mask_q <= write_mask_next[b];
    end

    always_ff @(posedge last_clock) begin
      last_word_q <= write_word_q;
      last_mask_q <= write_mask_q;
    end

    always_ff @(posedge pend_clock) begin
      pend_word_q <= pend_word_next[b];
      pend_mask_q <= pend_mask_next[b];
    end

    assign write_word[b] = write_word_q;
    assign write_mask[b] = write_mask_q;
    assign last_word[b] = last_word_q;
    assign last_mask[b] = last_mask_q;
    assign pend_word[b] = pend_word_q;
    assign pend_mask[b] = pend_mask_q;
  end

endmodule
