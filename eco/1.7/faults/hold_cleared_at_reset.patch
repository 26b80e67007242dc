deliberate test bug: resets closing_expected and closed_since_first to 0 again, so after rst_core_n the next
subframe's first job takes a late section with the tag of its first carrier-symbol before the strobe of symbol 3
--- a/build/rel17/src/rtl/crg_window_read.v
+++ b/build/rel17/src/rtl/crg_window_read.v
@@ -457,8 +457,8 @@
             next_closing_seen <= 1'b0;
             next_stale_entries <= 4'd0;
             boundary_taken <= 4'd0;
-            closing_expected <= 1'b1;
-            closed_since_first <= 1'b1;
+            closing_expected <= 1'b0;
+            closed_since_first <= 1'b0;
         end else begin
             if (strobe_event)
                 strobe_seen <= strobe_toggle;
