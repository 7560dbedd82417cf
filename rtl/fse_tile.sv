// Top level of the fault simulation tile: receive, front end, four lanes and result assembly.
module fse_tile
  import fse_pkg::*;
  import fse_tile_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ev_valid,
  input  logic [255:0] ev_data,
  output logic         ev_ready,

  output logic         res_valid,
  output logic [255:0] res_data,
  input  logic         res_ready,

  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  localparam int QUEUE_COUNT_BITS = $clog2(CREDITS + 1);

  // RESET
  logic       captured_rst_n;
  logic       west_rst_n;
  logic       front_rst_n;
  logic [3:0] lane_rst_n;
  logic       east_rst_n;

  fse_reset_ctrl u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .pin_q       (captured_rst_n),
    .west_rst_n  (west_rst_n),
    .front_rst_n (front_rst_n),
    .lane_rst_n  (lane_rst_n),
    .east_rst_n  (east_rst_n)
  );

  // RECEIVE
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_pop;
  logic         next_load;
  logic [255:0] next_data;
  logic         init_done;

  fse_rx u_rx (
    .clk            (clk),
    .pin_rst_n      (rst_n),
    .captured_rst_n (captured_rst_n),
    .rst_n          (west_rst_n),
    .scan_en        (scan_en),
    .enable         (init_done),
    .ev_valid       (ev_valid),
    .ev_data        (ev_data),
    .ev_ready       (ev_ready),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_pop       (head_pop),
    .next_load      (next_load),
    .next_data      (next_data)
  );

  // DECODE AND CONFIGURATION
  logic                  front_in_ready;
  logic [3:0]            lane_ready;
  logic                  in_valid;
  logic [1:0]            in_kind;
  logic [240:0]          in_event;
  logic                  in_observe;
  logic                  west_token_valid;
  logic [TOKEN_BITS-1:0] west_token;
  logic                  west_read_valid;
  logic [READ_BITS-1:0]  west_read;
  logic                  west_credit_valid;
  logic [2:0]            west_credit_count;

  fse_cfg u_cfg (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_pop      (head_pop),
    .next_load     (next_load),
    .next_data     (next_data),
    .init_done     (init_done),
    .front_ready   (front_in_ready),
    .lane_ready    (lane_ready),
    .front_valid   (in_valid),
    .front_kind    (in_kind),
    .front_event   (in_event),
    .front_observe (in_observe),
    .token_valid   (west_token_valid),
    .token_data    (west_token),
    .read_valid    (west_read_valid),
    .read_word     (west_read),
    .credit_valid  (west_credit_valid),
    .credit_count  (west_credit_count)
  );

  // FRONT END
  logic                      cmd_valid;
  logic [1:0]                cmd_kind;
  logic [GATE_BITS-1:0]      cmd_gate;
  logic [1:0]                cmd_good;
  logic [7:0]                cmd_fanin_good;
  logic [3:0]                cmd_fanin_stale;
  logic [15:0]               cmd_truth;
  logic                      cmd_observe;
  logic [SITES-1:0]          cmd_site_valid;
  logic [SITES*SITE_BITS-1:0] cmd_sites;
  logic [4*4*LOC_BITS-1:0]   cmd_loc;
  logic [1:0]                cmd_status;
  logic [3:0]                wb_valid;
  logic [4*LOC_BITS-1:0]     wb_loc;

  fse_front u_front (
    .clk             (clk),
    .rst_n           (front_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .in_valid        (in_valid),
    .in_kind         (in_kind),
    .in_event        (in_event),
    .in_observe      (in_observe),
    .in_ready        (front_in_ready),
    .cmd_valid       (cmd_valid),
    .cmd_kind        (cmd_kind),
    .cmd_gate        (cmd_gate),
    .cmd_good        (cmd_good),
    .cmd_fanin_good  (cmd_fanin_good),
    .cmd_fanin_stale (cmd_fanin_stale),
    .cmd_truth       (cmd_truth),
    .cmd_observe     (cmd_observe),
    .cmd_site_valid  (cmd_site_valid),
    .cmd_sites       (cmd_sites),
    .cmd_loc         (cmd_loc),
    .cmd_status      (cmd_status),
    .wb_ready        (lane_ready),
    .wb_valid        (wb_valid),
    .wb_loc          (wb_loc)
  );

  // LANES
  logic [3:0]            det_ready;
  logic [1:0]            rsp_good;                 // fields common to every lane come from lane 0
  logic                  rsp_observe;
  logic                  rsp_stale;
  logic [1:0]            rsp_status;
  logic [3:0]            rsp_overflow;
  logic [3:0]            rsp_det_any;
  logic [3:0]            det_valid;
  logic [3:0]            det_count [4];
  logic [8*14-1:0]       det_fault [4];
  logic [3:0]            det_last;

  fse_lane u_lane0 (
    .clk             (clk),
    .rst_n           (lane_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .lane_id         (2'd0),
    .cmd_valid       (cmd_valid),
    .cmd_kind        (cmd_kind),
    .cmd_gate        (cmd_gate),
    .cmd_good        (cmd_good),
    .cmd_fanin_good  (cmd_fanin_good),
    .cmd_fanin_stale (cmd_fanin_stale),
    .cmd_truth       (cmd_truth),
    .cmd_observe     (cmd_observe),
    .cmd_site_valid  (cmd_site_valid),
    .cmd_sites       (cmd_sites),
    .cmd_status      (cmd_status),
    .cmd_loc         (cmd_loc[0*4*LOC_BITS +: 4*LOC_BITS]),
    .cmd_det_ready   (det_ready[0]),
    .rsp_ready       (lane_ready[0]),
    .rsp_valid       (wb_valid[0]),
    .rsp_gate        (),
    .rsp_good        (rsp_good),
    .rsp_observe     (rsp_observe),
    .rsp_stale       (rsp_stale),
    .rsp_status      (rsp_status),
    .rsp_loc         (wb_loc[0*LOC_BITS +: LOC_BITS]),
    .rsp_overflow    (rsp_overflow[0]),
    .rsp_det_any     (rsp_det_any[0]),
    .rsp_det_valid   (det_valid[0]),
    .rsp_det_count   (det_count[0]),
    .rsp_det_fault   (det_fault[0]),
    .rsp_det_last    (det_last[0])
  );

  fse_lane u_lane1 (
    .clk             (clk),
    .rst_n           (lane_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .lane_id         (2'd1),
    .cmd_valid       (cmd_valid),
    .cmd_kind        (cmd_kind),
    .cmd_gate        (cmd_gate),
    .cmd_good        (cmd_good),
    .cmd_fanin_good  (cmd_fanin_good),
    .cmd_fanin_stale (cmd_fanin_stale),
    .cmd_truth       (cmd_truth),
    .cmd_observe     (cmd_observe),
    .cmd_site_valid  (cmd_site_valid),
    .cmd_sites       (cmd_sites),
    .cmd_status      (cmd_status),
    .cmd_loc         (cmd_loc[1*4*LOC_BITS +: 4*LOC_BITS]),
    .cmd_det_ready   (det_ready[1]),
    .rsp_ready       (lane_ready[1]),
    .rsp_valid       (wb_valid[1]),
    .rsp_gate        (),
    .rsp_good        (),
    .rsp_observe     (),
    .rsp_stale       (),
    .rsp_status      (),
    .rsp_loc         (wb_loc[1*LOC_BITS +: LOC_BITS]),
    .rsp_overflow    (rsp_overflow[1]),
    .rsp_det_any     (rsp_det_any[1]),
    .rsp_det_valid   (det_valid[1]),
    .rsp_det_count   (det_count[1]),
    .rsp_det_fault   (det_fault[1]),
    .rsp_det_last    (det_last[1])
  );

  fse_lane u_lane2 (
    .clk             (clk),
    .rst_n           (lane_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .lane_id         (2'd2),
    .cmd_valid       (cmd_valid),
    .cmd_kind        (cmd_kind),
    .cmd_gate        (cmd_gate),
    .cmd_good        (cmd_good),
    .cmd_fanin_good  (cmd_fanin_good),
    .cmd_fanin_stale (cmd_fanin_stale),
    .cmd_truth       (cmd_truth),
    .cmd_observe     (cmd_observe),
    .cmd_site_valid  (cmd_site_valid),
    .cmd_sites       (cmd_sites),
    .cmd_status      (cmd_status),
    .cmd_loc         (cmd_loc[2*4*LOC_BITS +: 4*LOC_BITS]),
    .cmd_det_ready   (det_ready[2]),
    .rsp_ready       (lane_ready[2]),
    .rsp_valid       (wb_valid[2]),
    .rsp_gate        (),
    .rsp_good        (),
    .rsp_observe     (),
    .rsp_stale       (),
    .rsp_status      (),
    .rsp_loc         (wb_loc[2*LOC_BITS +: LOC_BITS]),
    .rsp_overflow    (rsp_overflow[2]),
    .rsp_det_any     (rsp_det_any[2]),
    .rsp_det_valid   (det_valid[2]),
    .rsp_det_count   (det_count[2]),
    .rsp_det_fault   (det_fault[2]),
    .rsp_det_last    (det_last[2])
  );

  fse_lane u_lane3 (
    .clk             (clk),
    .rst_n           (lane_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .lane_id         (2'd3),
    .cmd_valid       (cmd_valid),
    .cmd_kind        (cmd_kind),
    .cmd_gate        (cmd_gate),
    .cmd_good        (cmd_good),
    .cmd_fanin_good  (cmd_fanin_good),
    .cmd_fanin_stale (cmd_fanin_stale),
    .cmd_truth       (cmd_truth),
    .cmd_observe     (cmd_observe),
    .cmd_site_valid  (cmd_site_valid),
    .cmd_sites       (cmd_sites),
    .cmd_status      (cmd_status),
    .cmd_loc         (cmd_loc[3*4*LOC_BITS +: 4*LOC_BITS]),
    .cmd_det_ready   (det_ready[3]),
    .rsp_ready       (lane_ready[3]),
    .rsp_valid       (wb_valid[3]),
    .rsp_gate        (),
    .rsp_good        (),
    .rsp_observe     (),
    .rsp_stale       (),
    .rsp_status      (),
    .rsp_loc         (wb_loc[3*LOC_BITS +: LOC_BITS]),
    .rsp_overflow    (rsp_overflow[3]),
    .rsp_det_any     (rsp_det_any[3]),
    .rsp_det_valid   (det_valid[3]),
    .rsp_det_count   (det_count[3]),
    .rsp_det_fault   (det_fault[3]),
    .rsp_det_last    (det_last[3])
  );

  // Scan chains 0 to 3 are the top's own and are stitched in the layout.
  assign scan_out[3:0] = '0;

  // TOKEN AND CREDIT STATIONS
  logic                  east_token_valid;
  logic [TOKEN_BITS-1:0] east_token;
  logic                  east_read_valid;
  logic [READ_BITS-1:0]  east_read;
  logic                  east_credit_valid;
  logic [2:0]            east_credit_count;

  fse_tile_station #(
    .WIDTH (TOKEN_BITS)
  ) u_token_station (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .scan_en   (scan_en),
    .in_valid  (west_token_valid),
    .in_data   (west_token),
    .out_valid (east_token_valid),
    .out_data  (east_token)
  );

  fse_tile_station #(
    .WIDTH (READ_BITS)
  ) u_read_station (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .scan_en   (scan_en),
    .in_valid  (west_read_valid),
    .in_data   (west_read),
    .out_valid (east_read_valid),
    .out_data  (east_read)
  );

  fse_tile_station #(
    .WIDTH (3)
  ) u_credit_station (
    .clk       (clk),
    .rst_n     (west_rst_n),
    .scan_en   (scan_en),
    .in_valid  (east_credit_valid),
    .in_data   (east_credit_count),
    .out_valid (west_credit_valid),
    .out_data  (west_credit_count)
  );

  // TOKEN QUEUE
  logic [QUEUE_COUNT_BITS-1:0]    token_count;
  logic [WINDOW*TOKEN_BITS-1:0]   token_window;
  logic [1:0]                     token_pop;

  fse_tile_fifo #(
    .WIDTH (TOKEN_BITS),
    .DEPTH (CREDITS),
    .READS (WINDOW)
  ) u_tokens (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .scan_en   (scan_en),
    .push      (east_token_valid),
    .push_data (east_token),
    .pop_count (token_pop),
    .count     (token_count),
    .head_data (token_window)
  );

  // READ WORD QUEUE
  // Read words have a queue and credits of their own, so the token queue carries no read data.
  logic [READ_BITS-1:0] read_word;
  logic                 read_pop;

  fse_tile_fifo #(
    .WIDTH (READ_BITS),
    .DEPTH (READ_CREDITS),
    .READS (1)
  ) u_reads (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .scan_en   (scan_en),
    .push      (east_read_valid),
    .push_data (east_read),
    .pop_count ({1'b0, read_pop}),
    .count     (),
    .head_data (read_word)
  );

  // RESPONSE AND DETECTION QUEUES
  logic [4*QUEUE_COUNT_BITS-1:0]          response_count;
  logic [4*WINDOW*LANE_FIELD_BITS-1:0]    lane_window;
  logic [WINDOW*COMMON_FIELD_BITS-1:0]    common_window;
  logic [1:0]                             response_pop;
  logic [3:0]                             word_valid;
  logic [4*4-1:0]                         word_count;
  logic [4*WORD_FAULT_BITS-1:0]           word_fault;
  logic [3:0]                             word_last;
  logic [3:0]                             word_pop;

  for (genvar l = 0; l < 4; l++) begin : g_east
    logic [LANE_FIELD_BITS-1:0] fields;

    assign fields = {rsp_det_any[l], rsp_overflow[l], wb_loc[l*LOC_BITS + HEAP_ADDR_BITS + MW_BITS +: COUNT_BITS]};

    if (l == 0) begin : g_common
      logic [WINDOW*LANE0_BITS-1:0] window;

      fse_tile_fifo #(
        .WIDTH (LANE0_BITS),
        .DEPTH (CREDITS),
        .READS (WINDOW)
      ) u_responses (
        .clk       (clk),
        .rst_n     (east_rst_n),
        .scan_en   (scan_en),
        .push      (wb_valid[l]),
        .push_data ({rsp_status, rsp_stale, rsp_observe, rsp_good, fields}),
        .pop_count (response_pop),
        .count     (response_count[l*QUEUE_COUNT_BITS +: QUEUE_COUNT_BITS]),
        .head_data (window)
      );

      for (genvar k = 0; k < WINDOW; k++) begin : g_split
        assign lane_window[(WINDOW*l+k)*LANE_FIELD_BITS +: LANE_FIELD_BITS] = window[k*LANE0_BITS +: LANE_FIELD_BITS];
        assign common_window[k*COMMON_FIELD_BITS +: COMMON_FIELD_BITS] = window[k*LANE0_BITS + LANE_FIELD_BITS +: COMMON_FIELD_BITS];
      end
    end else begin : g_lane
      fse_tile_fifo #(
        .WIDTH (LANE_FIELD_BITS),
        .DEPTH (CREDITS),
        .READS (WINDOW)
      ) u_responses (
        .clk       (clk),
        .rst_n     (east_rst_n),
        .scan_en   (scan_en),
        .push      (wb_valid[l]),
        .push_data (fields),
        .pop_count (response_pop),
        .count     (response_count[l*QUEUE_COUNT_BITS +: QUEUE_COUNT_BITS]),
        .head_data (lane_window[WINDOW*l*LANE_FIELD_BITS +: WINDOW*LANE_FIELD_BITS])
      );
    end

    fse_det_queue u_det_queue (
      .clk        (clk),
      .rst_n      (east_rst_n),
      .scan_en    (scan_en),
      .beat_valid (det_valid[l]),
      .beat_count (det_count[l]),
      .beat_fault (det_fault[l]),
      .beat_last  (det_last[l]),
      .det_ready  (det_ready[l]),
      .word_valid (word_valid[l]),
      .word_count (word_count[4*l +: 4]),
      .word_fault (word_fault[WORD_FAULT_BITS*l +: WORD_FAULT_BITS]),
      .word_last  (word_last[l]),
      .word_pop   (word_pop[l])
    );
  end

  // ASSEMBLY
  logic         assembly_valid;
  logic [255:0] assembly_data;
  logic         output_room;

  fse_assembly u_assembly (
    .clk            (clk),
    .rst_n          (east_rst_n),
    .scan_en        (scan_en),
    .token_count    (token_count),
    .token_window   (token_window),
    .token_pop      (token_pop),
    .read_word      (read_word),
    .read_pop       (read_pop),
    .response_count (response_count),
    .lane_window    (lane_window),
    .common_window  (common_window),
    .response_pop   (response_pop),
    .word_valid     (word_valid),
    .word_count     (word_count),
    .word_fault     (word_fault),
    .word_last      (word_last),
    .word_pop       (word_pop),
    .out_room       (output_room),
    .out_valid      (assembly_valid),
    .out_data       (assembly_data),
    .credit_valid   (east_credit_valid),
    .credit_count   (east_credit_count)
  );

  // OUTPUT
  fse_res_output u_output (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .scan_en   (scan_en),
    .in_valid  (assembly_valid),
    .in_data   (assembly_data),
    .in_room   (output_room),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready)
  );

endmodule
