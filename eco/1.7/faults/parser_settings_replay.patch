deliberate test bug: words of a set are judged against the settings applied when each word arrives, with no replay after a subframe boundary
--- a/build/rel17/src/rtl/crg_desc_parser.v
+++ b/build/rel17/src/rtl/crg_desc_parser.v
@@ -164,7 +164,7 @@
     // Replay the stored words when the settings change under an open set
     // No word is taken while the settings differ from those checked, so that a word taken in the
     // cycle of a subframe boundary is never judged against the settings of the subframe before.
-    wire       settings_moved = (cfg_enable != checked_enable) || (cfg_ng != checked_ng) || (cfg_duration != checked_duration);
+    wire       settings_moved = 1'b0;
     wire       replay_start = settings_moved && in_set && set_live && !set_waiting && !replaying && !dfifo_reset;
     assign replay_en = replaying && !replay_fetched && !wr_en;
 
@@ -311,7 +311,7 @@
                 accepted_valid <= 1'b0;
 
             // Follow the applied settings between sets
-            if (replay_start || !in_set || !set_live || set_waiting) begin
+            if (1'b1) begin
                 checked_enable <= cfg_enable;
                 checked_ng <= cfg_ng;
                 checked_duration <= cfg_duration;
