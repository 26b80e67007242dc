--- a/rtl/crg_window_read.v
+++ b/rtl/crg_window_read.v
@@ -173,7 +173,8 @@
     // first strobe of this one, because until then the later section may be a late one of the
     // previous subframe. A matching section is held as well while the timer sends the strobe of
     // symbol 13, so that a late section with the tag of the first carrier-symbol is dropped by the
-    // marks of that strobe. Without that strobe the match is taken at once for the pre-run.
+    // marks of that strobe. The hold is on from reset. Only a timer that stopped sending that
+    // strobe lets the match be taken at once for the pre-run.
     wire       head_early = head_start && !closing_seen && (first_strobes == 2'd0);
     wire       hold_missing = head_missing && head_early;
     wire       hold_match = head_match && head_early && closing_expected;
@@ -456,8 +457,8 @@
             next_closing_seen <= 1'b0;
             next_stale_entries <= 4'd0;
             boundary_taken <= 4'd0;
-            closing_expected <= 1'b0;
-            closed_since_first <= 1'b0;
+            closing_expected <= 1'b1;
+            closed_since_first <= 1'b1;
         end else begin
             if (strobe_event)
                 strobe_seen <= strobe_toggle;
