diff -ru a/rtl/bhs_control_registers.sv b/rtl/bhs_control_registers.sv
--- a/rtl/bhs_control_registers.sv	2026-12-24 03:17:26.149436569 +0000
+++ b/rtl/bhs_control_registers.sv	2026-12-24 03:17:31.495892826 +0000
@@ -46,10 +46,12 @@
   input  logic [LANES-1:0] event_block_dropped,
   input  logic [LANES-1:0] event_partial_symbol,
   input  logic [LANES-1:0] event_symbol_dropped,
-  input  logic [LANES-1:0] event_symbol_sent
+  input  logic [LANES-1:0] event_symbol_sent,
+  input  logic event_stream_stall
 );
 
   localparam logic [23:0] ID_CODE = 24'h424853;
+  localparam logic [7:0] REVISION = 8'd1;
   localparam int LANE_BITS = $clog2(LANES);
 
   function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [1:0] increment);
@@ -86,6 +88,7 @@
   logic [15:0] partial_symbols_count [LANES];
   logic [15:0] symbols_dropped_count [LANES];
   logic [15:0] symbols_sent_count [LANES];
+  logic [15:0] stream_stalls_count;
 
   logic access_error;
   logic [31:0] read_value;
@@ -96,6 +99,7 @@
   logic [LANES-1:0] clear_partial_symbols;
   logic [LANES-1:0] clear_symbols_dropped;
   logic [LANES-1:0] clear_symbols_sent;
+  logic clear_stream_stalls;
   logic plan_write_ok;
   logic length_write_ok;
   logic commit_ok;
@@ -111,6 +115,7 @@
     clear_partial_symbols = '0;
     clear_symbols_dropped = '0;
     clear_symbols_sent = '0;
+    clear_stream_stalls = 1'b0;
     plan_write_ok = 1'b0;
     length_write_ok = 1'b0;
     commit_ok = 1'b0;
@@ -141,7 +146,7 @@
               commit_ok = reg_write && reg_wdata[0] && !commit_pending && !access_error;
             end
             3'd2: begin
-              read_value = {7'd0, 1'b0, lit_mask, 3'd0, dwell_index, 6'd0, active_bank, commit_pending};
+              read_value = {REVISION, lit_mask, 3'd0, dwell_index, 6'd0, active_bank, commit_pending};
               access_error = reg_write;
             end
             3'd3: begin
@@ -163,8 +168,9 @@
               read_value = {16'd0, hops_ignored_count};
               clear_hops_ignored = reg_write;
             end
-            default: begin
-              access_error = 1'b1;
+            3'd7: begin
+              read_value = {16'd0, stream_stalls_count};
+              clear_stream_stalls = reg_write;
             end
           endcase
         end
@@ -268,6 +274,7 @@
     if (!core_rst_n) begin
       hop_count <= '0;
       hops_ignored_count <= '0;
+      stream_stalls_count <= '0;
     end else begin
       if (request_clear && clear_hop) begin
         hop_count <= '0;
@@ -279,6 +286,11 @@
       end else begin
         hops_ignored_count <= saturating_add(hops_ignored_count, {1'b0, event_hop_ignored});
       end
+      if (request_clear && clear_stream_stalls) begin
+        stream_stalls_count <= '0;
+      end else begin
+        stream_stalls_count <= saturating_add(stream_stalls_count, {1'b0, event_stream_stall});
+      end
     end
   end
 
diff -ru a/rtl/bhs_output_arbiter.sv b/rtl/bhs_output_arbiter.sv
--- a/rtl/bhs_output_arbiter.sv	2026-12-24 03:17:26.150219638 +0000
+++ b/rtl/bhs_output_arbiter.sv	2026-12-24 03:17:26.427982369 +0000
@@ -26,7 +26,8 @@
   output logic [7:0] sym_index,
   input  logic sym_ready,
 
-  output logic [LANES-1:0] event_symbol_sent
+  output logic [LANES-1:0] event_symbol_sent,
+  output logic event_stream_stall
 );
 
   // a 512-word buffer holds at most 16 complete SF 6 symbols
@@ -289,6 +290,7 @@
       sym_tag <= '0;
       sym_index <= '0;
       event_symbol_sent <= '0;
+      event_stream_stall <= 1'b0;
     end else begin
       if (skid_push) begin
         skid_tail <= skid_tail + 2'd1;
@@ -324,6 +326,9 @@
       for (int l = 0; l < LANES; l++) begin
         event_symbol_sent[l] <= transfer && sym_last && sym_lane == 3'(l);
       end
+
+      // the pin's ready already ends the worst setup path, so it only feeds this flop
+      event_stream_stall <= sym_valid && !sym_ready;
     end
   end
 
diff -ru a/rtl/muscatine_bhs.sv b/rtl/muscatine_bhs.sv
--- a/rtl/muscatine_bhs.sv	2026-12-24 03:17:26.151311736 +0000
+++ b/rtl/muscatine_bhs.sv	2026-12-24 03:17:26.428512282 +0000
@@ -282,6 +282,7 @@
   logic [LANES-1:0] event_partial_symbol;
   logic [LANES-1:0] event_symbol_dropped;
   logic [LANES-1:0] event_symbol_sent;
+  logic event_stream_stall;
 
   bhs_control_registers #(
     .LANES(LANES)
@@ -323,7 +324,8 @@
     .event_block_dropped(event_block_dropped),
     .event_partial_symbol(event_partial_symbol),
     .event_symbol_dropped(event_symbol_dropped),
-    .event_symbol_sent(event_symbol_sent)
+    .event_symbol_sent(event_symbol_sent),
+    .event_stream_stall(event_stream_stall)
   );
 
   // context engine and banks
@@ -502,7 +504,8 @@
     .sym_tag(sym_tag),
     .sym_index(sym_index),
     .sym_ready(sym_ready),
-    .event_symbol_sent(event_symbol_sent)
+    .event_symbol_sent(event_symbol_sent),
+    .event_stream_stall(event_stream_stall)
   );
 
   assign scan_out = '0;
