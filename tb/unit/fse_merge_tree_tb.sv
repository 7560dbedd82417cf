// Unit testbench of the merge tree against a sorted reference of every gate.
`timescale 1ns / 1ps

module fse_merge_tree_tb;
  import fse_pkg::*;

  localparam int ENTRY_BITS = LANE_FAULT_BITS + 7;
  localparam int BLOCK_BITS = MERGE_WIDTH * ENTRY_BITS;
  localparam int EMPTY_BIT = ENTRY_BITS - 1;
  localparam int KEY_LSB = 6;
  localparam int INPUTS = FANINS + 1;              // the site input is the last
  localparam int SITE_INPUT = FANINS;
  localparam int TREE_LATENCY = 6;
  localparam int MAX_LIST = 40;
  localparam int SITE_LIMIT = (SITES < MERGE_WIDTH) ? SITES : MERGE_WIDTH;   // sites come as one block

  typedef logic [ENTRY_BITS-1:0] entry_t;

  typedef struct packed {
    logic                  last;
    logic [BLOCK_BITS-1:0] block;
  } beat_t;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic [FANINS-1:0]            in_valid;
  logic [FANINS*BLOCK_BITS-1:0] in_block;
  logic [FANINS-1:0]            in_last;
  logic [FANINS-1:0]            in_ready;
  logic                         site_valid;
  logic [BLOCK_BITS-1:0]        site_block;
  logic                         site_ready;
  logic                         out_valid;
  logic [BLOCK_BITS-1:0]        out_block;
  logic                         out_last;
  logic                         out_ready;

  fse_merge_tree u_tree (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_block   (in_block),
    .in_last    (in_last),
    .in_ready   (in_ready),
    .site_valid (site_valid),
    .site_block (site_block),
    .site_ready (site_ready),
    .out_valid  (out_valid),
    .out_block  (out_block),
    .out_last   (out_last),
    .out_ready  (out_ready)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // STIMULUS
  // Blocks wait in one ring per input. The simulator loses pushes made inside a function to a queue picked from
  // an array of queues, so fixed rings are used.
  localparam int RING_SIZE = 1 << 16;

  beat_t  ring [INPUTS][RING_SIZE];
  int     ring_head [INPUTS];
  int     ring_tail [INPUTS];
  entry_t expected [$];
  int     expected_size [$];
  int     gates_queued = 0;
  int     gap_percent = 0;
  int     ready_percent = 100;

  function automatic entry_t empty_entry();
    entry_t entry;
    entry = entry_t'($urandom);
    entry[EMPTY_BIT] = 1'b1;
    return entry;
  endfunction

  function automatic entry_t make_entry(input int key, input int source, input int value);
    return {1'b0, LANE_FAULT_BITS'(key), 4'(source), 2'(value)};
  endfunction

  // Draws count distinct keys in [low, low + span) and returns them sorted.
  function automatic void draw_keys(input int count, input int low, input int span, ref int keys [$]);
    bit used [int];
    keys.delete();
    if (span < count) begin
      span = count;
    end
    while (keys.size() < count) begin
      int key;
      key = low + int'($urandom_range(span - 1));
      if (key > (1 << LANE_FAULT_BITS) - 1) begin
        key = key - span;
      end
      if (!used.exists(key)) begin
        used[key] = 1'b1;
        keys.push_back(key);
      end
    end
    keys.sort();
  endfunction

  function automatic void queue_list(input int input_index, ref entry_t entries [$]);
    int blocks;
    blocks = (entries.size() + MERGE_WIDTH - 1) / MERGE_WIDTH;
    if (blocks == 0) begin
      blocks = 1;
    end
    for (int b = 0; b < blocks; b++) begin
      beat_t beat;
      for (int j = 0; j < MERGE_WIDTH; j++) begin
        int position;
        position = b * MERGE_WIDTH + j;
        beat.block[j*ENTRY_BITS +: ENTRY_BITS] = (position < entries.size()) ? entries[position] : empty_entry();
      end
      beat.last = (b == blocks - 1);
      ring[input_index][ring_tail[input_index] % RING_SIZE] = beat;
      ring_tail[input_index]++;
    end
  endfunction

  // Queues one gate: list sizes for the four fanins and the site count, keys drawn from [low, low + span).
  function automatic void queue_gate(input int sizes [INPUTS], input int low, input int span);
    entry_t all [$];
    if (sizes[SITE_INPUT] > SITE_LIMIT) begin
      sizes[SITE_INPUT] = SITE_LIMIT;
    end
    for (int k = 0; k < INPUTS; k++) begin
      int     keys [$];
      entry_t entries [$];
      draw_keys(sizes[k], low, span, keys);
      foreach (keys[n]) begin
        if (k == SITE_INPUT) begin
          entries.push_back(make_entry(keys[n], 4 + int'($urandom_range(4)), int'($urandom_range(1))));
        end else begin
          entries.push_back(make_entry(keys[n], k, int'($urandom_range(2))));
        end
      end
      queue_list(k, entries);
      foreach (entries[n]) begin
        all.push_back(entries[n]);
      end
    end
    all.sort();
    foreach (all[n]) begin
      expected.push_back(all[n]);
    end
    expected_size.push_back(all.size());
    gates_queued++;
  endfunction

  function automatic void queue_random_gate(input int max_list);
    int sizes [INPUTS];
    int span;
    for (int k = 0; k < FANINS; k++) begin
      case ($urandom_range(3))
        0:       sizes[k] = 0;
        1:       sizes[k] = int'($urandom_range(MERGE_WIDTH));
        default: sizes[k] = int'($urandom_range(max_list));
      endcase
    end
    sizes[SITE_INPUT] = int'($urandom_range(SITE_LIMIT));
    case ($urandom_range(3))
      0:       span = 48;
      1:       span = 200;
      2:       span = 1 << LANE_FAULT_BITS;
      default: span = 64;
    endcase
    queue_gate(sizes, int'($urandom_range((1 << LANE_FAULT_BITS) - 1)), span);
  endfunction

  // DRIVERS
  // Inputs change at the falling edge, so the tree never sees them move at its own clock edge. Every input offers
  // its own queue, so one input can run gates ahead of another.
  logic [INPUTS-1:0] drive_valid;
  beat_t             drive_beat [INPUTS];
  logic [INPUTS-1:0] holding;
  logic [INPUTS-1:0] input_ready;
  int                first_accept [INPUTS];
  int                last_accept [INPUTS];

  assign input_ready = {site_ready, in_ready};

  for (genvar k = 0; k < FANINS; k++) begin : g_fanin_port
    assign in_valid[k] = drive_valid[k];
    assign in_block[k*BLOCK_BITS +: BLOCK_BITS] = drive_beat[k].block;
    assign in_last[k] = drive_beat[k].last;
  end

  assign site_valid = drive_valid[SITE_INPUT];
  assign site_block = drive_beat[SITE_INPUT].block;

  always @(negedge clk) begin
    for (int i = 0; i < INPUTS; i++) begin
      if (!rst_n) begin
        drive_valid[i] = 1'b0;
        holding[i] = 1'b0;
      end else if (ring_head[i] != ring_tail[i] && (holding[i] || int'($urandom_range(99)) >= gap_percent)) begin
        drive_valid[i] = 1'b1;
        drive_beat[i] = ring[i][ring_head[i] % RING_SIZE];
        holding[i] = !input_ready[i];
        if (input_ready[i]) begin
          if (first_accept[i] < 0) begin
            first_accept[i] = cycle;
          end
          last_accept[i] = cycle;
          ring_head[i]++;
        end
      end else begin
        drive_valid[i] = 1'b0;
      end
    end
  end

  // MONITOR
  entry_t received [$];
  int     received_blocks = 0;
  int     gates_checked = 0;
  int     first_output = -1;
  int     last_output = -1;
  int     output_entries = 0;
  bit     block_format_ok = 1'b1;

  function automatic void check_gate();
    entry_t want [$];
    entry_t got [$];
    int     size;
    int     want_blocks;
    bit     ok;
    string  why;

    ok = 1'b1;
    why = "";
    if (expected_size.size() == 0) begin
      check(1'b0, $sformatf("output gate %0d with no gate queued", gates_checked));
      received.delete();
      received_blocks = 0;
      return;
    end
    size = expected_size.pop_front();
    for (int n = 0; n < size; n++) begin
      want.push_back(expected.pop_front());
    end

    want_blocks = (size + MERGE_WIDTH - 1) / MERGE_WIDTH;
    if (want_blocks == 0) begin
      want_blocks = 1;
    end
    if (received_blocks != want_blocks) begin
      ok = 1'b0;
      why = $sformatf("%0d blocks, %0d expected", received_blocks, want_blocks);
    end
    if (!block_format_ok) begin
      ok = 1'b0;
      why = {why, " block format"};
    end

    for (int n = 1; n < received.size(); n++) begin
      if (received[n][EMPTY_BIT-1:KEY_LSB] < received[n-1][EMPTY_BIT-1:KEY_LSB]) begin
        ok = 1'b0;
        why = {why, $sformatf(" keys out of order at %0d", n)};
        break;
      end
    end

    got = received;
    got.sort();
    if (got.size() != want.size()) begin
      ok = 1'b0;
      why = {why, $sformatf(" %0d entries, %0d expected", got.size(), want.size())};
    end else begin
      foreach (want[n]) begin
        if (got[n] != want[n]) begin
          ok = 1'b0;
          why = {why, $sformatf(" entry %0d is %h, %h expected", n, got[n], want[n])};
          break;
        end
      end
    end

    check(ok, $sformatf("gate %0d:%s", gates_checked, why));
    gates_checked++;
    received.delete();
    received_blocks = 0;
    block_format_ok = 1'b1;
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      out_ready = 1'b0;
    end else begin
      out_ready = int'($urandom_range(99)) < ready_percent;
      if (out_valid && out_ready) begin
        int  reals;
        bit  seen_empty;
        reals = 0;
        seen_empty = 1'b0;
        for (int j = 0; j < MERGE_WIDTH; j++) begin
          entry_t entry;
          entry = out_block[j*ENTRY_BITS +: ENTRY_BITS];
          if (entry[EMPTY_BIT]) begin
            seen_empty = 1'b1;
          end else begin
            if (seen_empty) begin
              block_format_ok = 1'b0;
            end
            received.push_back(entry);
            reals++;
          end
        end
        if (!out_last && reals != MERGE_WIDTH) begin
          block_format_ok = 1'b0;
        end
        if (out_last && reals == 0 && received_blocks != 0) begin
          block_format_ok = 1'b0;
        end
        received_blocks++;
        if (first_output < 0) begin
          first_output = cycle;
        end
        last_output = cycle;
        output_entries += reals;
        if (out_last) begin
          check_gate();
        end
      end
    end
  end

  // COVERAGE
  // Counts the merger cases that the gates must reach, summed over the four mergers.
  localparam int COVER_POINTS = 5;

  int    cover_count [COVER_POINTS];
  string cover_name [COVER_POINTS] = '{"two blocks dropped at a gate end", "input exhausted before the gate end",
                                       "window across two blocks", "following block missing", "input full"};

  task automatic cover_merger(input logic fire, input logic gate_end, input logic [1:0] pop_two,
                              input logic [1:0] advance, input logic [1:0] current_last, input logic [1:0] wide,
                              input logic [1:0] available, input logic [1:0] one_held, input logic [1:0] in_ready);
    for (int s = 0; s < 2; s++) begin
      cover_count[0] += int'(pop_two[s]);
      cover_count[1] += int'(fire && !gate_end && advance[s] && current_last[s]);
      cover_count[2] += int'(fire && wide[s]);
      cover_count[3] += int'(one_held[s] && !available[s]);
      cover_count[4] += int'(!in_ready[s]);
    end
  endtask

`define COVER_MERGER(m) \
  cover_merger(m.fire, m.gate_end, m.pop_two, m.advance, m.current_last, m.needs_following, m.available, \
               {m.stored[1] == 2'd1, m.stored[0] == 2'd1}, m.in_ready)

  always @(posedge clk) begin
    if (rst_n) begin
      `COVER_MERGER(u_tree.g_level1[0].u_merger);
      `COVER_MERGER(u_tree.g_level1[1].u_merger);
      `COVER_MERGER(u_tree.u_level2);
      `COVER_MERGER(u_tree.u_site);
    end
  end

  // PHASES
  task automatic drain(input string phase, input int limit);
    int start;
    start = cycle;
    while ((gates_checked < gates_queued) && (cycle - start < limit)) begin
      @(negedge clk);
    end
    if (gates_checked < gates_queued) begin
      $display("FAIL %s: %0d gates missing after %0d cycles", phase, gates_queued - gates_checked, limit);
      failed += gates_queued - gates_checked;
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
    repeat (20) @(negedge clk);
    check(!out_valid && received_blocks == 0, $sformatf("%s: no output beyond the last gate", phase));
  endtask

  task automatic clear_records();
    for (int i = 0; i < INPUTS; i++) begin
      first_accept[i] = -1;
    end
    first_output = -1;
    output_entries = 0;
  endtask

  int sizes [INPUTS];

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("seed %0d", seed);
    for (int i = 0; i < INPUTS; i++) begin
      ring_head[i] = 0;
      ring_tail[i] = 0;
      holding[i] = 1'b0;
    end
    clear_records();

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // DIRECTED GATES
    sizes = '{0, 0, 0, 0, 0};
    queue_gate(sizes, 0, 1 << LANE_FAULT_BITS);
    sizes = '{8, 8, 0, 0, 0};
    queue_gate(sizes, 0, 64);
    sizes = '{8, 8, 8, 8, 8};
    queue_gate(sizes, 100, 8);
    sizes = '{40, 40, 40, 40, 8};
    queue_gate(sizes, 0, 40);
    sizes = '{0, 0, 0, 0, 8};
    queue_gate(sizes, (1 << LANE_FAULT_BITS) - 8, 8);
    sizes = '{40, 0, 0, 0, 0};
    queue_gate(sizes, 0, 1 << LANE_FAULT_BITS);
    sizes = '{0, 0, 0, 17, 3};
    queue_gate(sizes, 0, 1 << LANE_FAULT_BITS);
    sizes = '{1, 1, 1, 1, 4};
    queue_gate(sizes, 16383, 1);
    sizes = '{16, 0, 16, 0, 0};
    queue_gate(sizes, 500, 32);
    sizes = '{7, 9, 0, 0, 0};
    queue_gate(sizes, 0, 16);
    sizes = '{8, 40, 0, 0, 8};
    queue_gate(sizes, 0, 1 << LANE_FAULT_BITS);
    sizes = '{0, 0, 24, 24, 8};
    queue_gate(sizes, 1000, 64);
    drain("directed", 2000);

    // LATENCY
    clear_records();
    sizes = '{1, 1, 1, 1, 1};
    queue_gate(sizes, 0, 1 << LANE_FAULT_BITS);
    drain("latency", 100);
    begin
      int latency;
      latency = first_output - first_accept[0];
      $display("FIGURE tree_latency_cycles %0d", latency);
      check(latency == TREE_LATENCY, $sformatf("latency %0d cycles, %0d expected", latency, TREE_LATENCY));
    end

    // SHORT LISTS
    // Lists of at most two entries and at most MERGE_WIDTH entries a gate, offered every cycle.
    clear_records();
    for (int g = 0; g < 400; g++) begin
      int total;
      total = 0;
      for (int k = 0; k < INPUTS; k++) begin
        sizes[k] = int'($urandom_range(2));
        if (total + sizes[k] > MERGE_WIDTH) begin
          sizes[k] = MERGE_WIDTH - total;
        end
        total += sizes[k];
      end
      queue_gate(sizes, int'($urandom_range((1 << LANE_FAULT_BITS) - 1)), 40);
    end
    drain("short lists", 2000);
    begin
      bit steady;
      int span;
      steady = 1'b1;
      for (int i = 0; i < INPUTS; i++) begin
        span = last_accept[i] - first_accept[i] + 1;
        if (span != 400) begin
          $display("input %0d took 400 gates in %0d cycles", i, span);
          steady = 1'b0;
        end
      end
      span = last_output - first_output + 1;
      $display("FIGURE tree_gates_per_kcycle %0d", 400 * 1000 / span);
      check(steady, "short lists: a gate accepted every cycle on every input");
      check(span == 400, $sformatf("short lists: 400 gates out in %0d cycles", span));
    end

    // LONG LISTS
    clear_records();
    for (int g = 0; g < 60; g++) begin
      sizes = '{MAX_LIST, MAX_LIST, MAX_LIST, MAX_LIST, SITE_LIMIT};
      queue_gate(sizes, int'($urandom_range((1 << LANE_FAULT_BITS) - 1)), 400);
    end
    drain("long lists", 5000);
    begin
      int span;
      span = last_output - first_output + 1;
      $display("FIGURE tree_entries_per_kcycle %0d", output_entries * 1000 / span);
      check(output_entries == span * MERGE_WIDTH,
            $sformatf("long lists: %0d entries in %0d cycles", output_entries, span));
    end

    // RANDOM GATES
    for (int round = 0; round < 8; round++) begin
      gap_percent = (round % 4) * 20;
      ready_percent = 100 - (round / 2) * 20;
      for (int g = 0; g < 1000; g++) begin
        queue_random_gate(round < 4 ? MAX_LIST : MERGE_WIDTH);
      end
      drain($sformatf("random round %0d", round), 200000);
    end

    // RESET IN TRAFFIC
    // Reset lands with gates in every stage. Nothing from before it may come out, and the inputs are offered
    // again in the first cycle after it.
    gap_percent = 30;
    ready_percent = 70;
    for (int g = 0; g < 300; g++) begin
      queue_random_gate(MAX_LIST);
    end
    repeat (300) @(negedge clk);
    check(gates_checked < gates_queued, "reset: gates in flight when reset is asserted");
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    for (int i = 0; i < INPUTS; i++) begin
      ring_head[i] = ring_tail[i];
    end
    expected.delete();
    expected_size.delete();
    received.delete();
    received_blocks = 0;
    block_format_ok = 1'b1;
    gates_queued = gates_checked;
    repeat (2) @(posedge clk);
    for (int g = 0; g < 300; g++) begin
      queue_random_gate(MAX_LIST);
    end
    clear_records();
    gap_percent = 0;
    #0.2;
    rst_n = 1'b1;
    @(negedge clk);
    check(!out_valid, "reset: no output in the first cycle after reset");
    begin
      int release_cycle;
      bit first_cycle;
      release_cycle = cycle;
      drain("after reset", 100000);
      first_cycle = 1'b1;
      for (int i = 0; i < INPUTS; i++) begin
        first_cycle = first_cycle && first_accept[i] == release_cycle;
      end
      check(first_cycle, "reset: every input taken in the first cycle after reset");
    end

    for (int n = 0; n < COVER_POINTS; n++) begin
      $display("COVER %s %0d", cover_name[n], cover_count[n]);
      check(cover_count[n] > 0, $sformatf("coverage: %s never reached", cover_name[n]));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
