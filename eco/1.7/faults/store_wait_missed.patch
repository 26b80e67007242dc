deliberate test bug: a subframe whose coding still waits for store slots at its first strobe is missed, although
the previous subframe is still in output (fault 5 of the scheduler hand-over, seen only at NUM_CARRIERS 5 or 6)
--- a/build/rel17/src/rtl/crg_scheduler.v
+++ b/build/rel17/src/rtl/crg_scheduler.v
@@ -354,7 +354,7 @@
     // output, a set whose coding has ended or has waited for store slots follows it instead.
     wire awaited = out_valid && out_awaiting && (out_sf == sf_following);
     wire pend_following = pend_valid && !promote_event && !cancel_event && (pend_sf == sf_following);
-    wire follows = strobe_busy && pend_following && (pend_coded || pend_waited);
+    wire follows = strobe_busy && pend_following && pend_coded;
     wire missed = !(awaited || follows);
     wire muted = awaited && strobe_muted;
     wire [5:0] following_enable = missed ? applied_enable : (awaited ? out_enable : pend_enable);
