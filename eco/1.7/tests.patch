diff --git a/model/README.rst b/model/README.rst
index 92fd341..c77aaf3 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -111,6 +111,8 @@ A subframe is a dictionary. Every key is optional.
      - ``True`` (default) sends a data section for every carrier-symbol that the set's CFI needs, ``False`` sends none
    * - ``faults``
      - list of section faults (below)
+   * - ``stray_first``
+     - ``(cycles, beats)``: in a subframe after a ``'core'`` reset, without set or CFI and with ``late_strobes``, the DU, which does not see the reset, sends a section of ``beats`` beats (1 to 400) with the tag of carrier 0 symbol 0. It starts ``cycles`` clk_core cycles (225 to 13,500, which is 0.2 to 12 µs) after the subframe's ``tmr_subframe``, and the strobe of symbol 3 comes 2 µs after its first beat.
    * - ``late_strobes``
      - ``True`` has the testbench send the strobes of symbols 3 to 13 after the subframe's symbol 2 (default ``False``). The model does not change, because those strobes produce no output.
    * - ``late_section``
@@ -162,7 +164,7 @@ A section fault is a dictionary with ``carrier``, ``symbol`` and ``kind``:
 A ``'tag'`` or ``'missing'`` fault needs a later section in the same symbol,
 because the block sees that a section is missing only when the next one
 arrives. The generator refuses a case that breaks this, and also a case that
-leaves a section other than a copy in the window after a subframe's output,
+leaves a section other than a copy or a stray one in the window after a subframe's output,
 because the next subframe would take it as its own. The timing keys
 (``late_section`` to ``handover_gap``) do not change the model.
 
@@ -212,6 +214,8 @@ expected carrier-symbol it looks at the oldest section in the window:
   CFI 3), and when the section came with an earlier subframe. A copy left
   behind a subframe is therefore dropped by the first job of the next
   subframe, whatever its tag, and that job takes the ``SECT_ERROR``.
+  The same holds for a ``stray_first`` section after ``rst_core_n``, whose
+  tag matches the first job of the next subframe.
 
 In a subframe that is not output, every enabled carrier and symbol 0 to 2 drops
 the oldest section when its tag matches, and otherwise drops nothing. No
@@ -301,14 +305,15 @@ from the formula that the standard gives.
      - section lengths for CFI 1 to 3, the data REs in order, and the CRS subcarriers below CFI
    * - ``section_checks``
      - interface description, section Section checks
-     - a matching, a later and a passed tag, tags of no carrier-symbol of the subframe (symbol 3, carrier 7, a carrier that is not output, symbol 2 without a section), and a section of an earlier subframe, also in a subframe that is not output
+     - a matching, a later and a passed tag, tags of no carrier-symbol of the subframe (symbol 3, carrier 7, a carrier that is not output, symbol 2 without a section), and a section of an earlier subframe, also in a subframe that is not output and as a stray section after ``rst_core_n``
 
 Each check was seen to fail on a bad input. With the control REs of even k
 marked as data REs, ``section_res`` fails. With table 5.1.4-1 in place of
 table 5.1.4-2, ``permutation_patterns``, ``rate_matching`` and ``receiver``
 fail. With the third generator changed from 165 to 164 (octal),
 ``convolutional_code`` fails. When the window keeps sections with a foreign or
-late tag, ``section_checks`` fails. With words counted only when they are kept,
+late tag, ``section_checks`` fails. It also fails when the first job takes a
+stray section after ``rst_core_n`` because its tag matches. With words counted only when they are kept,
 ``descriptor_limits`` fails. The hand-worked figures of ``permutation_patterns``
 and ``mapping_order`` failed on their first run because the expected values
 were worked wrongly, and they pass after the hand work was corrected.
@@ -375,7 +380,7 @@ the scenario. A field is 0 when its key is not given.
    * - [115]
      - ``handover_gap`` is given (bit 113 is then set too)
    * - [111:108]
-     - ``last_section_after`` symbol plus 1
+     - ``last_section_after`` symbol plus 1, or 15 for ``stray_first``
    * - [107:96]
      - ``last_section_after`` cycles
    * - [95:80]
@@ -383,7 +388,7 @@ the scenario. A field is 0 when its key is not given.
    * - [79:64]
      - ``early_set`` cycles
    * - [63:48]
-     - ``hold`` or ``handover_gap`` fall cycles
+     - ``hold`` or ``handover_gap`` fall cycles, or ``stray_first`` cycles
    * - [47:32]
      - ``hold`` or ``handover_gap`` release cycles
    * - [31:24]
diff --git a/model/make_cases.py b/model/make_cases.py
index 440edf1..10022ce 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -176,14 +176,37 @@ def make_sections(subframe, index, num_carriers):
                 sections.append(added)
     if faults:
         raise ScenarioError('subframe %d: faults on sections that are not sent: %s' % (index, list(faults)))
+    if 'stray_first' in subframe:
+        sections.append(stray_section(subframe, index))
     return sections
 
 
+def stray_section(subframe, index):
+    # a section with the tag of carrier 0 symbol 0 that the DU sends after rst_core_n, which the
+    # next subframe must drop whatever its tag
+    start, count = subframe['stray_first']
+    if 'core' not in subframe.get('reset', []) or subframe.get('when') != 'none' or subframe.get('cfi') \
+            or 'last_section_after' in subframe or subframe.get('late_strobes') is False:
+        raise ScenarioError('subframe %d: stray_first needs rst_core_n before it, the strobes of symbols 3 to 13, '
+                            'and no set, CFI or last_section_after' % index)
+    if not (225 <= start <= 13500 and 1 <= count <= 400):
+        raise ScenarioError('subframe %d: stray_first needs 225 to 13,500 cycles and 1 to 400 beats' % index)
+    beats = [data_beat(index, 0, 0, n) for n in range(count)]
+    return {'symbol': 0, 'tag': (0, 0), 'beats': beats, 'index': index, 'stray': True}
+
+
 def timing_line(index, subframe, late):
     # pack the testbench timing of a subframe: flags, the start of its last section, the lead of its
     # first strobe, an early set and an out_tready hold over the next tmr_subframe
     flags = late
     section = 0
+    stray = 0
+    if 'stray_first' in subframe:
+        if not subframe.get('late_strobes') or 'hold' in subframe or 'handover_gap' in subframe:
+            raise ScenarioError('subframe %d: stray_first needs late_strobes and excludes hold and handover_gap'
+                                % index)
+        section = 15 << 12
+        stray = subframe['stray_first'][0]
     if 'last_section_after' in subframe:
         symbol, cycles = subframe['last_section_after']
         if not (0 <= symbol <= 13 and 0 <= cycles < 1 << 12):
@@ -212,7 +235,7 @@ def timing_line(index, subframe, late):
         raise ScenarioError('subframe %d: straddle needs True, or 2 to 125 words in increasing order' % index)
     first, second = (splits + [0, 0])[:2]
     return '%032x' % ((index << 116) | (flags << 112) | (section << 96) | (lead << 80) | (early << 64)
-                      | (fall << 48) | (release << 32) | (second << 24) | (first << 16) | gap)
+                      | ((fall | stray) << 48) | (release << 32) | (second << 24) | (first << 16) | gap)
 
 
 def straddle_splits(subframe):
@@ -413,7 +436,7 @@ class Run:
                 faulty = any((f['carrier'], f['symbol']) == (c, symbol) for f in subframe.get('faults', []))
                 self.files['out_idx'].append('%016x' % ((index << 52) | (symbol << 48) | (faulty << 45)
                                                         | (tuser(c, symbol) << 40) | (first << 16) | count))
-        left = [s['tag'] for s in self.window.sections if not s.get('copy')]
+        left = [s['tag'] for s in self.window.sections if not (s.get('copy') or s.get('stray'))]
         if left:
             raise ScenarioError('subframe %d: sections %s are never read' % (index, left))
         late = bool(self.window.sections) or subframe.get('late_section', False)
diff --git a/model/scenarios.py b/model/scenarios.py
index 923b118..9618acd 100644
--- a/model/scenarios.py
+++ b/model/scenarios.py
@@ -299,9 +299,29 @@ def reset_sweep(num_carriers):
             subframes.append({'when': 'none', 'reset': kinds})
         subframes.append(traffic(rng, num_carriers, carriers, lambda c: 1 + (sf + c) % 3, 0))
         sf = (sf + 2) % 10
+    # a stray section after rst_core_n at the earliest start with the longest length, at a random
+    # point, and at the latest start with the shortest length
+    for start, beats in ((225, 400), (rng.randint(226, 13499), rng.randint(2, 399)), (13500, 1)):
+        subframes += stray_after_core_reset(rng, num_carriers, carriers, sf, start, beats)
+        sf = (sf + 2) % 10
+    subframes.append(traffic(rng, num_carriers, carriers, lambda c: 2, 0))
     return {'name': 'reset_sweep', 'subframes': subframes}
 
 
+def stray_after_core_reset(rng, num_carriers, carriers, sf, start, beats):
+    # rst_core_n in symbol 2, then a subframe without carriers in which the DU, which did not see the
+    # reset, sends a section with the tag of carrier 0 symbol 0 start cycles after its tmr_subframe.
+    # The set of the next subframe comes 281 cycles (0.25 us) after that tmr_subframe, so its first job
+    # finds the section before the strobe of symbol 3. The section must be dropped with SECT_ERROR and
+    # the next subframe output with its own data.
+    before = traffic(rng, num_carriers, carriers, lambda c: 2, 0)
+    stray = {'when': 'none', 'reset': ['core'], 'mid_reset': (2, 600), 'cfg': [(TIMER, sf)],
+             'stray_first': (start, beats), 'late_strobes': True}
+    after = traffic(rng, num_carriers, carriers, lambda c: 2, 0)
+    after['early_set'] = 281
+    return [before, stray, after]
+
+
 def reset_cuts(num_carriers):
     # rst_fh_n in mid-traffic at chosen points of the read side, each subframe compared with the model
     rng = random.Random(17)
diff --git a/model/test_model.py b/model/test_model.py
index d78bec5..47280b7 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -456,6 +456,13 @@ def section_checks():
     found = window((1, 0), (0, 0))
     assert found.discard(0, 0, 5) == 0 and len(found.sections) == 2
 
+    # a stray section with the tag of the first carrier-symbol, sent after rst_core_n in a subframe
+    # without carriers, is dropped by the next subframe's first job, which then takes its own
+    stray = make_cases.stray_section({'when': 'none', 'reset': ['core'], 'stray_first': (225, 400)}, 4)
+    found = window((0, 0))
+    found.sections.insert(0, stray)
+    assert found.take(0, 0, 4, 5, expected) == ([7] * 4, sect) and not found.sections
+
 
 def main():
     failed = 0
diff --git a/tb/README.rst b/tb/README.rst
index 43c7e24..815255b 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -47,10 +47,12 @@ spacing after that of symbol 2, and only once symbol 2 has been output or its
 output waits for a section that a reset cleared. Symbols 4 to 13 follow every
 128 clk_core cycles, which keeps the runs short. These strobes open no output
 block, so a beat after them still belongs to symbol 2, and a beat that no
-symbol owes fails. The block expects the strobe of symbol 13 after a subframe
-that had it, and holds a section found for the next subframe's first jobs
-until then, so a case gives these strobes to every subframe from the first one
-that has them. In a subframe that is not output, every symbol 2 section
+symbol owes fails. The block expects the strobe of symbol 13 from rst_core_n
+on and after a subframe that had it, and holds a section found for the next
+subframe's first jobs until then, so a case gives these strobes to every
+subframe from the first one that has them. Without them, the first subframe
+output after rst_core_n is held until its own first strobe (see `Checks in
+every run`_). In a subframe that is not output, every symbol 2 section
 must start before the strobe of symbol 3, because a discard job waits for its
 section only until the next strobe.
 
@@ -72,6 +74,11 @@ description, section Marks for the testbench):
   symbol 2, and the next ``tmr_subframe`` comes a given number of cycles
   after the last RE of the subframe. The random stalls pause from the fall
   until 24 cycles after that ``tmr_subframe``.
+* In a subframe without carriers after rst_core_n, a stray section with the
+  tag of carrier 0 symbol 0 starts at a given point after the
+  ``tmr_subframe``, moved by 0 to 31 cycles from the seed and never later
+  than 12 µs. The strobe of symbol 3 comes 2,250 cycles (2 µs) after its
+  first beat.
 
 Runs
 ----
@@ -162,7 +169,16 @@ Runs
      - rst_fh_n alone at idle, rst_core_n alone in mid-traffic, hresetn alone
        at idle, all three together in mid-traffic, and rst_core_n with
        rst_fh_n at idle. After the last one a ``tmr_subframe`` without a
-       TIMER write must start subframe 1 (D1, D2, D3).
+       TIMER write must start subframe 1 (D1, D2, D3). Then, three times,
+       rst_core_n comes 600 cycles (plus 0 to 31) after the strobe of
+       symbol 2, and the next subframe, which has no carriers, gets a stray
+       section of carrier 0 symbol 0 (400 beats at 0.2 µs, 159 beats at
+       9.7 µs and 1 beat at 12 µs after its ``tmr_subframe``). The set of the
+       subframe after it comes 281 cycles (0.25 µs) after that
+       ``tmr_subframe``, so its first job finds the stray section before the
+       strobe of symbol 3. The stray section must be dropped with
+       ``SECT_ERROR``, and carrier 0 symbol 0 must be output from its own
+       section (subframes 12 to 20).
    * - ``+test=reset_fh +case=reset_cuts +seed=6``
      - rst_fh_n alone, at idle after traffic that left the window pointers
        away from zero, and then in mid-traffic at chosen points of the read
@@ -175,7 +191,8 @@ Runs
    * - ``+test=reset_sweep +seed=8``
      - Each reset alone and all three together, from a random start state,
        asserted in 12 consecutive clk_core cycles after a descriptor beat or
-       an AHB write, and released 0 to 5 cycles before the next access.
+       an AHB write, and released 0 to 5 cycles before the next access. The
+       stray sections of the reset_all run follow.
 
 Other runs use the same tests on further seeds and cases:
 ``+test=reset_core +seed=5`` (rst_core_n alone at idle and in mid-traffic),
@@ -196,7 +213,14 @@ Checks in every run
   high and the section data for the next 16 REs has been in the window for 64
   cycles. ``out_*`` holds while stalled.
 * The first RE comes at most 16 clk_core cycles after its strobe, measured
-  where ``out_tready`` stayed high and the data was there.
+  where ``out_tready`` stayed high and the data was there. The read side
+  expects the strobe of symbol 13 from rst_core_n on and after a subframe
+  that had it, and holds a matching first section of the next subframe until
+  then. When no such strobe comes before that subframe's own first strobe,
+  the bound for its symbol 0 is 25 cycles (interface description, section
+  Radio timer). The testbench follows this state from the strobes that it
+  sends. Such a held symbol 0 is left out of ``symbol_latency_cycles`` and
+  noted with its own worst figure at the end of the run.
 * ``desc_tready`` and ``sect_tready`` are low at every clk_fh edge while
   rst_fh_n or rst_core_n is low, ``out_tvalid`` is low while rst_core_n is
   low, and ``ahb_hreadyout`` is high with ``ahb_hresp`` low while hresetn is
diff --git a/tb/crg_tb.sv b/tb/crg_tb.sv
index f74dd0f..a9d2297 100644
--- a/tb/crg_tb.sv
+++ b/tb/crg_tb.sv
@@ -20,6 +20,7 @@ module crg_tb;
 
   // output checks
   localparam int LATENCY_LIMIT = 16;
+  localparam int HELD_LATENCY_LIMIT = 25;
   // A section given up after 32 starved cycles reaches the port 11 cycles after its group's issue. The
   // latest adds the strobe and starved-flag registers, the level register and the clk_div4 phase,
   // with margin.
@@ -513,11 +514,14 @@ module crg_tb;
   int block_beats [0:MAX_BLOCKS-1];
   int block_mismatches [0:MAX_BLOCKS-1];
   bit block_measure [0:MAX_BLOCKS-1];
+  bit block_held_first [0:MAX_BLOCKS-1];
   int blocks_queued = 0;
   int block_current = -1;
 
   int latency_worst = -1;
   int latency_measured = 0;
+  int held_worst = -1;
+  int held_measured = 0;
 
   task automatic queue_block(input int mode, input int sub, input int symbol, input bit measure);
     int b;
@@ -530,6 +534,7 @@ module crg_tb;
     block_beats[b] = 0;
     block_mismatches[b] = 0;
     block_measure[b] = measure;
+    block_held_first[b] = 1'b0;
     block_first_cycle[b] = 0;
     block_later_strobe[b] = 0;
     if (sub >= 0 && mode != MODE_NONE)
@@ -543,10 +548,45 @@ module crg_tb;
     blocks_queued++;
   endtask
 
+  // Follow whether the read side expects the strobe of symbol 13
+  // It does from rst_core_n on, from a strobe of symbol 3 or later, and at a tmr_subframe only when
+  // the subframe before had that strobe. A matching first section of the next subframe is then held
+  // until that strobe or the subframe's own first strobe. When the first strobe ends the hold, the
+  // first RE leaves 22 to 25 cycles after it, as for a timer without the strobes of symbols 3 to 13.
+  bit closing_expected = 1'b1;
+  bit closed_since_first = 1'b1;
+  int timer_count = 15;
+
+  always @(negedge rst_core_n) begin
+    closing_expected = 1'b1;
+    closed_since_first = 1'b1;
+    timer_count = 15;
+  end
+
+  function automatic bit follow_strobe(input bit subframe_start);
+    bit held;
+    held = 1'b0;
+    if (subframe_start) begin
+      held = closing_expected && !closed_since_first;
+      closing_expected = closed_since_first;
+      closed_since_first = 1'b0;
+      timer_count = 0;
+    end else begin
+      if (timer_count < 15)
+        timer_count++;
+      if (timer_count > 2)
+        closing_expected = 1'b1;
+      if (timer_count == 13)
+        closed_since_first = 1'b1;
+    end
+    return held;
+  endfunction
+
   // Drive one symbol strobe now; the DUT samples it on the next clk_core edge.
   task automatic strobe(input bit subframe_start, input int mode, input int sub, input int symbol,
                         input bit measure = 1'b1);
     queue_block(mode, sub, symbol, measure);
+    block_held_first[blocks_queued - 1] = follow_strobe(subframe_start);
     tmr_symbol = 1'b1;
     tmr_subframe = subframe_start;
     core_step();
@@ -562,6 +602,7 @@ module crg_tb;
   int late_strobes_sent = 0;
 
   task automatic late_strobe();
+    void'(follow_strobe(1'b0));
     tmr_symbol = 1'b1;
     strobe_late = 1'b1;
     core_step();
@@ -755,13 +796,24 @@ module crg_tb;
       block_first_cycle[b] = core_cycle;
       latency = int'(core_cycle - block_strobe_cycle[b]);
       if (block_measure[b] && ready_high_since_strobe && block_mode[b] == MODE_CHECK && data_available(b, 0, 0)) begin
-        latency_measured++;
-        if (latency > latency_worst)
-          latency_worst = latency;
+        // keep a held first section out of the strobe bound's figure, since the bound does not apply to it
+        if (block_held_first[b]) begin
+          held_measured++;
+          if (latency > held_worst)
+            held_worst = latency;
+        end else begin
+          latency_measured++;
+          if (latency > latency_worst)
+            latency_worst = latency;
+        end
         checks++;
-        if (latency > LATENCY_LIMIT)
-          fail($sformatf("subframe %0d symbol %0d: first RE %0d cycles after the strobe",
-                         block_sub[b], block_symbol[b], latency));
+        if (latency > (block_held_first[b] ? HELD_LATENCY_LIMIT : LATENCY_LIMIT))
+          fail($sformatf("subframe %0d symbol %0d: first RE %0d cycles after the strobe%s",
+                         block_sub[b], block_symbol[b], latency,
+                         block_held_first[b] ? ", over the bound for a section held for the strobe of symbol 13" : ""));
+        else if (block_held_first[b])
+          note($sformatf("subframe %0d symbol 0: first RE %0d cycles after the strobe, within %0d for a section held for the strobe of symbol 13",
+                         block_sub[b], latency, HELD_LATENCY_LIMIT));
       end
     end
   endtask
diff --git a/tb/crg_tb_tests.svh b/tb/crg_tb_tests.svh
index 2a2b34d..a505668 100644
--- a/tb/crg_tb_tests.svh
+++ b/tb/crg_tb_tests.svh
@@ -22,6 +22,9 @@
     block_current = -1;
     if (latency_measured > 0)
       $display("FIGURE symbol_latency_cycles %0d", latency_worst);
+    if (held_measured > 0)
+      note($sformatf("%0d first sections held for the strobe of symbol 13, first RE at most %0d cycles after the strobe",
+                     held_measured, held_worst));
     if (code_time_subframes > 0)
       note($sformatf("%0d first strobes at most %0.1f ns after the last descriptor beat, budget %0.1f ns",
                      code_time_subframes, code_time_worst, code_budget_ns));
diff --git a/tb/crg_tb_timing.svh b/tb/crg_tb_timing.svh
index bf5321a..c73b96a 100644
--- a/tb/crg_tb_timing.svh
+++ b/tb/crg_tb_timing.svh
@@ -17,6 +17,7 @@
   int sub_straddle_second [0:MAX_SUBFRAMES-1];
   bit sub_gap_hold [0:MAX_SUBFRAMES-1];
   int sub_gap [0:MAX_SUBFRAMES-1];
+  int sub_stray_cycles [0:MAX_SUBFRAMES-1];
 
   task automatic load_timing(input string folder);
     for (int i = 0; i < MAX_SUBFRAMES; i++) begin
@@ -40,6 +41,16 @@
       sub_straddle_second[i] = int'(timing_mem[i][31:24]);
       sub_gap_hold[i] = timing_mem[i][115];
       sub_gap[i] = int'(timing_mem[i][15:0]);
+
+      // move the start of a stray section by 0 to 31 cycles from the seed, and keep it within 12 us
+      sub_stray_cycles[i] = 0;
+      if (timing_mem[i][111:108] == 4'hF) begin
+        sub_last_after_symbol[i] = -1;
+        sub_hold_fall[i] = 0;
+        sub_stray_cycles[i] = int'(timing_mem[i][63:48]) + random_range(0, 31);
+        if (sub_stray_cycles[i] > STRAY_LATEST_CYCLES)
+          sub_stray_cycles[i] = STRAY_LATEST_CYCLES;
+      end
     end
     for (int i = 0; i < case_sections; i++)
       sub_last_section[section_sub[i]] = i;
@@ -53,23 +64,40 @@
   int timer_sub = -1;
   int timer_symbol = 0;
   longint timer_strobe_cycle = 0;
+  longint timer_first_cycle = 0;
 
   always @(posedge clk_core)
     if (tmr_symbol === 1'b1) begin
       if (tmr_subframe === 1'b1) begin
         timer_sub = blocks_queued > 0 ? block_sub[blocks_queued - 1] : -1;
         timer_symbol = 0;
+        timer_first_cycle = core_cycle;
       end else
         timer_symbol++;
       timer_strobe_cycle = core_cycle;
     end
 
+  // A stray section is the last one of a subframe without carriers, sent as by a DU that did not see
+  // rst_core_n. It starts at its point after the subframe's tmr_subframe, and the strobe of symbol 3
+  // follows STRAY_LEAD_CYCLES after its first beat.
+  localparam int STRAY_LATEST_CYCLES = 13470;
+  localparam longint STRAY_LEAD_CYCLES = 2250;
+
+  function automatic bit stray_section(int index);
+    return sub_stray_cycles[section_sub[index]] > 0 && index == sub_last_section[section_sub[index]];
+  endfunction
+
   // Hold the last section of a subframe until its point after a strobe of that subframe.
   function automatic bit section_due(int index);
     int sub;
     int symbol;
     sub = section_sub[index];
     symbol = sub_last_after_symbol[sub];
+    if (stray_section(index)) begin
+      if (timer_sub != sub)
+        return timer_sub > sub;
+      return core_cycle >= timer_first_cycle + longint'(sub_stray_cycles[sub]);
+    end
     if (index != sub_last_section[sub] || symbol < 0)
       return 1'b1;
     if (timer_sub != sub)
diff --git a/tb/crg_tb_traffic.svh b/tb/crg_tb_traffic.svh
index 9ae66c0..0457002 100644
--- a/tb/crg_tb_traffic.svh
+++ b/tb/crg_tb_traffic.svh
@@ -136,7 +136,8 @@
             section_given_up[section_next] = 1'b1;
             section_next++;
           end
-          if (section_next < case_sections && section_key(section_next) <= section_release) begin
+          if (section_next < case_sections && section_key(section_next) <= section_release &&
+              section_due(section_next)) begin
             sect_tvalid = 1'b1;
             sect_tdata = sect_mem[section_first[section_next]][127:0];
             sect_tuser = sect_mem[section_first[section_next]][132:128];
@@ -171,7 +172,7 @@
       return;
     index = -1;
     for (int i = 0; i < case_sections && index < 0; i++)
-      if (section_sub[i] == sub && section_symbol[i] == symbol && !section_given_up[i])
+      if (section_sub[i] == sub && section_symbol[i] == symbol && !section_given_up[i] && !stray_section(i))
         index = i;
     if (index < 0)
       return;
@@ -508,6 +509,18 @@
     if (sub_output_mask[sub] == 0 || is_trial(sub))
       wait_sections_started(sub, 2);
     target = last_strobe_cycle + spacing;
+
+    // give a stray section its time in the window before the strobe of symbol 3
+    if (sub_stray_cycles[sub] > 0) begin
+      int stray;
+      stray = sub_last_section[sub];
+      while (beat_accept_cycle[section_first[stray]] == 0 && !section_given_up[stray])
+        core_step();
+      if (target < beat_accept_cycle[section_first[stray]] + STRAY_LEAD_CYCLES)
+        target = beat_accept_cycle[section_first[stray]] + STRAY_LEAD_CYCLES;
+      note($sformatf("subframe %0d: stray section of %0d beats started %0d cycles after the tmr_subframe", sub,
+                     section_beats[stray], int'(beat_accept_cycle[section_first[stray]] - timer_first_cycle)));
+    end
     for (int symbol = 3; symbol <= 13; symbol++) begin
       target = phased_cycle(target);
       if (core_cycle + 2 > target)
