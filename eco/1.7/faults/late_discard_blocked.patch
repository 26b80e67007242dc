deliberate test bug: takes out the drop of a late section by the discard jobs of a subframe that is not output,
so the section stays at the head, the discard jobs pass over it, and the next subframe takes their sections
--- a/build/rel17/src/rtl/crg_window_read.v
+++ b/build/rel17/src/rtl/crg_window_read.v
@@ -221,7 +221,7 @@
             STATE_ZERO:
                 push_zero = data_room;
             STATE_DISCARD:
-                pop_boundary = discard_decide && head_start && (head_stale || bnd_tag == job_tag);
+                pop_boundary = discard_decide && head_start && (bnd_tag == job_tag);
             default: ;
         endcase
     end
@@ -356,13 +356,8 @@
                         end
                     end
 
-                    // Drop a late section of the previous subframe whatever its tag, and look again
                     STATE_DISCARD: begin
-                        if (discard_decide && pop_boundary && head_stale) begin
-                            sect_error <= 1'b1;
-                            skip_return <= STATE_DISCARD;
-                            state <= STATE_DROP;
-                        end else if (discard_decide) begin
+                        if (discard_decide) begin
                             discards_taken <= discards_taken + 3'd1;
                             discard_waiting <= 1'b0;
                             skip_return <= STATE_IDLE;
