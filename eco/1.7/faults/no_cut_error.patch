deliberate test bug: the window read side without the fix of release 1.4 that sets sect_error for a
job cut by the window reset
--- a/build/rel17/src/rtl/crg_window_read.v
+++ b/build/rel17/src/rtl/crg_window_read.v
@@ -263,7 +263,6 @@
             // later one that shows it missing.
             if (win_reset && own_begun) begin
                 state <= (job_discard || remaining == 11'd0) ? STATE_IDLE : STATE_ZERO;
-                sect_error <= !(job_discard || remaining == 11'd0);
             end else if (win_reset && (state == STATE_SKIP || state == STATE_DROP)) begin
                 state <= skip_return;
             end else if (win_reset && state == STATE_START) begin
