--- a/rtl/crg_mapper.v
+++ b/rtl/crg_mapper.v
@@ -68,6 +68,7 @@
 
     // Strobes
     wire [1:0] release_count;
+    wire       late_strobe;
     wire [1:0] done_count_next;
     wire       mid_symbol_next;
     wire       strobe_toggle;
@@ -82,6 +83,7 @@
         .mid_symbol_next (mid_symbol_next),
         .skip_toggle     (skip_toggle),
         .release_count   (release_count),
+        .late_strobe     (late_strobe),
         .wake_strobe     (wake_strobe),
         .strobe_toggle   (strobe_toggle),
         .sf_start        (sf_start),
@@ -319,6 +321,7 @@
         .merge_symbol_end (merge_symbol_end),
         .merge_marker     (merge_marker),
         .release_count    (release_count),
+        .late_strobe      (late_strobe),
         .done_count_next  (done_count_next),
         .mid_symbol_next  (mid_symbol_next),
         .markers_done     (markers_done),
--- a/rtl/crg_out_fifo.v
+++ b/rtl/crg_out_fifo.v
@@ -12,6 +12,7 @@
     input  wire         merge_marker,
 
     input  wire [1:0]   release_count,
+    input  wire         late_strobe,
     output wire [1:0]   done_count_next,
     output wire         mid_symbol_next,
     output reg  [2:0]   markers_done,
@@ -99,7 +100,9 @@
 
             done_count <= done_count_next;
             mid_symbol <= mid_symbol_next;
-            starved_late <= (count == 5'd0) && ((release_count - done_count) >= 2'd2);
+            // A released symbol is late once the strobe of a later one has come, symbol 3 on
+            starved_late <= (count == 5'd0) && (((release_count - done_count) >= 2'd2) ||
+                                                (late_strobe && released));
             if (consume_marker)
                 markers_done <= markers_done + 3'd1;
 
--- a/rtl/crg_strobe.v
+++ b/rtl/crg_strobe.v
@@ -11,6 +11,7 @@
     input  wire       mid_symbol_next,
     input  wire       skip_toggle,
     output reg  [1:0] release_count,
+    output wire       late_strobe,
     output reg        wake_strobe,
     output reg        strobe_toggle,
 
@@ -32,7 +33,7 @@
 
     wire [3:0] index_now = subframe_in ? 4'd0 : ((symbol_count == 4'd15) ? 4'd15 : symbol_count + 4'd1);
 
-    // Release the control symbols and drop releases that no output used
+    // Count the releases that the output has used, for a subframe without jobs
     wire [1:0] in_use = done_count_next + {1'b0, mid_symbol_next};
 
     always @(posedge clk_core_free) begin
@@ -53,19 +54,22 @@
             // Keep clk_div4 running until the strobe pulse has been sampled. An idle block would
             // otherwise gate off the edge that reads it, and the pulse would last to the next strobe.
             wake_strobe <= symbol_in || (strobe_toggle != toggle_seen) || sym_start;
+
+            // Release the control symbols
+            // A release is kept until the output takes it or the subframe turns out to have no
+            // jobs, so a symbol that still waits for a section at a later strobe keeps its own
+            // and the next subframe gets its first.
             if (symbol_in) begin
                 symbol_count <= index_now;
                 strobe_toggle <= !strobe_toggle;
                 strobe_subframe <= subframe_in;
                 strobe_index <= index_now;
                 if (index_now == 4'd0) begin
-                    release_count <= in_use + 2'd1;
+                    release_count <= release_count + 2'd1;
                     skip_symbols <= 1'b0;
                 end else if (index_now < 4'd3) begin
                     if (!skip_symbols)
                         release_count <= release_count + 2'd1;
-                end else begin
-                    release_count <= in_use;
                 end
             end else begin
                 skip_seen <= skip_toggle;
@@ -81,6 +85,9 @@
         end
     end
 
+    // Tell the output that the strobe of symbol 3 or a later one has come
+    assign late_strobe = (symbol_count >= 4'd3);
+
     // One clk_div4 pulse per strobe for the scheduler
     always @(posedge clk_div4) begin
         if (reset) begin
--- a/rtl/crg_window_read.v
+++ b/rtl/crg_window_read.v
@@ -199,6 +199,7 @@
             if (win_reset && (state == STATE_START || state == STATE_SKIP || state == STATE_RUN ||
                               state == STATE_DROP)) begin
                 state <= (job_discard || remaining == 11'd0) ? STATE_IDLE : STATE_ZERO;
+                sect_error <= !(job_discard || remaining == 11'd0);
             end else begin
                 case (state)
                     STATE_IDLE: begin
@@ -299,6 +300,10 @@
                     default: state <= STATE_IDLE;
                 endcase
             end
+
+            // Start the next wait for a section from a count of 0 after the window reset
+            if (win_reset)
+                starved_cycles <= 5'd0;
         end
     end
 
