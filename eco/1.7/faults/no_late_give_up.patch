deliberate test bug: the output FIFO without the fix of release 1.4 that lets a job waiting for a
section give it up once the strobe of symbol 3 or a later one has come
--- a/build/rel17/src/rtl/crg_out_fifo.v
+++ b/build/rel17/src/rtl/crg_out_fifo.v
@@ -103,9 +103,7 @@
 
             done_count <= done_count_next;
             mid_symbol <= mid_symbol_next;
-            // A released symbol is late once the strobe of a later one has come, symbol 3 on
-            starved_late <= (count == 5'd0) && (((release_count - done_count) >= 2'd2) ||
-                                                (late_strobe && released));
+            starved_late <= (count == 5'd0) && ((release_count - done_count) >= 2'd2);
             if (consume_marker)
                 markers_done <= markers_done + 3'd1;
 
