  // ------------------------------------------------------------------
  // Descriptor port
  // ------------------------------------------------------------------

  bit desc_abort = 1'b0;
  real last_desc_beat_ns = 0.0;
  int desc_gap_percent = 0;
  longint desc_beats_sent = 0;

  // Send descriptor beats first .. first+count-1 of desc.hex; the last one carries tlast from the file.
  bit desc_busy = 1'b0;

  task automatic send_desc_words(input int first, input int count);
    while (desc_busy)
      fh_step();
    desc_busy = 1'b1;
    fh_step();
    for (int w = 0; w < count; w++) begin
      while (desc_gap_percent > 0 && random_range(0, 99) < desc_gap_percent)
        fh_step();
      desc_tvalid = 1'b1;
      desc_tdata = desc_mem[first + w][63:0];
      desc_tlast = desc_mem[first + w][64];
      do
        fh_step();
      while (desc_ready_edge !== 1'b1 && !desc_abort);
      if (desc_abort)
        break;
      desc_beats_sent++;
      last_desc_beat_ns = $realtime - STEP;
    end
    desc_tvalid = 1'b0;
    desc_tlast = 1'b0;
    desc_busy = 1'b0;
  endtask

  task automatic send_set(input int set_index);
    note($sformatf("descriptor set %0d for subframe %0d: %0d words%s", set_index, set_sub[set_index],
                   set_beats[set_index], set_late[set_index] != 0 ? ", late" : ""));
    send_desc_words(set_first[set_index], set_beats[set_index]);
  endtask

  // Send one header word for subframe 15, a number that never comes next.
  // The block rejects a header with sf above 9 as a bad set, so the word must come back as DESC_ERROR.
  real stray_accept_ns = 0.0;

  task automatic send_stray_header();
    while (desc_busy)
      fh_step();
    desc_busy = 1'b1;
    fh_step();
    desc_tvalid = 1'b1;
    desc_tdata = {4'h1, 4'hF, 56'd0};
    desc_tlast = 1'b1;
    do
      fh_step();
    while (desc_ready_edge !== 1'b1);
    stray_accept_ns = $realtime - STEP;
    desc_tvalid = 1'b0;
    desc_tlast = 1'b0;
    desc_busy = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Data-section port
  // ------------------------------------------------------------------

  int section_next = 0;
  int section_release = -1;
  int section_gap_percent = 0;
  bit section_abort = 1'b0;
  int section_skip_sub = -1;
  bit section_sender_idle = 1'b1;
  longint section_beats_sent = 0;

  function automatic int section_key(int index);
    return section_sub[index] * 3 + section_symbol[index];
  endfunction

  // Each beat's acceptance cycle is kept, so the output monitor can tell whether data was there in time.
  task automatic send_section(input int index);
    int first;
    first = section_first[index];
    for (int b = 0; b < section_beats[index]; b++) begin
      while (section_gap_percent > 0 && random_range(0, 99) < section_gap_percent)
        fh_step();
      sect_tvalid = 1'b1;
      sect_tdata = sect_mem[first + b][127:0];
      sect_tuser = sect_mem[first + b][132:128];
      sect_tlast = sect_mem[first + b][133];
      do
        fh_step();
      while (sect_ready_edge !== 1'b1 && !section_abort);
      if (section_abort)
        break;
      beat_accept_cycle[first + b] = core_cycle;
      section_beats_sent++;
    end
    if (!section_abort)
      sect_tvalid = 1'b0;
  endtask

  // Sections leave in file order, each once the player has released its subframe and symbol.
  initial begin : section_sender
    forever begin
      fh_step();
      if (section_abort) begin
        section_abort = 1'b0;
        sect_tvalid = 1'b0;
      end
      while (section_next < case_sections && section_sub[section_next] <= section_skip_sub)
        section_next++;
      if (section_next < case_sections && section_key(section_next) <= section_release) begin
        section_sender_idle = 1'b0;
        send_section(section_next);
        if (!section_abort)
          section_next++;
        else begin
          // The interrupted section is given up, and the next one starts while the port is still in reset.
          section_next++;
          section_abort = 1'b0;
          while (section_next < case_sections && section_sub[section_next] <= section_skip_sub)
            section_next++;
          if (section_next < case_sections && section_key(section_next) <= section_release) begin
            sect_tvalid = 1'b1;
            sect_tdata = sect_mem[section_first[section_next]][127:0];
            sect_tuser = sect_mem[section_first[section_next]][132:128];
            sect_tlast = sect_mem[section_first[section_next]][133];
          end else
            sect_tvalid = 1'b0;
        end
      end else
        section_sender_idle = 1'b1;
    end
  end

  function automatic int first_section(int sub, int symbol);
    for (int i = 0; i < case_sections; i++)
      if (section_sub[i] == sub && section_symbol[i] == symbol)
        return i;
    return -1;
  endfunction

  function automatic bit section_started(int sub, int symbol);
    int index;
    index = first_section(sub, symbol);
    return index < 0 || beat_accept_cycle[section_first[index]] != 0;
  endfunction

  // Wait until the first beat of the first section of a subframe and symbol is in the window.
  task automatic wait_section_start(input int sub, input int symbol);
    int index;
    int timeout;
    index = first_section(sub, symbol);
    if (index < 0)
      return;
    timeout = 40000;
    while (beat_accept_cycle[section_first[index]] == 0 && timeout > 0) begin
      core_step();
      timeout--;
    end
    if (timeout == 0)
      fail($sformatf("subframe %0d symbol %0d: first section beat not accepted in time", sub, symbol));
    wait_core_cycles(DATA_AGE_CYCLES);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  localparam int RESET_CORE = 1;
  localparam int RESET_FH = 2;
  localparam int RESET_H = 4;

  function automatic string reset_names(int kinds);
    string text;
    text = "";
    if (kinds & RESET_CORE)
      text = {text, " rst_core_n"};
    if (kinds & RESET_FH)
      text = {text, " rst_fh_n"};
    if (kinds & RESET_H)
      text = {text, " hresetn"};
    return text;
  endfunction

  // Assert the given resets now and release each after exactly its minimum length, at a falling edge of its clock.
  task automatic pulse_resets(input int kinds);
    fork
      if (kinds & RESET_CORE) begin
        rst_core_n = 1'b0;
        repeat (CORE_RESET_CYCLES)
          @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      if (kinds & RESET_FH) begin
        rst_fh_n = 1'b0;
        repeat (FH_RESET_CYCLES)
          @(posedge clk_fh);
        @(negedge clk_fh);
        rst_fh_n = 1'b1;
      end
      if (kinds & RESET_H) begin
        hresetn = 1'b0;
        repeat (AHB_RESET_CYCLES)
          @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
  endtask

  task automatic forget_shadow();
    shadow_ctrl = '0;
    shadow_irq_enable = '0;
    for (int c = 0; c < 6; c++)
      shadow_cfg[c] = '0;
  endtask

  // Send every stray header from one process of its own
  // A call of send_stray_header inside a fork made Verilator 5.046 stop with an internal
  // error in a traced netlist build. With clear_abort the sender first waits for the
  // descriptor port and ends the abort of the set in flight.
  bit stray_request = 1'b0;
  bit stray_clear_abort = 1'b0;
  int stray_sent = 0;

  initial begin : stray_sender
    forever begin
      wait (stray_request);
      stray_request = 1'b0;
      if (stray_clear_abort) begin
        wait (!desc_busy);
        desc_abort = 1'b0;
        stray_clear_abort = 1'b0;
      end
      send_stray_header();
      stray_sent++;
    end
  end

  task automatic request_stray(input bit clear_abort);
    stray_clear_abort = clear_abort;
    stray_request = 1'b1;
  endtask

  // Check the ports during an idle reset and access each one in the first cycle after it ends.
  task automatic idle_resets(input int kinds);
    logic [31:0] status;
    note($sformatf("reset at idle:%s", reset_names(kinds)));
    if (kinds & (RESET_CORE | RESET_FH))
      request_stray(1'b0);
    pulse_resets(kinds);
    if (kinds & RESET_H)
      forget_shadow();

    // access the register file in the first hclk cycle
    if (kinds & RESET_H) begin
      logic [31:0] rdata;
      bit error;
      @(negedge hclk);
      ahb_access(1'b0, REG_CTRL, 32'd0, 3'd2, rdata, error, 1'b1);
      checks++;
      if (error || rdata !== 32'd0)
        fail($sformatf("CTRL after hresetn: 0x%08h%s", rdata, error ? " with ERROR" : ""));
    end

    // wait for the stray header and check that it went through
    if (kinds & (RESET_CORE | RESET_FH)) begin
      wait (!desc_busy);
      wait_core_cycles(200);
      reg_read(REG_STATUS, status);
      checks++;
      if (!status[ST_DESC_ERROR])
        fail($sformatf("descriptor beat held through%s was lost (STATUS 0x%02h)", reset_names(kinds), status));
      reg_write(REG_STATUS, status);
    end

    // start a subframe without a TIMER write, which must count on from 0 and not replay the last one
    if (kinds & RESET_CORE) begin
      strobe(1'b1, MODE_NONE, -1, 0, 1'b0);
      wait_core_cycles(200);
      reg_expect(REG_TIMER, 32'd1, 32'h0000_000F);
      note("subframe 1 after the reset without a TIMER write");
    end
  endtask

  // Sweep a reset over consecutive clk_core cycles of a transfer between clocks, and its release over
  // consecutive cycles before the next access of each port.
  int sweep_steps = 0;
  int sweep_count = 0;

  task automatic sweep_resets(input int kinds);
    logic [31:0] rdata;
    bit error;
    int sent_before;
    for (int step = 0; step < sweep_steps; step++) begin
      int assert_offset;
      int release_offset;
      real fraction;
      assert_offset = sweep_count % 12;
      release_offset = sweep_count % 6;
      fraction = real'(random_range(1, 999)) / 1000.0;
      sweep_count++;

      // start a crossing and assert the reset while it is under way
      if (kinds & (RESET_CORE | RESET_FH)) begin
        stray_accept_ns = -1.0;
        request_stray(1'b0);
        wait (stray_accept_ns > 0.0);
        #((real'(assert_offset) + fraction) * core_period_ns);
      end else begin
        @(negedge hclk);
        ahb_access(1'b1, carrier_cfg_address(0), shadow_cfg[0], 3'd2, rdata, error, 1'b1);
        #((real'(assert_offset) + fraction) * core_period_ns);
      end
      pulse_resets(kinds);
      if (kinds & RESET_H)
        forget_shadow();

      // access the ports a few cycles after the release
      fork
        if (kinds & (RESET_CORE | RESET_FH)) begin
          repeat (release_offset)
            fh_step();
          sent_before = stray_sent;
          request_stray(1'b0);
          wait (stray_sent != sent_before);
        end
        begin
          repeat (release_offset)
            ahb_step();
          @(negedge hclk);
          ahb_access(1'b0, REG_CTRL, 32'd0, 3'd2, rdata, error, 1'b1);
          checks++;
          if (error || rdata[5:0] !== shadow_ctrl[5:0])
            fail($sformatf("CTRL 0x%08h after%s, expected 0x%02h", rdata, reset_names(kinds), shadow_ctrl[5:0]));
        end
      join

      // check that the access after the release arrived whole
      wait_core_cycles(200);
      reg_read(REG_STATUS, rdata);
      checks++;
      if ((kinds & (RESET_CORE | RESET_FH)) ? (!rdata[ST_DESC_ERROR] || rdata[ST_LATE_SET]) : rdata[ST_DESC_ERROR])
        fail($sformatf("sweep step %0d (assert +%0d, release +%0d)%s: STATUS 0x%02h", step, assert_offset,
                       release_offset, reset_names(kinds), rdata));
      else if (rdata[ST_DESC_OVERFLOW])
        fail($sformatf("sweep step %0d (assert +%0d, release +%0d)%s: STATUS 0x%02h", step, assert_offset,
                       release_offset, reset_names(kinds), rdata));
      if (rdata != 0)
        reg_write(REG_STATUS, rdata);
    end
    note($sformatf("swept%s over %0d steps", reset_names(kinds), sweep_steps));
  endtask

  // ------------------------------------------------------------------
  // Case player
  // ------------------------------------------------------------------

  bit overlap_sets = 1'b0;
  bit sets_waiting = 1'b0;
  int stall_percent = 0;
  int stall_length = 0;
  int mid_reset_every = 0;
  int mid_reset_count = 0;
  int late_sections = 0;
  longint extra_spacing = 0;
  bit sub_disturbed [0:MAX_SUBFRAMES-1];
  int sub_disturb_mode [0:MAX_SUBFRAMES-1];
  int sub_last_block [0:MAX_SUBFRAMES-1];
  bit sub_status_skip [0:MAX_SUBFRAMES-1];
  bit sub_reset_done [0:MAX_SUBFRAMES-1];
  bit sub_sets_sent [0:MAX_SUBFRAMES-1];
  int sub_first_block [0:MAX_SUBFRAMES-1];
  int sub_extra_status_mask [0:MAX_SUBFRAMES-1];
  real code_time_worst = 0.0;
  int code_time_subframes = 0;
  int subframes_checked = 0;

  // coding-time search, replaying one subframe after its predecessor
  bit code_search = 1'b0;
  bit trial_running = 1'b0;
  int search_sub = 1;
  int search_trials = 0;
  real search_pass_ns = 0.0;
  real search_miss_ns = 0.0;
  real trial_spacing_ns = 0.0;
  real trial_measured_ns = 0.0;
  bit trial_sections_started = 1'b0;
  bit trial_missed = 1'b0;

  function automatic int popcount6(int value);
    int count;
    count = 0;
    for (int c = 0; c < 6; c++)
      count += (value >> c) & 1;
    return count;
  endfunction

  function automatic longint symbol_spacing(int sub);
    int carriers;
    carriers = popcount6(sub_output_mask[sub]);
    if (carriers == 0)
      carriers = 1;
    return longint'(carriers * RE_PER_SYMBOL + 64) + extra_spacing;
  endfunction

  // Pick the first cycle at or after earliest whose phase modulo 4 follows the strobe count.
  function automatic longint phased_cycle(longint earliest);
    longint target;
    target = earliest;
    while ((target % 4) != longint'(strobe_count % 4))
      target++;
    return target;
  endfunction

  task automatic do_cfg_writes(input int sub);
    for (int i = 0; i < case_cfg_writes; i++)
      if (cfg_sub[i] == sub) begin
        logic [11:0] address;
        logic [31:0] data;
        bit expect_error;
        address = cfg_mem[i][43:32];
        data = cfg_mem[i][31:0];
        expect_error = cfg_mem[i][48];
        if (address == REG_CTRL)
          shadow_ctrl = data;
        else if (address == REG_IRQ_ENABLE)
          shadow_irq_enable = data;
        else if (address >= REG_CARRIER_CFG && address < REG_CARRIER_CFG + 12'h060 && !expect_error)
          shadow_cfg[(address - REG_CARRIER_CFG) >> 4] = data;
        reg_write(address, data, expect_error);
      end
  endtask

  task automatic send_sets(input int sub, input bit late);
    for (int k = 0; k < case_desc_sets; k++)
      if (set_sub[k] == sub && (set_late[k] != 0) == late)
        send_set(k);
  endtask

  function automatic bit has_sets(int sub, bit late);
    for (int k = 0; k < case_desc_sets; k++)
      if (set_sub[k] == sub && (set_late[k] != 0) == late)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit is_trial(int sub);
    return trial_running && sub == search_sub;
  endfunction

  function automatic int block_mode_for(int sub);
    if (is_trial(sub))
      return MODE_MAYBE;
    return sub_disturbed[sub] ? sub_disturb_mode[sub] : MODE_CHECK;
  endfunction

  // Mark a subframe's output as unpredictable, including blocks whose strobe has already passed.
  // A block strobed before the reset may already have output some of its beats, so it takes any
  // output even where later blocks of the subframe must have none.
  task automatic disturb_subframe(input int sub, input int mode);
    sub_disturbed[sub] = 1'b1;
    sub_disturb_mode[sub] = mode;
    sub_status_skip[sub] = 1'b1;
    for (int b = 0; b < blocks_queued; b++)
      if (block_sub[b] == sub)
        block_mode[b] = (mode == MODE_NONE) ? MODE_ANY : mode;
  endtask

  // Wait until a block's output is complete. A symbol whose REs all come from sections follows the section
  // rate, so the next strobe may have to wait longer than the minimum spacing.
  task automatic wait_block_done(input int b, input longint timeout);
    longint waited;
    waited = 0;
    if (b < 0 || block_mode[b] != MODE_CHECK)
      return;
    while (waited < timeout && !(block_current >= b && block_seen[b] >= block_expected[b] &&
                                 (packet_block != b || beat_in_packet == 0))) begin
      core_step();
      waited++;
    end
    if (waited >= timeout)
      fail($sformatf("subframe %0d symbol %0d: output incomplete after %0d cycles", block_sub[b],
                     block_symbol[b], timeout));
  endtask

  // Bound the symbol 2 output time of a subframe.
  // A data RE can leave only after its section beat has arrived, one beat per clk_fh cycle, and the
  // window is nearly empty at the strobe when symbol 1 also came from sections. An all-data symbol 2
  // of two carriers therefore takes about 6,900 clk_core cycles, more than the strobe spacing.
  function automatic longint output_timeout(int sub, longint spacing);
    longint beats;
    longint section_cycles;
    beats = 0;
    for (int i = 0; i < case_sections; i++)
      if (section_sub[i] == sub && section_symbol[i] == 2)
        beats += section_beats[i];
    section_cycles = longint'($ceil(real'(beats) * fh_period_ns / core_period_ns));
    return (section_cycles > spacing ? section_cycles : spacing) + 4000;
  endfunction

  // Wait until every carrier-symbol expected for the subframe has been output.
  task automatic wait_output_done(input int sub, input longint timeout);
    int b;
    longint waited;
    b = sub_last_block[sub];
    waited = 0;
    while (waited < timeout) begin
      if (block_current >= b && block_seen[b] >= block_expected[b] && beat_in_packet == 0 &&
          (block_mode[b] == MODE_CHECK || block_mode[b] == MODE_NONE || is_trial(sub)))
        break;
      // A missed trial shows no beat from its first strobe to the end of symbol 2.
      if (is_trial(sub) && block_current >= b && waited >= 200 && subframe_beats(sub) == 0)
        break;
      core_step();
      waited++;
    end
    if (block_mode[b] == MODE_CHECK && waited >= timeout)
      fail($sformatf("subframe %0d: output incomplete %0d cycles after the symbol 2 strobe", sub, timeout));
  endtask

  function automatic longint subframe_beats(int sub);
    longint beats;
    beats = 0;
    for (int b = sub_first_block[sub]; b <= sub_last_block[sub]; b++)
      beats += block_beats[b];
    return beats;
  endfunction

  task automatic check_status(input int sub);
    logic [31:0] status;
    int mask;
    mask = sub_status_mask[sub] & ~sub_extra_status_mask[sub];
    if (is_trial(sub))
      mask &= ~(1 << ST_MISSED);

    // clear the events of a disturbed subframe unchecked, so that they do not reach the next one
    reg_read(REG_STATUS, status);
    if (sub_status_skip[sub]) begin
      if (status != 0)
        reg_write(REG_STATUS, status);
      return;
    end
    checks++;
    trial_missed = status[ST_MISSED];
    if ((int'(status[7:0]) & mask) != (sub_status_value[sub] & mask))
      fail($sformatf("subframe %0d: STATUS 0x%02h, expected 0x%02h under mask 0x%02h", sub, status[7:0],
                     sub_status_value[sub], mask));
    if (status != 0)
      reg_write(REG_STATUS, status);
  endtask

  // Assert a reset during the given subframe's traffic; the next subframe then starts as after an idle reset.
  task automatic mid_traffic_reset(input int sub, input int kinds);
    logic [31:0] rdata;
    bit error;
    note($sformatf("reset in mid-traffic of subframe %0d:%s", sub, reset_names(kinds)));
    mid_reset_count++;
    if (kinds & (RESET_CORE | RESET_FH))
      disturb_subframe(sub, (kinds & RESET_CORE) ? MODE_NONE : MODE_ANY);
    else
      sub_status_skip[sub] = 1'b1;

    // give up the traffic in flight
    if (kinds & RESET_CORE)
      section_skip_sub = sub;
    if (kinds & (RESET_CORE | RESET_FH)) begin
      section_abort = 1'b1;
      desc_abort = 1'b1;
    end
    if (kinds & RESET_CORE)
      section_release = (sub + 1) * 3;
    if (kinds & (RESET_CORE | RESET_FH))
      request_stray(1'b1);
    fork
      pulse_resets(kinds);
    join_none
    if (kinds & RESET_CORE) begin
      wait (rst_core_n == 1'b0);
      wait (rst_core_n == 1'b1);
      // strobe in the first clk_core cycle, with nothing to output
      strobe(1'b0, MODE_NONE, -1, 0, 1'b0);
    end
    if (kinds & RESET_H) begin
      wait (hresetn == 1'b0);
      wait (hresetn == 1'b1);
      forget_shadow();
      ahb_access(1'b0, REG_ID, 32'd0, 3'd2, rdata, error, 1'b1);
      checks++;
      if (error || rdata[31:8] !== 24'h435247)
        fail($sformatf("ID in the first cycle after hresetn: 0x%08h", rdata));
    end
    if (kinds & RESET_FH) begin
      wait (rst_fh_n == 1'b0);
      wait (rst_fh_n == 1'b1);
    end
    wait (!desc_busy);
    if (kinds & (RESET_CORE | RESET_FH)) begin
      wait_core_cycles(200);
      reg_read(REG_STATUS, rdata);
      checks++;
      if (!rdata[ST_DESC_ERROR])
        fail($sformatf("descriptor beat held through%s was lost (STATUS 0x%02h)", reset_names(kinds), rdata));
      reg_write(REG_STATUS, rdata);
    end
  endtask

  task automatic play_subframe(input int sub);
    longint spacing;
    longint target;
    bit output_expected;
    bit sets_on_time;
    bit next_overlaps;
    int mid_kinds;
    int mid_symbol;
    bit budget_bound;
    longint mid_offset;

    spacing = symbol_spacing(sub);
    output_expected = sub_output_mask[sub] != 0;
    note($sformatf("subframe %0d (LTE %0d): carriers out 0x%02h%s", sub, sub_number[sub], sub_output_mask[sub],
                   sub_resets[sub] != 0 ? {", resets", reset_names(sub_resets[sub])} : ""));

    // resets between subframes
    if (sub_resets[sub] != 0 && !sub_reset_done[sub]) begin
      wait_core_cycles(500);
      if (sweep_steps > 0)
        sweep_resets(sub_resets[sub]);
      else
        idle_resets(sub_resets[sub]);
      sub_reset_done[sub] = 1'b1;
    end

    // register writes and on-time sets
    if (!sub_sets_sent[sub]) begin
      do_cfg_writes(sub);
      if (section_release < sub * 3 && !(output_expected && late_sections != 0))
        section_release = sub * 3;
      sets_on_time = has_sets(sub, 1'b0);
      if (is_trial(sub))
        wait_until_cycle(last_strobe_cycle + spacing);
      send_sets(sub, 1'b0);
      sub_sets_sent[sub] = 1'b1;
    end else begin
      sets_on_time = has_sets(sub, 1'b0);
      wait (!desc_busy && !sets_waiting);
    end

    // first strobe exactly at the coding budget after the last descriptor beat, or at the trial's spacing
    if (sub > 0)
      wait_block_done(sub_last_block[sub - 1], 20000);
    target = last_strobe_cycle + spacing;
    if (core_cycle + 2 > target)
      target = core_cycle + 2;
    budget_bound = 1'b0;
    if (sets_on_time) begin
      longint budget_cycle;
      budget_bound = 1'b1;
      budget_cycle = core_cycle + longint'($floor((last_desc_beat_ns + (is_trial(sub) ? trial_spacing_ns : code_budget_ns) -
                                                   $realtime + STEP) / core_period_ns)) - 2;
      if (budget_cycle >= target)
        target = budget_cycle;
      else
        budget_bound = 1'b0;
    end else begin
      // Configuration needs its handshake to finish before the strobe that applies it.
      if (core_cycle + 1800 > target)
        target = core_cycle + 1800;
      target = phased_cycle(target);
    end
    if (!output_expected) begin
      wait_section_start(sub, 0);
      budget_bound = 1'b0;
    end else if (late_sections != 0)
      section_release = sub * 3 - 1;
    if (core_cycle + 2 > target)
      target = core_cycle + 2;
    wait_until_cycle(target);
    sub_first_block[sub] = blocks_queued;
    strobe(1'b1, block_mode_for(sub), sub, 0);
    if (is_trial(sub)) begin
      trial_measured_ns = last_strobe_ns - last_desc_beat_ns;
      trial_sections_started = section_started(sub, 0);
      if (!budget_bound)
        fail($sformatf("trial strobe %0.1f ns after the last descriptor beat, %0.1f ns asked",
                       trial_measured_ns, trial_spacing_ns));
    end else if (budget_bound && output_expected && !sub_disturbed[sub]) begin
      real spacing_ns;
      spacing_ns = last_strobe_ns - last_desc_beat_ns;
      code_time_subframes++;
      if (spacing_ns > code_time_worst)
        code_time_worst = spacing_ns;
    end
    section_release = (output_expected && late_sections != 0) ? sub * 3 : sub * 3 + 1;

    // mid-traffic reset of the next subframe, at a random point of symbol 0 or 1
    mid_kinds = 0;
    if (sub + 1 < case_subframes && sub_resets[sub + 1] != 0 && mid_reset_every > 0 &&
        (sub_reset_index(sub + 1) % mid_reset_every) == mid_reset_every - 1) begin
      mid_kinds = sub_resets[sub + 1];
      mid_symbol = random_range(0, 1);
      mid_offset = longint'(random_range(100, int'(spacing) - CORE_RESET_CYCLES * 2 - 400));
    end

    // late sets, and the next subframe's sets while this one is output
    next_overlaps = overlap_sets && sub + 1 < case_subframes && sub_resets[sub + 1] == 0;
    fork
      begin
        send_sets(sub, 1'b1);
      end
    join_none

    for (int symbol = 1; symbol <= 2; symbol++) begin
      if (mid_kinds != 0 && mid_symbol == symbol - 1) begin
        wait_until_cycle(last_strobe_cycle + mid_offset);
        mid_traffic_reset(sub, mid_kinds);
        sub_reset_done[sub + 1] = 1'b1;
      end
      if (next_overlaps && symbol == 2) begin
        // Start the next set late enough that the next subframe's first strobe falls at the budget.
        longint next_start;
        next_start = last_strobe_cycle + 2 * spacing - longint'((code_budget_ns - 200.0) / core_period_ns);
        do_cfg_writes(sub + 1);
        if (section_release < (sub + 1) * 3)
          section_release = (sub + 1) * 3;
        sets_waiting = 1'b1;
        fork
          begin
            if (next_start > core_cycle)
              wait_until_cycle(next_start);
            send_sets(sub + 1, 1'b0);
            sets_waiting = 1'b0;
          end
        join_none
        sub_sets_sent[sub + 1] = 1'b1;
      end
      wait_block_done(blocks_queued - 1, 20000);
      target = last_strobe_cycle + spacing;
      if (core_cycle + 2 > target)
        target = core_cycle + 2;
      target = phased_cycle(target);
      if (!output_expected || is_trial(sub))
        wait_section_start(sub, symbol);
      if (core_cycle + 2 > target)
        target = core_cycle + 2;
      wait_until_cycle(target);
      if (symbol == 2)
        sub_last_block[sub] = blocks_queued;
      strobe(1'b0, block_mode_for(sub), sub, symbol);
      if (output_expected && late_sections != 0)
        section_release = sub * 3 + symbol;
      else if (symbol == 1)
        section_release = sub * 3 + 2;
    end

    // finish the subframe
    wait_output_done(sub, output_timeout(sub, spacing));
    if (!next_overlaps)
      wait (desc_tvalid == 1'b0);
    check_status(sub);
    if (!sub_disturbed[sub] && output_expected && !is_trial(sub))
      subframes_checked++;
  endtask

  function automatic int sub_reset_index(int sub);
    int count;
    count = 0;
    for (int i = 0; i < sub; i++)
      if (sub_resets[i] != 0)
        count++;
    return count;
  endfunction

  task automatic start_case(input string name);
    logic [31:0] id;
    load_case(name);
    for (int i = 0; i < MAX_SUBFRAMES; i++) begin
      sub_disturbed[i] = 1'b0;
      sub_status_skip[i] = 1'b0;
      sub_reset_done[i] = 1'b0;
      sub_sets_sent[i] = 1'b0;
      sub_first_block[i] = 0;
      sub_last_block[i] = 0;
      sub_disturb_mode[i] = MODE_CHECK;
      sub_extra_status_mask[i] = 0;
    end
    section_next = 0;
    section_release = -1;
    section_skip_sub = -1;

    // check the carrier count against the design
    reg_read(REG_ID, id);
    checks++;
    if (id[31:8] !== 24'h435247 || int'(id[7:0]) != case_carriers) begin
      fail($sformatf("ID 0x%08h does not match the case, built for %0d carriers", id, case_carriers));
      finish_run();
    end
  endtask

