// Builds the block of this lane's fault sites for each gate, in fault order, for the site input of the merge tree.
module fse_site_block
  import fse_pkg::*;
#(
  localparam int MW = MERGE_WIDTH,
  localparam int ENTRY_BITS = LANE_FAULT_BITS + 7,
  localparam int BLOCK_BITS = MW * ENTRY_BITS
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [1:0]                 lane_id,

  input  logic                       start,
  input  logic [SITES-1:0]           site_valid,
  input  logic [SITES*SITE_BITS-1:0] sites,
  output logic                       ready,

  output logic                       block_valid,
  output logic [BLOCK_BITS-1:0]      block,
  input  logic                       block_ready
);

  // STAGE REGISTER
  // The sites wait one cycle here so that the block reaches the tree together with the fanin words.
  logic                       stage_valid;
  logic [SITES-1:0]           stage_site_valid;
  logic [SITES*SITE_BITS-1:0] stage_sites;
  logic                       stage_clock;
  logic [1:0]                 buffered;

  assign ready = 2'(buffered) + 2'(stage_valid) - 2'(block_valid && block_ready) <= 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= start;
    end
  end

  fse_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (start),
    .scan_en (scan_en),
    .gclk    (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_site_valid <= site_valid;
    stage_sites <= sites;
  end

  // SELECT AND PACK
  // The front end sorts the sites by fault number, so packing the ones of this lane in order keeps them sorted.
  logic [SITES-1:0]      selected;
  logic [3:0]            slot [SITES];
  logic [ENTRY_BITS-1:0] site_entry [SITES];
  logic [BLOCK_BITS-1:0] stage_block;

  always_comb begin
    for (int j = 0; j < SITES; j++) begin
      selected[j] = stage_site_valid[j] && stage_sites[j*SITE_BITS +: 2] == lane_id;
      site_entry[j] = {1'b0, stage_sites[j*SITE_BITS+2 +: LANE_FAULT_BITS], 4'd4 + 4'(stage_sites[j*SITE_BITS+16 +: 3]),
                       1'b0, stage_sites[j*SITE_BITS+19]};
    end
    slot[0] = '0;
    for (int j = 1; j < SITES; j++) begin
      slot[j] = slot[j-1] + 4'(selected[j-1]);
    end
    for (int s = 0; s < MW; s++) begin
      stage_block[s*ENTRY_BITS +: ENTRY_BITS] = {1'b1, (ENTRY_BITS-1)'(0)};
      for (int j = 0; j < SITES; j++) begin
        if (selected[j] && slot[j] == 4'(s)) begin
          stage_block[s*ENTRY_BITS +: ENTRY_BITS] = site_entry[j];
        end
      end
    end
  end

  // BLOCK BUFFER
  fse_lane_skid #(
    .WIDTH (BLOCK_BITS)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage_valid),
    .in_data   (stage_block),
    .out_valid (block_valid),
    .out_data  (block),
    .out_ready (block_ready),
    .count     (buffered)
  );

endmodule
