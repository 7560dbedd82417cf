// Detection queue of one lane: beat queue, link ready and word packing.
module fse_det_queue
  import fse_pkg::*;
  import fse_tile_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       beat_valid,
  input  logic [3:0]                 beat_count,
  input  logic [8*14-1:0]            beat_fault,
  input  logic                       beat_last,
  output logic                       det_ready,

  output logic                       word_valid,
  output logic [3:0]                 word_count,
  output logic [WORD_FAULT_BITS-1:0] word_fault,
  output logic                       word_last,
  input  logic                       word_pop
);

  localparam int BEAT_COUNT_BITS = $clog2(DET_QUEUE_DEPTH + 1);

  logic [BEAT_COUNT_BITS-1:0] beat_queue_count;
  logic [BEAT_BITS-1:0]  head;
  logic                  beat_pop;
  logic [BEAT_COUNT_BITS-1:0] count_next;

  // BEAT QUEUE
  fse_tile_fifo #(
    .WIDTH (BEAT_BITS),
    .DEPTH (DET_QUEUE_DEPTH),
    .READS (1)
  ) u_beats (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (beat_valid),
    .push_data ({beat_last, beat_fault, beat_count}),
    .pop_count ({1'b0, beat_pop}),
    .count     (beat_queue_count),
    .head_data (head)
  );

  // LINK READY
  // Ready stays high only while the queue can still take every beat the lane may send after it falls.
  assign count_next = beat_queue_count + BEAT_COUNT_BITS'(beat_valid) - BEAT_COUNT_BITS'(beat_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_ready <= 1'b0;
    end else begin
      det_ready <= (BEAT_COUNT_BITS'(DET_QUEUE_DEPTH) - count_next) > BEAT_COUNT_BITS'(LINK_SLACK);
    end
  end

  // PACKING
  fse_det_queue_pack u_pack (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .beat_valid (beat_queue_count != '0),
    .beat_count (head[3:0]),
    .beat_fault (head[4 +: 8*14]),
    .beat_last  (head[BEAT_BITS-1]),
    .beat_pop   (beat_pop),
    .word_valid (word_valid),
    .word_count (word_count),
    .word_fault (word_fault),
    .word_last  (word_last),
    .word_pop   (word_pop)
  );

endmodule
