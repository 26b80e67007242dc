diff --git a/tb/crg_tb.sv b/tb/crg_tb.sv
index f74dd0f..a779aba 100644
--- a/tb/crg_tb.sv
+++ b/tb/crg_tb.sv
@@ -20,6 +20,7 @@ module crg_tb;
 
   // output checks
   localparam int LATENCY_LIMIT = 16;
+  localparam int HELD_LATENCY_LIMIT = 25;
   // A section given up after 32 starved cycles reaches the port 11 cycles after its group's issue. The
   // latest adds the strobe and starved-flag registers, the level register and the clk_div4 phase,
   // with margin.
@@ -513,11 +514,24 @@ module crg_tb;
   int block_beats [0:MAX_BLOCKS-1];
   int block_mismatches [0:MAX_BLOCKS-1];
   bit block_measure [0:MAX_BLOCKS-1];
+  bit block_prerun_held [0:MAX_BLOCKS-1];
   int blocks_queued = 0;
   int block_current = -1;
 
   int latency_worst = -1;
   int latency_measured = 0;
+  int held_latency_worst = -1;
+  int held_latency_measured = 0;
+
+  // Track when the block expects the strobe of symbol 13
+  // It expects it from rst_core_n on, from each strobe of symbols 3 to 13, and at a tmr_subframe
+  // only when that strobe or rst_core_n came since the previous one. A subframe whose first strobe
+  // comes while the strobe is expected but has not come in the subframe before has its pre-run
+  // held until that first strobe, which is allowed only to a timer that leaves out the strobes of
+  // symbols 3 to 13, and its first RE may then take up to HELD_LATENCY_LIMIT cycles.
+  bit closing_expected = 1'b1;
+  bit closed_since_first = 1'b1;
+  bit closing_seen = 1'b0;
 
   task automatic queue_block(input int mode, input int sub, input int symbol, input bit measure);
     int b;
@@ -530,6 +544,7 @@ module crg_tb;
     block_beats[b] = 0;
     block_mismatches[b] = 0;
     block_measure[b] = measure;
+    block_prerun_held[b] = 1'b0;
     block_first_cycle[b] = 0;
     block_later_strobe[b] = 0;
     if (sub >= 0 && mode != MODE_NONE)
@@ -547,6 +562,12 @@ module crg_tb;
   task automatic strobe(input bit subframe_start, input int mode, input int sub, input int symbol,
                         input bit measure = 1'b1);
     queue_block(mode, sub, symbol, measure);
+    if (subframe_start) begin
+      block_prerun_held[blocks_queued - 1] = closing_expected && !closing_seen;
+      closing_expected = closed_since_first;
+      closed_since_first = 1'b0;
+      closing_seen = 1'b0;
+    end
     tmr_symbol = 1'b1;
     tmr_subframe = subframe_start;
     core_step();
@@ -561,7 +582,12 @@ module crg_tb;
   bit strobe_late = 1'b0;
   int late_strobes_sent = 0;
 
-  task automatic late_strobe();
+  task automatic late_strobe(input bit closing);
+    closing_expected = 1'b1;
+    if (closing) begin
+      closed_since_first = 1'b1;
+      closing_seen = 1'b1;
+    end
     tmr_symbol = 1'b1;
     strobe_late = 1'b1;
     core_step();
@@ -755,13 +781,22 @@ module crg_tb;
       block_first_cycle[b] = core_cycle;
       latency = int'(core_cycle - block_strobe_cycle[b]);
       if (block_measure[b] && ready_high_since_strobe && block_mode[b] == MODE_CHECK && data_available(b, 0, 0)) begin
-        latency_measured++;
-        if (latency > latency_worst)
-          latency_worst = latency;
         checks++;
-        if (latency > LATENCY_LIMIT)
-          fail($sformatf("subframe %0d symbol %0d: first RE %0d cycles after the strobe",
-                         block_sub[b], block_symbol[b], latency));
+        if (block_prerun_held[b]) begin
+          held_latency_measured++;
+          if (latency > held_latency_worst)
+            held_latency_worst = latency;
+          if (latency > HELD_LATENCY_LIMIT)
+            fail($sformatf("subframe %0d symbol %0d: first RE %0d cycles after the strobe, held pre-run",
+                           block_sub[b], block_symbol[b], latency));
+        end else begin
+          latency_measured++;
+          if (latency > latency_worst)
+            latency_worst = latency;
+          if (latency > LATENCY_LIMIT)
+            fail($sformatf("subframe %0d symbol %0d: first RE %0d cycles after the strobe",
+                           block_sub[b], block_symbol[b], latency));
+        end
       end
     end
   endtask
@@ -881,8 +916,12 @@ module crg_tb;
   int desc_accepted_in_reset = 0;
   int sect_accepted_in_reset = 0;
 
-  always @(negedge rst_core_n)
+  always @(negedge rst_core_n) begin
     core_reset_fall_ns = $realtime;
+    closing_expected = 1'b1;
+    closed_since_first = 1'b1;
+    closing_seen = 1'b0;
+  end
 
   // Count the section beats that reach the window after rst_fh_n.
   longint fh_reset_end_cycle = -1;
diff --git a/tb/crg_tb_tests.svh b/tb/crg_tb_tests.svh
index 2a2b34d..c87944d 100644
--- a/tb/crg_tb_tests.svh
+++ b/tb/crg_tb_tests.svh
@@ -22,6 +22,9 @@
     block_current = -1;
     if (latency_measured > 0)
       $display("FIGURE symbol_latency_cycles %0d", latency_worst);
+    if (held_latency_measured > 0)
+      note($sformatf("%0d first REs after a held pre-run, the latest %0d cycles after the strobe",
+                     held_latency_measured, held_latency_worst));
     if (code_time_subframes > 0)
       note($sformatf("%0d first strobes at most %0.1f ns after the last descriptor beat, budget %0.1f ns",
                      code_time_subframes, code_time_worst, code_budget_ns));
diff --git a/tb/crg_tb_timing.svh b/tb/crg_tb_timing.svh
index bf5321a..06302b9 100644
--- a/tb/crg_tb_timing.svh
+++ b/tb/crg_tb_timing.svh
@@ -280,7 +280,7 @@
     if (!trial_sections_started)
       return;
     checks++;
-    if (latency > LATENCY_LIMIT)
+    if (latency > (block_prerun_held[first] ? HELD_LATENCY_LIMIT : LATENCY_LIMIT))
       fail($sformatf("trial %0d at %0.1f ns: subframe %0d output, first RE %0d cycles after the strobe",
                      search_trials, trial_measured_ns, search_sub, latency));
   endtask
diff --git a/tb/crg_tb_traffic.svh b/tb/crg_tb_traffic.svh
index 9ae66c0..525e18b 100644
--- a/tb/crg_tb_traffic.svh
+++ b/tb/crg_tb_traffic.svh
@@ -513,7 +513,7 @@
       if (core_cycle + 2 > target)
         target = phased_cycle(core_cycle + 2);
       wait_until_cycle(target);
-      late_strobe();
+      late_strobe(symbol == 13);
       if (symbol == 3)
         note($sformatf("subframe %0d: strobe of symbol 3", sub));
       target = last_strobe_cycle + LATE_STROBE_SPACING;
