  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  real full_load_start_ns = 0.0;
  real full_load_end_ns = 0.0;
  longint window_full_cycles = 0;

  always @(posedge clk_fh)
    if (sect_tvalid && sect_tready === 1'b0 && rst_fh_n && rst_core_n)
      window_full_cycles++;

  task automatic finish_run();
    wait_core_cycles(20);
    close_block(block_current);
    block_current = -1;
    if (latency_measured > 0)
      $display("FIGURE symbol_latency_cycles %0d", latency_worst);
    if (code_time_subframes > 0)
      note($sformatf("%0d first strobes at most %0.1f ns after the last descriptor beat, budget %0.1f ns",
                     code_time_subframes, code_time_worst, code_budget_ns));
    if (search_trials > 0 && search_pass_ns < code_budget_ns) begin
      note($sformatf("coding time: output in full %0.1f ns after the last descriptor beat, missed at %0.1f ns, %0d trials",
                     search_pass_ns, search_miss_ns, search_trials));
      $display("FIGURE code_time_ns %0.1f", search_pass_ns);
    end
    $display("FIGURE cycles %0d", core_cycle);
    note($sformatf("%0d subframes compared, %0d checks, %0d output beats, %0d section beats, %0d descriptor beats",
                   subframes_checked, checks, output_beats, section_beats_sent, desc_beats_sent));
    if (errors == 0 && checks == 0)
      fail("nothing was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Bring the block out of power-up reset with every reset at its minimum length.
  task automatic power_up();
    wait_core_cycles(4);
    pulse_resets(RESET_CORE | RESET_FH | RESET_H);
    @(negedge hclk);
  endtask

  // Check reset values, access sizes, unmapped addresses and write protection of the registers.
  task automatic register_checks();
    logic [31:0] rdata;
    bit error;
    note("register checks");
    reg_expect(REG_CTRL, 32'd0);
    reg_expect(REG_STATUS, 32'd0);
    reg_expect(REG_IRQ_ENABLE, 32'd0);
    for (int c = 0; c < case_carriers; c++)
      reg_expect(carrier_cfg_address(c), 32'd0);
    checks++;
    if (irq !== 1'b0)
      fail("irq high after reset");

    // read back every writable field
    reg_write(REG_IRQ_ENABLE, 32'h3F);
    reg_expect(REG_IRQ_ENABLE, 32'h3F, 32'h3F);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    for (int c = 0; c < case_carriers; c++) begin
      reg_write(carrier_cfg_address(c), 32'h007F_0FFF);
      reg_expect(carrier_cfg_address(c), 32'h007F_0FFF, 32'h007F_0FFF);
      reg_write(carrier_cfg_address(c), 32'h0000_0000);
    end
    reg_write(REG_CTRL, (32'd1 << case_carriers) - 1);
    reg_expect(REG_CTRL, (32'd1 << case_carriers) - 1, 32'h3F);

    // protect cell ID, Ng and duration of an enabled carrier, but not its gain
    reg_write(carrier_cfg_address(0), 32'h0000_0123, 1'b1);
    reg_expect(carrier_cfg_address(0), 32'h0, 32'h0000_0FFF);
    reg_write(carrier_cfg_address(0), 32'h0055_0000);
    reg_expect(carrier_cfg_address(0), 32'h0055_0000, 32'h007F_0FFF);
    reg_write(REG_CTRL, 32'd0);
    reg_write(carrier_cfg_address(0), 32'h0000_0000);

    // reject byte and halfword accesses
    ahb_access(1'b1, REG_IRQ_ENABLE, 32'h3F, 3'd0, rdata, error);
    checks++;
    if (!error)
      fail("byte write got OKAY");
    ahb_access(1'b0, REG_ID, 32'd0, 3'd1, rdata, error);
    checks++;
    if (!error)
      fail("halfword read got OKAY");
    reg_expect(REG_IRQ_ENABLE, 32'd0);

    // unmapped addresses read zero and ignore writes
    reg_write(12'h7F0, 32'hFFFF_FFFF);
    reg_expect(12'h7F0, 32'd0);
    reg_expect(12'h014, 32'd0);
    shadow_ctrl = '0;
  endtask

  // Keep out_tready low for random stretches, each release landing in any clk_core phase.
  initial begin : ready_stalls
    forever begin
      core_step();
      if (stall_percent > 0 && random_range(0, 999) < stall_percent) begin
        out_tready = 1'b0;
        repeat (random_range(1, stall_length))
          core_step();
        out_tready = 1'b1;
      end
    end
  end

  // Hold out_tready low across a strobe, then release it in each phase.
  task automatic strobe_stall(input int phase);
    fork
      begin
        out_tready = 1'b0;
        core_step();
        while (tmr_symbol !== 1'b1)
          core_step();
        repeat (20 + phase)
          core_step();
        out_tready = 1'b1;
      end
    join_none
  endtask

  // Start the coding-time trials on subframe 1, whose predecessor carries the configuration and no set
  task automatic start_search();
    search_sub = 1;
    if (case_subframes < 2 || has_sets(0, 1'b0) || has_sets(0, 1'b1) || !has_sets(1, 1'b0) ||
        sub_output_mask[1] == 0) begin
      fail("the case has no subframe for the coding-time trials");
      return;
    end
    search_pass_ns = code_budget_ns;
    search_miss_ns = 0.0;
    overlap_sets = 1'b0;
    trial_running = 1'b1;
    note($sformatf("coding-time trials on subframe %0d, first at the budget, then in halves down to %0.0f ns",
                   search_sub, CODE_STEP_NS));
  endtask

  // Send the trial's set and sections again, and strobe it halfway into the interval still open.
  task automatic rewind_trial();
    int last;
    while (!section_sender_idle)
      fh_step();
    last = -1;
    for (int i = 0; i < case_sections; i++)
      if (section_sub[i] == search_sub)
        last = i;
    if (section_next <= last)
      fail($sformatf("trial: section %0d of subframe %0d was never taken", section_next, search_sub));
    section_release = -1;
    for (int i = 0; i < case_sections; i++)
      if (section_sub[i] == search_sub) begin
        for (int b = 0; b < section_beats[i]; b++)
          beat_accept_cycle[section_first[i] + b] = 0;
        if (section_next > i)
          section_next = i;
      end
    for (int sub = search_sub - 1; sub <= search_sub; sub++) begin
      sub_sets_sent[sub] = 1'b0;
      sub_reset_done[sub] = 1'b0;
      sub_disturbed[sub] = 1'b0;
      sub_status_skip[sub] = 1'b0;
    end
    // The first trial checks the budget itself.
    trial_spacing_ns = search_trials == 0 ? code_budget_ns : (search_pass_ns + search_miss_ns) / 2.0;
    note($sformatf("trial %0d: first strobe %0.1f ns after the last descriptor beat", search_trials + 1,
                   trial_spacing_ns));
  endtask

  // A trial passes with every carrier-symbol output and compared and MISSED_SUBFRAME clear, and misses
  // with no beat and MISSED_SUBFRAME set. Anything in between is an error.
  task automatic judge_trial();
    bit full;
    longint beats;
    full = 1'b1;
    for (int b = sub_first_block[search_sub]; b <= sub_last_block[search_sub]; b++)
      if (block_current < b || block_seen[b] != block_expected[b] || block_mismatches[b] != 0)
        full = 1'b0;
    beats = subframe_beats(search_sub);
    search_trials++;
    checks++;
    if (full && !trial_missed) begin
      int first;
      first = sub_first_block[search_sub];
      search_pass_ns = trial_measured_ns;
      subframes_checked++;
      note($sformatf("trial %0d: output in full at %0.1f ns, first RE %0d cycles after the strobe", search_trials,
                     trial_measured_ns, int'(block_first_cycle[first] - block_strobe_cycle[first])));
    end else if (beats == 0 && trial_missed) begin
      search_miss_ns = trial_measured_ns;
      note($sformatf("trial %0d: missed at %0.1f ns", search_trials, trial_measured_ns));
      if (search_trials == 1) begin
        fail($sformatf("subframe %0d is not coded within the budget of %0.1f ns", search_sub, code_budget_ns));
        trial_running = 1'b0;
      end
      if (!trial_sections_started)
        fail("trial: the first section of symbol 0 had not started at the strobe");
    end else begin
      fail($sformatf("trial %0d at %0.1f ns: %0d beats output, MISSED_SUBFRAME %0d", search_trials,
                     trial_measured_ns, beats, trial_missed));
      trial_running = 1'b0;
    end
  endtask

  // Pick the subframe to play next: the case in order, then the idle window, then the trials.
  task automatic next_subframe(inout int sub);
    if (is_trial(sub))
      judge_trial();
    else if (trial_running) begin
      sub = search_sub;
      return;
    end else if (sub + 1 < case_subframes) begin
      sub++;
      return;
    end else begin
      full_load_end_ns = $realtime;
      late_sections = 0;
      stall_percent = 0;
      if (test_name == "workload")
        idle_window();
      if (code_search)
        start_search();
    end
    if (trial_running && search_pass_ns - search_miss_ns > CODE_STEP_NS && search_trials < 16) begin
      rewind_trial();
      sub = search_sub - 1;
    end else begin
      trial_running = 1'b0;
      sub = -1;
    end
  endtask

  // Play every subframe of the case with the run's own disturbances.
  // Every run goes through this one loop, because Verilator inlines each call of play_subframe
  // and one copy per run made the bench take a quarter of an hour to compile. The coding-time
  // trials replay two subframes of the case through the same call.
  task automatic play_subframes();
    int sub;
    sub = 0;
    while (sub >= 0) begin
      if (test_name == "stalls" && sub > 0 && sub_output_mask[sub] != 0)
        strobe_stall(sub % 4);
      if (test_name == "window")
        late_sections = (sub % 2 == 1 && sub_output_mask[sub] != 0) ? 1 : 0;
      play_subframe(sub);
      if (sub == 0 && full_load_start_ns == 0.0)
        full_load_start_ns = $realtime;
      next_subframe(sub);
    end
  endtask

  // Hold the clocks running with no traffic after the workload, and mark both windows for power.
  task automatic idle_window();
    real idle_start_ns;
    wait_core_cycles(2000);
    idle_start_ns = $realtime;
    wait_core_cycles(20000);
    $display("FIGURE full_load_start_ns %0.1f", full_load_start_ns);
    $display("FIGURE full_load_end_ns %0.1f", full_load_end_ns);
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    checks++;
    if (output_beats != 0 && last_output_cycle > core_cycle - 20000)
      fail("output during the idle window");
  endtask

  initial begin
    #0.002;
    if (case_name == "")
      case_name = test_name;
    note($sformatf("test %s, case %s, seed %0d, clk_core %0.6f ns, clk_fh %0.2f ns (+%0.3f), hclk %0.1f ns (+%0.3f)",
                   test_name, case_name, seed, core_period_ns, fh_period_ns, fh_offset_ns, ahb_period_ns,
                   ahb_offset_ns));
    power_up();

    // set up the run
    case (test_name)
      "workload": begin
        overlap_sets = 1'b1;
        code_search = 1'b1;
      end
      "stalls": begin
        stall_percent = 20;
        stall_length = 24;
        extra_spacing = 3000;
      end
      "config": begin
        load_case(case_name);
        register_checks();
      end
      "reset_core", "reset_fh", "reset_h", "reset_all":
        mid_reset_every = 2;
      "reset_sweep": begin
        sweep_steps = 12;
        mid_reset_every = 3;
      end
      default: ;
    endcase

    start_case(case_name);
    play_subframes();

    // check what the run itself must have seen
    case (test_name)
      "window": begin
        checks++;
        if (window_full_cycles == 0)
          fail("sect_tready never fell, the window was not filled");
        else
          note($sformatf("window full for %0d clk_fh cycles", window_full_cycles));
      end
      "reset_core", "reset_fh", "reset_h", "reset_all", "reset_sweep": begin
        checks++;
        if (mid_reset_count == 0)
          fail("no reset was applied in mid-traffic");
      end
      default: ;
    endcase
    finish_run();
  end
