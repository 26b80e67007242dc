// Output path unit testbench

`timescale 1ps/1ps

module tb_mapper_path;

    parameter NUM_CARRIERS = 2;
    localparam SPACING = NUM_CARRIERS * 1200 + 64;
    localparam MAX_PARAMS = 64;
    localparam MAX_WORDS = MAX_PARAMS * 176;
    localparam MAX_BEATS = 80000;
    localparam MAX_OUT = 120000;

    // Clocks with common rising edges, as the cluster gates give them
    reg clk_core = 1'b0;
    reg clk_div2 = 1'b0;
    reg clk_div4 = 1'b0;
    reg [1:0] phase = 2'd3;

    initial begin
        #444;
        fork
            forever begin clk_core = ~clk_core; #444; end
            forever begin clk_div2 = ~clk_div2; #888; end
            forever begin clk_div4 = ~clk_div4; #1776; end
        join
    end

    always @(posedge clk_core)
        phase <= phase + 2'd1;

    reg reset = 1'b1;
    reg stall = 1'b0;
    reg [1023:0] case_folder;

    // Case files
    reg [31:0]  meta [0:15];
    reg [63:0]  subframes [0:31];
    reg [135:0] section_beats [0:MAX_BEATS-1];
    reg [63:0]  sections [0:255];
    reg [135:0] out_beats [0:MAX_OUT-1];
    reg [63:0]  out_sections [0:255];
    reg [79:0]  params [0:MAX_PARAMS-1];
    reg [63:0]  words [0:MAX_WORDS-1];
    reg [31:0]  param_count [0:0];

    // Design
    reg         tmr_symbol = 1'b0;
    reg         tmr_subframe = 1'b0;
    wire        sf_start;
    wire        sym_start;
    wire [3:0]  sym_index;
    reg         build_valid = 1'b0;
    wire        build_ready;
    reg  [2:0]  build_carrier = 3'd0;
    reg  [8:0]  build_cell_id = 9'd0;
    reg  [1:0]  build_ng = 2'd0;
    reg         build_duration = 1'b0;
    wire [5:0]  map_busy;
    reg         job_valid = 1'b0;
    wire        job_ready;
    reg  [2:0]  job_carrier = 3'd0;
    reg  [1:0]  job_symbol = 2'd0;
    reg  [1:0]  job_cfi = 2'd0;
    reg  [9:0]  job_m_quad = 10'd0;
    reg  [10:0] job_base = 11'd0;
    reg  [8:0]  job_cell_id = 9'd0;
    reg  [11:0] job_phich_signs = 12'd0;
    reg  [6:0]  job_gain = 7'd0;
    reg         job_discard = 1'b0;
    reg         job_last = 1'b0;
    wire        store_idle;
    reg         quad_wr_en = 1'b0;
    reg  [10:0] quad_wr_addr = 11'd0;
    reg  [63:0] quad_wr_data = 64'd0;
    wire        win_valid;
    wire [127:0] win_data;
    wire        win_pop;
    wire        bnd_valid;
    wire        bnd_kind;
    wire [4:0]  bnd_tag;
    wire [10:0] bnd_index;
    wire        bnd_pop;
    wire [127:0] out_tdata;
    wire        out_tvalid;
    wire        out_tlast;
    wire [4:0]  out_tuser;
    reg         out_tready = 1'b1;
    wire        active_div2;
    wire        active_div4;
    wire        active_core;
    wire        wake_strobe;
    wire [5:0]  status_event;

    crg_mapper #(.NUM_CARRIERS(NUM_CARRIERS)) u_mapper (
        .clk_core_free   (clk_core),
        .clk_core_gated  (clk_core),
        .clk_div2        (clk_div2),
        .clk_div4        (clk_div4),
        .reset           (reset),
        .win_reset       (reset),
        .phase           (phase),
        .tmr_symbol      (tmr_symbol),
        .tmr_subframe    (tmr_subframe),
        .sf_start        (sf_start),
        .sym_start       (sym_start),
        .sym_index       (sym_index),
        .build_valid     (build_valid),
        .build_ready     (build_ready),
        .build_carrier   (build_carrier),
        .build_cell_id   (build_cell_id),
        .build_ng        (build_ng),
        .build_duration  (build_duration),
        .map_busy        (map_busy),
        .job_valid       (job_valid),
        .job_ready       (job_ready),
        .job_carrier     (job_carrier),
        .job_symbol      (job_symbol),
        .job_cfi         (job_cfi),
        .job_m_quad      (job_m_quad),
        .job_base        (job_base),
        .job_cell_id     (job_cell_id),
        .job_phich_signs (job_phich_signs),
        .job_gain        (job_gain),
        .job_discard     (job_discard),
        .job_last        (job_last),
        .store_idle      (store_idle),
        .quad_wr_en      (quad_wr_en),
        .quad_wr_addr    (quad_wr_addr),
        .quad_wr_data    (quad_wr_data),
        .win_valid       (win_valid),
        .win_data        (win_data),
        .win_pop         (win_pop),
        .bnd_valid       (bnd_valid),
        .bnd_kind        (bnd_kind),
        .bnd_tag         (bnd_tag),
        .bnd_index       (bnd_index),
        .bnd_pop         (bnd_pop),
        .out_tdata       (out_tdata),
        .out_tvalid      (out_tvalid),
        .out_tlast       (out_tlast),
        .out_tuser       (out_tuser),
        .out_tready      (out_tready),
        .active_div2     (active_div2),
        .active_div4     (active_div4),
        .active_core     (active_core),
        .wake_strobe     (wake_strobe),
        .status_event    (status_event)
    );

    // Window model: every section of a subframe is in before its jobs start
    reg [127:0] window_data [0:MAX_BEATS-1];
    reg [16:0]  boundary [0:4095];
    integer     window_write = 0;
    integer     window_read = 0;
    integer     boundary_write = 0;
    integer     boundary_read = 0;
    integer     errors = 0;

    assign win_valid = (window_read < window_write);
    assign win_data = window_data[window_read];
    assign bnd_valid = (boundary_read < boundary_write);
    assign bnd_kind = boundary[boundary_read][16];
    assign bnd_tag = boundary[boundary_read][15:11];
    assign bnd_index = boundary[boundary_read][10:0];

    always @(posedge clk_core) begin
        if (win_pop) begin
            if (!win_valid) begin
                errors = errors + 1;
                $display("error: window popped while empty at %0t", $time);
            end
            window_read <= window_read + 1;
        end
        if (bnd_pop) begin
            if (!bnd_valid) begin
                errors = errors + 1;
                $display("error: boundary popped while empty at %0t", $time);
            end
            boundary_read <= boundary_read + 1;
        end
    end

    task push_sections(input integer subframe);
        integer entry;
        integer beat;
        reg [10:0] position;
        begin
            for (entry = 0; entry < meta[6]; entry = entry + 1) begin
                if (sections[entry][63:52] == subframe) begin
                    for (beat = sections[entry][39:16]; beat < sections[entry][39:16] + sections[entry][15:0];
                         beat = beat + 1) begin
                        position = window_write[10:0];
                        if (beat == sections[entry][39:16]) begin
                            boundary[boundary_write] = {1'b0, section_beats[beat][132:128], position};
                            boundary_write = boundary_write + 1;
                        end
                        window_data[window_write] = section_beats[beat][127:0];
                        window_write = window_write + 1;
                        if (section_beats[beat][133]) begin
                            boundary[boundary_write] = {1'b1, 5'd0, position + 11'd1};
                            boundary_write = boundary_write + 1;
                        end
                    end
                end
            end
        end
    endtask

    // Scheduler model on clk_div4
    reg [8:0]  built_cell [0:7];
    reg [1:0]  built_ng [0:7];
    reg        built_extended [0:7];
    reg        built_valid [0:7];
    integer    ready_subframe = -1;
    integer    done_subframes = 0;

    task write_store(input integer subframe, input integer carrier, input integer first, input integer count);
        integer word;
        begin
            for (word = 0; word < count; word = word + 1) begin
                @(posedge clk_div2) #10;
                quad_wr_en = 1'b1;
                quad_wr_addr = 11'd768 * subframe[0] + 11'd192 * carrier[10:0] + word[10:0];
                quad_wr_data = words[first + word];
            end
            @(posedge clk_div2) #10;
            quad_wr_en = 1'b0;
        end
    endtask

    task present_jobs(input integer subframe, input integer carrier_mask);
        integer symbol;
        integer carrier;
        integer entry;
        integer last_carrier;
        begin
            last_carrier = 0;
            for (carrier = 0; carrier < NUM_CARRIERS; carrier = carrier + 1)
                if (carrier_mask[carrier])
                    last_carrier = carrier;
            for (symbol = 0; symbol < 3; symbol = symbol + 1) begin
                for (entry = 0; entry < param_count[0]; entry = entry + 1) begin
                    if (params[entry][79:72] == subframe && carrier_mask[params[entry][71:68]]) begin
                        @(posedge clk_div4) #10;
                        job_valid = 1'b1;
                        job_carrier = params[entry][70:68];
                        job_symbol = symbol[1:0];
                        job_cfi = params[entry][45:44];
                        job_m_quad = params[entry][41:32];
                        job_base = 11'd768 * subframe[0] + 11'd192 * params[entry][70:68];
                        job_cell_id = params[entry][64:56];
                        job_phich_signs = params[entry][19:8];
                        job_gain = params[entry][30:24];
                        job_last = (params[entry][71:68] == last_carrier);
                        @(posedge clk_div4);
                        while (!job_ready) @(posedge clk_div4);
                        #10;
                        job_valid = 1'b0;
                    end
                end
            end
        end
    endtask

    task present_discards(input integer carrier_mask);
        integer symbol;
        integer carrier;
        integer last_carrier;
        begin
            last_carrier = 0;
            for (carrier = 0; carrier < NUM_CARRIERS; carrier = carrier + 1)
                if (carrier_mask[carrier])
                    last_carrier = carrier;
            for (symbol = 0; symbol < 3; symbol = symbol + 1) begin
                for (carrier = 0; carrier < NUM_CARRIERS; carrier = carrier + 1) begin
                    if (carrier_mask[carrier]) begin
                        @(posedge clk_div4) #10;
                        job_valid = 1'b1;
                        job_discard = 1'b1;
                        job_carrier = carrier[2:0];
                        job_symbol = symbol[1:0];
                        job_last = (carrier == last_carrier);
                        @(posedge clk_div4);
                        while (!job_ready) @(posedge clk_div4);
                        #10;
                        job_valid = 1'b0;
                        job_discard = 1'b0;
                    end
                end
            end
        end
    endtask

    integer enabled_mask = 0;

    initial begin : scheduler
        integer subframe;
        integer entry;
        integer first;
        integer carrier;
        for (carrier = 0; carrier < 8; carrier = carrier + 1)
            built_valid[carrier] = 1'b0;
        wait (!reset);
        for (subframe = 1; subframe < meta[1]; subframe = subframe + 1) begin
            @(posedge clk_div4) #10;
            while (!store_idle) @(posedge clk_div4) #10;

            // Rebuild maps whose configuration changed, then write the subframe's lanes
            first = 0;
            for (entry = 0; entry < param_count[0]; entry = entry + 1) begin
                if (params[entry][79:72] == subframe) begin
                    carrier = params[entry][71:68];
                    if (!built_valid[carrier] || built_cell[carrier] != params[entry][64:56] ||
                        built_ng[carrier] != params[entry][53:52] || built_extended[carrier] != params[entry][48]) begin
                        build_valid = 1'b1;
                        build_carrier = carrier[2:0];
                        build_cell_id = params[entry][64:56];
                        build_ng = params[entry][53:52];
                        build_duration = params[entry][48];
                        @(posedge clk_div4);
                        while (!build_ready) @(posedge clk_div4);
                        #10;
                        build_valid = 1'b0;
                        @(posedge clk_div4) #10;
                        while (map_busy != 6'd0) @(posedge clk_div4) #10;
                        built_valid[carrier] = 1'b1;
                        built_cell[carrier] = params[entry][64:56];
                        built_ng[carrier] = params[entry][53:52];
                        built_extended[carrier] = params[entry][48];
                    end
                    write_store(subframe, carrier, first, params[entry][7:0]);
                end
                first = first + params[entry][7:0];
            end
            push_sections(subframe);
            $display("subframe %0d: maps and lanes loaded at %0t ps", subframe, $time);
            ready_subframe = subframe;
            if (subframes[subframe][21:16] != 6'd0) begin
                enabled_mask = subframes[subframe][21:16];
                present_jobs(subframe, subframes[subframe][21:16]);
            end else begin
                present_discards(enabled_mask);
            end
        end
    end

    // Radio timer on clk_core
    integer strobe_time = 0;
    reg     waiting_first = 1'b0;
    integer cycle = 0;

    always @(posedge clk_core)
        cycle <= cycle + 1;

    // Measure the latency only where no section error is expected, because the output waits for the
    // section after a missing one.
    task strobe(input integer subframe, input integer symbol);
        begin
            @(posedge clk_core) #10;
            tmr_symbol = 1'b1;
            tmr_subframe = (symbol == 0);
            if (symbol < 3) begin
                strobe_time = cycle;
                waiting_first = !(subframes[subframe][11] && subframes[subframe][3]);
            end
            @(posedge clk_core) #10;
            tmr_symbol = 1'b0;
            tmr_subframe = 1'b0;
        end
    endtask

    function integer sections_through(input integer subframe, input integer symbol);
        integer entry;
        begin
            sections_through = 0;
            for (entry = 0; entry < meta[8]; entry = entry + 1)
                if (out_sections[entry][15:0] != 16'd0 && (out_sections[entry][63:52] < subframe ||
                    (out_sections[entry][63:52] == subframe && out_sections[entry][51:48] <= symbol)))
                    sections_through = sections_through + 1;
        end
    endfunction

    initial begin : timer
        integer subframe;
        integer symbol;
        wait (!reset);
        for (subframe = 1; subframe < meta[1]; subframe = subframe + 1) begin
            wait (ready_subframe == subframe);
            repeat (600 + ($urandom % 4)) @(posedge clk_core);
            for (symbol = 0; symbol < 4; symbol = symbol + 1) begin
                strobe(subframe, symbol);
                repeat (SPACING) @(posedge clk_core);
                while (symbol < 3 && tlast_count < sections_through(subframe, symbol))
                    @(posedge clk_core);
            end
        end
    end

    // Checker: data, symbol latency and gaps inside a carrier-symbol
    integer expected_position = 0;
    integer tlast_count = 0;
    integer worst_latency = 0;
    integer gaps = 0;
    integer pair_errors = 0;
    reg     in_section = 1'b0;

    always @(posedge clk_core) begin
        if (stall)
            out_tready <= ($urandom % 8) != 0;
        if (out_tvalid && out_tready) begin
            if ({out_tlast, out_tuser, out_tdata} !== out_beats[expected_position][133:0]) begin
                errors = errors + 1;
                if ({out_tdata[95:64], out_tdata[127:96], out_tdata[31:0], out_tdata[63:32]} ===
                    out_beats[expected_position][127:0])
                    pair_errors = pair_errors + 1;
                if (errors - pair_errors < 12 && {out_tdata[95:64], out_tdata[127:96], out_tdata[31:0], out_tdata[63:32]} !==
                    out_beats[expected_position][127:0])
                    $display("error: beat %0d got %x %x %x expected %x", expected_position, out_tlast, out_tuser,
                             out_tdata, out_beats[expected_position][133:0]);
            end
            if (waiting_first) begin
                if (cycle - strobe_time > worst_latency)
                    worst_latency = cycle - strobe_time;
                waiting_first = 1'b0;
            end
            expected_position = expected_position + 1;
            in_section = !out_tlast;
            if (out_tlast)
                tlast_count = tlast_count + 1;
        end else if (in_section && out_tready && !out_tvalid) begin
            gaps = gaps + 1;
            if (gaps < 5)
                $display("error: out_tvalid low inside a carrier-symbol at beat %0d", expected_position);
        end
    end

    // Checker: every head pointer copy of the window read side equals data_read
    integer head_copies = 0;
    integer copy_errors = 0;

    always @(posedge clk_core) begin : copy_check
        integer copy;
        head_copies = $bits(u_mapper.u_window_read.head_read) / 4;
        if (!reset) begin
            for (copy = 0; copy < head_copies; copy = copy + 1) begin
                if (u_mapper.u_window_read.head_read[4*copy +: 4] !== u_mapper.u_window_read.data_read[3:0]) begin
                    copy_errors = copy_errors + 1;
                    if (copy_errors < 5)
                        $display("error: cycle %0d head pointer copy %0d is %0d, data_read is %0d", cycle, copy,
                                 u_mapper.u_window_read.head_read[4*copy +: 4], u_mapper.u_window_read.data_read[3:0]);
                end
            end
        end
    end

    integer sect_errors = 0;
    reg [31:0] sect_error_seen = 32'd0;
    integer status_errors = 0;
    integer traced = 0;

    always @(posedge clk_core) begin
        if ($test$plusargs("trace") && traced < 40 && (u_mapper.select_valid || traced > 0)) begin
            traced = traced + 1;
            $display("t%0d ph%0d sel%0d ctl%b mv%0d md=%x bus0=%x bus1=%x r2%0d r3%0d pop%0d iv%0d rd%0d addr%0d lane%0d",
                     cycle, phase, u_mapper.select_valid, u_mapper.select_control, u_mapper.merge_valid,
                     u_mapper.merge_data[63:0], u_mapper.quad_bus[63:0], u_mapper.quad_bus[191:128],
                     u_mapper.u_reader.r2_valid, u_mapper.u_reader.r3_valid, u_mapper.data_pop,
                     u_mapper.issue_valid, u_mapper.issue_read, u_mapper.issue_address, u_mapper.issue_lane);
        end
    end

    always @(posedge clk_core)
        if (status_event[3]) begin
            sect_errors = sect_errors + 1;
            if (ready_subframe >= 0)
                sect_error_seen[ready_subframe] = 1'b1;
        end

    initial begin
        integer entry;
        if (!$value$plusargs("case=%s", case_folder)) begin
            $display("FAIL mapper_path: no +case");
            $finish;
        end
        stall = $test$plusargs("stall");
        $readmemh({case_folder, "/meta.hex"}, meta);
        $readmemh({case_folder, "/sf.hex"}, subframes);
        $readmemh({case_folder, "/sect.hex"}, section_beats);
        $readmemh({case_folder, "/sect_idx.hex"}, sections);
        $readmemh({case_folder, "/out.hex"}, out_beats);
        $readmemh({case_folder, "/out_idx.hex"}, out_sections);
        $readmemh("params.hex", params);
        $readmemh("words.hex", words);
        $readmemh("param_count.hex", param_count);
        repeat (64) @(posedge clk_core);
        @(posedge clk_div4) #10;
        reset = 1'b0;
    end

    // Finish when every expected beat is out, or at the watchdog
    initial begin : finish
        integer entry;
        wait (!reset);
        fork
            begin
                wait (expected_position >= meta[7]);
                repeat (200) @(posedge clk_core);
            end
            begin
                repeat (meta[1] * (4 * SPACING + 20000)) @(posedge clk_core);
                $display("error: watchdog, %0d of %0d beats out", expected_position, meta[7]);
                errors = errors + 1;
            end
        join_any
        for (entry = 1; entry < meta[1]; entry = entry + 1) begin
            if (subframes[entry][11] && (subframes[entry][3] != sect_error_seen[entry])) begin
                status_errors = status_errors + 1;
                $display("error: subframe %0d SECT_ERROR %0d, expected %0d", entry, sect_error_seen[entry],
                         subframes[entry][3]);
            end
        end
        $display("beats %0d, worst strobe to first RE %0d cycles, gaps %0d, SECT_ERROR pulses %0d", expected_position,
                 worst_latency, gaps, sect_errors);
        $display("head pointer copies %0d, mismatches %0d", head_copies, copy_errors);
        if (errors == 0 && gaps == 0 && status_errors == 0 && copy_errors == 0 && (stall || worst_latency <= 16))
            $display("PASS mapper_path");
        else
            $display("FAIL mapper_path: %0d errors, %0d of them REs whose port pairs are exchanged", errors,
                     pair_errors);
        $finish;
    end

endmodule
