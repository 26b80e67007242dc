deliberate test bug: the strobe logic without the fix of release 1.4 that keeps a release until the
output takes it, so strobes of symbols 3 to 13 drop the release of a symbol that waits for a section
--- a/build/rel17/src/rtl/crg_strobe.v
+++ b/build/rel17/src/rtl/crg_strobe.v
@@ -78,11 +78,13 @@
                 strobe_subframe <= subframe_in;
                 strobe_index <= index_now;
                 if (index_now == 4'd0) begin
-                    release_count <= release_count + 2'd1;
+                    release_count <= in_use + 2'd1;
                     skip_symbols <= 1'b0;
                 end else if (index_now < 4'd3) begin
                     if (!skip_symbols)
                         release_count <= release_count + 2'd1;
+                end else begin
+                    release_count <= in_use;
                 end
             end else begin
                 skip_seen <= skip_toggle;
