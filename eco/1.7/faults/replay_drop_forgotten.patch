deliberate test bug: takes out the mark of a stored word that a replay drops, so a second replay of the
set forgets its DESC_ERROR
--- a/build/rel17/src/rtl/crg_desc_parser.v
+++ b/build/rel17/src/rtl/crg_desc_parser.v
@@ -381,7 +381,7 @@
                 end else begin
                     deferred_error <= deferred_next;
                     overflow_seen <= overflow_next;
-                    if (rewind_drops || replay_drops)
+                    if (rewind_drops)
                         words_dropped <= 1'b1;
                     if (!replaying && !set_words[7])
                         set_words <= set_words + 8'd1;
