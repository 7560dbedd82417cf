// Development testbench of the fault-list lane, checked against a model of the lane's function.
`timescale 1ns/1ps
module fse_lane_tb;
  import fse_pkg::*;

  localparam int MW = MERGE_WIDTH;
  localparam logic [1:0] LANE = 2'd1;
  localparam int LANE_NUMBERS = 1 << LANE_FAULT_BITS;

  // CLOCK AND PORTS
  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic                       rst_n = 1'b0;
  logic                       cmd_valid = 1'b0;
  logic [1:0]                 cmd_kind = '0;
  logic [GATE_BITS-1:0]       cmd_gate = '0;
  logic [1:0]                 cmd_good = '0;
  logic [2*FANINS-1:0]        cmd_fanin_good = '0;
  logic [FANINS-1:0]          cmd_fanin_stale = '0;
  logic [15:0]                cmd_truth = '0;
  logic                       cmd_observe = 1'b0;
  logic [SITES-1:0]           cmd_site_valid = '0;
  logic [SITES*SITE_BITS-1:0] cmd_sites = '0;
  logic [FANINS*LOC_BITS-1:0] cmd_loc = '0;
  logic [1:0]                 cmd_status = '0;
  logic                       cmd_det_ready = 1'b1;
  logic                       rsp_ready;
  logic                       rsp_valid;
  logic [GATE_BITS-1:0]       rsp_gate;
  logic [1:0]                 rsp_good;
  logic                       rsp_observe;
  logic                       rsp_stale;
  logic [1:0]                 rsp_status;
  logic [LOC_BITS-1:0]        rsp_loc;
  logic                       rsp_overflow;
  logic                       rsp_det_any;
  logic                       rsp_det_valid;
  logic [3:0]                 rsp_det_count;
  logic [MW*14-1:0]           rsp_det_fault;
  logic                       rsp_det_last;
  logic [3:0]                 scan_out;

  fse_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .lane_id         (LANE),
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
    .cmd_det_ready   (cmd_det_ready),
    .rsp_ready       (rsp_ready),
    .rsp_valid       (rsp_valid),
    .rsp_gate        (rsp_gate),
    .rsp_good        (rsp_good),
    .rsp_observe     (rsp_observe),
    .rsp_stale       (rsp_stale),
    .rsp_status      (rsp_status),
    .rsp_loc         (rsp_loc),
    .rsp_overflow    (rsp_overflow),
    .rsp_det_any     (rsp_det_any),
    .rsp_det_valid   (rsp_det_valid),
    .rsp_det_count   (rsp_det_count),
    .rsp_det_fault   (rsp_det_fault),
    .rsp_det_last    (rsp_det_last)
  );

  // COMMANDS
  typedef struct packed {
    logic [1:0]                 kind;
    logic [GATE_BITS-1:0]       gate;
    logic [1:0]                 good;
    logic [2*FANINS-1:0]        fanin_good;
    logic [FANINS-1:0]          fanin_stale;
    logic [15:0]                truth;
    logic                       observe;
    logic [SITES-1:0]           site_valid;
    logic [SITES*SITE_BITS-1:0] sites;
    logic [FANINS*LOC_BITS-1:0] loc;
    logic [1:0]                 status;
  } command_t;

  typedef struct packed {
    logic [GATE_BITS-1:0] gate;
    logic [1:0]           good;
    logic                 observe;
    logic                 stale;
    logic [1:0]           status;
    logic [LOC_BITS-1:0]  loc;
    logic                 overflow;
    logic                 det_any;
  } response_t;

  // A command waits until the responses that return its fanin lists have left the lane, as the front end's
  // scoreboard makes it do. The bench sends it in the first cycle after that, the earliest the front end could.
  command_t  send_queue [$];
  int        send_needs [$];
  logic [15:0] expect_list [$];                     // list entries, gate after gate
  int          expect_list_count [$];
  int        needs;
  int        gates_issued;
  int        gates_answered;
  response_t expect_queue [$];
  int        expect_det_count [$];
  int        expect_det [$];                        // lane numbers, gate after gate

  // MODEL STATE
  logic [15:0] heap [256][MW];
  int          parity;
  int          next_word;
  int          open_word;                           // -1 when there is none
  int          open_fill;
  bit          detected [LANE_NUMBERS];
  logic [15:0] lfsr;
  int          merged_entries;

  // lists the bench may read: written in this simulated cycle or the one before
  typedef struct packed {
    logic [LOC_BITS-1:0] loc;
    logic [1:0]          good;
    int                  cycle;
    int                  count;
    int                  order;                      // response that returns the list
  } list_t;
  list_t pool [$];
  int    sim_cycle;
  bit    last_overflow;

  function automatic logic [1:0] eval3(logic [15:0] truth, logic [7:0] inputs);
    bit seen0;
    bit seen1;
    seen0 = 0;
    seen1 = 0;
    for (int m = 0; m < 16; m++) begin
      bit ok;
      ok = 1;
      for (int k = 0; k < 4; k++) begin
        if (inputs[2*k +: 2] == V0 && m[k]) ok = 0;
        if (inputs[2*k +: 2] == V1 && !m[k]) ok = 0;
      end
      if (ok) begin
        if (truth[m]) seen1 = 1;
        else seen0 = 1;
      end
    end
    if (seen0 && seen1) return VX;
    return seen1 ? V1 : V0;
  endfunction

  function automatic logic [15:0] lfsr_next(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  function automatic void model_reset();
    parity = 0;
    next_word = 0;
    open_word = -1;
    open_fill = 0;
    foreach (detected[i]) detected[i] = 0;
    lfsr = 16'hACE1;
    pool.delete();
  endfunction

  function automatic void model_flip();
    parity = parity ^ 1;
    next_word = 0;
    open_word = -1;
    open_fill = 0;
    sim_cycle++;
  endfunction

  function automatic void heap_read(logic [LOC_BITS-1:0] loc, ref logic [15:0] entries [$]);
    int address;
    int offset;
    int count;
    address = loc[7:0];
    offset = loc[10:8];
    count = loc[21:11];
    for (int i = 0; i < count; i++) begin
      int position;
      position = offset + i;
      entries.push_back(heap[(address + position / MW) & 255][position % MW]);
    end
  endfunction

  function automatic void heap_write(logic [15:0] entries [$], output logic [LOC_BITS-1:0] loc, output bit overflow);
    int count;
    int words;
    int address;
    count = entries.size();
    loc = '0;
    overflow = 0;
    if (count == 0) return;
    if (count <= MW && open_word >= 0 && open_fill + count <= MW) begin
      for (int i = 0; i < count; i++) heap[open_word][open_fill+i] = entries[i];
      loc = {11'(count), 3'(open_fill), 8'(open_word)};
      open_fill += count;
      return;
    end
    words = (count + MW - 1) / MW;
    if (next_word + words > 128) begin
      overflow = 1;
      return;
    end
    address = parity * 128 + next_word;
    for (int w = 0; w < words; w++) begin
      for (int j = 0; j < MW; j++) begin
        heap[address+w][j] = w * MW + j < count ? entries[w*MW+j] : {14'd0, VEMPTY};
      end
    end
    next_word += words;
    open_word = address + words - 1;
    open_fill = count - (words - 1) * MW;
    loc = {11'(count), 3'd0, 8'(address)};
  endfunction

  // One gate in this lane, in stream order. Pushes the expected response and detections.
  function automatic void model_gate(command_t c, output int length);
    logic [15:0] list [$];
    int          keys [$];
    logic [7:0]  inputs [int];
    int          site_pin [int];
    int          site_stuck [int];
    int          last_position [int];
    logic [1:0]  outputs [int];
    bit          checked [int];
    logic [15:0] survivors [$];
    int          detections [$];
    int          blocks;
    logic [LOC_BITS-1:0] loc;
    bit          overflow;
    response_t   r;

    for (int k = 0; k < FANINS; k++) begin
      list.delete();
      heap_read(c.loc[k*LOC_BITS +: LOC_BITS], list);
      foreach (list[i]) begin
        int number;
        number = list[i][15:2];
        if (!inputs.exists(number)) inputs[number] = c.fanin_good;
        inputs[number][2*k +: 2] = list[i][1:0];
        keys.push_back(number);
      end
    end
    for (int j = 0; j < SITES; j++) begin
      logic [19:0] s;
      s = c.sites[j*SITE_BITS +: SITE_BITS];
      if (c.site_valid[j] && s[1:0] == LANE) begin
        int number;
        number = s[15:2];
        keys.push_back(number);
        if (!inputs.exists(number)) inputs[number] = c.fanin_good;
        site_pin[number] = s[18:16];
        site_stuck[number] = s[19];
      end
    end
    keys.sort();
    foreach (keys[i]) last_position[keys[i]] = i;
    blocks = (keys.size() + MW - 1) / MW;
    merged_entries += keys.size();

    foreach (inputs[number]) begin
      logic [7:0] values;
      logic [1:0] out;
      values = inputs[number];
      if (site_pin.exists(number) && site_pin[number] != 0) values[2*(site_pin[number]-1) +: 2] = 2'(site_stuck[number]);
      out = eval3(c.truth, values);
      if (site_pin.exists(number) && site_pin[number] == 0) out = 2'(site_stuck[number]);
      if (out != c.good) outputs[number] = out;
    end

    // bitmap check
    for (int b = 0; b < blocks; b++) begin
      for (int bank = 0; bank < 4; bank++) begin
        int start;
        int chosen;
        int best;
        start = (lfsr >> (3 * bank)) & 7;
        chosen = -1;
        best = 99;
        foreach (outputs[number]) begin
          if (last_position[number] / MW == b && (number & 3) == bank) begin
            int distance;
            distance = (last_position[number] % MW - start + MW) % MW;
            if (distance < best) begin
              best = distance;
              chosen = number;
            end
          end
        end
        if (chosen >= 0) begin
          foreach (outputs[number]) begin
            if (last_position[number] / MW == b && (number & 3) == bank && (number >> 8) == (chosen >> 8))
              checked[number] = 1;
          end
        end
      end
      lfsr = lfsr_next(lfsr);
    end

    foreach (outputs[number]) begin
      if (!(checked.exists(number) && detected[number])) begin
        survivors.push_back({14'(number), outputs[number]});
        if (c.observe && c.good != VX && outputs[number] != VX) detections.push_back(number);
      end
    end
    foreach (detections[i]) detected[detections[i]] = 1;

    heap_write(survivors, loc, overflow);
    length = overflow ? 0 : survivors.size();
    r.gate = c.gate;
    r.good = c.good;
    r.observe = c.observe;
    r.stale = |c.fanin_stale;
    r.status = c.status;
    r.loc = loc;
    r.overflow = overflow;
    r.det_any = detections.size() != 0;
    expect_queue.push_back(r);
    expect_list_count.push_back(length);
    if (length != 0) foreach (survivors[i]) expect_list.push_back(survivors[i]);
    expect_det_count.push_back(detections.size());
    foreach (detections[i]) expect_det.push_back(detections[i]);
    if (length != 0) pool.push_back('{loc: loc, good: c.good, cycle: sim_cycle, count: length, order: gates_issued});
    gates_issued++;
    last_overflow = overflow;
  endfunction

  // COMMAND BUILDERS
  function automatic logic [LOC_BITS-1:0] last_loc();
    return expect_queue[expect_queue.size()-1].loc;
  endfunction

  // the next command reads lists of earlier gates, so it waits for all of them
  function automatic void depend_on_all();
    needs = gates_issued - 1;
  endfunction

  function automatic logic [19:0] site_of(int number, int pin, int stuck, int lane = LANE);
    return {1'(stuck), 3'(pin), 14'(number), 2'(lane)};
  endfunction

  function automatic command_t gate_command(int gate, logic [15:0] truth, logic [1:0] good, bit observe);
    command_t c;
    c = '0;
    c.kind = CMD_GATE;
    c.gate = 11'(gate);
    c.truth = truth;
    c.good = good;
    c.observe = observe;
    return c;
  endfunction

  function automatic void add_sites(ref command_t c, logic [19:0] sites [$]);
    sites.sort(x) with (x[15:0]);
    foreach (sites[j]) begin
      c.sites[j*SITE_BITS +: SITE_BITS] = sites[j];
      c.site_valid[j] = 1'b1;
    end
  endfunction

  function automatic void issue(command_t c);
    int length;
    if (c.kind == CMD_GATE) model_gate(c, length);
    if (c.kind == CMD_CYCLE) model_flip();
    if (c.kind == CMD_CLEAR) begin
      model_reset();
      sim_cycle++;
    end
    send_queue.push_back(c);
    send_needs.push_back(needs);
    needs = -1;
  endfunction

  function automatic void issue_cycle();
    command_t c;
    c = '0;
    c.kind = CMD_CYCLE;
    issue(c);
  endfunction

  function automatic void issue_clear();
    command_t c;
    c = '0;
    c.kind = CMD_CLEAR;
    issue(c);
  endfunction

  // a pool list usable as a fanin, or -1
  function automatic int pick_list(int minimum = 1);
    int candidates [$];
    foreach (pool[i]) if (pool[i].cycle >= sim_cycle - 1 && pool[i].count >= minimum) candidates.push_back(i);
    if (candidates.size() == 0) return -1;
    return candidates[$urandom_range(0, candidates.size() - 1)];
  endfunction

  int number_range = LANE_NUMBERS;

  function automatic command_t random_gate(int gate, int fanin_chance, int site_max, int observe_chance);
    command_t     c;
    logic [19:0]  sites [$];
    int           used [int];
    logic [1:0]   goods [4];
    logic [15:0]  truth;
    int           kind;
    kind = $urandom_range(0, 5);
    truth = kind == 0 ? 16'h6996 : kind == 1 ? 16'h6666 : kind == 2 ? 16'hAAAA : kind == 3 ? 16'hFFFE
            : 16'($urandom);
    c = gate_command(gate, truth, V0, $urandom_range(0, 99) < observe_chance);
    for (int k = 0; k < FANINS; k++) begin
      int choice;
      int index;
      choice = $urandom_range(0, 99);
      goods[k] = 2'($urandom_range(0, 2));
      if (choice < fanin_chance) begin
        index = pick_list();
        if (index >= 0) begin
          c.loc[k*LOC_BITS +: LOC_BITS] = pool[index].loc;
          goods[k] = pool[index].good;
          if (pool[index].order > needs) needs = pool[index].order;
        end
      end else if (choice < fanin_chance + 5) begin
        c.fanin_stale[k] = 1'b1;
      end else if (choice < fanin_chance + 15) begin
        goods[k] = V0;
      end
      c.fanin_good[2*k +: 2] = goods[k];
    end
    c.good = eval3(truth, c.fanin_good);
    if ($urandom_range(0, 9) == 0) c.good = 2'($urandom_range(0, 2));
    for (int j = $urandom_range(0, site_max); j > 0; j--) begin
      int number;
      int lane;
      number = $urandom_range(0, number_range - 1);
      lane = $urandom_range(0, 3) == 0 ? $urandom_range(0, 3) : LANE;
      if (!used.exists(number * 4 + lane)) begin
        used[number*4+lane] = 1;
        sites.push_back(site_of(number, $urandom_range(0, 4), $urandom_range(0, 1), lane));
      end
    end
    add_sites(c, sites);
    c.status = 2'($urandom_range(0, 3));
    return c;
  endfunction

  // DRIVER
  int send_gap = 0;                                 // percent of cycles without a command

  always @(posedge clk) begin
    if (rst_n && rsp_ready && send_queue.size() != 0 && send_needs[0] < gates_answered
        && $urandom_range(0, 99) >= send_gap) begin
      command_t c;
      c = send_queue.pop_front();
      void'(send_needs.pop_front());
      cmd_valid <= 1'b1;
      cmd_kind <= c.kind;
      cmd_gate <= c.gate;
      cmd_good <= c.good;
      cmd_fanin_good <= c.fanin_good;
      cmd_fanin_stale <= c.fanin_stale;
      cmd_truth <= c.truth;
      cmd_observe <= c.observe;
      cmd_site_valid <= c.site_valid;
      cmd_sites <= c.sites;
      cmd_loc <= c.loc;
      cmd_status <= c.status;
    end else begin
      cmd_valid <= 1'b0;
    end
  end

  int det_gap = 0;                                  // percent of cycles with cmd_det_ready low

  always @(posedge clk) begin
    if (det_gap == 0) cmd_det_ready <= 1'b1;
    else if ($urandom_range(0, 9) == 0) cmd_det_ready <= $urandom_range(0, 99) >= det_gap;
  end

  // CHECKER
  int  errors = 0;
  int  responses = 0;
  int  det_seen [$];
  bit  det_closed = 0;
  int  beats_after_drop = 0;
  bit  in_reset = 1;
  int  cycle = 0;
  int  first_response_cycle = -1;
  int  last_response_cycle = -1;
  int  ready_low_cycles = 0;

  // The heap words are read back from every copy a few cycles after the response, when the last write has landed.
  logic [LOC_BITS-1:0] check_loc [$];
  int                  check_due [$];
  logic [15:0]         check_entries [$];

  function automatic logic [127:0] heap_word(int copy, int address);
    logic [127:0] word [4][2];
    word[0][0] = dut.u_heap.g_copy[0].g_way[0].u_sram.u_macro.memory[address];
    word[0][1] = dut.u_heap.g_copy[0].g_way[1].u_sram.u_macro.memory[address];
    word[1][0] = dut.u_heap.g_copy[1].g_way[0].u_sram.u_macro.memory[address];
    word[1][1] = dut.u_heap.g_copy[1].g_way[1].u_sram.u_macro.memory[address];
    word[2][0] = dut.u_heap.g_copy[2].g_way[0].u_sram.u_macro.memory[address];
    word[2][1] = dut.u_heap.g_copy[2].g_way[1].u_sram.u_macro.memory[address];
    word[3][0] = dut.u_heap.g_copy[3].g_way[0].u_sram.u_macro.memory[address];
    word[3][1] = dut.u_heap.g_copy[3].g_way[1].u_sram.u_macro.memory[address];
    return word[copy][dut.u_heap.way[address][copy]];
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors < 20) $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) begin
    cycle++;
    if (cmd_det_ready) beats_after_drop = 0;
    if (!in_reset) begin
      if (rsp_det_valid) begin
        if (cmd_det_ready == 1'b0) beats_after_drop++;
        if (beats_after_drop > LINK_SLACK) fail("detection beat beyond the link slack");
        if (rsp_det_count == 0 || rsp_det_count > MW) fail($sformatf("detection count %0d", rsp_det_count));
        if (det_closed) fail("detection beat after the gate's last beat");
        for (int j = 0; j < MW; j++) begin
          if (j < rsp_det_count) det_seen.push_back(rsp_det_fault[14*j +: 14]);
        end
        det_closed = rsp_det_last;
      end
      if (rsp_valid) begin
        response_t got;
        response_t want;
        int count;
        got = '{gate: rsp_gate, good: rsp_good, observe: rsp_observe, stale: rsp_stale, status: rsp_status,
                loc: rsp_loc, overflow: rsp_overflow, det_any: rsp_det_any};
        if (first_response_cycle < 0) first_response_cycle = cycle;
        last_response_cycle = cycle;
        responses++;
        gates_answered++;
        if (expect_queue.size() == 0) begin
          fail("unexpected response");
        end else begin
          want = expect_queue.pop_front();
          count = expect_det_count.pop_front();
          begin
            int length;
            length = expect_list_count.pop_front();
            for (int i = 0; i < length; i++) begin
              check_entries.push_back(expect_list.pop_front());
            end
            if (length != 0) begin
              check_loc.push_back(want.loc);
              check_due.push_back(cycle + 3);
            end
          end
          if (got != want)
            fail($sformatf("gate %0d (response %0d) response %h, expected %h (loc %h/%h ovf %0d/%0d det %0d/%0d)", want.gate,
                           gates_answered - 1, got, want, got.loc, want.loc, got.overflow, want.overflow, got.det_any,
                           want.det_any));
          if (det_seen.size() != count) fail($sformatf("gate %0d: %0d detections, expected %0d", want.gate,
                                                       det_seen.size(), count));
          for (int i = 0; i < count; i++) begin
            int number;
            number = expect_det.pop_front();
            if (i < det_seen.size() && det_seen[i] != number)
              fail($sformatf("gate %0d detection %0d is %0d, expected %0d", want.gate, i, det_seen[i], number));
          end
          if (count != 0 && !det_closed) fail($sformatf("gate %0d: no last detection beat", want.gate));
        end
        det_seen.delete();
        det_closed = 0;
      end
    end
    while (check_due.size() != 0 && check_due[0] <= cycle) begin
      logic [LOC_BITS-1:0] loc;
      loc = check_loc.pop_front();
      void'(check_due.pop_front());
      for (int i = 0; i < loc[21:11]; i++) begin
        logic [15:0] want_entry;
        int position;
        want_entry = check_entries.pop_front();
        position = loc[10:8] + i;
        for (int copy = 0; copy < 4; copy++) begin
          logic [127:0] word;
          word = heap_word(copy, (loc[7:0] + position / MW) & 255);
          if (word[16*(position%MW) +: 16] != want_entry)
            fail($sformatf("list %h entry %0d copy %0d is %h, expected %h", loc, i, copy, word[16*(position%MW) +: 16],
                           want_entry));
        end
      end
    end
    if (rsp_ready) ready_low_cycles = 0;
    else ready_low_cycles++;
  end

  // COVERAGE
  // Counts of the lane's rarer internal events, printed at the end so that a run shows what it exercised.
  int cover_bitmap_stall = 0;
  int cover_output_stall = 0;
  int cover_pending_hit = 0;
  int cover_spare_write = 0;
  int cover_straddle = 0;
  int cover_two_beats = 0;

  always @(posedge clk) begin
    if (dut.head_block_valid && !dut.head_marked) cover_bitmap_stall++;
    if (dut.head_block_valid && dut.head_marked && !dut.head_block_pop) cover_output_stall++;
    if (dut.u_detect.pend_hit1 != 0 || dut.u_detect.pend_hit2 != 0) cover_pending_hit++;
    if (dut.u_compact.second_write) cover_spare_write++;
    if (dut.u_join.advance && dut.u_join.same[MW-1]) cover_straddle++;
    if (rsp_det_valid && !rsp_det_last) cover_two_beats++;
  end

  // SEQUENCING
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic drain(int limit = 200000);
    int waited;
    waited = 0;
    while ((send_queue.size() != 0 || expect_queue.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("drain timed out with %0d commands and %0d responses left",
                                        send_queue.size(), expect_queue.size()));
    wait_cycles(20);
  endtask

  task automatic do_reset(int length);
    in_reset = 1;
    rst_n <= 1'b0;
    send_queue.delete();
    send_needs.delete();
    expect_queue.delete();
    expect_list.delete();
    expect_list_count.delete();
    check_loc.delete();
    check_due.delete();
    check_entries.delete();
    expect_det_count.delete();
    expect_det.delete();
    det_seen.delete();
    det_closed = 0;
    model_reset();
    sim_cycle += 2;
    gates_issued = 0;
    gates_answered = 0;
    wait_cycles(length);
    rst_n <= 1'b1;
    @(posedge clk);
    in_reset = 0;
    // the lane holds its link ready low until the bitmap is clear
    while (!rsp_ready) begin
      @(posedge clk);
      if (ready_low_cycles > 200) begin
        fail("link ready stays low after reset");
        break;
      end
    end
    if (ready_low_cycles < 64) fail($sformatf("link ready rose %0d cycles after reset", ready_low_cycles));
  endtask

  int passed = 0;
  int failed = 0;
  int test_errors;
  string test_name;

  task automatic begin_test(string name);
    test_name = name;
    test_errors = errors;
  endtask

  task automatic end_test();
    drain();
    if (errors == test_errors) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, errors - test_errors);
    end
  endtask

  // TESTS
  int gate_number = 0;

  function automatic int next_gate();
    gate_number = (gate_number + 1) % 2048;
    return gate_number;
  endfunction

  // a gate whose list is exactly the given lane numbers, made from output sites
  function automatic void issue_site_list(int numbers [$], logic [1:0] good, bit observe = 0,
                                          logic [FANINS*LOC_BITS-1:0] loc = '0, logic [15:0] truth = 16'h0000);
    command_t    c;
    logic [19:0] sites [$];
    c = gate_command(next_gate(), truth, good, observe);
    c.loc = loc;
    foreach (numbers[i]) sites.push_back(site_of(numbers[i], 0, good == V0 ? 1 : 0));
    add_sites(c, sites);
    issue(c);
  endfunction

  task automatic test_short_lists();
    begin_test("short lists, one gate a cycle");
    issue_clear();
    number_range = 512;
    for (int i = 0; i < 400; i++) issue(random_gate(next_gate(), 60, 3, 10));
    end_test();
  endtask

  task automatic test_throughput();
    int start_cycle;
    int gates;
    begin_test("throughput of short-list gates");
    issue_clear();
    drain();
    gates = 300;
    for (int i = 0; i < gates; i++) begin
      command_t    c;
      logic [19:0] sites [$];
      c = gate_command(next_gate(), 16'hAAAA, V0, 0);
      sites.push_back(site_of(i, 0, 1));
      add_sites(c, sites);
      issue(c);
    end
    start_cycle = cycle;
    first_response_cycle = -1;
    drain();
    $display("FIGURE lane_gates_per_kcycle %0d", gates * 1000 / (last_response_cycle - first_response_cycle + 1));
    // a merge tree with stalls injected cannot keep the rate
    if (!$test$plusargs("tree_stall") && last_response_cycle - first_response_cycle + 1 > gates + 2)
      fail("short-list gates below one a cycle");
    end_test();
  endtask

  task automatic test_latency();
    int start;
    command_t    c;
    logic [19:0] sites [$];
    begin_test("latency of one short-list gate");
    drain();
    c = gate_command(next_gate(), 16'hAAAA, V0, 0);
    sites.push_back(site_of(7, 0, 1));
    add_sites(c, sites);
    issue(c);
    @(posedge clk);
    while (!cmd_valid) @(posedge clk);
    start = cycle;
    while (!rsp_valid) @(posedge clk);
    $display("FIGURE lane_latency_cycles %0d", cycle - start);
    end_test();
  endtask

  task automatic test_merge_rate();
    logic [LOC_BITS-1:0] level [$];
    logic [LOC_BITS-1:0] next_level [$];
    int merged_before;
    int gates;
    begin_test("merge rate with long lists");
    issue_clear();
    for (int i = 0; i < 32; i++) begin
      int numbers [$];
      numbers.delete();
      for (int j = 0; j < 8; j++) numbers.push_back(i * 8 + j);
      issue_site_list(numbers, V0);
      level.push_back(last_loc());
    end
    for (int depth = 0; depth < 2; depth++) begin
      next_level.delete();
      for (int i = 0; i + 3 < level.size(); i += 4) begin
        command_t c;
        c = gate_command(next_gate(), 16'h6996, V0, 0);
        for (int k = 0; k < 4; k++) c.loc[k*LOC_BITS +: LOC_BITS] = level[i+k];
        depend_on_all();
        issue(c);
        next_level.push_back(last_loc());
      end
      level = next_level;
    end
    drain();
    // two lists of about 128 entries each, merged again and again
    merged_before = merged_entries;
    gates = 60;
    for (int i = 0; i < gates; i++) begin
      command_t c;
      c = gate_command(next_gate(), 16'h6666, V0, 0);
      c.loc[0 +: LOC_BITS] = level[0];
      c.loc[LOC_BITS +: LOC_BITS] = level[1];
      issue(c);
    end
    first_response_cycle = -1;
    drain();
    // the responses span all gates but the first
    $display("FIGURE lane_merged_per_kcycle %0d", (merged_entries - merged_before) * (gates - 1) / gates * 1000
                                                  / (last_response_cycle - first_response_cycle));
    end_test();
  endtask

  task automatic test_packing();
    int numbers [$];
    int overflow_at;
    begin_test("packing: 1024 one-entry lists fill a half, the next overflows");
    issue_clear();
    overflow_at = -1;
    for (int i = 0; i < 1025; i++) begin
      numbers = '{i};
      issue_site_list(numbers, V0);
      if (last_overflow && overflow_at < 0) overflow_at = i;
    end
    if (overflow_at != 1024) fail($sformatf("model overflow at list %0d", overflow_at));
    end_test();

    begin_test("packing: 128 full words, then one entry overflows");
    issue_cycle();
    overflow_at = -1;
    for (int i = 0; i < 129; i++) begin
      numbers.delete();
      for (int j = 0; j < (i < 128 ? 8 : 1); j++) numbers.push_back(i * 8 + j);
      issue_site_list(numbers, V1);
      if (last_overflow && overflow_at < 0) overflow_at = i;
    end
    if (overflow_at != 128) fail($sformatf("model overflow at list %0d", overflow_at));
    end_test();
  endtask

  // builds lists of growing length by joining four lists with an exclusive or
  task automatic test_long_lists();
    logic [LOC_BITS-1:0] level [$];
    logic [LOC_BITS-1:0] next_level [$];
    begin_test("long lists across blocks and heap words");
    issue_clear();
    for (int i = 0; i < 64; i++) begin
      int numbers [$];
      numbers.delete();
      for (int j = 0; j < 8; j++) numbers.push_back(i * 8 + j);
      issue_site_list(numbers, V0);
      level.push_back(last_loc());
    end
    // each level starts a new simulated cycle, so that it has a half of its own and reads the half before
    for (int depth = 0; depth < 3; depth++) begin
      next_level.delete();
      issue_cycle();
      for (int i = 0; i + 3 < level.size(); i += 4) begin
        command_t    c;
        logic [19:0] sites [$];
        c = gate_command(next_gate(), 16'h6996, V0, 0);
        for (int k = 0; k < 4; k++) c.loc[k*LOC_BITS +: LOC_BITS] = level[i+k];
        for (int k = 0; k < 4; k++) if (level[i+k][21:11] == 0) fail("model: an empty list in the long-list tree");
        depend_on_all();
        sites.push_back(site_of($urandom_range(0, 600), $urandom_range(0, 4), 1));
        add_sites(c, sites);
        issue(c);
        next_level.push_back(last_loc());
      end
      level = next_level;
    end
    // overlapping lists: the same faults in two fanins cancel
    for (int i = 0; i < 40; i++) issue(random_gate(next_gate(), 90, 8, 0));
    end_test();

    begin_test("long list that does not fit the rest of the half");
    issue_cycle();
    for (int i = 0; i < 120; i++) begin
      int numbers [$];
      numbers.delete();
      for (int j = 0; j < 8; j++) numbers.push_back(8000 + i * 8 + j);
      issue_site_list(numbers, V0);
    end
    begin
      command_t c;
      c = gate_command(next_gate(), 16'h6996, V0, 0);
      for (int k = 0; k < 4; k++) c.loc[k*LOC_BITS +: LOC_BITS] = level[0];
      c.loc[LOC_BITS +: LOC_BITS] = '0;
      depend_on_all();
      issue(c);
      if (!last_overflow) fail($sformatf("model: a list of %0d entries fits in %0d free words", level[0][21:11],
                                         128 - next_word));
    end
    end_test();
  endtask

  task automatic test_cycles();
    begin_test("cycle starts: halves, parity and old lists");
    issue_clear();
    number_range = 2048;
    for (int n = 0; n < 6; n++) begin
      for (int i = 0; i < 60; i++) issue(random_gate(next_gate(), 70, 6, 10));
      issue_cycle();
      if (n == 3) issue_cycle();
    end
    for (int i = 0; i < 60; i++) issue(random_gate(next_gate(), 70, 6, 10));
    end_test();
  endtask

  // two detections in one bank with different words in one block, then a later gate that must drop both
  task automatic test_two_detections();
    int numbers [$];
    logic [LOC_BITS-1:0] observed;
    logic [LOC_BITS-1:0] filler;
    int first;
    int second;
    begin_test("two detections in one bank, two words, dropped later");
    issue_clear();
    drain();
    first = 1 << 8 | 4 << 2 | 2;                     // bank 2, word 1
    second = 5 << 8 | 9 << 2 | 2;                    // bank 2, word 5
    numbers = '{first, second};
    issue_site_list(numbers, V0, 1);
    observed = last_loc();
    // filler entries between them put the two faults in separate blocks of the later gate
    numbers.delete();
    for (int j = 0; j < 8; j++) numbers.push_back(first + 1 + 4 * j);
    issue_site_list(numbers, V1);
    filler = last_loc();
    for (int repeat_gate = 0; repeat_gate < 3; repeat_gate++) begin
      command_t c;
      c = gate_command(next_gate(), 16'hAAAA, V0, 0);
      c.loc[0 +: LOC_BITS] = observed;
      c.loc[LOC_BITS +: LOC_BITS] = filler;
      c.fanin_good = {2'd0, 2'd0, V1, V0};
      depend_on_all();
      issue(c);
      if (expect_queue[expect_queue.size()-1].loc[21:11] != 0) fail("model kept a detected fault");
    end
    end_test();
  endtask

  // A detection must be seen by a gate right behind it, whether it waits in the drop stage, the write register, the
  // pending register or the last-write register, or has reached the bitmap. Each gap of unrelated gates moves the
  // second word of the observe gate to the next of those places.
  task automatic test_forwarding();
    int numbers [$];
    int low;
    int high;
    begin_test("detections seen by the next gates through every forwarding path");
    issue_clear();
    drain();
    for (int gap = 0; gap < 7; gap++) begin
      low = 1 << 8 | gap << 3 | 2;                   // bank 2, word 1
      high = 5 << 8 | gap << 3 | 2;                  // bank 2, word 5
      numbers = '{low, high};
      issue_site_list(numbers, V0, 1);
      for (int i = 0; i < gap; i++) begin
        numbers = '{i << 2};
        issue_site_list(numbers, V1);
      end
      numbers = '{high};
      issue_site_list(numbers, V0);
      if (expect_queue[expect_queue.size()-1].loc[21:11] != 0) fail("model kept the pending word's fault");
      numbers = '{low};
      issue_site_list(numbers, V0);
      if (expect_queue[expect_queue.size()-1].loc[21:11] != 0) fail("model kept the written word's fault");
      drain();
    end
    end_test();
  endtask

  task automatic test_detections();
    begin_test("observe gates, detections and back-pressure");
    issue_clear();
    number_range = 300;
    det_gap = 60;
    for (int i = 0; i < 400; i++) issue(random_gate(next_gate(), 80, 8, 50));
    end_test();
    det_gap = 0;
  endtask

  task automatic test_clear();
    int numbers [$];
    begin_test("campaign clear empties the bitmap and the heap");
    issue_clear();
    numbers = '{77, 78, 79};
    issue_site_list(numbers, V0, 1);
    issue_site_list(numbers, V0, 1);
    issue_clear();
    issue_site_list(numbers, V0, 1);
    if (expect_det_count[expect_det_count.size()-1] != 3) fail("model: detections after clear");
    end_test();
  endtask

  task automatic test_random(int count, int gap);
    begin_test($sformatf("random traffic, %0d gates", count));
    send_gap = gap;
    det_gap = 30;
    for (int i = 0; i < count; i++) begin
      int choice;
      choice = $urandom_range(0, 199);
      number_range = choice < 100 ? 256 : 4096;
      if (choice == 0) issue_cycle();
      else if (choice == 1) issue_clear();
      else issue(random_gate(next_gate(), 85, 8, 25));
    end
    end_test();
    send_gap = 0;
    det_gap = 0;
  endtask

  task automatic test_reset();
    begin_test("reset in mid-traffic, then a command in the first ready cycle");
    for (int i = 0; i < 200; i++) issue(random_gate(next_gate(), 80, 6, 30));
    wait_cycles(40);
    do_reset(3);
    for (int i = 0; i < 100; i++) issue(random_gate(next_gate(), 80, 6, 30));
    end_test();
    begin_test("reset of one cycle");
    for (int i = 0; i < 50; i++) issue(random_gate(next_gate(), 80, 6, 30));
    wait_cycles(9);
    do_reset(1);
    for (int i = 0; i < 100; i++) issue(random_gate(next_gate(), 80, 6, 30));
    end_test();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model_reset();
    sim_cycle = 0;
    merged_entries = 0;
    needs = -1;
    wait_cycles(2);
    do_reset(4);

    test_latency();
    test_short_lists();
    test_throughput();
    test_merge_rate();
    test_packing();
    test_long_lists();
    test_cycles();
    test_two_detections();
    test_forwarding();
    test_detections();
    test_clear();
    test_random(2000, 20);
    test_reset();
    test_random(3000, 0);

    $display("%0d responses checked", responses);
    $display("COVER bitmap_stall_cycles %0d output_stall_cycles %0d pending_merges %0d spare_writes %0d",
             cover_bitmap_stall, cover_output_stall, cover_pending_hit, cover_spare_write);
    $display("COVER straddling_faults %0d gates_with_several_beats %0d", cover_straddle, cover_two_beats);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20000000;
    $display("ERROR: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
