deliberate test bug: takes out the payload that a replay owes to a DCI header it does not store, so a
payload that arrives after the replay is judged by its type bits and a lookalike header cuts the set
--- a/build/rel17/src/rtl/crg_desc_parser.v
+++ b/build/rel17/src/rtl/crg_desc_parser.v
@@ -73,7 +73,6 @@
     reg        replaying;
     reg        replay_fetched;
     reg [6:0]  replay_last;
-    reg        payload_owed;
 
     // Directory of both halves, carrier c at index 6 * half + c
     reg [6:0]  phich_addr [0:11];
@@ -291,7 +290,6 @@
             replay_fetched <= 1'b0;
             replay_addr <= 7'd0;
             replay_last <= 7'd0;
-            payload_owed <= 1'b0;
             set_sf <= 4'd0;
             set_cfi <= 12'd0;
             set_half <= 1'b0;
@@ -321,15 +319,12 @@
             end
 
             // Step the replay: read a word, then take it
-            // A DCI header that was not stored is not replayed, so its payload is still owed when the
-            // replay ends.
             if (replay_start) begin
                 dropped_replayed <= dropped_replayed || words_dropped;
                 replaying <= 1'b1;
                 replay_fetched <= 1'b0;
                 replay_addr <= 7'd0;
                 replay_last <= word_count[6:0] - 7'd1;
-                payload_owed <= expect_payload && !payload_store;
                 expect_payload <= 1'b0;
             end else if (replaying) begin
                 if (replay_en)
@@ -449,13 +444,6 @@
                 end
             end
 
-            // Wait for the payload of a dropped DCI header after the replay
-            if (replay_take && replay_addr == replay_last && payload_owed) begin
-                expect_payload <= 1'b1;
-                payload_store <= 1'b0;
-                payload_keep <= 1'b0;
-            end
-
             // Drop a partial set when the descriptor FIFO is reset
             if (dfifo_reset && !set_waiting) begin
                 in_set <= 1'b0;
