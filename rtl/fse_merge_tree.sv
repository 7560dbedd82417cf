// Merge tree of a lane: four fanin lists in two levels, then the gate's sites.
module fse_merge_tree
  import fse_pkg::*;
#(
  localparam int ENTRY_BITS = LANE_FAULT_BITS + 7,
  localparam int BLOCK_BITS = MERGE_WIDTH * ENTRY_BITS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [FANINS-1:0]            in_valid,
  input  logic [FANINS*BLOCK_BITS-1:0] in_block,
  input  logic [FANINS-1:0]            in_last,
  output logic [FANINS-1:0]            in_ready,

  input  logic                         site_valid,
  input  logic [BLOCK_BITS-1:0]        site_block,
  output logic                         site_ready,

  output logic                         out_valid,
  output logic [BLOCK_BITS-1:0]        out_block,
  output logic                         out_last,
  input  logic                         out_ready
);

  // LEVEL 1
  logic [1:0]            level1_valid;
  logic [2*BLOCK_BITS-1:0] level1_block;
  logic [1:0]            level1_last;
  logic [1:0]            level1_ready;

  for (genvar m = 0; m < 2; m++) begin : g_level1
    fse_merger u_merger (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (in_valid[2*m +: 2]),
      .in_block  (in_block[2*m*BLOCK_BITS +: 2*BLOCK_BITS]),
      .in_last   (in_last[2*m +: 2]),
      .in_ready  (in_ready[2*m +: 2]),
      .out_valid (level1_valid[m]),
      .out_block (level1_block[m*BLOCK_BITS +: BLOCK_BITS]),
      .out_last  (level1_last[m]),
      .out_ready (level1_ready[m])
    );
  end

  // LEVEL 2
  logic                  level2_valid;
  logic [BLOCK_BITS-1:0] level2_block;
  logic                  level2_last;
  logic                  level2_ready;

  fse_merger u_level2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (level1_valid),
    .in_block  (level1_block),
    .in_last   (level1_last),
    .in_ready  (level1_ready),
    .out_valid (level2_valid),
    .out_block (level2_block),
    .out_last  (level2_last),
    .out_ready (level2_ready)
  );

  // SITE QUEUE
  // A gate's sites are needed four cycles after its fanin lists. The queue holds the sites of the gates in between,
  // so the sites can be offered together with the fanin lists without stalling the tree.
  localparam int SITE_QUEUE_DEPTH = 4;
  localparam int QUEUE_COUNT_BITS = $clog2(SITE_QUEUE_DEPTH + 1);

  logic [QUEUE_COUNT_BITS-1:0] queue_count;
  logic [BLOCK_BITS-1:0]       queue_block [SITE_QUEUE_DEPTH];
  logic                        queue_push;
  logic                        queue_pop;
  logic                        site_merger_ready;

  assign site_ready = queue_count != QUEUE_COUNT_BITS'(SITE_QUEUE_DEPTH);
  assign queue_push = site_valid && site_ready;
  assign queue_pop = queue_count != '0 && site_merger_ready;

  for (genvar i = 0; i < SITE_QUEUE_DEPTH; i++) begin : g_queue
    logic                  entry_clock;
    logic                  load_site;
    logic                  load_shift;
    logic [BLOCK_BITS-1:0] entry_q;

    assign load_site = queue_push && QUEUE_COUNT_BITS'(i) == queue_count - QUEUE_COUNT_BITS'(queue_pop);
    if (i + 1 < SITE_QUEUE_DEPTH) begin : g_shift
      assign load_shift = queue_pop && QUEUE_COUNT_BITS'(i + 1) < queue_count;
    end else begin : g_tail
      assign load_shift = 1'b0;
    end

    fse_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (load_site || load_shift),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (load_site) begin
        entry_q <= site_block;
      end else begin
        entry_q <= queue_block[(i+1)%SITE_QUEUE_DEPTH];
      end
    end

    assign queue_block[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + QUEUE_COUNT_BITS'(queue_push) - QUEUE_COUNT_BITS'(queue_pop);
    end
  end

  // SITE MERGER
  // Sites come as one block a gate, so that input always carries a gate's last block.
  logic [1:0] site_merger_ready_both;

  fse_merger u_site (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  ({queue_count != '0, level2_valid}),
    .in_block  ({queue_block[0], level2_block}),
    .in_last   ({1'b1, level2_last}),
    .in_ready  (site_merger_ready_both),
    .out_valid (out_valid),
    .out_block (out_block),
    .out_last  (out_last),
    .out_ready (out_ready)
  );

  assign level2_ready = site_merger_ready_both[0];
  assign site_merger_ready = site_merger_ready_both[1];

endmodule
