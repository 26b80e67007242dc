// Mapper output path

module crg_mapper #(
    parameter NUM_CARRIERS = 2
) (
    input  wire         clk_core_free,
    input  wire         clk_core_gated,
    input  wire         clk_div2,
    input  wire         clk_div4,
    input  wire         reset,
    input  wire         win_reset,
    input  wire [1:0]   phase,

    input  wire         tmr_symbol,
    input  wire         tmr_subframe,
    output wire         sf_start,
    output wire         sym_start,
    output wire [3:0]   sym_index,
    input  wire         skip_toggle,

    input  wire         build_valid,
    output wire         build_ready,
    input  wire [2:0]   build_carrier,
    input  wire [8:0]   build_cell_id,
    input  wire [1:0]   build_ng,
    input  wire         build_duration,
    output wire [5:0]   map_busy,

    input  wire         job_valid,
    output wire         job_ready,
    input  wire [2:0]   job_carrier,
    input  wire [1:0]   job_symbol,
    input  wire [1:0]   job_cfi,
    input  wire [9:0]   job_m_quad,
    input  wire [10:0]  job_base,
    input  wire [8:0]   job_cell_id,
    input  wire [11:0]  job_phich_signs,
    input  wire [6:0]   job_gain,
    input  wire         job_discard,
    input  wire         job_last,
    output wire         store_idle,

    input  wire         quad_wr_en,
    input  wire [10:0]  quad_wr_addr,
    input  wire [63:0]  quad_wr_data,

    input  wire         win_valid,
    input  wire [127:0] win_data,
    output wire         win_pop,
    input  wire         bnd_valid,
    input  wire         bnd_kind,
    input  wire [4:0]   bnd_tag,
    input  wire [10:0]  bnd_index,
    output wire         bnd_pop,

    output wire [127:0] out_tdata,
    output wire         out_tvalid,
    output wire         out_tlast,
    output wire [4:0]   out_tuser,
    input  wire         out_tready,

    output reg          active_div2,
    output reg          active_div4,
    output reg          active_core,
    output wire         wake_strobe,
    output wire [5:0]   status_event
);

    // Strobes
    wire [1:0] release_count;
    wire [1:0] done_count_next;
    wire       mid_symbol_next;
    wire       strobe_toggle;

    crg_strobe u_strobe (
        .clk_core_free   (clk_core_free),
        .clk_div4        (clk_div4),
        .reset           (reset),
        .tmr_symbol      (tmr_symbol),
        .tmr_subframe    (tmr_subframe),
        .done_count_next (done_count_next),
        .mid_symbol_next (mid_symbol_next),
        .skip_toggle     (skip_toggle),
        .release_count   (release_count),
        .wake_strobe     (wake_strobe),
        .strobe_toggle   (strobe_toggle),
        .sf_start        (sf_start),
        .sym_start       (sym_start),
        .sym_index       (sym_index)
    );

    // REG maps and their builder
    wire        map_write_enable;
    wire [2:0]  map_write_carrier;
    wire [6:0]  map_write_row;
    wire [62:0] map_write_data;
    wire [6:0]  map_read_row;
    wire [2:0]  map_read_carrier;
    wire [62:0] map_rows [0:7];
    wire        builder_active;

    crg_map_builder u_builder (
        .clk               (clk_div4),
        .reset             (reset),
        .build_valid       (build_valid),
        .build_ready       (build_ready),
        .build_carrier     (build_carrier),
        .build_cell_id     (build_cell_id),
        .build_ng          (build_ng),
        .build_duration    (build_duration),
        .map_busy          (map_busy),
        .map_write_enable  (map_write_enable),
        .map_write_carrier (map_write_carrier),
        .map_write_row     (map_write_row),
        .map_write_data    (map_write_data),
        .active            (builder_active)
    );

    genvar carrier;
    generate
        for (carrier = 0; carrier < NUM_CARRIERS; carrier = carrier + 1) begin : g_map
            crg_reg_map u_map (
                .clk          (clk_div4),
                .write_enable (map_write_enable && (map_write_carrier == carrier)),
                .write_row    (map_write_row),
                .write_data   (map_write_data),
                .read_row     (map_read_row),
                .read_data    (map_rows[carrier])
            );
        end
        for (carrier = NUM_CARRIERS; carrier < 8; carrier = carrier + 1) begin : g_absent
            assign map_rows[carrier] = 63'd0;
        end
    endgenerate

    wire [62:0] map_read_data = map_rows[map_read_carrier];

    // Sequencer and interleaver
    wire         window_job_push;
    wire [7:0]   window_job_data;
    wire         window_job_full;
    wire         issue_allowed;
    wire [4:1]   data_at_least;
    wire [3:0]   issued_groups;
    wire [4:0]   claimed_beats;
    wire         issue_valid;
    wire         issue_read;
    wire [10:0]  issue_address;
    wire [1:0]   issue_lane;
    wire         issue_phich;
    wire         issue_swap;
    wire [3:0]   issue_signs;
    wire [6:0]   issue_gain;
    wire [3:0]   issue_previous;
    wire [7:0]   issue_symbol_index;
    wire         select_valid;
    wire         select_marker;
    wire [3:0]   select_control;
    wire [4:0]   select_tuser;
    wire         select_tlast;
    wire         select_symbol_end;
    wire         sequencer_active;

    crg_sequencer u_sequencer (
        .clk                (clk_div4),
        .reset              (reset),
        .job_valid          (job_valid),
        .job_ready          (job_ready),
        .job_carrier        (job_carrier),
        .job_symbol         (job_symbol),
        .job_cfi            (job_cfi),
        .job_m_quad         (job_m_quad),
        .job_base           (job_base),
        .job_cell_id        (job_cell_id),
        .job_phich_signs    (job_phich_signs),
        .job_gain           (job_gain),
        .job_discard        (job_discard),
        .job_last           (job_last),
        .store_idle         (store_idle),
        .map_read_row       (map_read_row),
        .map_read_carrier   (map_read_carrier),
        .map_read_data      (map_read_data),
        .window_job_push    (window_job_push),
        .window_job_data    (window_job_data),
        .window_job_full    (window_job_full),
        .issue_allowed      (issue_allowed),
        .data_at_least      (data_at_least),
        .issued_groups      (issued_groups),
        .claimed_beats      (claimed_beats),
        .issue_valid        (issue_valid),
        .issue_read         (issue_read),
        .issue_address      (issue_address),
        .issue_lane         (issue_lane),
        .issue_phich        (issue_phich),
        .issue_swap         (issue_swap),
        .issue_signs        (issue_signs),
        .issue_gain         (issue_gain),
        .issue_previous     (issue_previous),
        .issue_symbol_index (issue_symbol_index),
        .select_valid       (select_valid),
        .select_marker      (select_marker),
        .select_control     (select_control),
        .select_tuser       (select_tuser),
        .select_tlast       (select_tlast),
        .select_symbol_end  (select_symbol_end),
        .active             (sequencer_active)
    );

    // Quadruplet store, reader and precoder
    wire         store_read_enable;
    wire [10:0]  store_read_address;
    wire [63:0]  store_read_data;
    wire [255:0] quad_bus;
    wire         reader_active;

    crg_quad_store u_store (
        .clk           (clk_div2),
        .write_enable  (quad_wr_en),
        .write_address (quad_wr_addr),
        .write_data    (quad_wr_data),
        .read_enable   (store_read_enable),
        .read_address  (store_read_address),
        .read_data     (store_read_data)
    );

    crg_quad_reader u_reader (
        .clk                (clk_div2),
        .reset              (reset),
        .phase              (phase),
        .issue_valid        (issue_valid),
        .issue_read         (issue_read),
        .issue_address      (issue_address),
        .issue_lane         (issue_lane),
        .issue_phich        (issue_phich),
        .issue_swap         (issue_swap),
        .issue_signs        (issue_signs),
        .issue_gain         (issue_gain),
        .issue_previous     (issue_previous),
        .issue_symbol_index (issue_symbol_index),
        .store_read_enable  (store_read_enable),
        .store_read_address (store_read_address),
        .store_read_data    (store_read_data),
        .quad_bus           (quad_bus),
        .active             (reader_active)
    );

    // Window read side
    wire [127:0] data_head;
    wire         data_pop;
    wire [2:0]   markers_done;
    wire         starved_late;
    wire         sect_error;
    wire         window_active;

    crg_window_read u_window_read (
        .clk_core      (clk_core_gated),
        .clk_div4      (clk_div4),
        .reset         (reset),
        .win_reset     (win_reset),
        .job_push      (window_job_push),
        .job_data      (window_job_data),
        .job_full      (window_job_full),
        .win_valid     (win_valid),
        .win_data      (win_data),
        .win_pop       (win_pop),
        .bnd_valid     (bnd_valid),
        .bnd_kind      (bnd_kind),
        .bnd_tag       (bnd_tag),
        .bnd_index     (bnd_index),
        .bnd_pop       (bnd_pop),
        .data_head     (data_head),
        .data_pop      (data_pop),
        .claimed_beats (claimed_beats),
        .data_at_least (data_at_least),
        .markers_done  (markers_done),
        .strobe_toggle (strobe_toggle),
        .starved_late  (starved_late),
        .sect_error    (sect_error),
        .active        (window_active)
    );

    // Merge and output
    wire         merge_valid;
    wire [127:0] merge_data;
    wire [4:0]   merge_tuser;
    wire         merge_tlast;
    wire         merge_symbol_end;
    wire         merge_marker;
    wire         output_active;

    crg_merge u_merge (
        .clk               (clk_core_gated),
        .reset             (reset),
        .phase             (phase),
        .select_valid      (select_valid),
        .select_marker     (select_marker),
        .select_control    (select_control),
        .select_tuser      (select_tuser),
        .select_tlast      (select_tlast),
        .select_symbol_end (select_symbol_end),
        .quad_bus          (quad_bus),
        .data_head         (data_head),
        .data_pop          (data_pop),
        .merge_valid       (merge_valid),
        .merge_data        (merge_data),
        .merge_tuser       (merge_tuser),
        .merge_tlast       (merge_tlast),
        .merge_symbol_end  (merge_symbol_end),
        .merge_marker      (merge_marker)
    );

    crg_out_fifo u_out_fifo (
        .clk              (clk_core_gated),
        .reset            (reset),
        .merge_valid      (merge_valid),
        .merge_data       (merge_data),
        .merge_tuser      (merge_tuser),
        .merge_tlast      (merge_tlast),
        .merge_symbol_end (merge_symbol_end),
        .merge_marker     (merge_marker),
        .release_count    (release_count),
        .done_count_next  (done_count_next),
        .mid_symbol_next  (mid_symbol_next),
        .markers_done     (markers_done),
        .starved_late     (starved_late),
        .issued_groups    (issued_groups),
        .issue_allowed    (issue_allowed),
        .out_tdata        (out_tdata),
        .out_tvalid       (out_tvalid),
        .out_tlast        (out_tlast),
        .out_tuser        (out_tuser),
        .out_tready       (out_tready),
        .active           (output_active)
    );

    // Activity, registered in each clock
    always @(posedge clk_div4) begin
        if (reset)
            active_div4 <= 1'b1;
        else
            active_div4 <= sequencer_active || builder_active || sym_start;
    end

    always @(posedge clk_div2) begin
        if (reset)
            active_div2 <= 1'b1;
        else
            active_div2 <= reader_active || issue_valid;
    end

    always @(posedge clk_core_gated) begin
        if (reset)
            active_core <= 1'b1;
        else
            active_core <= output_active || window_active || select_valid;
    end

    assign status_event = {2'b00, sect_error, 3'b000};

endmodule
