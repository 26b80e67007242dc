deliberate test bug: a complete set is judged only once the pending record is free, so a second or late set waits behind an accepted one
--- a/build/rel17/src/rtl/crg_desc_parser.v
+++ b/build/rel17/src/rtl/crg_desc_parser.v
@@ -178,7 +178,7 @@
 
     // Judge a complete set, and pass only a set for the next subframe to the scheduler
     wire       accept_good = (set_sf == sf_next) && !(accepted_valid && accepted_sf == set_sf);
-    wire       judge = set_waiting && (set_ready || !accept_good);
+    wire       judge = set_waiting && set_ready;
     assign set_valid = set_waiting && set_ready && accept_good;
 
     // Classify the word at the head
