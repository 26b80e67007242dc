deliberate test bug: a subframe whose symbol 0 pre-run has not filled the output FIFO by its first strobe
is output late instead of muted with MISSED_SUBFRAME (fault 4 of the scheduler hand-over)
--- a/build/rel17/src/rtl/crg_strobe.v
+++ b/build/rel17/src/rtl/crg_strobe.v
@@ -94,10 +94,10 @@
             // output defers the decision, because the strobe bound does not apply then.
             if (symbol_in && subframe_in) begin
                 subframe_busy <= prior_busy;
-                subframe_muted <= !prior_busy && !primed;
+                subframe_muted <= 1'b0;
             end
             if (symbol_in && subframe_in && !prior_busy) begin
-                muting <= !primed;
+                muting <= 1'b0;
                 mute_end <= release_count + 2'd3;
             end else if (done_count_next == mute_end) begin
                 muting <= 1'b0;
