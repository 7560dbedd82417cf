// Reads one fanin list of each gate from its heap copy and turns the words into merge-tree blocks.
module fse_heap_reader
  import fse_pkg::*;
#(
  parameter int FANIN = 0,
  localparam int MW = MERGE_WIDTH,
  localparam int ENTRY_BITS = LANE_FAULT_BITS + 7,
  localparam int BLOCK_BITS = MW * ENTRY_BITS,
  localparam int WORD_BITS = 128
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      start,
  input  logic [LOC_BITS-1:0]       locator,
  output logic                      ready,               // a gate may start in this cycle

  output logic                      read_valid,
  output logic [HEAP_ADDR_BITS-1:0] read_address,
  input  logic [WORD_BITS-1:0]      read_data,

  output logic                      block_valid,
  output logic [BLOCK_BITS-1:0]     block,
  output logic                      block_last,
  input  logic                      block_ready
);

  localparam int OFFSET_BITS = MW_BITS;

  logic [HEAP_ADDR_BITS-1:0] start_address;
  logic [OFFSET_BITS-1:0]    start_offset;
  logic [COUNT_BITS-1:0]     start_count;

  assign start_address = locator[HEAP_ADDR_BITS-1:0];
  assign start_offset = locator[HEAP_ADDR_BITS +: OFFSET_BITS];
  assign start_count = locator[HEAP_ADDR_BITS+OFFSET_BITS +: COUNT_BITS];

  // ISSUE
  // A word is read only when the buffer will have room for it even if the tree takes nothing for a cycle.
  logic                      active;                 // words of a long list remain
  logic [HEAP_ADDR_BITS-1:0] next_address;
  logic [COUNT_BITS-1:0]     remaining;
  logic                      issue;
  logic                      continue_list;
  logic                      can_issue;
  logic [1:0]                buffered;
  logic                      stage_valid;

  assign can_issue = 2'(buffered) + 2'(stage_valid) - 2'(block_valid && block_ready) <= 2'd1;
  assign ready = !active && can_issue;
  assign continue_list = active && can_issue;
  assign issue = start || continue_list;

  assign read_valid = (start && start_count != '0) || continue_list;
  assign read_address = start ? start_address : next_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= start_count > COUNT_BITS'(MW);
    end else if (continue_list) begin
      active <= remaining > COUNT_BITS'(MW);
    end
  end

  logic list_clock;

  fse_clock_gate u_list_gate (
    .clk     (clk),
    .en      (issue),
    .scan_en (scan_en),
    .gclk    (list_clock)
  );

  always_ff @(posedge list_clock) begin
    if (start) begin
      next_address <= start_address + 1'b1;
      remaining <= start_count - COUNT_BITS'(MW);
    end else begin
      next_address <= next_address + 1'b1;
      remaining <= remaining - COUNT_BITS'(MW);
    end
  end

  // READ STAGE
  logic [OFFSET_BITS-1:0] stage_offset;
  logic [MW_BITS:0]       stage_count;               // entries in this word, 0 to MW
  logic                   stage_last;
  logic [COUNT_BITS-1:0]  word_count;
  logic                   stage_clock;

  assign word_count = start ? start_count : remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue;
    end
  end

  fse_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (issue),
    .scan_en (scan_en),
    .gclk    (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_offset <= start ? start_offset : '0;
    stage_count <= word_count > COUNT_BITS'(MW) ? (MW_BITS+1)'(MW) : word_count[MW_BITS:0];
    stage_last <= word_count <= COUNT_BITS'(MW);
  end

  // ROTATE AND MASK
  logic [15:0]           word_entry [MW];
  logic [BLOCK_BITS-1:0] stage_block;

  always_comb begin
    for (int j = 0; j < MW; j++) begin
      word_entry[j] = read_data[16*j +: 16];
    end
    for (int j = 0; j < MW; j++) begin
      if ((MW_BITS+1)'(j) < stage_count) begin
        stage_block[j*ENTRY_BITS +: ENTRY_BITS] = {1'b0, word_entry[OFFSET_BITS'(j) + stage_offset][15:2], 4'(FANIN),
                                                   word_entry[OFFSET_BITS'(j) + stage_offset][1:0]};
      end else begin
        stage_block[j*ENTRY_BITS +: ENTRY_BITS] = {1'b1, (ENTRY_BITS-1)'(0)};
      end
    end
  end

  // BLOCK BUFFER
  fse_lane_skid #(
    .WIDTH (BLOCK_BITS + 1)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage_valid),
    .in_data   ({stage_last, stage_block}),
    .out_valid (block_valid),
    .out_data  ({block_last, block}),
    .out_ready (block_ready),
    .count     (buffered)
  );

endmodule
