deliberate test bug: the window read side without the fix of release 1.3, which pushes a beat in the
first cycle of win_reset and so ends a cut section one beat late
--- a/build/rel17/src/rtl/crg_window_read.v
+++ b/build/rel17/src/rtl/crg_window_read.v
@@ -202,7 +202,7 @@
                     // cleared. It is not pushed, so that the zero fill, which counts from the
                     // remaining beats that this cycle leaves unchanged, ends the section on time.
                     pop_beat = win_valid && data_room;
-                    push_beat = pop_beat && !job_discard && !win_reset;
+                    push_beat = pop_beat && !job_discard;
                 end
             end
             STATE_DROP: begin
