deliberate test bug: the quadruplet ring folds onto four slots, so the coding of the subframe after next
writes the slots that a held symbol 2 still reads (fault 3 of the scheduler hand-over)
--- a/build/rel17/src/rtl/crg_scheduler.v
+++ b/build/rel17/src/rtl/crg_scheduler.v
@@ -188,7 +188,7 @@
     genvar lane;
     generate
         for (lane = 0; lane < 6; lane = lane + 1) begin : g_slot
-            assign coder_quad_slot[3 * lane +: 3] = pend_position[5 * lane +: 3];
+            assign coder_quad_slot[3 * lane +: 3] = {1'b0, pend_position[5 * lane +: 2]};
         end
     endgenerate
 
