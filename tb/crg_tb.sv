// crg top-level testbench

`timescale 1ns/1ps

module crg_tb;

  localparam int DESC_DEPTH = 8192;
  localparam int SECT_DEPTH = 262144;
  localparam int OUT_DEPTH = 262144;
  localparam int CFG_DEPTH = 1024;
  localparam int MAX_SUBFRAMES = 64;
  localparam int MAX_SECTIONS = MAX_SUBFRAMES * 18;
  localparam int MAX_BLOCKS = 512;
  localparam int RE_PER_SYMBOL = 1200;

  // minimum reset lengths in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 64;
  localparam int FH_RESET_CYCLES = 32;
  localparam int AHB_RESET_CYCLES = 16;

  // output checks
  localparam int LATENCY_LIMIT = 16;
  localparam int DATA_AGE_CYCLES = 64;
  localparam int DATA_LOOKAHEAD = 16;
  localparam real CODE_STEP_NS = 25.0;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_TIMER = 12'h010;
  localparam logic [11:0] REG_CARRIER_CFG = 12'h020;

  localparam int ST_LATE_SET = 0;
  localparam int ST_DESC_ERROR = 1;
  localparam int ST_DESC_OVERFLOW = 2;
  localparam int ST_SECT_ERROR = 3;
  localparam int ST_MISSED = 4;

  // block modes
  localparam int MODE_CHECK = 0;
  localparam int MODE_NONE = 1;
  localparam int MODE_ANY = 2;
  localparam int MODE_MAYBE = 3;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_fh = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fh_n = 1'b0;
  logic hresetn = 1'b0;

  // stimulus
  logic [63:0] desc_tdata = '0;
  logic desc_tvalid = 1'b0;
  logic desc_tlast = 1'b0;
  wire desc_tready;
  logic [127:0] sect_tdata = '0;
  logic sect_tvalid = 1'b0;
  logic sect_tlast = 1'b0;
  logic [4:0] sect_tuser = '0;
  wire sect_tready;
  wire [127:0] out_tdata;
  wire out_tvalid;
  wire out_tlast;
  wire [4:0] out_tuser;
  logic out_tready = 1'b1;
  logic tmr_symbol = 1'b0;
  logic tmr_subframe = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq;
  wire [31:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  crg dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fh(clk_fh),
    .rst_fh_n(rst_fh_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .desc_tdata(desc_tdata),
    .desc_tvalid(desc_tvalid),
    .desc_tlast(desc_tlast),
    .desc_tready(desc_tready),
    .sect_tdata(sect_tdata),
    .sect_tvalid(sect_tvalid),
    .sect_tlast(sect_tlast),
    .sect_tuser(sect_tuser),
    .sect_tready(sect_tready),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tlast(out_tlast),
    .out_tuser(out_tuser),
    .out_tready(out_tready),
    .tmr_symbol(tmr_symbol),
    .tmr_subframe(tmr_subframe),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_name = "";
  string case_root = "tests/cases";
  int unsigned seed = 1;
  real core_period_ns = 0.888889;
  real fh_period_ns = 2.56;
  real ahb_period_ns = 4.0;
  real fh_offset_ns = 0.0;
  real ahb_offset_ns = 0.0;
  int unsigned random_state = 32'h1234_5678;
  real code_budget_ns = 8000.0;

  int errors = 0;
  int checks = 0;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("[%9.3f us] ERROR %s", now_us(), message);
    if (errors == 40) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("[%9.3f us] %s", now_us(), message);
  endtask

  // read plusargs
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("code_budget_ns=%f", code_budget_ns));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    void'(random_next());
    fh_offset_ns = real'(random_range(0, 2559)) / 1000.0;
    ahb_offset_ns = real'(random_range(0, 3999)) / 1000.0;
  end

  // generate clocks
  // Edges are placed at absolute times so that rounding to the time precision never accumulates.
  initial begin : core_clock
    longint edge_count = 0;
    #0.001;
    forever begin
      edge_count++;
      #(edge_count * core_period_ns / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin : fh_clock
    longint edge_count = 0;
    #0.001;
    forever begin
      edge_count++;
      #(fh_offset_ns + edge_count * fh_period_ns / 2.0 - $realtime);
      clk_fh = ~clk_fh;
    end
  end

  initial begin : ahb_clock
    longint edge_count = 0;
    #0.001;
    forever begin
      edge_count++;
      #(ahb_offset_ns + edge_count * ahb_period_ns / 2.0 - $realtime);
      hclk = ~hclk;
    end
  end

  // Stimulus changes a fixed step after the edge of its own clock, and tasks read port values as sampled
  // at that edge, so the bench never races the DUT in any simulator.
  localparam real STEP = 0.01;

  logic desc_ready_edge = 1'b0;
  logic sect_ready_edge = 1'b0;
  logic hreadyout_edge = 1'b1;
  logic hresp_edge = 1'b0;
  logic [31:0] hrdata_edge = '0;

  always @(posedge clk_fh) begin
    desc_ready_edge <= desc_tready;
    sect_ready_edge <= sect_tready;
  end

  always @(posedge hclk) begin
    hreadyout_edge <= ahb_hreadyout;
    hresp_edge <= ahb_hresp;
    hrdata_edge <= ahb_hrdata;
  end

  task automatic core_step();
    @(posedge clk_core);
    #(STEP);
  endtask

  task automatic fh_step();
    @(posedge clk_fh);
    #(STEP);
  endtask

  task automatic ahb_step();
    @(posedge hclk);
    #(STEP);
  endtask

  // count cycles
  longint core_cycle = 0;
  longint fh_cycle = 0;
  longint ahb_cycle = 0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_fh)
    fh_cycle <= fh_cycle + 1;

  always @(posedge hclk)
    ahb_cycle <= ahb_cycle + 1;

  // watchdog
  real watchdog_us = 800.0;
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog expired at %0.1f us in test %s", watchdog_us, test_name));
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // ------------------------------------------------------------------
  // Case data
  // ------------------------------------------------------------------

  logic [67:0] desc_mem [0:DESC_DEPTH-1];
  logic [135:0] sect_mem [0:SECT_DEPTH-1];
  logic [135:0] out_mem [0:OUT_DEPTH-1];
  logic [63:0] cfg_mem [0:CFG_DEPTH-1];

  int case_carriers = 0;
  int case_subframes = 0;
  int case_cfg_writes = 0;
  int case_sections = 0;

  // per subframe
  int sub_number [0:MAX_SUBFRAMES-1];
  int sub_desc_start [0:MAX_SUBFRAMES-1];
  int sub_desc_count [0:MAX_SUBFRAMES-1];
  int sub_send [0:MAX_SUBFRAMES-1];
  int sub_enabled [0:MAX_SUBFRAMES-1];

  // per subframe, symbol and carrier
  int sect_start [0:MAX_SUBFRAMES-1][0:2][0:5];
  int sect_count [0:MAX_SUBFRAMES-1][0:2][0:5];
  int sect_fault [0:MAX_SUBFRAMES-1][0:2][0:5];
  int out_start [0:MAX_SUBFRAMES-1][0:2][0:5];
  int out_count [0:MAX_SUBFRAMES-1][0:2][0:5];

  // sections in stream order
  int section_sub [0:MAX_SECTIONS-1];
  int section_symbol [0:MAX_SECTIONS-1];
  int section_carrier [0:MAX_SECTIONS-1];
  int section_first [0:MAX_SECTIONS-1];
  int section_beats [0:MAX_SECTIONS-1];

  longint beat_accept_cycle [0:SECT_DEPTH-1];

`include "crg_tb_case.svh"

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------

  bit ahb_busy = 1'b0;

  // Drive the address phase now, then wait for the data phase to end.
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error,
                            input bit now = 1'b0);
    bit first_error_cycle;
    while (ahb_busy)
      ahb_step();
    ahb_busy = 1'b1;
    if (!now)
      ahb_step();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    do
      ahb_step();
    while (hreadyout_edge !== 1'b1);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'd0;
    first_error_cycle = 1'b0;
    ahb_step();
    while (hreadyout_edge !== 1'b1) begin
      if (hresp_edge === 1'b1)
        first_error_cycle = 1'b1;
      ahb_step();
    end
    rdata = hrdata_edge;
    error = (hresp_edge === 1'b1);
    ahb_busy = 1'b0;
    if (error && !first_error_cycle)
      fail($sformatf("AHB ERROR response at 0x%03h without its first cycle", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    ahb_access(1'b1, address, data, 3'd2, rdata, error);
    checks++;
    if (error != expect_error)
      fail($sformatf("write 0x%03h = 0x%08h: response %s, expected %s", address, data,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, address, 32'd0, 3'd2, data, error);
    if (error)
      fail($sformatf("read 0x%03h: ERROR response", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    checks++;
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read 0x%03h = 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
  endtask

  function automatic logic [11:0] carrier_cfg_address(int carrier);
    return REG_CARRIER_CFG + 12'(16 * carrier);
  endfunction

  // Shadow copy of what software has written, for checks and for a rewrite after hresetn.
  logic [31:0] shadow_ctrl = '0;
  logic [31:0] shadow_irq_enable = '0;
  logic [31:0] shadow_cfg [0:5] = '{default: '0};

  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data);
    int carrier;
    bit protected_write;
    protected_write = 1'b0;
    if (address >= REG_CARRIER_CFG && address < REG_CARRIER_CFG + 12'h060 && address[3:0] == 4'h0) begin
      carrier = int'((address - REG_CARRIER_CFG) >> 4);
      protected_write = shadow_ctrl[carrier] && (data[11:0] != shadow_cfg[carrier][11:0]);
      if (!protected_write)
        shadow_cfg[carrier] = data;
    end
    if (address == REG_CTRL)
      shadow_ctrl = data;
    if (address == REG_IRQ_ENABLE)
      shadow_irq_enable = data;
    reg_write(address, data, protected_write);
  endtask

  task automatic status_read_clear(output logic [31:0] status);
    reg_read(REG_STATUS, status);
    if (status != 0)
      reg_write(REG_STATUS, status);
  endtask

  task automatic status_expect(input logic [31:0] must_set, input logic [31:0] must_clear, input string context_text);
    logic [31:0] status;
    status_read_clear(status);
    checks++;
    if ((status & must_set) != must_set || (status & must_clear) != 0)
      fail($sformatf("%s: STATUS 0x%02h, expected bits 0x%02h set and 0x%02h clear", context_text,
                     status, must_set, must_clear));
    else
      note($sformatf("%s: STATUS 0x%02h", context_text, status));
  endtask

  // ------------------------------------------------------------------
  // Radio timer
  // ------------------------------------------------------------------

  int strobe_count = 0;
  longint last_strobe_cycle = 0;
  real last_strobe_ns = 0.0;

  // block bookkeeping, one block per symbol strobe
  int block_mode [0:MAX_BLOCKS-1];
  int block_sub [0:MAX_BLOCKS-1];
  int block_symbol [0:MAX_BLOCKS-1];
  longint block_strobe_cycle [0:MAX_BLOCKS-1];
  longint block_first_cycle [0:MAX_BLOCKS-1];
  int block_expected [0:MAX_BLOCKS-1];
  int block_packet_start [0:MAX_BLOCKS-1][0:5];
  int block_packet_count [0:MAX_BLOCKS-1][0:5];
  int block_packet_carrier [0:MAX_BLOCKS-1][0:5];
  int block_seen [0:MAX_BLOCKS-1];
  int block_beats [0:MAX_BLOCKS-1];
  int block_mismatches [0:MAX_BLOCKS-1];
  bit block_measure [0:MAX_BLOCKS-1];
  int blocks_queued = 0;
  int block_current = -1;

  int latency_worst = -1;
  int latency_measured = 0;

  task automatic queue_block(input int mode, input int sub, input int symbol, input bit measure);
    int b;
    b = blocks_queued;
    block_mode[b] = mode;
    block_sub[b] = sub;
    block_symbol[b] = symbol;
    block_expected[b] = 0;
    block_seen[b] = 0;
    block_beats[b] = 0;
    block_mismatches[b] = 0;
    block_measure[b] = measure;
    block_first_cycle[b] = 0;
    if (sub >= 0 && mode != MODE_NONE)
      for (int carrier = 0; carrier < case_carriers; carrier++)
        if (out_count[sub][symbol][carrier] > 0) begin
          block_packet_start[b][block_expected[b]] = out_start[sub][symbol][carrier];
          block_packet_count[b][block_expected[b]] = out_count[sub][symbol][carrier];
          block_packet_carrier[b][block_expected[b]] = carrier;
          block_expected[b]++;
        end
    blocks_queued++;
  endtask

  // Drive one symbol strobe now; the DUT samples it on the next clk_core edge.
  task automatic strobe(input bit subframe_start, input int mode, input int sub, input int symbol,
                        input bit measure = 1'b1);
    queue_block(mode, sub, symbol, measure);
    tmr_symbol = 1'b1;
    tmr_subframe = subframe_start;
    core_step();
    last_strobe_cycle = core_cycle - 1;
    last_strobe_ns = $realtime - STEP;
    strobe_count++;
    tmr_symbol = 1'b0;
    tmr_subframe = 1'b0;
  endtask

  task automatic wait_core_cycles(input longint cycles);
    repeat (cycles)
      core_step();
  endtask

  // Wait until just after the clk_core edge before the one numbered target, so that a strobe driven now lands on target.
  task automatic wait_until_cycle(input longint target);
    do
      core_step();
    while (core_cycle < target);
  endtask

  // ------------------------------------------------------------------
  // Output monitor
  // ------------------------------------------------------------------

  real core_reset_fall_ns = -1.0;
  int beat_in_packet = 0;
  int packet_block = -1;
  int packet_index = -1;
  int packet_carrier = 0;
  int packet_symbol = 0;
  logic [4:0] packet_tuser = '0;
  bit ready_high_since_strobe = 1'b0;
  bit previous_stalled = 1'b0;
  logic [134:0] previous_beat = '0;
  longint output_beats = 0;
  longint last_output_cycle = 0;
  int tvalid_drops = 0;

  function automatic bit data_available(int b, int k, int re);
    int sub;
    int symbol;
    int carrier;
    int count;
    int need;
    longint accepted;
    sub = block_sub[b];
    symbol = block_symbol[b];
    carrier = block_packet_carrier[b][k];
    if (sub < 0)
      return 1'b0;
    count = sect_count[sub][symbol][carrier];
    if (sect_fault[sub][symbol][carrier] != 0)
      return 1'b0;
    if (count == 0)
      return 1'b1;
    need = ((re + DATA_LOOKAHEAD + 1) * count + RE_PER_SYMBOL - 1) / RE_PER_SYMBOL;
    if (need > count)
      need = count;
    accepted = beat_accept_cycle[sect_start[sub][symbol][carrier] + need - 1];
    return accepted > 0 && core_cycle - accepted >= DATA_AGE_CYCLES;
  endfunction

  task automatic close_block(input int b);
    if (b < 0)
      return;
    checks++;
    case (block_mode[b])
      MODE_CHECK:
        if (block_seen[b] != block_expected[b] || beat_in_packet != 0 && packet_block == b)
          fail($sformatf("subframe %0d symbol %0d: %0d of %0d carrier-symbols output",
                         block_sub[b], block_symbol[b], block_seen[b], block_expected[b]));
      MODE_NONE:
        if (block_beats[b] != 0)
          fail($sformatf("subframe %0d symbol %0d: %0d beats output where none were expected",
                         block_sub[b], block_symbol[b], block_beats[b]));
      MODE_MAYBE:
        if (block_seen[b] != 0 && block_seen[b] != block_expected[b])
          fail($sformatf("subframe %0d symbol %0d: partial output, %0d of %0d carrier-symbols",
                         block_sub[b], block_symbol[b], block_seen[b], block_expected[b]));
      default: ;
    endcase
  endtask

  task automatic start_packet();
    int b;
    b = block_current;
    packet_block = b;
    packet_tuser = out_tuser;
    if (b < 0) begin
      fail($sformatf("output beat before the first strobe (tuser 0x%02h)", out_tuser));
      packet_index = -1;
      return;
    end
    packet_index = block_seen[b];
    block_seen[b]++;
    if (block_mode[b] == MODE_CHECK || block_mode[b] == MODE_MAYBE) begin
      if (packet_index >= block_expected[b]) begin
        fail($sformatf("subframe %0d symbol %0d: unexpected carrier-symbol %0d (tuser 0x%02h)",
                       block_sub[b], block_symbol[b], packet_index, out_tuser));
        packet_index = -1;
      end
    end
    if (packet_index == 0 && block_seen[b] == 1) begin
      int latency;
      block_first_cycle[b] = core_cycle;
      latency = int'(core_cycle - block_strobe_cycle[b]);
      if (block_measure[b] && ready_high_since_strobe && block_mode[b] == MODE_CHECK && data_available(b, 0, 0)) begin
        latency_measured++;
        if (latency > latency_worst)
          latency_worst = latency;
        checks++;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("subframe %0d symbol %0d: first RE %0d cycles after the strobe",
                         block_sub[b], block_symbol[b], latency));
      end
    end
  endtask

  task automatic check_beat();
    int b;
    logic [133:0] expected;
    logic [133:0] actual;
    b = packet_block;
    actual = {out_tlast, out_tuser, out_tdata};
    if (b >= 0)
      block_beats[b]++;
    if (out_tuser !== packet_tuser)
      fail($sformatf("out_tuser changed inside a carrier-symbol: 0x%02h then 0x%02h", packet_tuser, out_tuser));
    if (b < 0 || packet_index < 0)
      return;
    if (block_mode[b] == MODE_NONE)
      return;
    if (block_mode[b] == MODE_ANY)
      return;
    if (beat_in_packet >= block_packet_count[b][packet_index]) begin
      if (beat_in_packet == block_packet_count[b][packet_index])
        fail($sformatf("subframe %0d symbol %0d carrier %0d: carrier-symbol longer than %0d beats",
                       block_sub[b], block_symbol[b], block_packet_carrier[b][packet_index],
                       block_packet_count[b][packet_index]));
      return;
    end
    expected = out_mem[block_packet_start[b][packet_index] + beat_in_packet][133:0];
    checks++;
    if (actual !== expected) begin
      block_mismatches[b]++;
      if (block_mismatches[b] <= 4)
        fail($sformatf("subframe %0d symbol %0d carrier %0d RE %0d: got %0d/%02h/%032h expected %0d/%02h/%032h",
                       block_sub[b], block_symbol[b], block_packet_carrier[b][packet_index], beat_in_packet,
                       actual[133], actual[132:128], actual[127:0],
                       expected[133], expected[132:128], expected[127:0]));
    end
  endtask

  always @(posedge clk_core) begin
    // open the block of a sampled strobe
    if (tmr_symbol === 1'b1) begin
      close_block(block_current);
      if (block_current + 1 < blocks_queued) begin
        block_current++;
        block_strobe_cycle[block_current] = core_cycle;
      end
      ready_high_since_strobe = 1'b1;
    end
    if (out_tready !== 1'b1)
      ready_high_since_strobe = 1'b0;

    // check stability while stalled
    if (previous_stalled) begin
      checks++;
      if (out_tvalid !== 1'b1 || {out_tlast, out_tuser, out_tdata} !== previous_beat[133:0])
        fail("out_* changed while out_tvalid was high and out_tready low");
    end
    previous_stalled = (out_tvalid === 1'b1) && (out_tready !== 1'b1);
    previous_beat = {1'b0, out_tlast, out_tuser, out_tdata};

    // check no output while the core is in reset
    if (rst_core_n === 1'b0 && $realtime - core_reset_fall_ns > 0.002 && out_tvalid === 1'b1)
      fail("out_tvalid high while rst_core_n is asserted");

    // compare transferred beats
    if (out_tvalid === 1'b1 && out_tready === 1'b1 && rst_core_n === 1'b1) begin
      if (beat_in_packet == 0)
        start_packet();
      check_beat();
      output_beats++;
      last_output_cycle = core_cycle;
      if (out_tlast === 1'b1)
        beat_in_packet = 0;
      else
        beat_in_packet++;
    end else if (beat_in_packet != 0 && out_tready === 1'b1 && out_tvalid !== 1'b1 && rst_core_n === 1'b1) begin
      // out_tvalid must not fall inside a carrier-symbol while its data is in the window
      if (packet_block >= 0 && packet_index >= 0 && block_mode[packet_block] == MODE_CHECK &&
          data_available(packet_block, packet_index, beat_in_packet)) begin
        tvalid_drops++;
        if (tvalid_drops <= 4)
          fail($sformatf("subframe %0d symbol %0d carrier %0d: out_tvalid low at RE %0d with data available",
                         block_sub[packet_block], block_symbol[packet_block],
                         block_packet_carrier[packet_block][packet_index], beat_in_packet));
      end
    end
    if (rst_core_n === 1'b0)
      beat_in_packet = 0;
  end

  // ------------------------------------------------------------------
  // Reset checks at the ports
  // ------------------------------------------------------------------

  real fh_reset_fall_ns = -1.0;
  real ahb_reset_fall_ns = -1.0;
  int desc_accepted_in_reset = 0;
  int sect_accepted_in_reset = 0;

  always @(negedge rst_core_n)
    core_reset_fall_ns = $realtime;

  always @(negedge rst_fh_n)
    fh_reset_fall_ns = $realtime;

  // A beat taken while either raw reset is low would be lost by the FIFO clear.
  always @(posedge clk_fh) begin
    if ((rst_fh_n === 1'b0 && $realtime - fh_reset_fall_ns > 0.002) ||
        (rst_core_n === 1'b0 && $realtime - core_reset_fall_ns > 0.002)) begin
      if (desc_tvalid && desc_tready === 1'b1) begin
        desc_accepted_in_reset++;
        fail("desc_tready high with desc_tvalid while a reset is asserted");
      end
      if (sect_tvalid && sect_tready === 1'b1) begin
        sect_accepted_in_reset++;
        fail("sect_tready high with sect_tvalid while a reset is asserted");
      end
    end
  end

  always @(negedge hresetn)
    ahb_reset_fall_ns = $realtime;

  always @(posedge hclk)
    if (hresetn === 1'b0 && $realtime - ahb_reset_fall_ns > 0.002 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail("ahb_hreadyout low or ahb_hresp high while hresetn is asserted");

`include "crg_tb_traffic.svh"
`include "crg_tb_tests.svh"

endmodule
