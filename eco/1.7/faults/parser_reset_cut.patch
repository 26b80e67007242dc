deliberate test bug: a descriptor set cut by rst_fh_n sets no DESC_ERROR
--- a/build/rel17/src/rtl/crg_desc_parser.v
+++ b/build/rel17/src/rtl/crg_desc_parser.v
@@ -242,7 +242,7 @@
     wire close_last = dfifo_pop && word_last;
     wire close_good = opens_set ? (header_live && header_fits) : set_good;
     wire cut_header = take && opens_set && in_set && !replaying;
-    wire cut_reset = dfifo_reset && ((in_set && !set_waiting) || dfifo_valid);
+    wire cut_reset = 1'b0;
 
     reg event_late;
     reg event_error;
