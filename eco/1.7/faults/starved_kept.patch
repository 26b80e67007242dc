deliberate test bug: the window read side without the fix of release 1.4 that clears starved_cycles
in the window reset, so a count left by a cut wait carries into the next wait
--- a/build/rel17/src/rtl/crg_window_read.v
+++ b/build/rel17/src/rtl/crg_window_read.v
@@ -355,10 +355,6 @@
                     default: state <= STATE_IDLE;
                 endcase
             end
-
-            // Start the next wait for a section from a count of 0 after the window reset
-            if (win_reset)
-                starved_cycles <= 5'd0;
         end
     end
 
