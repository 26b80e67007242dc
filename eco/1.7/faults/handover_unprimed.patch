deliberate test bug: takes the pre-run that runs on behind the last RE out of the previous subframe's busy state, so a first strobe a few cycles after that RE mutes the next subframe again
--- a/build/rel17/src/rtl/crg_strobe.v
+++ b/build/rel17/src/rtl/crg_strobe.v
@@ -48,7 +48,7 @@
     // Output of the previous subframe still to finish, discard markers aside
     // The pre-run that runs on behind its last RE counts too until it has filled the FIFO. A strobe
     // in those few cycles would otherwise find the subframe neither busy nor primed and mute the next.
-    wire prior_busy = ((release_count != done_count_next) || following) && prior_output;
+    wire prior_busy = (release_count != done_count_next) && prior_output;
 
     always @(posedge clk_core_free) begin
         if (reset) begin
