// Front-end partition: gate directory, good-machine evaluation and merge commands to the lanes.
module fse_front
  import fse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // events from receive
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [240:0] in_event,
  input  logic         in_observe,
  output logic         in_ready,

  // merge commands to every lane
  output logic         cmd_valid,
  output logic [1:0]   cmd_kind,
  output logic [10:0]  cmd_gate,
  output logic [1:0]   cmd_good,
  output logic [7:0]   cmd_fanin_good,
  output logic [3:0]   cmd_fanin_stale,
  output logic [15:0]  cmd_truth,
  output logic         cmd_observe,
  output logic [7:0]   cmd_site_valid,
  output logic [159:0] cmd_sites,
  output logic [351:0] cmd_loc,
  output logic [1:0]   cmd_status,

  // lane links and locators back
  input  logic [3:0]   wb_ready,
  input  logic [3:0]   wb_valid,
  input  logic [87:0]  wb_loc
);

  localparam int QUEUE_DEPTH = 16;
  localparam int FLIGHT_DEPTH = 32;
  localparam int ENTRY_BITS = 242;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // RESET REGISTER
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT QUEUE
  logic                  lanes_up;
  logic                  pop;
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] head_entry;

  fse_front_input #(
    .DEPTH      (QUEUE_DEPTH),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_input (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_kind    (in_kind),
    .in_event   (in_event),
    .in_observe (in_observe),
    .in_ready   (in_ready),
    .lanes_up   (lanes_up),
    .pop        (pop),
    .head_valid (head_valid),
    .head_entry (head_entry)
  );

  // HEAD FIELDS
  logic [GATE_BITS-1:0]   head_gate;
  logic [4*GATE_BITS-1:0] head_fanins;
  logic [15:0]            head_truth;
  logic [3:0]             head_used;
  logic [3:0]             head_site_count;
  logic [159:0]           head_sites;
  logic [1:0]             head_kind;
  logic                   head_observe;

  assign head_gate = head_entry[10:0];
  assign head_fanins = head_entry[54:11];
  assign head_truth = head_entry[70:55];
  assign head_used = head_entry[74:71];
  assign head_site_count = head_entry[78:75];
  assign head_sites = head_entry[238:79];
  assign head_kind = head_entry[240:239];
  assign head_observe = head_entry[241];

  // ISSUE
  logic [3:0]           fanin_busy;
  logic                 flight_pop;
  logic                 flight_room;
  logic                 flight_idle;
  logic                 output_open;
  logic [3:0]           read_valid;
  logic [35:0]          read_index;
  logic [3:0]           read_way;
  logic                 s2_valid;
  logic [1:0]           s2_kind;
  logic                 s2_last;
  logic [GATE_BITS-1:0] s2_gate;
  logic [3:0]           s2_got;
  logic [7:0]           s2_fanin_bank;
  logic [3:0]           s2_used;
  logic [15:0]          s2_truth;
  logic                 s2_observe;
  logic [35:0]          s2_read_index;
  logic [3:0]           s2_read_way;

  fse_front_issue u_issue (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_kind     (head_kind),
    .head_gate     (head_gate),
    .head_fanins   (head_fanins),
    .head_used     (head_used),
    .head_truth    (head_truth),
    .head_observe  (head_observe),
    .pop           (pop),
    .fanin_busy    (fanin_busy),
    .retire        (flight_pop),
    .flight_room   (flight_room),
    .flight_idle   (flight_idle),
    .output_open   (output_open),
    .read_valid    (read_valid),
    .read_index    (read_index),
    .read_way      (read_way),
    .s2_valid      (s2_valid),
    .s2_kind       (s2_kind),
    .s2_last       (s2_last),
    .s2_gate       (s2_gate),
    .s2_got        (s2_got),
    .s2_fanin_bank (s2_fanin_bank),
    .s2_used       (s2_used),
    .s2_truth      (s2_truth),
    .s2_observe    (s2_observe),
    .s2_read_index (s2_read_index),
    .s2_read_way   (s2_read_way)
  );

  // SCOREBOARD
  logic                 s2_gate_done;
  logic                 build_busy;
  logic                 build_gate;
  logic [GATE_BITS-1:0] build_gate_number;
  logic [1:0]           build_good;
  logic                 write_valid;
  logic [GATE_BITS-1:0] write_gate;
  logic [89:0]          write_word;
  logic                 write_way;
  logic                 update_valid;
  logic [GATE_BITS-1:0] update_gate;
  logic                 update_way;
  logic                 flight_valid;
  logic [GATE_BITS-1:0] flight_gate;
  logic [1:0]           flight_good;

  assign s2_gate_done = s2_valid && s2_kind == CMD_GATE && s2_last;

  fse_scoreboard #(
    .DEPTH  (FLIGHT_DEPTH),
    .STAGES (2)
  ) u_scoreboard (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .fanins      (head_fanins),
    .fanin_busy  (fanin_busy),
    .stage_valid ({build_busy, s2_gate_done}),
    .stage_gate  ({build_gate_number, s2_gate}),
    .issue_gate  (pop && head_kind == CMD_GATE),
    .retire      (flight_pop),
    .flight_room (flight_room),
    .flight_idle (flight_idle),
    .push        (build_gate),
    .push_gate   (build_gate_number),
    .push_good   (build_good),
    .pop         (flight_pop),
    .head_valid  (flight_valid),
    .head_gate   (flight_gate),
    .head_good   (flight_good)
  );

  // WAY TABLE
  fse_dir_way_table u_way_table (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .read_index  (read_index),
    .read_way    (read_way),
    .write_valid (update_valid),
    .write_gate  (update_gate),
    .write_way   (update_way)
  );

  // VALID BITS AND AGE FLAGS
  logic [3:0] bank_valid;
  logic [3:0] bank_fresh;

  fse_dir_flag_table u_flag_table (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .read_index   (s2_read_index),
    .read_valid   (bank_valid),
    .read_fresh   (bank_fresh),
    .mark_valid   (s2_gate_done),
    .mark_gate    (s2_gate),
    .cycle        (s2_valid && s2_kind == CMD_CYCLE),
    .clear        (s2_valid && s2_kind == CMD_CLEAR),
    .write_valid  (update_valid),
    .write_gate   (update_gate)
  );

  // DIRECTORY BANKS
  // Bank by gate bits 1:0, pair by gate bit 10, row by gate bits 9:2.
  logic [359:0] bank_word;
  logic [3:0]   bank_write_way;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    fse_dir_bank u_bank (
      .clk         (clk),
      .read_valid  (read_valid[b]),
      .read_index  (read_index[9*b +: 9]),
      .read_way    (read_way[b]),
      .write_valid (write_valid && write_gate[1:0] == 2'(b)),
      .write_index (write_gate[10:2]),
      .write_word  (write_word),
      .write_way   (bank_write_way[b]),
      .data_pair   (s2_read_index[9*b+8]),
      .data_way    (s2_read_way[b]),
      .data_word   (bank_word[90*b +: 90])
    );
  end

  assign write_way = bank_write_way[write_gate[1:0]];

  // WRITE-BACK
  fse_front_writeback #(
    .DEPTH (FLIGHT_DEPTH)
  ) u_writeback (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .wb_valid     (wb_valid),
    .wb_loc       (wb_loc),
    .flight_valid (flight_valid),
    .flight_gate  (flight_gate),
    .flight_good  (flight_good),
    .flight_pop   (flight_pop),
    .write_valid  (write_valid),
    .write_gate   (write_gate),
    .write_word   (write_word),
    .write_way    (write_way),
    .update_valid (update_valid),
    .update_gate  (update_gate),
    .update_way   (update_way)
  );

  // SITES
  logic [SITES-1:0]           site_valid;
  logic [SITES*SITE_BITS-1:0] sites;
  logic [1:0]                 site_status;

  fse_site_sort u_site_sort (
    .clk        (clk),
    .scan_en    (scan_en),
    .head_sites (head_sites),
    .head_count (head_site_count),
    .load_read  (head_valid),
    .load_build (s2_valid),
    .site_valid (site_valid),
    .sites      (sites),
    .status     (site_status)
  );

  // COMMAND BUILD
  fse_front_build u_build (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .s2_valid          (s2_valid),
    .s2_kind           (s2_kind),
    .s2_last           (s2_last),
    .s2_gate           (s2_gate),
    .s2_got            (s2_got),
    .s2_fanin_bank     (s2_fanin_bank),
    .s2_used           (s2_used),
    .s2_truth          (s2_truth),
    .s2_observe        (s2_observe),
    .bank_word         (bank_word),
    .bank_valid        (bank_valid),
    .bank_fresh        (bank_fresh),
    .site_valid        (site_valid),
    .sites             (sites),
    .site_status       (site_status),
    .build_busy        (build_busy),
    .build_gate        (build_gate),
    .build_gate_number (build_gate_number),
    .build_good        (build_good),
    .output_open       (output_open),
    .lanes_up          (lanes_up),
    .wb_ready          (wb_ready),
    .cmd_valid         (cmd_valid),
    .cmd_kind          (cmd_kind),
    .cmd_gate          (cmd_gate),
    .cmd_good          (cmd_good),
    .cmd_fanin_good    (cmd_fanin_good),
    .cmd_fanin_stale   (cmd_fanin_stale),
    .cmd_truth         (cmd_truth),
    .cmd_observe       (cmd_observe),
    .cmd_site_valid    (cmd_site_valid),
    .cmd_sites         (cmd_sites),
    .cmd_loc           (cmd_loc),
    .cmd_status        (cmd_status)
  );

endmodule
