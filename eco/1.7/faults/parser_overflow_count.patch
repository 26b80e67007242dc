deliberate test bug: DESC_OVERFLOW counts the stored words instead of the words of the set
--- a/build/rel17/src/rtl/crg_desc_parser.v
+++ b/build/rel17/src/rtl/crg_desc_parser.v
@@ -158,8 +158,8 @@
     wire       dci_fits = carrier_enabled && ({1'b0, dci_first} + {1'b0, dci_size} <= {1'b0, carrier_n_cce});
 
     // Keep the first 128 words of a set, and a DCI pair only whole
-    wire       word_room = replaying || (set_words <= 8'd127);
-    wire       pair_room = replaying || (set_words <= 8'd126);
+    wire       word_room = replaying || (word_count <= 8'd127);
+    wire       pair_room = replaying || (word_count <= 8'd126);
 
     // Replay the stored words when the settings change under an open set
     // No word is taken while the settings differ from those checked, so that a word taken in the
@@ -236,7 +236,7 @@
     wire error_now = !replaying && (form_error || (settings_error && !store_word));
     wire error_later = replaying ? (form_error || settings_error) : (settings_error && store_word);
     wire deferred_next = (deferred_error && !opens_set) || error_later;
-    wire overflow_next = overflow_seen || (dfifo_pop && !opens_set && set_live && set_words[7]);
+    wire overflow_next = overflow_seen || (dfifo_pop && !opens_set && set_live && !expect_payload && !store_word && !form_error && !settings_error && (word_type == TYPE_PHICH || word_type == TYPE_DCI));
 
     // Close a set at its last word, at a header inside it, or at a FIFO reset
     wire close_last = dfifo_pop && word_last;
