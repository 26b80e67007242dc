deliberate test bug: a DCI payload inside a dropped set is no longer paired with its header, so a payload that looks like a header opens a new set
--- a/build/rel17/src/rtl/crg_desc_parser.v
+++ b/build/rel17/src/rtl/crg_desc_parser.v
@@ -199,7 +199,7 @@
                 store_word = header_live;
                 form_error = !header_live;
                 settings_error = header_live && !header_fits;
-            end else if (set_live) begin
+            end else if (set_good) begin
                 if (expect_payload) begin
                     store_word = payload_store;
                 end else if (word_type == TYPE_PHICH) begin
@@ -356,7 +356,7 @@
                     word_count <= {7'd0, header_live};
                     kept_end <= 8'd1;
                     deferred_error <= error_later;
-                    expect_payload <= (word_type == TYPE_DCI);
+                    expect_payload <= 1'b0;
                     order_started <= 1'b0;
                     order_dci <= 1'b0;
                     set_sf <= word[59:56];
@@ -380,9 +380,8 @@
                     if (!replaying && !set_words[7])
                         set_words <= set_words + 8'd1;
 
-                    if (!set_live) begin
-                        // Pair a DCI header with its payload even in a dropped set
-                        expect_payload <= (word_type == TYPE_DCI) && !expect_payload;
+                    if (!set_good) begin
+                        expect_payload <= 1'b0;
                     end else if (expect_payload) begin
                         // Commit a DCI pair at its payload
                         expect_payload <= 1'b0;
