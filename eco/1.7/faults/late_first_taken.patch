deliberate test bug: takes out the hold of a matching section that a job of the next subframe finds before the
strobe of symbol 13, so a late section with the tag of the first carrier-symbol is taken by the next subframe
--- a/build/rel17/src/rtl/crg_window_read.v
+++ b/build/rel17/src/rtl/crg_window_read.v
@@ -176,7 +176,7 @@
     // marks of that strobe. Without that strobe the match is taken at once for the pre-run.
     wire       head_early = head_start && !closing_seen && (first_strobes == 2'd0);
     wire       hold_missing = head_missing && head_early;
-    wire       hold_match = head_match && head_early && closing_expected;
+    wire       hold_match = 1'b0;
     wire       waiting = !bnd_valid || hold_missing || hold_match;
 
     // A job whose own section has begun is cut by the window reset, and any other goes on waiting
