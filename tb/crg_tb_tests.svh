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
      $display("FIGURE code_time_ns %0.1f", code_time_worst);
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

  // Play every subframe of the case with the run's own disturbances.
  // Every run goes through this one loop, because Verilator inlines each call of play_subframe
  // and one copy per run made the bench take a quarter of an hour to compile.
  task automatic play_subframes();
    for (int sub = 0; sub < case_subframes; sub++) begin
      if (test_name == "stalls" && sub > 0 && sub_output_mask[sub] != 0)
        strobe_stall(sub % 4);
      if (test_name == "window")
        late_sections = (sub % 2 == 1 && sub_output_mask[sub] != 0) ? 1 : 0;
      play_subframe(sub);
      if (sub == 0)
        full_load_start_ns = $realtime;
    end
    full_load_end_ns = $realtime;
    late_sections = 0;
    stall_percent = 0;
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
      "workload":
        overlap_sets = 1'b1;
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
      "workload":
        idle_window();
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
