--- a/tb/fse_tile_tb.sv
+++ b/tb/fse_tile_tb.sv
@@ -7,6 +7,7 @@
   localparam int EXPECT_DEPTH = 1 << 17;
   localparam int PENDING_DEPTH = 1 << 12;
   localparam int BOUNDARY_DEPTH = 64;
+  localparam int CLEAR_DEPTH = 256;
   localparam int PHASE_DEPTH = 16;
 
   // RUN TIMING
@@ -39,11 +40,18 @@
 
   // EVENT AND RESULT CODES
   localparam logic [1:0] EVENT_GATE = 2'd0;
+  localparam logic [1:0] EVENT_CONFIG_WRITE = 2'd1;
   localparam logic [1:0] EVENT_CONFIG_READ = 2'd2;
   localparam logic [1:0] RESULT_GATES = 2'd0;
   localparam logic [1:0] RESULT_DETECT = 2'd1;
   localparam logic [1:0] RESULT_CONFIG = 2'd2;
 
+  // REGISTERS
+  localparam logic [7:0] REG_CONTROL = 8'h20;
+  localparam logic [7:0] REG_ID = 8'h23;
+  localparam logic [7:0] REG_DETECTED = 8'h24;
+  localparam logic [63:0] ID_VALUE = 64'h4653_0000_0000_1408;
+
   // FIGURE TARGETS
   localparam int TARGET_GATES = 1000;
   localparam int TARGET_MERGED = 32000;
@@ -78,7 +86,7 @@
 
   // RUN OPTIONS
   string case_name = "directed";
-  string cases_dir = "tests/cases";
+  string cases_dir = "";
   string test_name = "";
   int seed = 1;
   int gap_percent = 0;                             // chance of an ev_valid gap before an event
@@ -148,6 +156,15 @@
   int stall_cycles = 0;
   int burst_left = 0;
 
+  // DETECTED STATE
+  logic [31:0] detected_sum = '0;                  // c of the detection words since the last reset or CLEAR
+  int clear_after [CLEAR_DEPTH];                   // result-making events ahead of each CLEAR not yet reached
+  int clear_head = 0;
+  int clear_tail = 0;
+  int detected_reads = 0;                          // reads of DETECTED in the stimulus
+  int detected_checked = 0;
+  int reset_lines = 0;
+
   // ERROR REPORT
   task automatic fault(input string text);
     if (errors < REPORT_LIMIT) begin
@@ -176,6 +193,31 @@
     end
   endtask
 
+  // The default folder of the cases is taken from the bench's own path, so a patched copy of the
+  // sources runs its own vectors although every run starts in the project's root.
+  function automatic string source_root();
+    string path;
+    int slashes;
+
+    path = `__FILE__;
+    slashes = 0;
+    for (int i = path.len() - 1; i >= 0; i--) begin
+      if (path[i] == "/") begin
+        slashes++;
+        if (slashes == 2) begin
+          return path.substr(0, i);
+        end
+      end
+    end
+    return "";
+  endfunction
+
+  // cases whose vectors read DETECTED
+  function automatic bit detected_case(input string name);
+    return name == "directed" || name == "observe_detect" || name == "backpressure" || name == "reset_traffic"
+           || name == "campaigns" || name == "workload";
+  endfunction
+
   // LOAD
   task automatic load_files();
     string path;
@@ -188,6 +230,7 @@
     end
 
     path = {cases_dir, "/", case_name, ".ev.hex"};
+    $display("vectors from %s", path);
     $readmemh(path, stimulus);
     stim_count = -1;
     for (int i = 0; i < STIM_DEPTH && stim_count < 0; i++) begin
@@ -204,6 +247,14 @@
       fault($sformatf("%s is missing or has no end line", path));
       finish_run();
     end
+    for (int i = 0; i < stim_count; i++) begin
+      if (stimulus[i][263:256] == CTRL_RESET) begin
+        reset_lines++;
+      end else if (stimulus[i][263:256] == CTRL_EVENT && stimulus[i][1:0] == EVENT_CONFIG_READ
+                   && stimulus[i][9:2] == REG_DETECTED) begin
+        detected_reads++;
+      end
+    end
 
     path = {cases_dir, "/", case_name, ".res.hex"};
     $readmemh(path, expected);
@@ -251,6 +302,30 @@
     pending_head = pending_tail;
     detect_open = 1'b0;
     detect_lanes = '0;
+    detected_sum = '0;
+    clear_head = clear_tail;
+  endtask
+
+  // DETECTED CHECK
+  // A CLEAR restarts the sum once every result-making event ahead of it in the stream has been
+  // answered, which is after the gate result of the last gate before it.
+  task automatic reach_clears();
+    while (clear_head != clear_tail && clear_after[clear_head % CLEAR_DEPTH] <= pending_head) begin
+      detected_sum = '0;
+      clear_head++;
+    end
+  endtask
+
+  task automatic check_register(input logic [255:0] word);
+    if (word[9:2] == REG_DETECTED) begin
+      detected_checked++;
+      if (word[81:18] !== {32'd0, detected_sum}) begin
+        fault($sformatf("DETECTED reads %0d (bits 63:32 %h), the detection words since reset or CLEAR hold %0d",
+                        word[49:18], word[81:50], detected_sum));
+      end
+    end else if (word[9:2] == REG_ID && word[81:18] !== ID_VALUE) begin
+      fault($sformatf("ID reads %h, revision 1 reads %h", word[81:18], ID_VALUE));
+    end
   endtask
 
   // RESULT BOOKKEEPING
@@ -373,6 +448,8 @@
     detect_count = count;
     detect_fault = (count >= 1 && count <= 14) ? word[3 + 16 * count +: 16] : 16'd0;
     detect_lanes[lane] = 1'b1;
+    reach_clears();
+    detected_sum += 32'(word[7:4]);
 
     expect_item(word);
   endtask
@@ -410,6 +487,8 @@
           detect_open = 1'b0;
           detect_lanes = '0;
         end
+        reach_clears();
+        check_register(word);
         expect_item(word);
         finish_event(RESULT_CONFIG, {3'd0, word[9:2]}, at_edge);
       end
@@ -500,6 +579,13 @@
         pending[pending_tail % PENDING_DEPTH] = line;
         pending_tail++;
       end
+      if (ev_data[1:0] == EVENT_CONFIG_WRITE && ev_data[9:2] == REG_CONTROL && ev_data[18] == 1'b1) begin
+        if (clear_tail - clear_head >= CLEAR_DEPTH) begin
+          fault("more CLEARs in flight than the bench can track");
+        end
+        clear_after[clear_tail % CLEAR_DEPTH] = pending_tail;
+        clear_tail++;
+      end
     end
 
     // east transfer
@@ -864,7 +950,9 @@
     reset_last = 1;
 
     void'($value$plusargs("case=%s", case_name));
-    void'($value$plusargs("cases_dir=%s", cases_dir));
+    if (!$value$plusargs("cases_dir=%s", cases_dir)) begin
+      cases_dir = {source_root(), "tests/cases"};
+    end
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("ev_gaps=%d", gap_percent));
@@ -967,6 +1055,14 @@
       fault($sformatf("detection words of gate %0d with no gate result", detect_gate));
     end
 
+    // DETECTED READS
+    $display("DETECTED reads: %0d checked, %0d in the stimulus", detected_checked, detected_reads);
+    if (detected_checked == 0 && (detected_reads > 0 || detected_case(case_name))) begin
+      fault($sformatf("case %s should read DETECTED, but no read of it was checked", case_name));
+    end else if (reset_lines == 0 && detected_checked != detected_reads) begin
+      fault($sformatf("%0d reads of DETECTED were sent and %0d checked", detected_reads, detected_checked));
+    end
+
     if (dependent) begin
       dependent_checks();
     end
