deliberate test bug: the REG map builder writes no row of a rebuilt map until the last job that reads the old map has left its walk, so a subframe that starts with that map misses its first strobe after a late output
--- a/build/rel17/src/rtl/crg_sequencer.v
+++ b/build/rel17/src/rtl/crg_sequencer.v
@@ -249,7 +249,7 @@
         if (reset)
             map_write_clear <= 1'b0;
         else
-            map_write_clear <= !old_next && !(old_current && ({1'b0, map_write_row} + 8'd1 >= {1'b0, walk_row}));
+            map_write_clear <= !old_next && !old_current;
     end
 
     // Map row
