// Development testbench of the front-end partition with a reference model and four lane models.
`timescale 1ns/1ps

module fse_front_tb;
  import fse_pkg::*;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst_n;
  logic         in_valid;
  logic [1:0]   in_kind;
  logic [240:0] in_event;
  logic         in_observe;
  logic         in_ready;
  logic         cmd_valid;
  logic [1:0]   cmd_kind;
  logic [10:0]  cmd_gate;
  logic [1:0]   cmd_good;
  logic [7:0]   cmd_fanin_good;
  logic [3:0]   cmd_fanin_stale;
  logic [15:0]  cmd_truth;
  logic         cmd_observe;
  logic [7:0]   cmd_site_valid;
  logic [159:0] cmd_sites;
  logic [351:0] cmd_loc;
  logic [1:0]   cmd_status;
  logic [3:0]   wb_ready;
  logic [3:0]   wb_valid;
  logic [87:0]  wb_loc;
  logic [3:0]   scan_out;

  fse_front dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (4'b0),
    .scan_out        (scan_out),
    .in_valid        (in_valid),
    .in_kind         (in_kind),
    .in_event        (in_event),
    .in_observe      (in_observe),
    .in_ready        (in_ready),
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
    .wb_ready        (wb_ready),
    .wb_valid        (wb_valid),
    .wb_loc          (wb_loc)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  int errors = 0;          // mismatches since the last check
  int error_prints = 0;

  task automatic check(input string name, input bit ok, input string detail = "");
    if (ok) begin
      passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  function automatic void mismatch(input string text);
    errors++;
    if (error_prints < 8) begin
      error_prints++;
      $display("  mismatch at %0t: %s", $time, text);
    end
  endfunction

  // REFERENCE MODEL
  typedef struct {
    bit [1:0]   kind;
    bit [10:0]  gate;
    bit [1:0]   good;
    bit [7:0]   fanin_good;
    bit [3:0]   fanin_stale;
    bit [15:0]  truth;
    bit         observe;
    bit [7:0]   site_valid;
    bit [159:0] sites;
    bit [351:0] loc;
    bit [1:0]   status;
    int         serial;      // gate number since reset, -1 for other commands
    longint     sent;        // cycle the event was on the input
  } command_t;

  bit        ref_valid [2048];
  bit [1:0]  ref_good [2048];
  bit [21:0] ref_loc [2048][4];
  bit        ref_current [2048];
  bit        ref_last [2048];
  int        ref_serial [2048];     // serial of the last write of each gate
  command_t  expected [$];
  int        gate_serial;
  int        locator_salt = 1;

  function automatic bit [21:0] locator_of(input int serial, input int lane);
    bit [31:0] h;
    h = 32'(serial) * 32'h9e3779b1 + 32'(lane) * 32'h85ebca6b + 32'(locator_salt) * 32'hc2b2ae35;
    h = h ^ (h >> 15);
    h = h * 32'h2c1b3c6d;
    h = h ^ (h >> 12);
    // count never 0, so an empty locator is always told apart from a returned one
    return {h[31:22] | 10'h1, 1'b0, h[10:0]} ^ {h[20:11], 12'h0};
  endfunction

  function automatic bit [1:0] eval3(input bit [15:0] truth, input bit [7:0] values);
    bit one;
    bit zero;
    one = 0;
    zero = 0;
    for (int i = 0; i < 16; i++) begin
      bit reach;
      reach = 1;
      for (int k = 0; k < 4; k++) begin
        bit [1:0] v;
        v = values[2*k +: 2];
        if (v == 2'd0 && i[k]) reach = 0;
        if (v == 2'd1 && !i[k]) reach = 0;
      end
      if (reach && truth[i]) one = 1;
      if (reach && !truth[i]) zero = 1;
    end
    if (one && zero) return 2'd2;
    return one ? 2'd1 : 2'd0;
  endfunction

  function automatic void reference_reset();
    for (int g = 0; g < 2048; g++) begin
      ref_valid[g] = 0;
      ref_current[g] = 0;
      ref_last[g] = 0;
      ref_serial[g] = -1;
    end
    expected.delete();
    gate_serial = 0;
    locator_salt++;
  endfunction

  function automatic void reference_event(input bit [1:0] kind, input bit [240:0] ev,
                                          input bit observe, input longint now);
    command_t c;
    c = '{default: 0};
    c.kind = kind;
    c.serial = -1;
    c.sent = now;
    if (kind == CMD_CYCLE) begin
      for (int g = 0; g < 2048; g++) begin
        ref_last[g] = ref_current[g];
        ref_current[g] = 0;
      end
    end else if (kind == CMD_CLEAR) begin
      for (int g = 0; g < 2048; g++) begin
        ref_valid[g] = 0;
        ref_current[g] = 0;
        ref_last[g] = 0;
      end
    end else begin
      bit [10:0] gate;
      bit [3:0]  used;
      bit [3:0]  count;
      bit [19:0] kept [$];
      gate = ev[12:2];
      used = ev[76:73];
      count = ev[80:77];
      c.gate = gate;
      c.truth = ev[72:57];
      c.observe = observe;
      for (int k = 0; k < 4; k++) begin
        bit [10:0] f;
        f = ev[13 + 11*k +: 11];
        if (!used[k]) begin
          c.fanin_good[2*k +: 2] = 0;
        end else if (!ref_valid[f]) begin
          c.fanin_good[2*k +: 2] = 2;
        end else begin
          c.fanin_good[2*k +: 2] = ref_good[f];
          if (ref_current[f] || ref_last[f]) begin
            for (int l = 0; l < 4; l++) c.loc[(4*l+k)*22 +: 22] = ref_loc[f][l];
          end else begin
            c.fanin_stale[k] = 1;
          end
        end
      end
      c.good = eval3(c.truth, c.fanin_good);
      // sites
      if (count > 8) begin
        c.status[0] = 1;
        count = 8;
      end
      for (int i = 0; i < int'(count); i++) begin
        bit [19:0] s;
        bit        seen;
        s = ev[81 + 20*i +: 20];
        if (s[18:16] > 4) begin
          c.status[0] = 1;
        end else begin
          seen = 0;
          foreach (kept[j]) if (kept[j][15:0] == s[15:0]) seen = 1;
          if (seen) c.status[1] = 1;
          else kept.push_back(s);
        end
      end
      kept.sort() with (item[15:0]);
      foreach (kept[j]) begin
        c.sites[20*j +: 20] = kept[j];
        c.site_valid[j] = 1;
      end
      // issue and write-back in stream order
      c.serial = gate_serial;
      ref_current[gate] = 1;
      ref_valid[gate] = 1;
      ref_good[gate] = c.good;
      for (int l = 0; l < 4; l++) ref_loc[gate][l] = locator_of(gate_serial, l);
      ref_serial[gate] = gate_serial;
      gate_serial++;
    end
    expected.push_back(c);
  endfunction

  // STIMULUS
  typedef struct {
    bit [1:0]   kind;
    bit [240:0] ev;
    bit         observe;
    int         gap;           // idle cycles before the event
  } stimulus_t;

  stimulus_t stimulus [$];

  function automatic bit [240:0] gate_event(input bit [10:0] gate, input bit [10:0] f0,
      input bit [10:0] f1, input bit [10:0] f2, input bit [10:0] f3, input bit [3:0] used,
      input bit [15:0] truth, input bit [3:0] count, input bit [159:0] sites);
    bit [240:0] ev;
    ev = '0;
    ev[12:2] = gate;
    ev[23:13] = f0;
    ev[34:24] = f1;
    ev[45:35] = f2;
    ev[56:46] = f3;
    ev[72:57] = truth;
    ev[76:73] = used;
    ev[80:77] = count;
    ev[240:81] = sites;
    return ev;
  endfunction

  function automatic void add_gate(input bit [10:0] gate, input bit [10:0] f0, input bit [10:0] f1,
      input bit [10:0] f2, input bit [10:0] f3, input bit [3:0] used, input int gap = 0,
      input bit [3:0] count = 0, input bit [159:0] sites = '0);
    stimulus_t s;
    s.kind = CMD_GATE;
    s.ev = gate_event(gate, f0, f1, f2, f3, used, 16'($urandom), count, sites);
    s.observe = 1'($urandom);
    s.gap = gap;
    stimulus.push_back(s);
  endfunction

  function automatic void add_command(input bit [1:0] kind, input int gap = 0);
    stimulus_t s;
    s.kind = kind;
    s.ev = 241'($urandom);
    s.observe = 0;
    s.gap = gap;
    stimulus.push_back(s);
  endfunction

  function automatic bit [159:0] random_sites(input bit unique_faults);
    bit [159:0] s;
    for (int i = 0; i < 8; i++) begin
      s[20*i +: 16] = unique_faults ? 16'($urandom) : 16'($urandom_range(0, 5));
      s[20*i + 16 +: 3] = 3'($urandom_range(0, 9) < 8 ? $urandom_range(0, 4) : $urandom_range(5, 7));
      s[20*i + 19] = 1'($urandom);
    end
    return s;
  endfunction

  // LINK AND LANE SETTINGS
  int  send_delay = 1;        // the sender uses in_ready of this many cycles ago
  int  lane_latency = 12;
  int  lane_extra [4] = '{0, 0, 0, 0};
  int  ready_drop = 0;        // per mille chance a cycle that a lane drops ready
  bit  ready_hold [4] = '{0, 0, 0, 0};

  // CYCLE STATE
  longint cycle_count = 0;
  bit     in_reset = 1;
  bit     ready_history [$];
  bit [3:0] wb_ready_history [$];
  int     gap_left = 0;
  int     beats_sent = 0;
  int     queue_peak = 0;

  typedef struct {
    int     serial;
    longint due;
  } answer_t;

  answer_t answers [4][$];
  longint  last_due [4];
  int      down_cycles [4];
  longint  answered_at [int];          // serial to the cycle its last lane answered
  longint  command_at [int];           // serial to the cycle its command left
  int      commands_seen = 0;
  int      latency_max = 0;
  int      latency_min = 1000;
  longint  first_command = -1;
  longint  last_command = -1;
  int      clear_early = 0;
  int      cover_stall = 0;
  int      cover_hold = 0;
  int      cover_second_read = 0;
  int      cover_busy = 0;
  int      cover_write = 0;
  int      cover_quiet = 0;
  int      cover_conflict = 0;
  int      cover_ready_low = 0;
  int      cover_flight_full = 0;
  int      cover_stale = 0;
  int      cover_site_status = 0;

  // Drive at the falling edge, so the partition samples steady inputs.
  always @(negedge clk) begin
    cycle_count++;

    // command link
    if (cmd_valid && !in_reset) begin
      command_t c;
      // ready rule: every lane was ready two cycles ago
      if (wb_ready_history.size() >= 2 && wb_ready_history[wb_ready_history.size()-2] != 4'hf) begin
        mismatch($sformatf("command sent while a lane was not ready (%b)",
                           wb_ready_history[wb_ready_history.size()-2]));
      end
      if (expected.size() == 0) begin
        mismatch("command with none expected");
      end else begin
        c = expected.pop_front();
        commands_seen++;
        if (first_command < 0) first_command = cycle_count;
        last_command = cycle_count;
        if (cmd_kind != c.kind) begin
          mismatch($sformatf("kind %0d, expected %0d", cmd_kind, c.kind));
        end else if (c.kind == CMD_GATE) begin
          int latency;
          latency = int'(cycle_count - c.sent);
          if (latency > latency_max) latency_max = latency;
          if (latency < latency_min) latency_min = latency;
          command_at[c.serial] = cycle_count;
          if (cmd_gate != c.gate) mismatch($sformatf("gate %0d, expected %0d", cmd_gate, c.gate));
          if (cmd_good != c.good) mismatch($sformatf("gate %0d good %0d, expected %0d", c.gate, cmd_good, c.good));
          if (cmd_fanin_good != c.fanin_good) mismatch($sformatf("gate %0d fanin good %h, expected %h", c.gate, cmd_fanin_good, c.fanin_good));
          if (cmd_fanin_stale != c.fanin_stale) mismatch($sformatf("gate %0d stale %b, expected %b", c.gate, cmd_fanin_stale, c.fanin_stale));
          if (cmd_truth != c.truth) mismatch($sformatf("gate %0d truth", c.gate));
          if (cmd_observe != c.observe) mismatch($sformatf("gate %0d observe", c.gate));
          if (cmd_site_valid != c.site_valid) mismatch($sformatf("gate %0d site valid %b, expected %b", c.gate, cmd_site_valid, c.site_valid));
          if (cmd_sites != c.sites) mismatch($sformatf("gate %0d sites %h, expected %h", c.gate, cmd_sites, c.sites));
          if (cmd_status != c.status) mismatch($sformatf("gate %0d status %b, expected %b", c.gate, cmd_status, c.status));
          if (cmd_loc != c.loc) mismatch($sformatf("gate %0d locators %h, expected %h", c.gate, cmd_loc, c.loc));
          for (int l = 0; l < 4; l++) begin
            answer_t a;
            longint due;
            due = cycle_count + lane_latency + lane_extra[l];
            if (due <= last_due[l]) due = last_due[l] + 1;
            last_due[l] = due;
            a.serial = c.serial;
            a.due = due;
            answers[l].push_back(a);
          end
        end else if (c.kind == CMD_CLEAR) begin
          for (int l = 0; l < 4; l++) if (answers[l].size() != 0) clear_early++;
        end
      end
    end

    // lane answers
    for (int l = 0; l < 4; l++) begin
      wb_valid[l] = 1'b0;
      wb_loc[22*l +: 22] = 22'($urandom);
      if (!in_reset && answers[l].size() != 0 && answers[l][0].due <= cycle_count) begin
        answer_t a;
        a = answers[l].pop_front();
        wb_valid[l] = 1'b1;
        wb_loc[22*l +: 22] = locator_of(a.serial, l);
        answered_at[a.serial] = cycle_count;
      end
    end

    // lane ready
    for (int l = 0; l < 4; l++) begin
      if (in_reset || ready_hold[l]) begin
        wb_ready[l] = 1'b0;
      end else if (down_cycles[l] > 0) begin
        down_cycles[l]--;
        wb_ready[l] = 1'b0;
      end else begin
        wb_ready[l] = 1'b1;
        if ($urandom_range(0, 999) < ready_drop) down_cycles[l] = $urandom_range(1, 12);
      end
    end
    wb_ready_history.push_back(wb_ready);
    if (wb_ready_history.size() > 8) void'(wb_ready_history.pop_front());

    // input link
    ready_history.push_back(in_ready);
    if (ready_history.size() > 8) void'(ready_history.pop_front());
    in_valid = 1'b0;
    in_kind = 2'($urandom);
    in_event = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    in_observe = 1'($urandom);
    if (!in_reset && stimulus.size() != 0) begin
      if (gap_left == 0 && stimulus[0].gap > 0) begin
        gap_left = stimulus[0].gap;
        stimulus[0].gap = 0;
      end
      if (gap_left > 0) begin
        gap_left--;
      end else if (ready_history.size() >= send_delay &&
                   ready_history[ready_history.size()-send_delay]) begin
        stimulus_t s;
        s = stimulus.pop_front();
        in_valid = 1'b1;
        in_kind = s.kind;
        in_event = s.ev;
        in_observe = s.observe;
        beats_sent++;
        reference_event(s.kind, s.ev, s.observe, cycle_count);
      end
    end
    if (int'(dut.u_input.count) > queue_peak) queue_peak = int'(dut.u_input.count);
    if (dut.u_build.b_stall && dut.s2_valid) mismatch("read stage arrives at a stalled build stage");
    if (!in_reset) begin
      if (dut.u_build.b_stall) cover_stall++;
      if (dut.u_build.hold_full) cover_hold++;
      if (dut.s2_valid && !dut.s2_last) cover_second_read++;
      if (dut.u_issue.head_valid && (dut.u_issue.head_used & dut.fanin_busy) != 0) cover_busy++;
      if (dut.u_writeback.update_valid) cover_write++;
      if (dut.u_issue.quiet) cover_quiet++;
      if (dut.g_bank[0].u_bank.write_valid && dut.g_bank[0].u_bank.conflict) cover_conflict++;
      if (dut.g_bank[1].u_bank.write_valid && dut.g_bank[1].u_bank.conflict) cover_conflict++;
      if (dut.g_bank[2].u_bank.write_valid && dut.g_bank[2].u_bank.conflict) cover_conflict++;
      if (dut.g_bank[3].u_bank.write_valid && dut.g_bank[3].u_bank.conflict) cover_conflict++;
      if (!in_ready && dut.u_input.count != 0) cover_ready_low++;
      if (!dut.flight_room) cover_flight_full++;
      if (cmd_valid && cmd_kind == CMD_GATE && cmd_fanin_stale != 0) cover_stale++;
      if (cmd_valid && cmd_kind == CMD_GATE && cmd_status != 0) cover_site_status++;
    end
  end

  // PHASE HELPERS
  task automatic apply_reset(input int cycles, input int lanes_late);
    @(negedge clk);
    in_reset = 1;
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    for (int l = 0; l < 4; l++) begin
      answers[l].delete();
      last_due[l] = 0;
      down_cycles[l] = lanes_late + $urandom_range(0, 3);
    end
    stimulus.delete();
    gap_left = 0;
    reference_reset();
    ready_history.delete();
    rst_n = 1'b1;
    in_reset = 0;
  endtask

  task automatic drain(input int limit = 4000);
    int n;
    n = 0;
    while ((stimulus.size() != 0 || expected.size() != 0 ||
            answers[0].size() != 0 || answers[1].size() != 0 ||
            answers[2].size() != 0 || answers[3].size() != 0) && n < limit) begin
      @(negedge clk);
      n++;
    end
    repeat (8) @(negedge clk);
    if (n >= limit) mismatch($sformatf("drain timed out with %0d events and %0d commands left",
                                       stimulus.size(), expected.size()));
  endtask

  function automatic void start_measure();
    errors = 0;
    error_prints = 0;
    latency_max = 0;
    latency_min = 1000;
    first_command = -1;
    last_command = -1;
    commands_seen = 0;
    clear_early = 0;
  endfunction

  function automatic bit [10:0] gate_in_bank(input int bank);
    return 11'({9'($urandom_range(0, 200)), 2'(bank)});
  endfunction

  // TESTS
  int distance_cases [3] = '{20, 17, 16};

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    wb_valid = '0;
    wb_ready = '0;
    wb_loc = '0;
    in_kind = '0;
    in_event = '0;
    in_observe = 1'b0;
    for (int l = 0; l < 4; l++) last_due[l] = 0;
    reference_reset();

    // reset and the ready gate
    begin
      bit early;
      for (int l = 0; l < 4; l++) ready_hold[l] = 1;
      apply_reset(10, 0);
      early = 0;
      repeat (30) begin
        @(negedge clk);
        if (in_ready) early = 1;
      end
      ready_hold[0] = 0;
      ready_hold[1] = 0;
      ready_hold[2] = 0;
      repeat (10) begin
        @(negedge clk);
        if (in_ready) early = 1;
      end
      ready_hold[3] = 0;
      repeat (10) @(negedge clk);
      check("ready_after_lanes", !early && in_ready, "in_ready waits for every lane");
    end

    // write every gate once, then read them all back
    start_measure();
    for (int g = 0; g < 2048; g++) begin
      add_gate(11'(g), 11'($urandom), 11'($urandom), 11'($urandom), 11'($urandom), 4'h0);
    end
    drain(8000);
    for (int i = 0; i < 2048; i++) begin
      bit [10:0] f [4];
      for (int k = 0; k < 4; k++) f[k] = 11'({11'($urandom) >> 2, 2'(k)});
      add_gate(11'($urandom), f[0], f[1], f[2], f[3], 4'hf);
    end
    drain(8000);
    check("directory_readback", errors == 0, $sformatf("%0d commands, %0d errors", commands_seen, errors));

    // steady stream: distinct banks, no hazards, every lane ready
    start_measure();
    begin
      int n;
      n = 400;
      for (int i = 0; i < n; i++) begin
        bit [10:0] f [4];
        for (int k = 0; k < 4; k++) f[k] = 11'({9'($urandom_range(0, 100)), 2'(k)});
        add_gate(11'(1024 + i), f[0], f[1], f[2], f[3], 4'($urandom));
      end
      drain();
      check("latency_four", errors == 0 && latency_max == 4 && latency_min == 4,
            $sformatf("latency %0d to %0d", latency_min, latency_max));
      check("one_gate_a_cycle", errors == 0 && last_command - first_command + 1 == n,
            $sformatf("%0d gates in %0d cycles", n, last_command - first_command + 1));
    end

    // bank conflicts: two fanins in one bank take two reads, the same gate twice one read
    start_measure();
    begin
      int n;
      n = 200;
      for (int i = 0; i < n; i++) begin
        bit [10:0] a;
        bit [10:0] b;
        a = 11'({9'($urandom_range(0, 100)), 2'(i % 4)});
        b = 11'({9'($urandom_range(101, 200)), 2'(i % 4)});
        add_gate(11'(1024 + i), a, b, gate_in_bank((i + 1) % 4), gate_in_bank((i + 2) % 4), 4'hf);
      end
      drain();
      check("bank_conflict_two_reads", errors == 0 && last_command - first_command + 1 == 2 * n - 1,
            $sformatf("%0d gates in %0d cycles", n, last_command - first_command + 1));
      start_measure();
      for (int i = 0; i < n; i++) begin
        bit [10:0] a;
        a = 11'({9'($urandom_range(0, 100)), 2'(i % 4)});
        add_gate(11'(1024 + i), a, a, gate_in_bank((i + 1) % 4), a, 4'hf);
      end
      drain();
      check("same_gate_one_read", errors == 0 && last_command - first_command + 1 == n,
            $sformatf("%0d gates in %0d cycles", n, last_command - first_command + 1));
      start_measure();
      for (int i = 0; i < n; i++) begin
        bit [10:0] f [4];
        for (int k = 0; k < 4; k++) f[k] = 11'({9'($urandom_range(0, 511)), 2'($urandom_range(0, 1))});
        add_gate(11'($urandom), f[0], f[1], f[2], f[3], 4'($urandom));
      end
      drain();
      check("bank_conflict_random", errors == 0, $sformatf("%0d commands", commands_seen));
    end

    // scoreboard: a chain of dependent gates stalls for every write-back
    start_measure();
    begin
      int n;
      bit late;
      n = 30;
      add_gate(11'd5, 11'd0, 11'd0, 11'd0, 11'd0, 4'h0);
      for (int i = 1; i < n; i++) begin
        add_gate(11'(5 + 4 * i), 11'(5 + 4 * (i - 1)), 11'd0, 11'd0, 11'd0, 4'h1);
      end
      drain();
      late = 1;
      for (int i = 1; i < n; i++) begin
        int s;
        s = gate_serial - n + i;
        if (!command_at.exists(s) || !answered_at.exists(s - 1) || command_at[s] <= answered_at[s - 1]) late = 0;
      end
      check("scoreboard_chain", errors == 0 && late, "each command leaves after its fanin was answered");
    end

    // scoreboard: the same gate twice in flight, then a reader
    start_measure();
    for (int i = 0; i < 50; i++) begin
      bit [10:0] g;
      g = 11'($urandom_range(0, 7));
      add_gate(g, 11'($urandom_range(0, 7)), 11'($urandom_range(0, 7)), 11'($urandom_range(0, 7)),
               11'($urandom_range(0, 7)), 4'($urandom));
    end
    drain();
    check("scoreboard_repeats", errors == 0, $sformatf("%0d commands", commands_seen));

    // a reader twenty or seventeen cycles behind its fanin does not stall, sixteen does
    foreach (distance_cases[c]) begin
      int n;
      int d;
      d = distance_cases[c];
      n = 60;
      start_measure();
      for (int i = 0; i < n; i++) begin
        bit [10:0] f [4];
        for (int k = 0; k < 4; k++) f[k] = 11'({9'(320 + i), 2'(k)});
        if (i >= d) f[1] = 11'(4 * (i - d) + 1);
        add_gate(11'(4 * i + 1), f[0], f[1], f[2], f[3], 4'hf);
      end
      drain();
      if (d >= 17) begin
        check($sformatf("distance_%0d_no_stall", d), errors == 0 && latency_max == 4,
              $sformatf("latency %0d to %0d", latency_min, latency_max));
      end else begin
        check($sformatf("distance_%0d_stalls", d), errors == 0 && latency_max > 4,
              $sformatf("latency %0d to %0d", latency_min, latency_max));
      end
    end

    // stale and invalid fanins across cycle starts
    start_measure();
    begin
      add_command(CMD_CLEAR);
      add_gate(11'd100, 11'd0, 11'd0, 11'd0, 11'd0, 4'h0);
      add_gate(11'd101, 11'd0, 11'd0, 11'd0, 11'd0, 4'h0);
      add_command(CMD_CYCLE);
      add_gate(11'd102, 11'd100, 11'd101, 11'd50, 11'd51, 4'hf);
      add_command(CMD_CYCLE);
      add_gate(11'd103, 11'd100, 11'd102, 11'd101, 11'd99, 4'hf);
      add_command(CMD_CYCLE);
      add_gate(11'd104, 11'd102, 11'd103, 11'd100, 11'd104, 4'hf);
      add_gate(11'd100, 11'd100, 11'd103, 11'd102, 11'd104, 4'hf);
      add_command(CMD_CYCLE);
      add_command(CMD_CYCLE);
      add_gate(11'd105, 11'd100, 11'd104, 11'd103, 11'd105, 4'hf);
      drain();
      check("stale_and_invalid", errors == 0, $sformatf("%0d commands", commands_seen));
    end

    // random traffic with cycle starts, lane delays and ready drops
    start_measure();
    ready_drop = 20;
    lane_extra = '{0, 3, 9, 1};
    send_delay = 6;
    for (int i = 0; i < 3000; i++) begin
      if ($urandom_range(0, 999) < 3) begin
        add_command(CMD_CLEAR, $urandom_range(0, 2));
      end else if ($urandom_range(0, 99) < 3) begin
        add_command(CMD_CYCLE, $urandom_range(0, 2));
      end else begin
        add_gate(11'($urandom_range(0, 255)), 11'($urandom_range(0, 255)), 11'($urandom_range(0, 255)),
                 11'($urandom_range(0, 255)), 11'($urandom_range(0, 255)), 4'($urandom),
                 $urandom_range(0, 9) == 0 ? $urandom_range(0, 3) : 0, 4'($urandom_range(0, 10)),
                 random_sites(1'($urandom)));
      end
    end
    drain(40000);
    check("random_traffic", errors == 0, $sformatf("%0d commands, queue peak %0d", commands_seen, queue_peak));
    ready_drop = 0;
    lane_extra = '{0, 0, 0, 0};
    send_delay = 1;

    // site checks and sorting
    start_measure();
    for (int i = 0; i < 1000; i++) begin
      add_gate(11'($urandom), 11'd0, 11'd0, 11'd0, 11'd0, 4'h0, 0, 4'($urandom), random_sites(1'($urandom)));
    end
    drain();
    check("site_sort", errors == 0, $sformatf("%0d commands", commands_seen));

    // clear with gates in flight
    start_measure();
    lane_extra = '{0, 40, 0, 5};
    for (int r = 0; r < 5; r++) begin
      for (int i = 0; i < 20; i++) begin
        add_gate(11'($urandom_range(0, 63)), 11'($urandom_range(0, 63)), 11'($urandom_range(0, 63)),
                 11'($urandom_range(0, 63)), 11'($urandom_range(0, 63)), 4'($urandom));
      end
      add_command(CMD_CLEAR);
      for (int i = 0; i < 10; i++) begin
        add_gate(11'($urandom_range(0, 63)), 11'($urandom_range(0, 63)), 11'($urandom_range(0, 63)),
                 11'($urandom_range(0, 63)), 11'($urandom_range(0, 63)), 4'($urandom));
      end
    end
    drain(10000);
    check("clear_in_flight", errors == 0 && clear_early == 0,
          $sformatf("%0d commands, %0d lanes still owing at a clear", commands_seen, clear_early));
    lane_extra = '{0, 0, 0, 0};

    // a lane far behind fills the flight queue
    start_measure();
    lane_extra = '{0, 0, 300, 0};
    send_delay = 6;
    for (int i = 0; i < 400; i++) begin
      bit [10:0] f [4];
      for (int k = 0; k < 4; k++) f[k] = 11'({9'($urandom_range(0, 511)), 2'(k)});
      add_gate(11'($urandom), f[0], f[1], f[2], f[3], 4'($urandom));
    end
    drain(20000);
    check("lane_far_behind", errors == 0 && commands_seen == 400,
          $sformatf("%0d commands, queue peak %0d", commands_seen, queue_peak));
    lane_extra = '{0, 0, 0, 0};
    send_delay = 1;

    // reset in mid-traffic, then an event right away
    start_measure();
    ready_drop = 10;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 300; i++) begin
        add_gate(11'($urandom_range(0, 127)), 11'($urandom_range(0, 127)), 11'($urandom_range(0, 127)),
                 11'($urandom_range(0, 127)), 11'($urandom_range(0, 127)), 4'($urandom));
      end
      repeat ($urandom_range(20, 200)) @(negedge clk);
      apply_reset($urandom_range(2, 10), r == 0 ? 0 : $urandom_range(0, 20));
      for (int i = 0; i < 100; i++) begin
        add_gate(11'($urandom_range(0, 127)), 11'($urandom_range(0, 127)), 11'($urandom_range(0, 127)),
                 11'($urandom_range(0, 127)), 11'($urandom_range(0, 127)), 4'($urandom));
      end
      drain();
    end
    ready_drop = 0;
    check("reset_mid_traffic", errors == 0, $sformatf("%0d commands after resets", commands_seen));

    check("coverage", cover_stall > 0 && cover_hold > 0 && cover_second_read > 0 && cover_busy > 0 &&
          cover_write > 0 && cover_ready_low > 0 && cover_flight_full > 0 && cover_stale > 0 &&
          cover_site_status > 0 && cover_quiet > 0 && cover_conflict > 0,
          $sformatf("build stalls %0d, hold %0d, second reads %0d, busy %0d, reads skipped %0d, write beside a read %0d, writes %0d, ready low %0d, flight full %0d, stale %0d, site status %0d",
                    cover_stall, cover_hold, cover_second_read, cover_busy, cover_quiet, cover_conflict, cover_write,
                    cover_ready_low, cover_flight_full, cover_stale, cover_site_status));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
