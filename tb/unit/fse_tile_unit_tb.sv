// Development testbench of the tile top level, run against stand-in partitions.
`timescale 1ns/1ps
module fse_tile_unit_tb;
  import fse_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ev_valid = 1'b0;
  logic [255:0] ev_data = '0;
  logic         ev_ready;
  logic         res_valid;
  logic [255:0] res_data;
  logic         res_ready = 1'b1;
  logic [23:0]  scan_out;

  always #0.5 clk = ~clk;

  fse_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ev_valid  (ev_valid),
    .ev_data   (ev_data),
    .ev_ready  (ev_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready),
    .scan_en   (1'b0),
    .scan_in   (24'd0),
    .scan_out  (scan_out)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // REFERENCE MODEL OF THE TOP WITH THE STAND-IN PARTITIONS
  logic [255:0] expected [$];
  logic [255:0] expected_old [$];                  // segment before a reset, may be cut short
  logic [63:0]  observe_table [32];
  logic [3:0]   status_model;
  logic [31:0]  sim_cycle_model;
  int           mismatches = 0;
  int           received_items = 0;
  int           pack_histogram [4];
  int           old_window = 0;

  function automatic void model_reset();
    for (int i = 0; i < 32; i++) observe_table[i] = '0;
    status_model = '0;
    sim_cycle_model = '0;
  endfunction

  function automatic int detections(logic [19:0] site, logic observe);
    if (!observe) return 0;
    return site[15] ? int'(site[5:0]) * 16 : int'(site[5:0]);
  endfunction

  function automatic void model_event(logic [255:0] word);
    logic [7:0]  address;
    logic [63:0] data;
    address = word[9:2];
    data = word[81:18];
    case (word[1:0])
      EV_GATE: begin
        logic [10:0] gate;
        logic [15:0] truth;
        logic        observe;
        logic [79:0] result;
        logic [3:0]  overflow;
        gate = word[12:2];
        truth = word[72:57];
        observe = observe_table[gate[10:6]][gate[5:0]];
        result = '0;
        result[10:0] = gate;
        result[12:11] = truth[1:0] == 2'd3 ? 2'd2 : truth[1:0];
        result[13] = observe;
        result[14] = truth[13];
        for (int l = 0; l < 4; l++) begin
          logic [19:0] site;
          int count;
          site = word[81 + 20*l +: 20];
          count = detections(site, observe);
          for (int first = 0; first < count; first += 14) begin
            logic [255:0] det;
            int n;
            n = (count - first) < 14 ? count - first : 14;
            det = '0;
            det[1:0] = RES_DETECT;
            det[3:2] = 2'(l);
            det[7:4] = 4'(n);
            det[18:8] = gate;
            for (int j = 0; j < n; j++) det[19 + 16*j +: 16] = {14'(int'(gate) * 7 + first + j), 2'(l)};
            expected.push_back(det);
          end
          result[16 + 16*l +: 16] = {3'd0, count > 0, site[19], 2'd0, site[14:6]};
          overflow[l] = site[19];
        end
        expected.push_back({172'd0, result, 2'd1, RES_GATES});
        status_model |= {truth[15], truth[14], |overflow, truth[13]};
      end
      EV_CFG_WRITE: begin
        if (address < 8'h20) observe_table[address[4:0]] = data;
        if (address == REG_CONTROL && data[0]) sim_cycle_model = '0;
        if (address == REG_STATUS) status_model &= ~data[3:0];
      end
      EV_CFG_READ: begin
        logic [63:0] value;
        value = '0;
        if (address < 8'h20) value = observe_table[address[4:0]];
        if (address == REG_STATUS) value = {60'd0, status_model};
        if (address == REG_SIM_CYCLE) value = {32'd0, sim_cycle_model};
        if (address == REG_ID) value = {16'h4653, 36'd0, 4'd4, 8'd8};
        expected.push_back({174'd0, value, 8'd0, address, RES_CFG});
      end
      default: sim_cycle_model++;
    endcase
  endfunction

  // STREAM MONITOR
  int  cycle = 0;
  int  transfer_cycle = -1;
  int  first_result_cycle = -1;
  logic rst_seen = 1'b1;

  task automatic compare(logic [255:0] item);
    logic [255:0] want;
    received_items++;
    if (old_window > 0 && expected_old.size() > 0) begin
      want = expected_old.pop_front();
    end else if (expected.size() > 0) begin
      want = expected.pop_front();
    end else begin
      mismatches++;
      if (mismatches < 5) $display("unexpected result %h", item);
      return;
    end
    if (item !== want) begin
      mismatches++;
      if (mismatches < 5) $display("result %0d: got %h want %h", received_items, item, want);
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (old_window > 0) begin
      old_window--;
      if (old_window == 0) expected_old.delete();
    end
    if (!rst_n && rst_seen) begin
      expected_old = expected;
      expected.delete();
      old_window = 8;
      model_reset();
    end
    rst_seen = rst_n;
    if (rst_n && ev_valid && ev_ready) begin
      model_event(ev_data);
      transfer_cycle = cycle;
    end
    if (res_valid && first_result_cycle < 0) first_result_cycle = cycle;
    if (res_valid && res_ready) begin
      if (res_data[1:0] == RES_GATES) begin
        int n;
        n = int'(res_data[3:2]);
        if (n == 0 || res_data[255:244] != '0) begin
          mismatches++;
          $display("bad gate results word %h", res_data);
        end
        for (int k = n; k < 3; k++) if (res_data[4 + 80*k +: 80] != '0) mismatches++;
        pack_histogram[n]++;
        for (int k = 0; k < n; k++) compare({172'd0, res_data[4 + 80*k +: 80], 2'd1, RES_GATES});
      end else begin
        compare(res_data);
      end
    end
  end

  bit read_credits_out = 1'b0;
  always @(posedge clk) if (rst_n && dut.u_cfg.read_credits == '0) read_credits_out = 1'b1;

  // STIMULUS
  task automatic offer(logic [255:0] word);
    @(negedge clk);
    ev_valid = 1'b1;
    ev_data = word;
    do @(posedge clk); while (!(ev_ready && rst_n));
    @(negedge clk);
    ev_valid = 1'b0;
  endtask

  // Back to back, so that each word is taken at the edge after the one before it when the tile is ready.
  task automatic offer_burst(input logic [255:0] words[$]);
    int i;
    i = 0;
    @(negedge clk);
    ev_valid = 1'b1;
    ev_data = words[0];
    while (i < words.size()) begin
      @(posedge clk);
      if (ev_ready && rst_n) i++;
      @(negedge clk);
      if (i < words.size()) ev_data = words[i];
      else ev_valid = 1'b0;
    end
  endtask

  function automatic logic [255:0] gate_event(int gate, logic [15:0] truth, logic [19:0] s0, logic [19:0] s1,
                                              logic [19:0] s2, logic [19:0] s3);
    logic [255:0] word;
    word = '0;
    word[1:0] = EV_GATE;
    word[12:2] = 11'(gate);
    word[72:57] = truth;
    word[81 +: 80] = {s3, s2, s1, s0};
    return word;
  endfunction

  function automatic logic [255:0] cfg_write(logic [7:0] address, logic [63:0] data);
    return {174'd0, data, 8'd0, address, EV_CFG_WRITE};
  endfunction

  function automatic logic [255:0] cfg_read(logic [7:0] address);
    return {246'd0, address, EV_CFG_READ};
  endfunction

  function automatic logic [255:0] cycle_start();
    return {254'd0, EV_CYCLE};
  endfunction

  // A site field: detections 5:0, list length 14:6, detections times 16 at 15, delay 18:16, overflow 19
  function automatic logic [19:0] site(int detect, int length, bit many, int delay, bit overflow);
    return {overflow, 3'(delay), many, 9'(length), 6'(detect)};
  endfunction

  task automatic wait_drained(int limit);
    int waited = 0;
    while ((expected.size() > 0 || res_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic phase_end(string name);
    wait_drained(20000);
    check(mismatches == 0 && expected.size() == 0, name);
    if (mismatches != 0 || expected.size() != 0) $display("  %0d mismatches, %0d results missing", mismatches, expected.size());
    mismatches = 0;
  endtask

  function automatic logic [255:0] random_gate(int index, int observe_share);
    logic [19:0] s [4];
    for (int l = 0; l < 4; l++) begin
      s[l] = site(($urandom % 100 < observe_share) ? $urandom % 40 : 0, $urandom % 512, ($urandom % 20) == 0,
                  $urandom % 8, ($urandom % 30) == 0);
    end
    return gate_event(index % 2048, 16'($urandom), s[0], s[1], s[2], s[3]);
  endfunction

  // RES_READY PATTERNS
  int ready_mode = 0;                              // 0 always, 1 random, 2 held low
  always @(negedge clk) begin
    case (ready_mode)
      1: res_ready = ($urandom % 3) != 0;
      2: res_ready = 1'b0;
      default: res_ready = 1'b1;
    endcase
  end

  // SCRIPT
  int ready_rise;
  int reset_edge;
  bit ready_low_after_reset;

  initial begin
    model_reset();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // ev_ready after reset
    ready_rise = -1;
    for (int i = 0; i < 300; i++) begin
      @(posedge clk);
      if (ev_ready) begin
        ready_rise = i;
        break;
      end
    end
    $display("ev_ready rose %0d cycles after reset release", ready_rise);
    check(ready_rise > 64 && ready_rise < 100, "ev_ready rises once the lanes have cleared");

    // Latency of one short gate in an idle tile
    first_result_cycle = -1;
    offer(gate_event(5, 16'h0001, 0, 0, 0, 0));
    wait_drained(200);
    $display("latency %0d register stages", first_result_cycle - transfer_cycle);
    check(first_result_cycle - transfer_cycle == 19, "19 register stages from ev_data to res_data");
    phase_end("single gate result");

    // Configuration
    offer(cfg_read(8'h23));
    offer(cfg_read(8'h20));
    offer(cfg_read(8'h7f));
    offer(cfg_write(8'h01, 64'h8000_0000_0000_0021));
    offer(cfg_write(8'h1f, 64'hdead_beef_0123_4567));
    offer(cfg_read(8'h01));
    offer(cfg_read(8'h1f));
    offer(cfg_write(8'h23, 64'hffff));
    offer(cfg_read(8'h23));
    for (int i = 0; i < 5; i++) offer(cycle_start());
    offer(cfg_read(8'h22));
    offer(cfg_write(8'h20, 64'h1));
    offer(cfg_read(8'h22));
    offer(cycle_start());
    offer(cfg_read(8'h22));
    offer(cfg_read(8'h01));
    phase_end("configuration reads and writes");
    check(dut.u_front.clears_seen == 1, "CONTROL.CLEAR reaches the front end as one beat");

    // Observe gates with detections in several lanes, in stream order
    offer(gate_event(64 + 0, 16'h0000, site(3, 1, 0, 0, 0), site(0, 2, 0, 0, 0), site(20, 3, 0, 0, 0), site(14, 4, 0, 0, 0)));
    offer(gate_event(64 + 5, 16'h0002, site(15, 1, 0, 3, 0), site(28, 2, 0, 0, 0), site(1, 3, 0, 7, 0), site(0, 4, 0, 0, 0)));
    offer(gate_event(64 + 1, 16'h0001, site(9, 1, 0, 0, 0), site(9, 2, 0, 0, 0), site(9, 3, 0, 0, 0), site(9, 4, 0, 0, 0)));
    offer(gate_event(127 + 0, 16'h0001, site(9, 1, 0, 0, 0), site(9, 2, 0, 0, 0), site(9, 3, 0, 0, 0), site(9, 4, 0, 0, 0)));
    phase_end("detection words before their gate result, lanes 0 to 3");

    // STATUS in stream order
    offer(gate_event(7, 16'h2000, 0, 0, 0, 0));
    offer(cfg_read(8'h21));
    offer(gate_event(8, 16'h4000, 0, site(0, 1, 0, 0, 1), 0, 0));
    offer(cfg_read(8'h21));
    offer(cfg_write(8'h21, 64'h1));
    offer(cfg_read(8'h21));
    offer(gate_event(9, 16'h8000, 0, 0, 0, 0));
    offer(cfg_write(8'h21, 64'hf));
    offer(cfg_read(8'h21));
    phase_end("STATUS set and cleared in stream order");

    // Packing while the output is held
    for (int i = 0; i < 32; i++) pack_histogram[i % 4] = 0;
    ready_mode = 2;
    for (int i = 0; i < 24; i++) offer(gate_event(200 + i, 16'h0001, 0, 0, 0, 0));
    repeat (40) @(posedge clk);
    ready_mode = 0;
    phase_end("gate results queued behind a held output");
    $display("gate words by count: 1:%0d 2:%0d 3:%0d", pack_histogram[1], pack_histogram[2], pack_histogram[3]);
    check(pack_histogram[3] >= 6, "queued gate results share words three at a time");

    // More configuration reads than read credits while the output is held
    ready_mode = 2;
    fork
      for (int i = 0; i < 12; i++) offer(cfg_read(8'(i % 3 == 0 ? 8'h23 : 8'h01)));
      begin
        repeat (60) @(posedge clk);
        ready_mode = 0;
      end
    join
    phase_end("configuration reads beyond the read credits");
    check(read_credits_out, "read credits ran out and admission waited");

    // OBSERVE write followed at once by gates of its word
    begin
      logic [255:0] burst[$];
      burst = '{cfg_write(8'h03, 64'h0000_0000_0000_0020), gate_event(192 + 5, 16'h0001, site(2, 1, 0, 0, 0), 0, 0, 0),
                gate_event(192 + 6, 16'h0001, site(2, 1, 0, 0, 0), 0, 0, 0),
                cfg_write(8'h03, 64'h0000_0000_0000_0040), gate_event(192 + 5, 16'h0001, site(2, 1, 0, 0, 0), 0, 0, 0),
                gate_event(192 + 6, 16'h0001, site(2, 1, 0, 0, 0), 0, 0, 0),
                cfg_write(8'h04, 64'h1), gate_event(192 + 6, 16'h0001, site(2, 1, 0, 0, 0), 0, 0, 0),
                cfg_read(8'h03), cfg_write(8'h03, 64'h0), cfg_read(8'h03), gate_event(192 + 6, 16'h0001, 0, 0, 0, 0)};
      offer_burst(burst);
    end
    phase_end("OBSERVE write followed at once by a gate of its word");

    // OBSERVE write waiting in the head with a gate of its word in the skid
    begin
      logic [255:0] burst[$];
      bit           skid_held;
      ready_mode = 2;
      for (int i = 0; i < 200; i++) begin
        if (dut.u_cfg.credits == '0) begin
          repeat (40) @(posedge clk);
          if (dut.u_cfg.credits == '0) break;
        end
        offer(gate_event(400 + i, 16'h0001, 0, 0, 0, 0));
        repeat (2) @(posedge clk);
      end
      burst = '{cfg_write(8'h0a, 64'h0000_0000_0000_0300), gate_event(640 + 9, 16'h0001, site(2, 1, 0, 0, 0), 0, 0, 0),
                gate_event(640 + 8, 16'h0001, site(2, 1, 0, 0, 0), 0, 0, 0),
                gate_event(640 + 10, 16'h0001, site(2, 1, 0, 0, 0), 0, 0, 0)};
      fork
        offer_burst(burst);
        begin
          repeat (12) @(posedge clk);
          skid_held = dut.u_rx.head_valid && dut.u_rx.skid_valid && dut.u_cfg.is_observe_write
                      && dut.u_rx.skid_data[1:0] == EV_GATE;
          ready_mode = 0;
        end
      join
      check(skid_held, "the write waits in the head with a gate in the skid");
    end
    phase_end("OBSERVE write followed by gates of its word through the skid");

    // Random bursts of OBSERVE writes, reads and gates of the same words
    ready_mode = 1;
    for (int n = 0; n < 150; n++) begin
      logic [255:0] burst[$];
      int length;
      length = 1 + $urandom % 6;
      burst.delete();
      for (int i = 0; i < length; i++) begin
        int pick;
        pick = $urandom % 100;
        if (pick < 30) burst.push_back(cfg_write(8'($urandom % 4), {$urandom, $urandom}));
        else if (pick < 40) burst.push_back(cfg_read(8'($urandom % 4)));
        else burst.push_back(gate_event($urandom % 256, 16'h0001, site($urandom % 3, 1, 0, 0, 0), 0, 0, 0));
      end
      offer_burst(burst);
      if ($urandom % 4 == 0) repeat ($urandom % 30) @(posedge clk);
    end
    ready_mode = 0;
    phase_end("random bursts of OBSERVE writes and gates of their words");

    // Random traffic with random res_ready
    offer(cfg_write(8'h00, 64'hffff_0000_ffff_0000));
    offer(cfg_write(8'h05, 64'h0f0f_0f0f_0f0f_0f0f));
    ready_mode = 1;
    for (int i = 0; i < 600; i++) begin
      int pick;
      pick = $urandom % 100;
      if (pick < 80) offer(random_gate(($urandom % 2) ? $urandom % 64 : 320 + $urandom % 64, 60));
      else if (pick < 85) offer(cycle_start());
      else if (pick < 92) offer(cfg_read(8'($urandom % 40)));
      else if (pick < 96) offer(cfg_write(8'h21, 64'($urandom % 16)));
      else offer(cfg_write(8'($urandom % 32), {$urandom, $urandom}));
    end
    phase_end("random traffic under random res_ready");

    // One observe gate with many detections while another lane has a long wait
    ready_mode = 1;
    offer(gate_event(3, 16'h0001, site(63, 1, 1, 0, 0), site(2, 1, 0, 7, 0), site(40, 1, 1, 0, 0), site(0, 1, 0, 7, 0)));
    for (int i = 0; i < 20; i++) offer(random_gate(i, 30));
    phase_end("a gate with a thousand detections in one lane");
    ready_mode = 0;

    // Reset pulse of one cycle in mid-traffic
    fork
      begin
        for (int i = 0; i < 40; i++) offer(random_gate(i, 40));
      end
      begin
        repeat (25) @(posedge clk);
        @(negedge clk);
        ev_valid = 1'b1;
        rst_n = 1'b0;
        @(posedge clk);
        reset_edge = cycle;
        @(negedge clk);
        ready_low_after_reset = !ev_ready;
        rst_n = 1'b1;
      end
    join_any
    check(ready_low_after_reset, "ev_ready low in the cycle after reset is sampled");
    repeat (4) @(posedge clk);
    check(dut.u_front.reset_edges > 0 && dut.u_lane0.reset_edges > 0 && dut.u_lane3.reset_edges > 0,
          "a one-cycle reset pulse resets the partitions");
    wait fork;
    phase_end("results after a reset in mid-traffic");

    // Stretch and the edge by which every unit is in reset, for a pulse of one cycle
    begin
      int in_reset_by;
      int west_release;
      in_reset_by = -1;
      west_release = -1;
      @(negedge clk);
      rst_n = 1'b0;
      for (int i = 1; i <= 20; i++) begin
        @(posedge clk);
        #0.1;
        if (i == 1) rst_n = 1'b1;
        if (in_reset_by < 0 && !dut.west_rst_n && !dut.east_rst_n && !dut.u_front.rst_q && !dut.u_lane0.rst_q
            && !dut.u_lane1.rst_q && !dut.u_lane2.rst_q && !dut.u_lane3.rst_q && !ev_ready) begin
          in_reset_by = i;
        end
        if (west_release < 0 && i > 1 && dut.west_rst_n) west_release = i;
      end
      // The last reset register of every unit is low after edge 4, so every unit takes its reset at edge 5.
      $display("every unit in reset at edge %0d, counting the first edge that samples rst_n = 0 as edge 1", in_reset_by + 1);
      check(in_reset_by + 1 == 5, "every unit in reset at edge 5");
      $display("west reset released at edge %0d", west_release);
      check(west_release == 11, "internal reset held 8 cycles beyond the capture of the rising pin");
    end
    offer(cfg_read(8'h23));
    offer(gate_event(1, 16'h0001, 0, 0, 0, 0));
    phase_end("first accesses after a short reset");
    check(dut.u_front.link_errors == 0 && dut.u_lane0.link_errors == 0 && dut.u_lane1.link_errors == 0
          && dut.u_lane2.link_errors == 0 && dut.u_lane3.link_errors == 0, "link slack kept by the senders");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
