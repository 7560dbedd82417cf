diff -ruN a/rtl/fse_assembly.sv b/rtl/fse_assembly.sv
--- a/rtl/fse_assembly.sv
+++ b/rtl/fse_assembly.sv
@@ -1,4 +1,4 @@
-// Result assembly: detection words and gate results in stream order, and STATUS.
+// Result assembly: detection words and gate results in stream order, STATUS and DETECTED.
 module fse_assembly
   import fse_pkg::*;
   import fse_tile_pkg::*;
@@ -7,6 +7,7 @@
 ) (
   input  logic                            clk,
   input  logic                            rst_n,
+  input  logic                            scan_en,
 
   input  logic [QUEUE_COUNT_BITS-1:0]     token_count,
   input  logic [WINDOW*TOKEN_BITS-1:0]    token_window,
@@ -52,6 +53,10 @@
   logic                   word_ready;
   logic [1:0]             gate_count;
   logic [3:0]             status_set;
+  logic [3:0]             sent_count;              // c of the word sent in the cycle before, else 0
+  logic                   detected_clear;
+  logic                   detected_clk;
+  logic [31:0]            detected;
 
   // UNPACK
   for (genvar k = 0; k < WINDOW; k++) begin : g_slot
@@ -180,8 +185,13 @@
           out_valid = out_room;
           token_pop = {1'b0, out_room};
           out_data[1:0] = RES_CFG;
-          out_data[EV_CFG_ADDR_LSB +: 8] = REG_STATUS;
-          out_data[EV_CFG_DATA_LSB +: 64] = {60'd0, status};
+          if (token_argument[0][0]) begin
+            out_data[EV_CFG_ADDR_LSB +: 8] = REG_DETECTED;
+            out_data[EV_CFG_DATA_LSB +: 64] = {32'd0, detected};
+          end else begin
+            out_data[EV_CFG_ADDR_LSB +: 8] = REG_STATUS;
+            out_data[EV_CFG_DATA_LSB +: 64] = {60'd0, status};
+          end
         end
         default: begin
           token_pop = 2'd1;
@@ -212,6 +222,35 @@
     end
   end
 
+  // DETECTED
+  // A sent word's c is added one cycle later, which keeps the adder off the word choice. A read or the clear
+  // token reaches the head at least two cycles after a word, since its gate's result goes out between, so
+  // it always sees the sum, and no word is sent while the clear token is at the head.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sent_count <= '0;
+    end else begin
+      sent_count <= (|word_pop) ? word_count[4*word_lane +: 4] : 4'd0;
+    end
+  end
+
+  assign detected_clear = token_present[0] && token_type[0] == TOKEN_STATUS_CLEAR && token_argument[0][4];
+
+  fse_clock_gate u_detected_gate (
+    .clk     (clk),
+    .en      (!rst_n | (sent_count != 4'd0) | detected_clear),
+    .scan_en (scan_en),
+    .gclk    (detected_clk)
+  );
+
+  always_ff @(posedge detected_clk) begin
+    if (!rst_n || detected_clear) begin
+      detected <= '0;
+    end else begin
+      detected <= detected + 32'(sent_count);
+    end
+  end
+
   // CREDIT RETURN
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -243,4 +282,11 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst_n && reset_seen) begin
+      assert (!(|word_pop && detected_clear));
+      assert (sent_count == 4'd0 || !(token_present[0] && token_type[0] inside {TOKEN_STATUS_READ, TOKEN_STATUS_CLEAR}));
+    end
+  end
+
 endmodule
diff -ruN a/rtl/fse_cfg.sv b/rtl/fse_cfg.sv
--- a/rtl/fse_cfg.sv
+++ b/rtl/fse_cfg.sv
@@ -106,10 +106,11 @@
       is_observe_write <= next_kind == EV_CFG_WRITE && next_address[7:5] == 3'd0;
       is_clear <= next_kind == EV_CFG_WRITE && next_address == REG_CONTROL && next_data[EV_CFG_DATA_LSB];
       is_status_write <= next_kind == EV_CFG_WRITE && next_address == REG_STATUS;
-      is_status_read <= next_kind == EV_CFG_READ && next_address == REG_STATUS;
-      is_read_word <= next_kind == EV_CFG_READ && next_address != REG_STATUS;
+      is_status_read <= next_kind == EV_CFG_READ && (next_address == REG_STATUS || next_address == REG_DETECTED);
+      is_read_word <= next_kind == EV_CFG_READ && next_address != REG_STATUS && next_address != REG_DETECTED;
       makes_token <= next_kind == EV_GATE || next_kind == EV_CFG_READ
-                     || (next_kind == EV_CFG_WRITE && next_address == REG_STATUS);
+                     || (next_kind == EV_CFG_WRITE && next_address == REG_STATUS)
+                     || (next_kind == EV_CFG_WRITE && next_address == REG_CONTROL && next_data[EV_CFG_DATA_LSB]);
     end
   end
 
@@ -172,13 +173,15 @@
     end else if (address == REG_SIM_CYCLE) begin
       read_data = {32'd0, sim_cycle};
     end else if (address == REG_ID) begin
-      read_data = {16'h4653, 36'd0, 4'(LANES), 8'(MERGE_WIDTH)};
+      read_data = {16'h4653, 32'd0, 4'(REVISION), 4'(LANES), 8'(MERGE_WIDTH)};
     end else begin
       read_data = '0;
     end
   end
 
   // TOKEN
+  // CLEAR sends a STATUS write with no flag bits that clears DETECTED, so the count is cleared at the
+  // assembly in stream order.
   always_comb begin
     token_valid_next = admit & makes_token;
     read_valid_next = admit & is_read_word;
@@ -186,8 +189,10 @@
       token_next = {gate, TOKEN_GATE};
     end else if (is_status_write) begin
       token_next = {7'd0, write_data[3:0], TOKEN_STATUS_CLEAR};
+    end else if (is_clear) begin
+      token_next = {6'd0, 1'b1, 4'd0, TOKEN_STATUS_CLEAR};
     end else if (is_status_read) begin
-      token_next = {11'd0, TOKEN_STATUS_READ};
+      token_next = {10'd0, address == REG_DETECTED, TOKEN_STATUS_READ};
     end else begin
       token_next = {11'd0, TOKEN_READ};
     end
diff -ruN a/rtl/fse_tile.sv b/rtl/fse_tile.sv
--- a/rtl/fse_tile.sv
+++ b/rtl/fse_tile.sv
@@ -469,6 +469,7 @@
   fse_assembly u_assembly (
     .clk            (clk),
     .rst_n          (east_rst_n),
+    .scan_en        (scan_en),
     .token_count    (token_count),
     .token_window   (token_window),
     .token_pop      (token_pop),
diff -ruN a/rtl/fse_tile_pkg.sv b/rtl/fse_tile_pkg.sv
--- a/rtl/fse_tile_pkg.sv
+++ b/rtl/fse_tile_pkg.sv
@@ -11,8 +11,12 @@
   localparam int TOKEN_BITS = 13;                  // type 1:0, argument 12:2
   localparam logic [1:0] TOKEN_GATE = 2'd0;        // argument is the gate number
   localparam logic [1:0] TOKEN_READ = 2'd1;        // read word waits in its own queue
-  localparam logic [1:0] TOKEN_STATUS_READ = 2'd2;
-  localparam logic [1:0] TOKEN_STATUS_CLEAR = 2'd3; // argument 3:0 holds the bits to clear
+  localparam logic [1:0] TOKEN_STATUS_READ = 2'd2;  // argument 0 selects DETECTED
+  localparam logic [1:0] TOKEN_STATUS_CLEAR = 2'd3; // argument 3:0 holds the bits to clear, 4 clears DETECTED
+  localparam int REVISION = 1;                     // ID bits 15:12
+
+  // REGISTERS AT THE ASSEMBLY
+  localparam logic [7:0] REG_DETECTED = 8'h24;
 
   // READ WORDS
   localparam int READ_CREDITS = 4;                 // read words in flight, west to east
