deliberate test bug: the window read side without the fix of release 1.4 that sets sect_error for a
job cut by the window reset
--- a/build/eco2/src/rtl/crg_window_read.v
+++ b/build/eco2/src/rtl/crg_window_read.v
@@ -199,7 +199,6 @@
             if (win_reset && (state == STATE_START || state == STATE_SKIP || state == STATE_RUN ||
                               state == STATE_DROP)) begin
                 state <= (job_discard || remaining == 11'd0) ? STATE_IDLE : STATE_ZERO;
-                sect_error <= !(job_discard || remaining == 11'd0);
             end else begin
                 case (state)
                     STATE_IDLE: begin
