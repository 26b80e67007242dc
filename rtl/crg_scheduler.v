// Carrier scheduler

module crg_scheduler #(
    parameter NUM_CARRIERS = 4
) (
    input  wire        clk_div2,
    input  wire        clk_div4,
    input  wire        reset,

    input  wire [5:0]  cfg_enable,
    input  wire [53:0] cfg_cell_id,
    input  wire [11:0] cfg_ng,
    input  wire [5:0]  cfg_duration,
    input  wire [41:0] cfg_gain,
    input  wire [3:0]  cfg_timer_value,
    input  wire        cfg_timer_write,
    input  wire        cfg_changed,
    output reg  [3:0]  sf_current,
    input  wire        sf_start,
    output reg         skip_toggle,

    output reg  [5:0]  applied_enable,
    output reg  [11:0] applied_ng,
    output reg  [5:0]  applied_duration,
    output wire [3:0]  sf_next,
    output wire [1:0]  half_busy,
    input  wire        set_valid,
    output wire        set_ready,
    input  wire [3:0]  set_sf,
    input  wire [11:0] set_cfi,
    input  wire        set_half,
    output wire        desc_half,

    output reg         coder_start,
    output reg         coder_cancel,
    output wire [3:0]  coder_sf,
    output reg         coder_quad_half,
    output wire [5:0]  coder_enable,
    output wire [11:0] coder_cfi,
    output wire [53:0] coder_cell_id,
    output wire [11:0] coder_ng,
    output wire [41:0] coder_gain,
    input  wire        coder_done,
    input  wire        phich_valid,
    input  wire [2:0]  phich_carrier,
    input  wire [11:0] phich_signs,

    output wire        build_valid,
    input  wire        build_ready,
    output reg  [2:0]  build_carrier,
    output wire [8:0]  build_cell_id,
    output wire [1:0]  build_ng,
    output wire        build_duration,
    input  wire [5:0]  map_busy,

    output wire        job_valid,
    input  wire        job_ready,
    output reg  [2:0]  job_carrier,
    output reg  [1:0]  job_symbol,
    output wire [1:0]  job_cfi,
    output wire [9:0]  job_m_quad,
    output wire [10:0] job_base,
    output wire [8:0]  job_cell_id,
    output wire [11:0] job_phich_signs,
    output wire [6:0]  job_gain,
    output wire [1:0]  job_ng,
    output wire        job_discard,
    output wire        job_last,
    input  wire        store_idle,

    output reg  [5:0]  status_event,
    output reg         active_div2,
    output reg         active_div4
);

    localparam [2:0] NO_CARRIER = 3'd7;

    localparam [2:0] BUILD_IDLE = 3'd0;
    localparam [2:0] BUILD_WAIT_STORE = 3'd1;
    localparam [2:0] BUILD_REQUEST = 3'd2;
    localparam [2:0] BUILD_SETTLE = 3'd3;
    localparam [2:0] BUILD_WAIT_MAP = 3'd4;

    // Find the next enabled carrier above a given one
    function automatic [2:0] next_carrier;
        input [2:0] current;
        input [5:0] enable;
        input       from_start;
        integer index;
        begin
            next_carrier = NO_CARRIER;
            for (index = NUM_CARRIERS - 1; index >= 0; index = index - 1)
                if (enable[index] && (from_start || index > current))
                    next_carrier = index[2:0];
        end
    endfunction

    // Decoded writes of per-carrier fields
    // A write at a variable part-select becomes a negative shift in Yosys, which Verilator
    // reads as zero, so the sign-off's simulation of the RTL as Yosys reads it lost the data.
    integer slot;

    // Pending subframe record, clk_div2
    reg        pend_valid;
    reg        pend_coding;
    reg        pend_coded;
    reg [3:0]  pend_sf;
    reg        pend_desc_half;
    reg [11:0] pend_cfi;
    reg [5:0]  pend_enable;
    reg [53:0] pend_cell_id;
    reg [11:0] pend_ng;
    reg [5:0]  pend_duration;
    reg [41:0] pend_gain;
    reg [71:0] pend_signs;
    reg        promote_seen;
    reg        cancel_seen;

    // Output subframe record and control, clk_div4
    reg        applied_pending;
    reg [53:0] applied_cell_id;
    reg [41:0] applied_gain;
    reg        timer_pending;
    reg [3:0]  timer_value;
    reg        out_valid;
    reg        out_done;
    reg        out_awaiting;
    reg        out_discard;
    reg [3:0]  out_sf;
    reg        out_half;
    reg [11:0] out_cfi;
    reg [5:0]  out_enable;
    reg [53:0] out_cell_id;
    reg [11:0] out_ng;
    reg [41:0] out_gain;
    reg [71:0] out_signs;
    reg        last_half;
    reg        discard_request;
    reg [3:0]  discard_sf;
    reg [5:0]  discard_enable;
    reg        promote_toggle;
    reg        cancel_toggle;
    reg [1:0]  settle_count;
    reg        idle_seen;
    reg [2:0]  build_state;
    reg [1:0]  build_wait;
    reg [5:0]  built_valid;
    reg [53:0] built_cell_id;
    reg [11:0] built_ng;
    reg [5:0]  built_duration;

    // Number of the subframe that the next strobe starts
    wire [3:0] sf_following = timer_pending ? timer_value : (sf_current == 4'd9) ? 4'd0 : sf_current + 4'd1;
    assign sf_next = sf_following;

    // Hand-over between the two clocks
    wire promote_event = (promote_toggle != promote_seen);
    wire cancel_event = (cancel_toggle != cancel_seen);
    wire store_settled = (!out_valid || out_done) && (settle_count == 2'd0) && idle_seen;
    wire store_free = (NUM_CARRIERS <= 4) || store_settled;

    assign set_ready = !pend_valid && !promote_event && !cancel_event;
    assign desc_half = pend_desc_half;
    assign half_busy = {pend_valid && !pend_coded && pend_desc_half, pend_valid && !pend_coded && !pend_desc_half};
    assign coder_sf = pend_sf;
    assign coder_enable = pend_enable;
    assign coder_cfi = pend_cfi;
    assign coder_cell_id = pend_cell_id;
    assign coder_ng = pend_ng;
    assign coder_gain = pend_gain;

    // Take a set, start its coding and collect the PHICH signs
    always @(posedge clk_div2) begin
        if (reset) begin
            pend_valid <= 1'b0;
            pend_coding <= 1'b0;
            pend_coded <= 1'b0;
            pend_sf <= 4'd0;
            pend_desc_half <= 1'b0;
            pend_cfi <= 12'd0;
            pend_enable <= 6'd0;
            pend_cell_id <= 54'd0;
            pend_ng <= 12'd0;
            pend_duration <= 6'd0;
            pend_gain <= 42'd0;
            pend_signs <= 72'd0;
            promote_seen <= 1'b0;
            cancel_seen <= 1'b0;
            coder_start <= 1'b0;
            coder_cancel <= 1'b0;
            coder_quad_half <= 1'b0;
        end else begin
            coder_start <= 1'b0;
            coder_cancel <= 1'b0;
            promote_seen <= promote_toggle;
            cancel_seen <= cancel_toggle;

            if (set_valid && set_ready) begin
                pend_valid <= 1'b1;
                pend_coding <= 1'b0;
                pend_coded <= 1'b0;
                pend_sf <= set_sf;
                pend_desc_half <= set_half;
                pend_cfi <= set_cfi;
                pend_enable <= applied_enable;
                pend_cell_id <= applied_cell_id;
                pend_ng <= applied_ng;
                pend_duration <= applied_duration;
                pend_gain <= applied_gain;
            end else if (cancel_event) begin
                pend_valid <= 1'b0;
                pend_coding <= 1'b0;
                coder_cancel <= pend_coding;
            end else if (promote_event) begin
                pend_valid <= 1'b0;
            end else if (pend_valid && !pend_coding && !pend_coded && store_free && !coder_start) begin
                pend_coding <= 1'b1;
                coder_start <= 1'b1;
                coder_quad_half <= ~last_half;
            end else if (pend_coding && coder_done) begin
                pend_coding <= 1'b0;
                pend_coded <= 1'b1;
            end

            for (slot = 0; slot < 6; slot = slot + 1)
                if (phich_valid && phich_carrier == slot[2:0])
                    pend_signs[12 * slot +: 12] <= phich_signs;
        end
    end

    // Compare the pending record with the maps as built
    reg [5:0] build_need;
    reg [2:0] build_first;
    integer carrier;

    always @* begin
        for (carrier = 0; carrier < 6; carrier = carrier + 1)
            build_need[carrier] = (carrier < NUM_CARRIERS) && pend_enable[carrier] && !(built_valid[carrier] && (built_cell_id[9 * carrier +: 9] == pend_cell_id[9 * carrier +: 9]) && (built_ng[2 * carrier +: 2] == pend_ng[2 * carrier +: 2]) && (built_duration[carrier] == pend_duration[carrier]));
        build_first = next_carrier(3'd0, build_need, 1'b1);
    end

    wire out_free = !out_valid || out_done;
    wire pend_ready = pend_valid && pend_coded && !promote_event && !cancel_event;
    wire promote_discard = discard_request && out_free;
    wire promote_pend = !discard_request && pend_ready && out_free && (build_state == BUILD_IDLE) && (build_need == 6'd0) && (map_busy == 6'd0);
    wire job_fire = job_valid && job_ready;

    assign build_valid = (build_state == BUILD_REQUEST);
    assign build_cell_id = pend_cell_id[9 * build_carrier +: 9];
    assign build_ng = pend_ng[2 * build_carrier +: 2];
    assign build_duration = pend_duration[build_carrier];

    // Rebuild maps of changed or newly enabled carriers once no job reads them
    always @(posedge clk_div4) begin
        if (reset) begin
            build_state <= BUILD_IDLE;
            build_wait <= 2'd0;
            build_carrier <= 3'd0;
            built_valid <= 6'd0;
            built_cell_id <= 54'd0;
            built_ng <= 12'd0;
            built_duration <= 6'd0;
        end else begin
            case (build_state)
                BUILD_IDLE: begin
                    if (!discard_request && pend_ready && out_free && build_need != 6'd0)
                        build_state <= BUILD_WAIT_STORE;
                end
                BUILD_WAIT_STORE: begin
                    if (store_settled) begin
                        build_state <= BUILD_REQUEST;
                        build_carrier <= build_first;
                    end
                end
                BUILD_REQUEST: begin
                    if (build_ready) begin
                        built_valid[build_carrier] <= 1'b1;
                        for (slot = 0; slot < 6; slot = slot + 1) begin
                            if (build_carrier == slot[2:0]) begin
                                built_cell_id[9 * slot +: 9] <= build_cell_id;
                                built_ng[2 * slot +: 2] <= build_ng;
                            end
                        end
                        built_duration[build_carrier] <= build_duration;
                        build_wait <= 2'd2;
                        build_state <= BUILD_SETTLE;
                    end
                end
                BUILD_SETTLE: begin
                    build_wait <= build_wait - 2'd1;
                    if (build_wait == 2'd0) begin
                        if (build_need != 6'd0) begin
                            build_state <= BUILD_REQUEST;
                            build_carrier <= build_first;
                        end else begin
                            build_state <= BUILD_WAIT_MAP;
                        end
                    end
                end
                default: begin
                    if (map_busy == 6'd0)
                        build_state <= BUILD_IDLE;
                end
            endcase

            // Forget the map of a disabled carrier so that enabling it rebuilds the map
            if (promote_discard)
                built_valid <= built_valid & discard_enable;
            else if (promote_pend)
                built_valid <= built_valid & pend_enable;
        end
    end

    // Apply configuration and count subframes at each strobe
    wire awaited = out_valid && out_awaiting && (out_sf == sf_following);
    wire missed = !(awaited || (pend_ready && pend_sf == sf_following));
    wire [5:0] following_enable = missed ? applied_enable : (awaited ? out_enable : pend_enable);
    wire following_empty = (next_carrier(3'd0, following_enable, 1'b1) == NO_CARRIER);

    always @(posedge clk_div4) begin
        if (reset) begin
            applied_pending <= 1'b0;
            applied_enable <= 6'd0;
            applied_cell_id <= 54'd0;
            applied_ng <= 12'd0;
            applied_duration <= 6'd0;
            applied_gain <= 42'd0;
            timer_pending <= 1'b0;
            timer_value <= 4'd0;
            sf_current <= 4'd0;
            discard_request <= 1'b0;
            discard_sf <= 4'd0;
            discard_enable <= 6'd0;
            cancel_toggle <= 1'b0;
            skip_toggle <= 1'b0;
            status_event <= 6'd0;
        end else begin
            status_event <= 6'd0;
            if (cfg_changed)
                applied_pending <= 1'b1;
            if (cfg_timer_write) begin
                timer_pending <= 1'b1;
                timer_value <= cfg_timer_value;
            end

            if (sf_start) begin
                sf_current <= sf_following;
                if (following_empty)
                    skip_toggle <= ~skip_toggle;
                if (!cfg_timer_write)
                    timer_pending <= 1'b0;
                if (applied_pending || cfg_changed) begin
                    applied_pending <= 1'b0;
                    applied_enable <= cfg_enable;
                    applied_cell_id <= cfg_cell_id;
                    applied_ng <= cfg_ng;
                    applied_duration <= cfg_duration;
                    applied_gain <= cfg_gain;
                end
                if (missed) begin
                    discard_request <= 1'b1;
                    discard_sf <= sf_following;
                    discard_enable <= applied_enable;
                    status_event[4] <= (applied_enable != 6'd0);
                    if (pend_valid && !promote_event && !cancel_event)
                        cancel_toggle <= ~cancel_toggle;
                end
            end else if (promote_discard) begin
                discard_request <= 1'b0;
            end
        end
    end

    // Promote the next subframe once every job of the previous one is taken
    always @(posedge clk_div4) begin
        if (reset) begin
            out_valid <= 1'b0;
            out_done <= 1'b0;
            out_awaiting <= 1'b0;
            out_discard <= 1'b0;
            out_sf <= 4'd0;
            out_half <= 1'b0;
            out_cfi <= 12'd0;
            out_enable <= 6'd0;
            out_cell_id <= 54'd0;
            out_ng <= 12'd0;
            out_gain <= 42'd0;
            out_signs <= 72'd0;
            last_half <= 1'b1;
            promote_toggle <= 1'b0;
            job_carrier <= 3'd0;
            job_symbol <= 2'd0;
            settle_count <= 2'd0;
            idle_seen <= 1'b0;
        end else begin
            idle_seen <= store_idle;
            if (job_fire)
                settle_count <= 2'd3;
            else if (settle_count != 2'd0)
                settle_count <= settle_count - 2'd1;

            if (sf_start)
                out_awaiting <= 1'b0;

            if (promote_discard) begin
                out_valid <= 1'b1;
                out_discard <= 1'b1;
                out_awaiting <= 1'b0;
                out_sf <= discard_sf;
                out_cfi <= 12'd0;
                out_enable <= discard_enable;
                out_cell_id <= 54'd0;
                out_ng <= 12'd0;
                out_gain <= 42'd0;
                out_signs <= 72'd0;
                job_symbol <= 2'd0;
                job_carrier <= next_carrier(3'd0, discard_enable, 1'b1);
                out_done <= (next_carrier(3'd0, discard_enable, 1'b1) == NO_CARRIER);
            end else if (promote_pend) begin
                promote_toggle <= ~promote_toggle;
                out_valid <= 1'b1;
                out_discard <= 1'b0;
                out_awaiting <= !sf_start;
                out_sf <= pend_sf;
                out_half <= coder_quad_half;
                last_half <= coder_quad_half;
                out_cfi <= pend_cfi;
                out_enable <= pend_enable;
                out_cell_id <= pend_cell_id;
                out_ng <= pend_ng;
                out_gain <= pend_gain;
                out_signs <= pend_signs;
                job_symbol <= 2'd0;
                job_carrier <= next_carrier(3'd0, pend_enable, 1'b1);
                out_done <= (next_carrier(3'd0, pend_enable, 1'b1) == NO_CARRIER);
            end else if (job_fire) begin
                if (job_last) begin
                    job_carrier <= next_carrier(3'd0, out_enable, 1'b1);
                    job_symbol <= job_symbol + 2'd1;
                    if (job_symbol == 2'd2)
                        out_done <= 1'b1;
                end else begin
                    job_carrier <= next_carrier(job_carrier, out_enable, 1'b0);
                end
            end
        end
    end

    // Drive the job of the current carrier-symbol
    wire [9:0] layout_m_quad;

    crg_coder_layout u_layout (
        .cfi     (job_cfi),
        .ng      (job_ng),
        .m_quad  (layout_m_quad)
    );

    assign job_valid = out_valid && !out_done;
    assign job_cfi = out_cfi[2 * job_carrier +: 2];
    assign job_ng = out_ng[2 * job_carrier +: 2];
    assign job_m_quad = out_discard ? 10'd0 : layout_m_quad;
    assign job_base = (NUM_CARRIERS > 4) ? {job_carrier, 8'd0} : (out_half ? 11'd768 : 11'd0) + {1'b0, job_carrier, 7'd0} + {2'd0, job_carrier, 6'd0};
    assign job_cell_id = out_cell_id[9 * job_carrier +: 9];
    assign job_phich_signs = out_signs[12 * job_carrier +: 12];
    assign job_gain = out_gain[7 * job_carrier +: 7];
    assign job_discard = out_discard;
    assign job_last = (next_carrier(job_carrier, out_enable, 1'b0) == NO_CARRIER);

    // Keep both clocks while work can move, but not while jobs only wait for the mapper to take them,
    // because that wait spans the idle symbols of every subframe
    wire handover = promote_event || cancel_event || coder_start || coder_cancel;
    wire promotion = out_free && (discard_request || pend_ready);
    wire building = (build_state != BUILD_IDLE) && ((build_state != BUILD_WAIT_STORE) || store_idle);
    wire busy = (pend_valid && !pend_coded) || handover || (job_valid && job_ready) || promotion || (settle_count != 2'd0) || building || (status_event != 6'd0);

    always @(posedge clk_div2) begin
        if (reset)
            active_div2 <= 1'b0;
        else
            active_div2 <= busy;
    end

    always @(posedge clk_div4) begin
        if (reset)
            active_div4 <= 1'b0;
        else
            active_div4 <= busy;
    end

endmodule
