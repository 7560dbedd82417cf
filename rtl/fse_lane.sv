// Fault-list lane: heap, merge tree, join and evaluation, detected-fault bitmap and list write for one quarter of the faults.
module fse_lane
  import fse_pkg::*;
#(
  localparam int MW = MERGE_WIDTH,
  localparam int KEY_BITS = LANE_FAULT_BITS,
  localparam int ENTRY_BITS = KEY_BITS + 7,
  localparam int BLOCK_BITS = MW * ENTRY_BITS,
  localparam int WORD_BITS = 128
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out,
  input  logic [1:0]                  lane_id,

  input  logic                        cmd_valid,
  input  logic [1:0]                  cmd_kind,
  input  logic [GATE_BITS-1:0]        cmd_gate,
  input  logic [1:0]                  cmd_good,
  input  logic [2*FANINS-1:0]         cmd_fanin_good,
  input  logic [FANINS-1:0]           cmd_fanin_stale,
  input  logic [15:0]                 cmd_truth,
  input  logic                        cmd_observe,
  input  logic [SITES-1:0]            cmd_site_valid,
  input  logic [SITES*SITE_BITS-1:0]  cmd_sites,
  input  logic [FANINS*LOC_BITS-1:0]  cmd_loc,
  input  logic [1:0]                  cmd_status,
  input  logic                        cmd_det_ready,

  output logic                        rsp_ready,
  output logic                        rsp_valid,
  output logic [GATE_BITS-1:0]        rsp_gate,
  output logic [1:0]                  rsp_good,
  output logic                        rsp_observe,
  output logic                        rsp_stale,
  output logic [1:0]                  rsp_status,
  output logic [LOC_BITS-1:0]         rsp_loc,
  output logic                        rsp_overflow,
  output logic                        rsp_det_any,
  output logic                        rsp_det_valid,
  output logic [3:0]                  rsp_det_count,
  output logic [MW*KEY_BITS-1:0]      rsp_det_fault,
  output logic                        rsp_det_last
);

  // Scan chains are stitched in the layout.
  assign scan_out = 4'd0;

  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in;

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // LANE NUMBER
  // The lane number is tied at the top, but every partition port is registered inside, so the site
  // filter sees a flop and not the top's tie net.
  logic [1:0] lane_number;

  always_ff @(posedge clk) begin
    lane_number <= lane_id;
  end

  // COMMAND QUEUE
  logic                       init_done;
  logic                       head_valid;
  logic [1:0]                 head_kind;
  logic [GATE_BITS-1:0]       head_gate;
  logic [1:0]                 head_good;
  logic [2*FANINS-1:0]        head_fanin_good;
  logic [FANINS-1:0]          head_fanin_stale;
  logic [15:0]                head_truth;
  logic                       head_observe;
  logic [SITES-1:0]           head_site_valid;
  logic [SITES*SITE_BITS-1:0] head_sites;
  logic [FANINS*LOC_BITS-1:0] head_loc;
  logic [1:0]                 head_status;
  logic                       head_pop;

  fse_lane_cmd_queue u_cmd_queue (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .cmd_valid        (cmd_valid),
    .cmd_kind         (cmd_kind),
    .cmd_gate         (cmd_gate),
    .cmd_good         (cmd_good),
    .cmd_fanin_good   (cmd_fanin_good),
    .cmd_fanin_stale  (cmd_fanin_stale),
    .cmd_truth        (cmd_truth),
    .cmd_observe      (cmd_observe),
    .cmd_site_valid   (cmd_site_valid),
    .cmd_sites        (cmd_sites),
    .cmd_loc          (cmd_loc),
    .cmd_status       (cmd_status),
    .rsp_ready        (rsp_ready),
    .head_valid       (head_valid),
    .head_kind        (head_kind),
    .head_gate        (head_gate),
    .head_good        (head_good),
    .head_fanin_good  (head_fanin_good),
    .head_fanin_stale (head_fanin_stale),
    .head_truth       (head_truth),
    .head_observe     (head_observe),
    .head_site_valid  (head_site_valid),
    .head_sites       (head_sites),
    .head_loc         (head_loc),
    .head_status      (head_status),
    .head_pop         (head_pop)
  );

  // ISSUE
  logic [FANINS-1:0] reader_ready;
  logic              site_ready;
  logic              clear_busy;
  logic              gate_done;
  logic              gate_start;
  logic              clear_start;
  logic              flip_seen;
  logic              flip_odd;

  fse_lane_issue u_issue (
    .clk          (clk),
    .rst_n        (reset_n),
    .head_valid   (head_valid),
    .head_kind    (head_kind),
    .head_pop     (head_pop),
    .reader_ready (reader_ready),
    .site_ready   (site_ready),
    .clear_busy   (clear_busy),
    .gate_done    (gate_done),
    .gate_start   (gate_start),
    .clear_start  (clear_start),
    .flip_seen    (flip_seen),
    .flip_odd     (flip_odd)
  );

  // GATE QUEUE
  logic                 gate_joined;
  logic [2*FANINS-1:0]  join_fanin_good;
  logic [15:0]          join_gate_truth;
  logic [1:0]           join_gate_good;
  logic                 join_gate_observe;
  logic [GATE_BITS-1:0] done_gate;
  logic [1:0]           done_good;
  logic                 done_observe;
  logic                 done_stale;
  logic [1:0]           done_status;
  logic                 done_flip_seen;
  logic                 done_flip_odd;

  fse_lane_gate_queue u_gate_queue (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .push            (gate_start),
    .push_gate       (head_gate),
    .push_good       (head_good),
    .push_fanin_good (head_fanin_good),
    .push_stale      (|head_fanin_stale),
    .push_truth      (head_truth),
    .push_observe    (head_observe),
    .push_status     (head_status),
    .push_flip_seen  (flip_seen),
    .push_flip_odd   (flip_odd),
    .join_pop        (gate_joined),
    .join_fanin_good (join_fanin_good),
    .join_truth      (join_gate_truth),
    .join_good       (join_gate_good),
    .join_observe    (join_gate_observe),
    .done_pop        (gate_done),
    .done_gate       (done_gate),
    .done_good       (done_good),
    .done_observe    (done_observe),
    .done_stale      (done_stale),
    .done_status     (done_status),
    .done_flip_seen  (done_flip_seen),
    .done_flip_odd   (done_flip_odd)
  );

  // HEAP READ
  logic [FANINS-1:0]                read_valid;
  logic [FANINS*HEAP_ADDR_BITS-1:0] read_address;
  logic [FANINS*WORD_BITS-1:0]      read_data;
  logic [FANINS-1:0]                tree_in_valid;
  logic [FANINS*BLOCK_BITS-1:0]     tree_in_block;
  logic [FANINS-1:0]                tree_in_last;
  logic [FANINS-1:0]                tree_in_ready;

  for (genvar k = 0; k < FANINS; k++) begin : g_reader
    fse_heap_reader #(
      .FANIN (k)
    ) u_reader (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .start        (gate_start),
      .locator      (head_loc[k*LOC_BITS +: LOC_BITS]),
      .ready        (reader_ready[k]),
      .read_valid   (read_valid[k]),
      .read_address (read_address[k*HEAP_ADDR_BITS +: HEAP_ADDR_BITS]),
      .read_data    (read_data[k*WORD_BITS +: WORD_BITS]),
      .block_valid  (tree_in_valid[k]),
      .block        (tree_in_block[k*BLOCK_BITS +: BLOCK_BITS]),
      .block_last   (tree_in_last[k]),
      .block_ready  (tree_in_ready[k])
    );
  end

  // SITES
  logic                  site_valid;
  logic [BLOCK_BITS-1:0] site_block;
  logic                  site_taken;

  fse_site_block u_site_block (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .lane_id     (lane_number),
    .start       (gate_start),
    .site_valid  (head_site_valid),
    .sites       (head_sites),
    .ready       (site_ready),
    .block_valid (site_valid),
    .block       (site_block),
    .block_ready (site_taken)
  );

  // HEAP
  logic                      write_valid;
  logic [HEAP_ADDR_BITS-1:0] write_address;
  logic [WORD_BITS-1:0]      write_data;

  fse_heap u_heap (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // MERGE TREE
  logic                  tree_valid;
  logic [BLOCK_BITS-1:0] tree_block;
  logic                  tree_last;
  logic                  tree_ready;

  fse_merge_tree u_tree (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (tree_in_valid),
    .in_block   (tree_in_block),
    .in_last    (tree_in_last),
    .in_ready   (tree_in_ready),
    .site_valid (site_valid),
    .site_block (site_block),
    .site_ready (site_taken),
    .out_valid  (tree_valid),
    .out_block  (tree_block),
    .out_last   (tree_last),
    .out_ready  (tree_ready)
  );

  // JOIN
  logic                    join_valid;
  logic [MW-1:0]           join_machine;
  logic [MW*KEY_BITS-1:0]  join_key;
  logic [MW*2*FANINS-1:0]  join_inputs;
  logic [MW-1:0]           join_output_site;
  logic [MW-1:0]           join_output_stuck;
  logic [15:0]             join_truth;
  logic [1:0]              join_good;
  logic                    join_observe;
  logic                    join_first;
  logic                    join_last;
  logic                    join_nonempty;
  logic                    join_take;

  fse_join u_join (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .tree_valid        (tree_valid),
    .tree_block        (tree_block),
    .tree_last         (tree_last),
    .tree_ready        (tree_ready),
    .gate_fanin_good   (join_fanin_good),
    .gate_truth        (join_gate_truth),
    .gate_good         (join_gate_good),
    .gate_observe      (join_gate_observe),
    .gate_joined       (gate_joined),
    .join_valid        (join_valid),
    .join_machine      (join_machine),
    .join_key          (join_key),
    .join_inputs       (join_inputs),
    .join_output_site  (join_output_site),
    .join_output_stuck (join_output_stuck),
    .join_truth        (join_truth),
    .join_good         (join_good),
    .join_observe      (join_observe),
    .join_first        (join_first),
    .join_last         (join_last),
    .join_nonempty     (join_nonempty),
    .join_take         (join_take)
  );

  // EVALUATION AND BITMAP
  logic                   head_block_valid;
  logic [MW*KEY_BITS-1:0] head_key;
  logic [MW*2-1:0]        head_value;
  logic [MW-1:0]          head_survivor;
  logic [MW-1:0]          head_detected;
  logic                   head_first;
  logic                   head_last;
  logic                   head_marked;
  logic                   head_block_pop;

  fse_detect u_detect (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .clear_start       (clear_start),
    .clear_busy        (clear_busy),
    .init_done         (init_done),
    .join_valid        (join_valid),
    .join_machine      (join_machine),
    .join_key          (join_key),
    .join_inputs       (join_inputs),
    .join_output_site  (join_output_site),
    .join_output_stuck (join_output_stuck),
    .join_truth        (join_truth),
    .join_good         (join_good),
    .join_observe      (join_observe),
    .join_first        (join_first),
    .join_last         (join_last),
    .join_nonempty     (join_nonempty),
    .join_take         (join_take),
    .head_valid        (head_block_valid),
    .head_key          (head_key),
    .head_value        (head_value),
    .head_survivor     (head_survivor),
    .head_detected     (head_detected),
    .head_first        (head_first),
    .head_last         (head_last),
    .head_marked       (head_marked),
    .head_pop          (head_block_pop)
  );

  // LIST WRITE
  logic [LOC_BITS-1:0] locator;
  logic                overflow;

  fse_compact u_compact (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .clear_start    (clear_start),
    .pop            (head_block_pop),
    .block_key      (head_key),
    .block_value    (head_value),
    .block_survivor (head_survivor),
    .block_first    (head_first),
    .block_last     (head_last),
    .flip_seen      (done_flip_seen),
    .flip_odd       (done_flip_odd),
    .locator        (locator),
    .overflow       (overflow),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  // RESPONSE
  fse_lane_output u_output (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .head_valid    (head_block_valid),
    .head_key      (head_key),
    .head_detected (head_detected),
    .head_last     (head_last),
    .head_marked   (head_marked),
    .head_pop      (head_block_pop),
    .gate_done     (gate_done),
    .gate          (done_gate),
    .good          (done_good),
    .observe       (done_observe),
    .stale         (done_stale),
    .status        (done_status),
    .locator       (locator),
    .overflow      (overflow),
    .cmd_det_ready (cmd_det_ready),
    .rsp_valid     (rsp_valid),
    .rsp_gate      (rsp_gate),
    .rsp_good      (rsp_good),
    .rsp_observe   (rsp_observe),
    .rsp_stale     (rsp_stale),
    .rsp_status    (rsp_status),
    .rsp_loc       (rsp_loc),
    .rsp_overflow  (rsp_overflow),
    .rsp_det_any   (rsp_det_any),
    .rsp_det_valid (rsp_det_valid),
    .rsp_det_count (rsp_det_count),
    .rsp_det_fault (rsp_det_fault),
    .rsp_det_last  (rsp_det_last)
  );

endmodule
