`timescale 1ns/1ps

module fse_tile_tb;

  // FILE LIMITS
  localparam int STIM_DEPTH = 1 << 16;
  localparam int EXPECT_DEPTH = 1 << 17;
  localparam int PENDING_DEPTH = 1 << 12;
  localparam int BOUNDARY_DEPTH = 64;
  localparam int CLEAR_DEPTH = 256;
  localparam int PHASE_DEPTH = 16;

  // RUN TIMING
  localparam int POWER_UP_CYCLES = 4;
  localparam int TAIL_CYCLES = 40;
  localparam int REPORT_LIMIT = 12;
  localparam int ERROR_LIMIT = 200;                // a run this far gone stops early

  // RESET SEQUENCE
  // Edges counted from the first edge that samples rst_n low, or from R, the first that samples it
  // high again. A word taken up to edge 4 may still belong to the events before the reset, and from
  // edge 4 every unit is in reset until R+12. Each lane then clears its bitmap for 64 cycles, so
  // ev_ready stays 0 through edge R+75.
  localparam int RESET_REACH = 4;
  localparam int RESET_RELEASE = 12;
  localparam int READY_EARLIEST = 76;

  // STIMULUS CONTROL CODES
  localparam logic [7:0] CTRL_EVENT = 8'h00;
  localparam logic [7:0] CTRL_RESET = 8'h01;
  localparam logic [7:0] CTRL_IDLE = 8'h02;
  localparam logic [7:0] CTRL_DRAIN = 8'h03;
  localparam logic [7:0] CTRL_END = 8'hFF;
  localparam logic [7:0] CTRL_UNREAD = 8'hEE;

  // EXPECTED STREAM MARKERS
  localparam logic [255:0] MARK_RESET = {64{4'hF}};
  localparam logic [255:0] MARK_END = {64{4'hE}};
  localparam logic [255:0] MARK_UNREAD = {64{4'hD}};

  // EVENT AND RESULT CODES
  localparam logic [1:0] EVENT_GATE = 2'd0;
  localparam logic [1:0] EVENT_CONFIG_WRITE = 2'd1;
  localparam logic [1:0] EVENT_CONFIG_READ = 2'd2;
  localparam logic [1:0] RESULT_GATES = 2'd0;
  localparam logic [1:0] RESULT_DETECT = 2'd1;
  localparam logic [1:0] RESULT_CONFIG = 2'd2;

  // REGISTERS
  localparam logic [7:0] REG_CONTROL = 8'h20;
  localparam logic [7:0] REG_ID = 8'h23;
  localparam logic [7:0] REG_DETECTED = 8'h24;
  localparam logic [63:0] ID_VALUE = 64'h4653_0000_0000_1408;

  // FIGURE TARGETS
  localparam int TARGET_GATES = 1000;
  localparam int TARGET_MERGED = 32000;
  localparam int TARGET_LATENCY = 20;
  localparam int DEPENDENT_DISTANCE = 20;          // cycles from a fanin to the gate that reads it

  logic clk = 1'b0;                                // no X-to-0 edge at time 0
  logic rst_n;
  logic ev_valid;
  logic [255:0] ev_data;
  logic ev_ready;
  logic res_valid;
  logic [255:0] res_data;
  logic res_ready;
  logic scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  fse_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ev_valid  (ev_valid),
    .ev_data   (ev_data),
    .ev_ready  (ev_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN OPTIONS
  string case_name = "directed";
  string cases_dir = "";
  string test_name = "";
  int seed = 1;
  int gap_percent = 0;                             // chance of an ev_valid gap before an event
  int res_random = 0;
  int watchdog_cycles = 2000;
  int trace = 0;                                   // print every transfer
  int max_cycles = 0;                              // 0: 20000 plus 10 a stimulus line
  realtime period_ns = 0.833;
  bit workload = 1'b0;
  bit dependent = 1'b0;

  // FILES
  logic [263:0] stimulus [STIM_DEPTH];
  logic [255:0] expected [EXPECT_DEPTH];
  int stim_count = 0;
  int expect_end = 0;
  int event_count = 0;
  int line = 0;                                    // stimulus line on the west port

  // EDGES BY STIMULUS LINE
  int accept_edge [STIM_DEPTH];
  int result_edge [STIM_DEPTH];

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    /* verilator lint_off ZERODLY */
    forever #(period_ns / 2.0) clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  int edges = 0;                                   // rising edges so far

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // CHECK STATE
  int errors = 0;
  int ptr = 0;                                     // next expected item
  int items_seen = 0;
  int words_seen = 0;
  int pending [PENDING_DEPTH];                     // lines of result-making events in flight, in stream order
  int pending_head = 0;
  int pending_tail = 0;
  int boundary_due [BOUNDARY_DEPTH];               // last edge of each reset's segment
  int boundary_head = 0;
  int boundary_tail = 0;
  int east_start = 1 + RESET_REACH;                // words before this edge predate the power-up reset
  bit reset_active = 1'b0;
  int reset_first = 0;
  int reset_last = 0;
  bit held_valid = 1'b0;
  bit held_ready = 1'b0;
  logic [255:0] held_data = '0;
  bit detect_open = 1'b0;
  logic [10:0] detect_gate = '0;
  int detect_lane = 0;
  int detect_count = 0;                            // faults in the last detection word
  logic [15:0] detect_fault = '0;                  // last fault reported
  logic [3:0] detect_lanes = '0;
  int latency_min = 1 << 30;
  int gate_results = 0;
  bit ready_seen = 1'b0;
  bit ev_taken = 1'b0;
  bit waiting = 1'b0;
  int stall_cycles = 0;
  int burst_left = 0;

  // DETECTED STATE
  logic [31:0] detected_sum = '0;                  // c of the detection words since the last reset or CLEAR
  int clear_after [CLEAR_DEPTH];                   // result-making events ahead of each CLEAR not yet reached
  int clear_head = 0;
  int clear_tail = 0;
  int detected_reads = 0;                          // reads of DETECTED in the stimulus
  int detected_checked = 0;
  int reset_lines = 0;

  // ERROR REPORT
  task automatic fault(input string text);
    if (errors < REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", edges, text);
    end
    errors++;
  endtask

  task automatic finish_run();
    if (errors > REPORT_LIMIT) begin
      $display("%0d further errors not shown", errors - REPORT_LIMIT);
    end
    $display("FIGURE cycles %0d", edges);
    $display("case %s: %0d events, %0d result words, %0d results, %0d errors",
             case_name, event_count, words_seen, items_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;

    // the calling process must not run on until the simulator stops
    forever begin
      @(negedge clk);
    end
  endtask

  // The default folder of the cases is taken from the bench's own path, so a patched copy of the
  // sources runs its own vectors although every run starts in the project's root.
  function automatic string source_root();
    string path;
    int slashes;

    path = `__FILE__;
    slashes = 0;
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == "/") begin
        slashes++;
        if (slashes == 2) begin
          return path.substr(0, i);
        end
      end
    end
    return "";
  endfunction

  // cases whose vectors read DETECTED
  function automatic bit detected_case(input string name);
    return name == "directed" || name == "observe_detect" || name == "backpressure" || name == "reset_traffic"
           || name == "campaigns" || name == "workload";
  endfunction

  // LOAD
  task automatic load_files();
    string path;

    for (int i = 0; i < STIM_DEPTH; i++) begin
      stimulus[i] = {CTRL_UNREAD, 256'd0};
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expected[i] = MARK_UNREAD;
    end

    path = {cases_dir, "/", case_name, ".ev.hex"};
    $display("vectors from %s", path);
    $readmemh(path, stimulus);
    stim_count = -1;
    for (int i = 0; i < STIM_DEPTH && stim_count < 0; i++) begin
      if (stimulus[i][263:256] == CTRL_END) begin
        stim_count = i + 1;
      end else if (stimulus[i][263:256] == CTRL_UNREAD) begin
        stim_count = 0;
      end else if (stimulus[i][263:256] > CTRL_DRAIN) begin
        fault($sformatf("%s line %0d: control code %h", path, i + 1, stimulus[i][263:256]));
        stim_count = 0;
      end
    end
    if (stim_count <= 0) begin
      fault($sformatf("%s is missing or has no end line", path));
      finish_run();
    end
    for (int i = 0; i < stim_count; i++) begin
      if (stimulus[i][263:256] == CTRL_RESET) begin
        reset_lines++;
      end else if (stimulus[i][263:256] == CTRL_EVENT && stimulus[i][1:0] == EVENT_CONFIG_READ
                   && stimulus[i][9:2] == REG_DETECTED) begin
        detected_reads++;
      end
    end

    path = {cases_dir, "/", case_name, ".res.hex"};
    $readmemh(path, expected);
    expect_end = -1;
    for (int i = 0; i < EXPECT_DEPTH && expect_end < 0; i++) begin
      if (expected[i] === MARK_END) begin
        expect_end = i;
      end else if (expected[i] === MARK_UNREAD) begin
        expect_end = -2;
        break;
      end
    end
    if (expect_end < 0) begin
      fault($sformatf("%s is missing or has no end line", path));
      finish_run();
    end
  endtask

  // EXPECTED STREAM
  task automatic expect_item(input logic [255:0] item);
    if (expected[ptr] === MARK_END) begin
      fault($sformatf("result %0d after the last expected one: %h", items_seen, item));
    end else if (expected[ptr] === MARK_RESET) begin
      fault($sformatf("result %0d beyond its segment (a reset is due): %h", items_seen, item));
    end else begin
      if (item !== expected[ptr]) begin
        fault($sformatf("result %0d (expected line %0d)\n  got      %h\n  expected %h",
                        items_seen, ptr + 1, item, expected[ptr]));
      end
      ptr++;
    end
    items_seen++;
  endtask

  // A reset may cut its segment anywhere, so the rest of that segment is skipped.
  task automatic close_segment();
    while (expected[ptr] !== MARK_RESET && expected[ptr] !== MARK_END) begin
      ptr++;
    end
    if (expected[ptr] === MARK_RESET) begin
      ptr++;
    end else begin
      fault("a reset in the stimulus has no reset line in the expected stream");
    end
    pending_head = pending_tail;
    detect_open = 1'b0;
    detect_lanes = '0;
    detected_sum = '0;
    clear_head = clear_tail;
  endtask

  // DETECTED CHECK
  // A CLEAR restarts the sum once every result-making event ahead of it in the stream has been
  // answered, which is after the gate result of the last gate before it.
  task automatic reach_clears();
    while (clear_head != clear_tail && clear_after[clear_head % CLEAR_DEPTH] <= pending_head) begin
      detected_sum = '0;
      clear_head++;
    end
  endtask

  task automatic check_register(input logic [255:0] word);
    if (word[9:2] == REG_DETECTED) begin
      detected_checked++;
      if (word[81:18] !== {32'd0, detected_sum}) begin
        fault($sformatf("DETECTED reads %0d (bits 63:32 %h), the detection words since reset or CLEAR hold %0d",
                        word[49:18], word[81:50], detected_sum));
      end
    end else if (word[9:2] == REG_ID && word[81:18] !== ID_VALUE) begin
      fault($sformatf("ID reads %h, revision 1 reads %h", word[81:18], ID_VALUE));
    end
  endtask

  // RESULT BOOKKEEPING
  task automatic finish_event(input logic [1:0] kind, input logic [10:0] number, input int at_edge);
    int from;
    logic [255:0] word;

    if (pending_head == pending_tail) begin
      fault("a result arrived with no event in flight");
      return;
    end
    from = pending[pending_head % PENDING_DEPTH];
    pending_head++;
    word = stimulus[from][255:0];
    result_edge[from] = at_edge;
    if (trace != 0) begin
      $display("edge %0d: result of line %0d, %0d cycles after it was taken", at_edge, from, at_edge - accept_edge[from]);
    end

    if (word[1:0] == EVENT_GATE && kind != RESULT_GATES) begin
      fault($sformatf("line %0d is a gate but its result has type %0d", from, kind));
    end else if (word[1:0] == EVENT_CONFIG_READ && kind != RESULT_CONFIG) begin
      fault($sformatf("line %0d is a configuration read but its result has type %0d", from, kind));
    end else if (kind == RESULT_GATES && number != word[12:2]) begin
      fault($sformatf("line %0d is gate %0d but its result is for gate %0d", from, word[12:2], number));
    end else if (kind == RESULT_CONFIG && number[7:0] != word[9:2]) begin
      fault($sformatf("line %0d reads address %h but its result has %h", from, word[9:2], number[7:0]));
    end

    if (kind == RESULT_GATES) begin
      gate_results++;
      if (at_edge - accept_edge[from] < latency_min) begin
        latency_min = at_edge - accept_edge[from];
      end
    end
  endtask

  task automatic take_gate_result(input logic [79:0] result, input int at_edge);
    logic [3:0] reported;

    if (result[15] !== 1'b0) begin
      fault($sformatf("gate %0d result: reserved bit 15 set", result[10:0]));
    end
    if (result[12:11] === 2'd3) begin
      fault($sformatf("gate %0d result: good value code 3", result[10:0]));
    end
    for (int l = 0; l < 4; l++) begin
      reported[l] = result[16 * l + 28];
      if (result[16 * l + 31 -: 3] !== 3'd0) begin
        fault($sformatf("gate %0d result: lane %0d bits 15:13 not zero", result[10:0], l));
      end
      if (result[16 * l + 16 +: 11] > 11'd1024) begin
        fault($sformatf("gate %0d result: lane %0d list length %0d", result[10:0], l, result[16 * l + 16 +: 11]));
      end
      if (result[16 * l + 27] === 1'b1 && result[16 * l + 16 +: 11] !== 11'd0) begin
        fault($sformatf("gate %0d result: lane %0d overflow with list length %0d", result[10:0], l, result[16 * l + 16 +: 11]));
      end
    end

    // detection words come first and agree with the gate's own flags
    if (detect_open && detect_gate != result[10:0]) begin
      fault($sformatf("detection words of gate %0d followed by the result of gate %0d", detect_gate, result[10:0]));
    end
    if (reported !== (detect_open ? detect_lanes : 4'd0)) begin
      fault($sformatf("gate %0d result reports detections in lanes %b, detection words came for lanes %b",
                      result[10:0], reported, detect_open ? detect_lanes : 4'd0));
    end
    if (detect_open && (result[13] !== 1'b1 || result[12] !== 1'b0)) begin
      fault($sformatf("gate %0d has detections but is not an observe gate with a binary good value", result[10:0]));
    end
    detect_open = 1'b0;
    detect_lanes = '0;

    expect_item({172'd0, result, 2'd1, RESULT_GATES});
    finish_event(RESULT_GATES, result[10:0], at_edge);
  endtask

  task automatic take_detection(input logic [255:0] word);
    int count;
    int lane;

    count = int'(word[7:4]);
    lane = int'(word[3:2]);
    if (count < 1 || count > 14) begin
      fault($sformatf("detection word with count %0d", count));
    end
    if (word[255:243] !== '0) begin
      fault("detection word: bits 255:243 not zero");
    end
    for (int j = 0; j < 14; j++) begin
      if (j >= count && word[19 + 16 * j +: 16] !== 16'd0) begin
        fault($sformatf("detection word: unused fault slot %0d not zero", j));
      end
      if (j < count && word[19 + 16 * j +: 2] != lane[1:0]) begin
        fault($sformatf("detection word of lane %0d carries fault %h", lane, word[19 + 16 * j +: 16]));
      end
    end

    // lanes in order, faults ascending, 14 to a word but the last of a lane
    if (detect_open && detect_gate != word[18:8]) begin
      fault($sformatf("detection words of gate %0d followed by those of gate %0d", detect_gate, word[18:8]));
    end else if (detect_open && lane < detect_lane) begin
      fault($sformatf("gate %0d: detection word of lane %0d after lane %0d", word[18:8], lane, detect_lane));
    end else if (detect_open && lane == detect_lane) begin
      if (detect_count != 14) begin
        fault($sformatf("gate %0d lane %0d: a detection word follows one of %0d faults", word[18:8], lane, detect_count));
      end
      if (word[34:19] <= detect_fault) begin
        fault($sformatf("gate %0d lane %0d: fault %h reported after %h", word[18:8], lane, word[34:19], detect_fault));
      end
    end
    for (int j = 1; j < 14; j++) begin
      if (j < count && word[19 + 16 * j +: 16] <= word[3 + 16 * j +: 16]) begin
        fault($sformatf("gate %0d lane %0d: fault %h reported after %h", word[18:8], lane, word[19 + 16 * j +: 16], word[3 + 16 * j +: 16]));
      end
    end
    detect_open = 1'b1;
    detect_gate = word[18:8];
    detect_lane = lane;
    detect_count = count;
    detect_fault = (count >= 1 && count <= 14) ? word[3 + 16 * count +: 16] : 16'd0;
    detect_lanes[lane] = 1'b1;
    reach_clears();
    detected_sum += 32'(word[7:4]);

    expect_item(word);
  endtask

  task automatic take_word(input logic [255:0] word, input int at_edge);
    int count;

    words_seen++;
    case (word[1:0])
      RESULT_GATES: begin
        count = int'(word[3:2]);
        if (count == 0) begin
          fault("gate results word with count 0");
        end
        if (word[255:244] !== '0) begin
          fault("gate results word: bits 255:244 not zero");
        end
        for (int k = 0; k < 3; k++) begin
          if (k < count) begin
            take_gate_result(word[4 + 80 * k +: 80], at_edge);
          end else if (word[4 + 80 * k +: 80] !== '0) begin
            fault($sformatf("gate results word: unused slot %0d not zero", k));
          end
        end
      end
      RESULT_DETECT: begin
        take_detection(word);
      end
      RESULT_CONFIG: begin
        if (word[255:82] !== '0 || word[17:10] !== '0) begin
          fault("configuration read word: bits 255:82 or 17:10 not zero");
        end
        if (detect_open) begin
          fault($sformatf("detection words of gate %0d followed by a configuration read", detect_gate));
          detect_open = 1'b0;
          detect_lanes = '0;
        end
        reach_clears();
        check_register(word);
        expect_item(word);
        finish_event(RESULT_CONFIG, {3'd0, word[9:2]}, at_edge);
      end
      default: begin
        fault($sformatf("result word of type 3: %h", word));
        expect_item(word);
      end
    endcase
  endtask

  // PORT MONITOR
  // Runs at the falling edge after the driver has set its inputs, so every value it reads is the
  // one that the next rising edge samples.
  task automatic watch_ports();
    int upcoming;
    bit transfer;

    upcoming = edges + 1;
    transfer = 1'b0;

    // reset rules of the cycle now running
    if (edges >= reset_first && edges <= reset_last + READY_EARLIEST) begin
      if (ev_ready !== 1'b0) begin
        fault($sformatf("ev_ready is %b before the bitmap clear can end (rst_n low from edge %0d to %0d)",
                        ev_ready, reset_first, reset_last));
      end
    end
    if (edges >= reset_first + RESET_REACH && edges <= reset_last + 1 + RESET_RELEASE) begin
      if (res_valid !== 1'b0) begin
        fault($sformatf("res_valid is %b in reset (rst_n sampled low from edge %0d to %0d)", res_valid, reset_first, reset_last));
      end
    end
    if (!reset_active && !ready_seen && ev_ready === 1'b1) begin
      ready_seen = 1'b1;
      $display("reset released at edge %0d: ev_ready high after edge R+%0d", reset_last + 1, edges - reset_last - 1);
    end
    if (edges >= east_start) begin
      if ($isunknown(ev_ready) || $isunknown(res_valid)) begin
        fault($sformatf("unknown handshake output: ev_ready %b res_valid %b", ev_ready, res_valid));
      end else if (res_valid && $isunknown(res_data)) begin
        fault($sformatf("unknown bits in a valid result word: %h", res_data));
      end
    end

    // east word held until taken
    if (held_valid && !held_ready && edges >= east_start && !(edges >= reset_first && edges <= reset_last + 1 + RESET_RELEASE)) begin
      if (res_valid !== 1'b1) begin
        fault("res_valid fell while res_ready was low");
      end else if (res_data !== held_data) begin
        fault($sformatf("res_data changed while res_ready was low\n  was %h\n  now %h", held_data, res_data));
      end
    end
    held_valid = (res_valid === 1'b1);
    held_ready = (res_ready === 1'b1);
    held_data = res_data;

    // reset sampled at the coming edge
    if (rst_n === 1'b0) begin
      if (!reset_active) begin
        reset_first = upcoming;
      end
      reset_active = 1'b1;
      ready_seen = 1'b0;
      reset_last = upcoming;
    end else begin
      reset_active = 1'b0;
    end

    // segments whose reset has reached the east side
    while (boundary_head != boundary_tail && boundary_due[boundary_head % BOUNDARY_DEPTH] < upcoming) begin
      boundary_head++;
      close_segment();
    end

    // west transfer; one made at an edge that samples reset is discarded, and the event is offered again
    ev_taken = 1'b0;
    if (ev_valid === 1'b1 && ev_ready === 1'b1 && rst_n === 1'b1) begin
      ev_taken = 1'b1;
      transfer = 1'b1;
      accept_edge[line] = upcoming;
      if (trace != 0) begin
        $display("edge %0d: line %0d taken", upcoming, line);
      end
      if (ev_data[1:0] == EVENT_GATE || ev_data[1:0] == EVENT_CONFIG_READ) begin
        if (pending_tail - pending_head >= PENDING_DEPTH) begin
          fault("more events in flight than the bench can track");
        end
        pending[pending_tail % PENDING_DEPTH] = line;
        pending_tail++;
      end
      if (ev_data[1:0] == EVENT_CONFIG_WRITE && ev_data[9:2] == REG_CONTROL && ev_data[18] == 1'b1) begin
        if (clear_tail - clear_head >= CLEAR_DEPTH) begin
          fault("more CLEARs in flight than the bench can track");
        end
        clear_after[clear_tail % CLEAR_DEPTH] = pending_tail;
        clear_tail++;
      end
    end

    // east transfer
    if (res_valid === 1'b1 && res_ready === 1'b1 && upcoming > east_start) begin
      take_word(res_data, upcoming);
      transfer = 1'b1;
    end

    // watchdog
    if (waiting && !transfer) begin
      stall_cycles++;
    end else begin
      stall_cycles = 0;
    end
    if (stall_cycles > watchdog_cycles) begin
      fault($sformatf("no transfer for %0d cycles (stimulus line %0d, %0d results in flight)",
                      stall_cycles, line, pending_tail - pending_head));
      finish_run();
    end
    if (edges > max_cycles) begin
      fault($sformatf("run longer than %0d cycles", max_cycles));
      finish_run();
    end
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  // EAST READY
  task automatic drive_ready();
    int draw;

    if (res_random == 0) begin
      res_ready = 1'b1;
    end else if (burst_left > 0) begin
      res_ready = 1'b0;
      burst_left--;
    end else begin
      draw = $urandom % 100;
      if (draw < 4) begin
        burst_left = 8 + $urandom % 40;
        res_ready = 1'b0;
      end else begin
        res_ready = (draw >= 45);
      end
    end
  endtask

  // One cycle: check and record what the coming edge samples, then wait for the next falling edge.
  task automatic step();
    watch_ports();
    @(negedge clk);
    drive_ready();
  endtask

  function automatic bit drained();
    return pending_head == pending_tail && boundary_head == boundary_tail;
  endfunction

  // PHASES AND FIGURES
  string phase_name [PHASE_DEPTH];
  int phase_first [PHASE_DEPTH];
  int phase_last [PHASE_DEPTH];
  longint phase_entries [PHASE_DEPTH];
  longint phase_later_entries [PHASE_DEPTH];      // entries of every gate of the phase but the first
  int phase_root_cycles [PHASE_DEPTH];             // cycles of the events after the first gate at the root rate
  int phase_count = 0;
  bit phases_read = 1'b0;

  // lines of name, first line, last line, merged entries, those of every gate but the first and the
  // root-rate cycles; lines starting with # are comments
  task automatic read_phases();
    int file;
    string text;
    string name;
    int first;
    int last;
    longint entries;
    longint later;
    int root;

    if (phases_read) begin
      return;
    end
    phases_read = 1'b1;
    file = $fopen({cases_dir, "/", case_name, ".phases.txt"}, "r");
    if (file == 0) begin
      fault($sformatf("no phase file %s/%s.phases.txt", cases_dir, case_name));
      return;
    end
    while ($fgets(text, file) > 0 && phase_count < PHASE_DEPTH) begin
      if (text.len() > 0 && text[0] != "#"
          && $sscanf(text, "%s %d %d %d %d %d", name, first, last, entries, later, root) == 6) begin
        phase_name[phase_count] = name;
        phase_first[phase_count] = first;
        phase_last[phase_count] = last;
        phase_entries[phase_count] = entries;
        phase_later_entries[phase_count] = later;
        phase_root_cycles[phase_count] = root;
        phase_count++;
      end
    end
    $fclose(file);
  endtask

  function automatic int find_phase(input string name);
    for (int p = 0; p < phase_count; p++) begin
      if (phase_name[p] == name) begin
        return p;
      end
    end
    return -1;
  endfunction

  function automatic int count_events(input int first, input int last);
    int taken;

    taken = 0;
    for (int i = first; i <= last; i++) begin
      if (stimulus[i][263:256] == CTRL_EVENT) begin
        taken++;
      end
    end
    return taken;
  endfunction

  function automatic int worst_latency(input int first, input int last);
    int worst;

    worst = -1;
    for (int i = first; i <= last; i++) begin
      if (stimulus[i][263:256] == CTRL_EVENT && stimulus[i][1:0] == EVENT_GATE) begin
        if (result_edge[i] < 0) begin
          return 1 << 30;
        end
        if (result_edge[i] - accept_edge[i] > worst) begin
          worst = result_edge[i] - accept_edge[i];
        end
      end
    end
    return worst;
  endfunction

  // STEADY-STATE WINDOW
  // A rate is taken at the east port between the first and the last result of the phase, and counts
  // only what follows the first result's event: the events after it (a cycle start takes one west
  // slot like a gate) or the merged entries of the gates after it. Latency and pipeline fill fall
  // outside the window, so a tile that takes one event a cycle at a constant latency scores exactly 1000.
  int window_cycles;
  int window_events;

  function automatic bit phase_window(input int p);
    int first_line;
    int last_line;

    first_line = -1;
    last_line = -1;
    window_cycles = 0;
    window_events = 0;
    for (int i = phase_first[p]; i <= phase_last[p]; i++) begin
      if (stimulus[i][263:256] == CTRL_EVENT && stimulus[i][1:0] inside {EVENT_GATE, EVENT_CONFIG_READ}) begin
        if (result_edge[i] < 0) begin
          return 1'b0;
        end
        if (first_line < 0) begin
          first_line = i;
        end
        last_line = i;
      end
    end
    if (first_line < 0 || last_line == first_line) begin
      return 1'b0;
    end
    window_cycles = result_edge[last_line] - result_edge[first_line];
    window_events = count_events(first_line + 1, last_line);
    $display("phase %s: lines %0d to %0d, results from edge %0d (line %0d) to %0d (line %0d)",
             phase_name[p], phase_first[p], phase_last[p], result_edge[first_line], first_line,
             result_edge[last_line], last_line);
    $display("phase %s: %0d events in %0d cycles, %0d cycles at the root rate",
             phase_name[p], window_events, window_cycles, phase_root_cycles[p]);
    return window_cycles > 0;
  endfunction

  task automatic report_figure(input string name, input int value, input int target, input bit at_most);
    $display("FIGURE %s %0d", name, value);
    if (at_most ? value > target : value < target) begin
      $display("MISS %s %0d %0d", name, value, target);
    end
  endtask

  // A missed figure is printed as MISS and does not fail the run, because the sign-off goals judge
  // the figures and the run judges function. A phase that cannot be measured fails the run.
  task automatic workload_figures();
    int p;

    read_phases();

    p = find_phase("short_lists");
    if (p < 0 || !phase_window(p)) begin
      fault("the short-list phase is missing or has no result");
    end else begin
      report_figure("gates_per_kcycle", window_events * 1000 / window_cycles, TARGET_GATES, 1'b0);
    end

    p = find_phase("long_lists");
    if (p < 0 || !phase_window(p)) begin
      fault("the long-list phase is missing or has no result");
    end else begin
      report_figure("merged_per_kcycle", int'(phase_later_entries[p] * 1000 / longint'(window_cycles)),
                    TARGET_MERGED, 1'b0);
    end

    p = find_phase("latency");
    if (p < 0 || worst_latency(phase_first[p], phase_last[p]) < 0) begin
      fault("the uncontended phase is missing or has no gate");
    end else begin
      report_figure("latency_cycles", worst_latency(phase_first[p], phase_last[p]), TARGET_LATENCY, 1'b1);
    end

    // observe gates share the east port with their detection words
    p = find_phase("observe");
    if (p < 0 || !phase_window(p)) begin
      fault("the observe phase is missing or has no result");
    end else begin
      $display("observe phase: %0d events per 1000 cycles", window_events * 1000 / window_cycles);
    end
  endtask

  // DEPENDENT GATES
  // Cycles from the latest taking of any fanin that the gate on this line reads to the gate's own.
  function automatic int fanin_distance(input int at);
    int nearest;
    logic [10:0] fanin;

    nearest = 1 << 30;
    for (int k = 0; k < 4; k++) begin
      fanin = stimulus[at][13 + 11 * k +: 11];
      for (int j = at - 1; stimulus[at][73 + k] && j >= 0 && stimulus[j][263:256] != CTRL_RESET; j--) begin
        if (stimulus[j][263:256] == CTRL_EVENT && stimulus[j][1:0] == EVENT_GATE && stimulus[j][12:2] == fanin) begin
          if (accept_edge[at] - accept_edge[j] < nearest) begin
            nearest = accept_edge[at] - accept_edge[j];
          end
          break;
        end
      end
    end
    return nearest;
  endfunction

  // A gate taken 20 cycles or more after every fanin it reads must not wait at the interlock. The
  // pipeline keeps a delay that an earlier gate picked up, so a gate counts as held only when its
  // latency exceeds both the uncontended figure and the latency of the gate before it.
  task automatic check_clean(input int p);
    int previous;
    int latency;
    int measured;
    int near;
    int held;

    previous = 0;
    measured = 0;
    near = 0;
    held = 0;
    for (int i = 0; i <= phase_last[p]; i++) begin
      if (stimulus[i][263:256] != CTRL_EVENT || stimulus[i][1:0] != EVENT_GATE || result_edge[i] < 0) begin
        continue;
      end
      latency = result_edge[i] - accept_edge[i];
      if (i >= phase_first[p] && fanin_distance(i) < DEPENDENT_DISTANCE) begin
        near++;
      end else if (i >= phase_first[p]) begin
        measured++;
        if (latency > latency_min && latency > previous) begin
          held++;
          fault($sformatf("line %0d: gate %0d held at the interlock, %0d cycles against %0d uncontended and %0d before it",
                          i, stimulus[i][12:2], latency, latency_min, previous));
        end
      end
      previous = latency;
    end
    $display("dependent gates of lines %0d to %0d: %0d measured, %0d held, %0d less than %0d cycles after a fanin",
             phase_first[p], phase_last[p], measured, held, near, DEPENDENT_DISTANCE);
    if (measured == 0 || near != 0) begin
      fault($sformatf("phase %s must hold only gates taken %0d cycles or more after their fanins",
                      phase_name[p], DEPENDENT_DISTANCE));
    end
  endtask

  // Gates that read a fanin taken fewer than 20 cycles before must wait for its directory write, so
  // their results leave the east port slower than one a cycle.
  task automatic check_near(input int p);
    if (!phase_window(p)) begin
      fault($sformatf("phase %s has no result", phase_name[p]));
    end else begin
      $display("phase %s: %0d interlock cycles", phase_name[p], window_cycles - window_events);
      if (window_cycles <= window_events) begin
        fault($sformatf("phase %s: dependent gates less than %0d cycles apart cost no interlock cycles",
                        phase_name[p], DEPENDENT_DISTANCE));
      end
    end
  endtask

  // Every lane's tree delivers a gate's positions in as many cycles as they fill blocks, with no cycle
  // lost between gates, and the detection stage stops only for a bank whose pending register is full,
  // so a phase whose gates meet the other full-rate conditions keeps that rate.
  task automatic check_root_rate(input int p);
    if (!phase_window(p)) begin
      fault($sformatf("phase %s has no result", phase_name[p]));
    end else if (window_cycles > phase_root_cycles[p]) begin
      fault($sformatf("phase %s: results took %0d cycles, %0d more than the root rate allows",
                      phase_name[p], window_cycles, window_cycles - phase_root_cycles[p]));
    end
  endtask

  task automatic dependent_checks();
    int p;

    read_phases();
    p = find_phase("clean");
    if (p < 0) begin
      fault("the dependent case has no phase of gates 20 events after their fanins");
    end else begin
      check_clean(p);
    end
    p = find_phase("near");
    if (p < 0) begin
      fault("the dependent case has no phase of gates less than 20 events after their fanins");
    end else begin
      check_near(p);
    end
    p = find_phase("root_rate");
    if (p < 0) begin
      fault("the dependent case has no phase of lists of several blocks");
    end else begin
      check_root_rate(p);
    end
    p = find_phase("detect_rate");
    if (p < 0) begin
      fault("the dependent case has no phase of detections in two words of a bank");
    end else begin
      check_root_rate(p);
    end
  endtask

  // STIMULUS
  task automatic offer(input int from);
    ev_valid = 1'b1;
    ev_data = stimulus[from][255:0];
  endtask

  initial begin : run
    int count;
    bit offered;

    rst_n = 1'b0;
    ev_valid = 1'b0;
    ev_data = '0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    reset_first = 1;
    reset_last = 1;

    void'($value$plusargs("case=%s", case_name));
    if (!$value$plusargs("cases_dir=%s", cases_dir)) begin
      cases_dir = {source_root(), "tests/cases"};
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ev_gaps=%d", gap_percent));
    void'($value$plusargs("res_random=%d", res_random));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("trace=%d", trace));
    void'($urandom(seed));
    workload = (test_name == "workload" || case_name == "workload");
    dependent = (test_name == "dependent" || case_name == "dependent");

    for (int i = 0; i < STIM_DEPTH; i++) begin
      accept_edge[i] = -1;
      result_edge[i] = -1;
    end
    load_files();
    if (max_cycles <= 0) begin
      max_cycles = 20000 + 10 * stim_count;
    end

    // POWER-UP RESET
    repeat (POWER_UP_CYCLES) begin
      step();
    end
    rst_n = 1'b1;

    // ITEMS
    offered = 1'b0;
    line = 0;
    while (line < stim_count) begin
      count = int'(stimulus[line][15:0]);
      case (stimulus[line][263:256])
        CTRL_EVENT: begin
          if (!offered && gap_percent > 0 && $urandom % 100 < gap_percent) begin
            ev_valid = 1'b0;
            waiting = 1'b0;
            repeat (1 + $urandom % 4) begin
              step();
            end
          end
          offer(line);
          waiting = 1'b1;
          do begin
            step();
          end while (!ev_taken);
          event_count++;
          offered = 1'b0;
          ev_valid = 1'b0;
        end

        // the next event stays on the port through the reset and in its first cycle after
        CTRL_RESET: begin
          rst_n = 1'b0;
          ev_valid = 1'b0;
          offered = 1'b0;
          if (line + 1 < stim_count && stimulus[line + 1][263:256] == CTRL_EVENT) begin
            offer(line + 1);
            offered = 1'b1;
          end
          boundary_due[boundary_tail % BOUNDARY_DEPTH] = edges + 1 + RESET_REACH;
          boundary_tail++;
          waiting = 1'b0;
          repeat (count < 1 ? 1 : count) begin
            step();
          end
          rst_n = 1'b1;
        end

        CTRL_IDLE: begin
          ev_valid = 1'b0;
          waiting = 1'b0;
          repeat (count) begin
            step();
          end
        end

        CTRL_DRAIN, CTRL_END: begin
          ev_valid = 1'b0;
          waiting = 1'b1;
          while (!drained()) begin
            step();
          end
        end

        default: begin
        end
      endcase
      line++;
    end

    // STREAM END
    if (expected[ptr] !== MARK_END) begin
      fault($sformatf("every event answered, but the expected stream goes on at line %0d: %h", ptr + 1, expected[ptr]));
    end
    waiting = 1'b0;
    repeat (TAIL_CYCLES) begin
      step();
    end
    if (detect_open) begin
      fault($sformatf("detection words of gate %0d with no gate result", detect_gate));
    end

    // DETECTED READS
    $display("DETECTED reads: %0d checked, %0d in the stimulus", detected_checked, detected_reads);
    if (detected_checked == 0 && (detected_reads > 0 || detected_case(case_name))) begin
      fault($sformatf("case %s should read DETECTED, but no read of it was checked", case_name));
    end else if (reset_lines == 0 && detected_checked != detected_reads) begin
      fault($sformatf("%0d reads of DETECTED were sent and %0d checked", detected_reads, detected_checked));
    end

    if (dependent) begin
      dependent_checks();
    end

    if (workload) begin
      workload_figures();
    end
    finish_run();
  end

endmodule
