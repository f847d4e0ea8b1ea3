--- a/tests/unit/bhs_ahb_registers_tb.sv
+++ b/tests/unit/bhs_ahb_registers_tb.sv
@@ -72,6 +72,7 @@
   logic [LANES-1:0] event_partial_symbol;
   logic [LANES-1:0] event_symbol_dropped;
   logic [LANES-1:0] event_symbol_sent;
+  logic event_stream_stall;
 
   bhs_reset_sync u_core_reset (
     .clk(core_clk),
@@ -163,7 +164,8 @@
     .event_block_dropped(event_block_dropped),
     .event_partial_symbol(event_partial_symbol),
     .event_symbol_dropped(event_symbol_dropped),
-    .event_symbol_sent(event_symbol_sent)
+    .event_symbol_sent(event_symbol_sent),
+    .event_stream_stall(event_stream_stall)
   );
 
   bhs_hop_scheduler #(.LANES(LANES)) u_scheduler (
@@ -434,12 +436,16 @@
     read_expect(16'h0010, expected, 1'b0);
   endtask
 
-  // counters in address order, each driven at the unit's event inputs
-  localparam int COUNTERS = 10 + 4 * LANES;
+  // counters in address order, each driven at the unit's event inputs, and STREAM_STALLS last
+  localparam int COUNTERS = 11 + 4 * LANES;
+  localparam int STALL_COUNTER = COUNTERS - 1;
   localparam int BEAM_STEP [8] = '{1, 2, 3, 2, 3, 3, 1, 3};
   localparam int BEAM_SHORTFALL [8] = '{1, 2, 3, 1, 2, 1, 1, 1};
 
   function automatic logic [15:0] counter_address(int k);
+    if (k == STALL_COUNTER) begin
+      return 16'h001c;
+    end
     if (k < 2) begin
       return 16'h0014 + 16'(4 * k);
     end
@@ -460,6 +466,9 @@
 
   function automatic string counter_name(int k);
     string kinds [4] = '{"BLOCKS_DROPPED", "PARTIAL_SYMBOLS", "SYMBOLS_DROPPED", "SYMBOLS_SENT"};
+    if (k == STALL_COUNTER) begin
+      return "STREAM_STALLS";
+    end
     if (k == 0) begin
       return "HOP_COUNT";
     end
@@ -498,9 +507,13 @@
       event_symbol_dropped[l] = event_drive[10 + 2 * LANES + l][0];
       event_symbol_sent[l] = event_drive[10 + 3 * LANES + l][0];
     end
+    event_stream_stall = event_drive[STALL_COUNTER][0];
   end
 
   function automatic int unit_increment(int k);
+    if (k == STALL_COUNTER) begin
+      return int'(event_stream_stall);
+    end
     if (k == 0) begin
       return int'(event_hop);
     end
@@ -751,7 +764,6 @@
     end
     read_expect(16'h0002, 32'd0, 1'b1);
     read_expect(16'h0020, 32'd0, 1'b1);
-    read_expect(16'h001c, 32'd0, 1'b1);
     read_expect(16'h0060 + 16'(4 * LANES), 32'd0, 1'b1);
     read_expect(16'h00c0 + 16'(4 * LANES), 32'd0, 1'b1);
     read_expect(16'h00e0, 32'd0, 1'b1);
@@ -782,9 +794,9 @@
     read_expect(16'h0104, 32'h18, 1'b0);
     read_expect(16'h0184, 32'h00, 1'b0);
     write_expect(16'h0004, 32'd0, 1'b0);
-    read_expect(16'h0008, 32'h0, 1'b0);
+    read_expect(16'h0008, 32'h0100_0000, 1'b0);
     write_expect(16'h0004, 32'd1, 1'b0);
-    read_expect(16'h0008, 32'h1, 1'b0);
+    read_expect(16'h0008, 32'h0100_0001, 1'b0);
     write_expect(16'h0004, 32'd1, 1'b0);
     write_expect(16'h0108, 32'h01, 1'b1);
     write_expect(16'h000c, 32'd2, 1'b1);
@@ -794,7 +806,7 @@
     hop(8'h0a, 1'b1);
     wait_core(100);
     hop(8'h0, 1'b0);
-    read_expect(16'h0008, {8'h00, 8'h0a, 3'd0, 5'd0, 6'd0, 1'b1, 1'b0}, 1'b0);
+    read_expect(16'h0008, {8'h01, 8'h0a, 3'd0, 5'd0, 6'd0, 1'b1, 1'b0}, 1'b0);
     check_lane_map();
     read_expect(16'h0184, 32'h18, 1'b0);
     read_expect(16'h000c, 32'd0, 1'b0);
@@ -807,7 +819,7 @@
     wait_core(140);
     hop(WIDE_DWELL, 1'b1);
     check_lane_map();
-    read_expect(16'h0008, {8'h00, WIDE_DWELL, 3'd0, 5'd2, 6'd0, 1'b1, 1'b0}, 1'b0);
+    read_expect(16'h0008, {8'h01, WIDE_DWELL, 3'd0, 5'd2, 6'd0, 1'b1, 1'b0}, 1'b0);
     wait_core(140);
     hop(8'hc4, 1'b1);
     check_lane_map();
