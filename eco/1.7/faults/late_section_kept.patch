deliberate test bug: takes out the drop of sections that were in the window at the strobe of symbol 13 before the
job's subframe, and the hold of a missing-section decision until that strobe or the subframe's first strobe,
so a late section of a subframe is taken by the next one again
--- a/build/rel17/src/rtl/crg_window_read.v
+++ b/build/rel17/src/rtl/crg_window_read.v
@@ -166,7 +166,7 @@
     wire       head_member = sf_carriers[bnd_tag[4:2]] && (bnd_tag[1:0] != 2'd3) &&
                              ((bnd_tag[1:0] != 2'd2) || sf_symbol2[bnd_tag[4:2]]);
     wire       head_match = (bnd_tag == job_tag);
-    wire       head_stale = closing_seen && (stale_entries != 4'd0);
+    wire       head_stale = 1'b0;
     wire       head_missing = head_start && !head_stale && !head_match && head_member && (head_key > job_key);
 
     // Hold a missing-section decision until the strobe that closes the previous subframe or the
@@ -175,7 +175,7 @@
     // symbol 13, so that a late section with the tag of the first carrier-symbol is dropped by the
     // marks of that strobe. Without that strobe the match is taken at once for the pre-run.
     wire       head_early = head_start && !closing_seen && (first_strobes == 2'd0);
-    wire       hold_missing = head_missing && head_early;
+    wire       hold_missing = 1'b0;
     wire       hold_match = head_match && head_early && closing_expected;
     wire       waiting = !bnd_valid || hold_missing || hold_match;
 
