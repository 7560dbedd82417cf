// Repacks a lane's detection beats of one gate into words of 14 faults.
module fse_det_queue_pack
  import fse_tile_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       beat_valid,
  input  logic [3:0]                 beat_count,
  input  logic [8*14-1:0]            beat_fault,
  input  logic                       beat_last,
  output logic                       beat_pop,

  output logic                       word_valid,
  output logic [3:0]                 word_count,
  output logic [WORD_FAULT_BITS-1:0] word_fault,
  output logic                       word_last,
  input  logic                       word_pop
);

  localparam int PACK_BITS = 4 + WORD_FAULT_BITS + 1;

  logic [13:0]          held [13];                 // faults carried to the next word
  logic [3:0]           held_count;
  logic                 flush;                     // held faults end a gate
  logic [13:0]          joined [21];
  logic [4:0]           total;
  logic                 room;
  logic                 emit;
  logic                 step;
  logic [3:0]           emit_count;
  logic                 emit_last;
  logic [13:0]          emit_fault [14];
  logic                 held_clk;

  logic [1:0]           queued;
  logic [PACK_BITS-1:0] slot0;                    // head
  logic [PACK_BITS-1:0] slot1;
  logic [PACK_BITS-1:0] emit_word;
  logic [1:0]           slot_clk;

  // JOIN HELD FAULTS AND THE BEAT
  always_comb begin
    for (int i = 0; i < 21; i++) begin
      joined[i] = '0;
      if (i < 13 && 4'(i) < held_count) begin
        joined[i] = held[i];
      end else begin
        for (int j = 0; j < 8; j++) begin
          if (5'(i) == 5'(held_count) + 5'(j) && 4'(j) < beat_count) begin
            joined[i] = beat_fault[14*j +: 14];
          end
        end
      end
    end
  end

  assign total = 5'(held_count) + 5'(beat_count);
  assign room = queued != 2'd2;

  // STEP
  always_comb begin
    emit = 1'b0;
    step = 1'b0;
    beat_pop = 1'b0;
    emit_count = 4'd14;
    emit_last = 1'b0;
    for (int i = 0; i < 14; i++) begin
      emit_fault[i] = joined[i];
    end
    if (flush) begin
      emit = room;
      step = room;
      emit_count = held_count;
      emit_last = 1'b1;
      for (int i = 0; i < 14; i++) begin
        emit_fault[i] = (i < 13) ? held[i] : '0;
      end
    end else if (beat_valid) begin
      if (total >= 5'd14) begin
        emit = room;
        step = room;
        emit_last = beat_last & (total == 5'd14);
      end else if (beat_last) begin
        emit = room;
        step = room;
        emit_count = total[3:0];
        emit_last = 1'b1;
      end else begin
        step = 1'b1;
      end
      beat_pop = step;
    end
  end

  // HELD FAULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
      flush <= 1'b0;
    end else if (step) begin
      if (flush) begin
        held_count <= '0;
        flush <= 1'b0;
      end else if (total >= 5'd14) begin
        held_count <= 4'(total - 5'd14);
        flush <= beat_last & (total != 5'd14);
      end else if (beat_last) begin
        held_count <= '0;
      end else begin
        held_count <= total[3:0];
      end
    end
  end

  fse_clock_gate u_held_gate (
    .clk     (clk),
    .en      (step & !flush),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  // Faults beyond the new count load as zero, so a word never carries stale slots.
  always_ff @(posedge held_clk) begin
    for (int i = 0; i < 13; i++) begin
      if (total >= 5'd14) begin
        held[i] <= (i < 7) ? joined[i + 14] : '0;
      end else begin
        held[i] <= joined[i];
      end
    end
  end

  // WORD QUEUE
  always_comb begin
    for (int i = 0; i < 14; i++) begin
      emit_word[4 + 14*i +: 14] = emit_fault[i];
    end
    emit_word[3:0] = emit_count;
    emit_word[PACK_BITS-1] = emit_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      queued <= queued + 2'(emit) - 2'(word_pop);
    end
  end

  // Slot 0 is the head. It takes slot 1 on a pop, or the new word when it is empty or being emptied.
  fse_clock_gate u_slot0_gate (
    .clk     (clk),
    .en      (word_pop | (emit & queued == 2'd0)),
    .scan_en (scan_en),
    .gclk    (slot_clk[0])
  );

  always_ff @(posedge slot_clk[0]) begin
    slot0 <= (queued == 2'd2 || (queued == 2'd1 && !emit)) ? slot1 : emit_word;
  end

  fse_clock_gate u_slot1_gate (
    .clk     (clk),
    .en      (emit & (queued == 2'd2 || (queued == 2'd1 && !word_pop))),
    .scan_en (scan_en),
    .gclk    (slot_clk[1])
  );

  always_ff @(posedge slot_clk[1]) begin
    slot1 <= emit_word;
  end

  assign word_valid = queued != 2'd0;
  assign word_count = slot0[3:0];
  assign word_fault = slot0[4 +: WORD_FAULT_BITS];
  assign word_last = slot0[PACK_BITS-1];

endmodule
