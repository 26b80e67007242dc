deliberate test bug: takes out the check that a section's tag belongs to a carrier-symbol of the job's subframe,
so a section of no carrier-symbol of the subframe counts as a later one and blocks the window again
--- a/build/rel17/src/rtl/crg_window_read.v
+++ b/build/rel17/src/rtl/crg_window_read.v
@@ -165,7 +165,7 @@
                              ((bnd_tag[1:0] != 2'd2) || sf_symbol2[bnd_tag[4:2]]);
     wire       head_match = (bnd_tag == job_tag);
     wire       head_stale = closing_seen && (stale_entries != 4'd0);
-    wire       head_missing = head_start && !head_stale && !head_match && head_member && (head_key > job_key);
+    wire       head_missing = head_start && !head_stale && !head_match && (head_key > job_key);
 
     // Hold a missing-section decision until the strobe that closes the previous subframe or the
     // first strobe of this one, because until then the later section may be a late one of the
