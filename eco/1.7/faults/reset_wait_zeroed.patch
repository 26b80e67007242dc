deliberate test bug: takes out the wait of a job that has not begun its own section through the window reset,
so rst_fh_n between subframes zero-fills the next subframe's first carrier-symbol with SECT_ERROR
--- a/build/rel17/src/rtl/crg_window_read.v
+++ b/build/rel17/src/rtl/crg_window_read.v
@@ -258,16 +258,10 @@
             else if (pop_beat)
                 read_index <= read_index + 11'd1;
 
-            // Keep a job waiting through the window reset until its own section has begun
-            // The DU sends the next section in order after rst_fh_n, which is this job's own or a
-            // later one that shows it missing.
-            if (win_reset && own_begun) begin
+            if (win_reset && (state == STATE_START || state == STATE_SKIP || state == STATE_RUN ||
+                              state == STATE_DROP)) begin
                 state <= (job_discard || remaining == 11'd0) ? STATE_IDLE : STATE_ZERO;
                 sect_error <= !(job_discard || remaining == 11'd0);
-            end else if (win_reset && (state == STATE_SKIP || state == STATE_DROP)) begin
-                state <= skip_return;
-            end else if (win_reset && state == STATE_START) begin
-                state <= STATE_START;
             end else begin
                 case (state)
                     STATE_IDLE: begin
