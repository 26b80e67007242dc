// Channel coder

module crg_coder #(
    parameter NUM_CARRIERS = 4
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        start,
    input  wire        cancel,
    input  wire [3:0]  sf,
    input  wire        quad_half,
    input  wire [5:0]  carrier_enable,
    input  wire [11:0] carrier_cfi,
    input  wire [53:0] carrier_cell_id,
    input  wire [11:0] carrier_ng,
    input  wire [41:0] carrier_gain,
    input  wire [41:0] dir_phich_addr,
    input  wire [23:0] dir_phich_count,
    input  wire [41:0] dir_dci_addr,
    input  wire [35:0] dir_dci_count,
    output reg         desc_rd_en,
    output reg  [6:0]  desc_rd_addr,
    input  wire [63:0] desc_rd_data,
    output reg         quad_wr_en,
    output reg  [10:0] quad_wr_addr,
    output reg  [63:0] quad_wr_data,
    output reg         busy,
    output reg         done,
    output reg         phich_valid,
    output reg  [2:0]  phich_carrier,
    output reg  [11:0] phich_signs
);

    localparam [2:0] NO_CARRIER = 3'd7;

    localparam [2:0] GOLD_IDLE = 3'd0;
    localparam [2:0] GOLD_PRODUCT = 3'd1;
    localparam [2:0] GOLD_JUMP_PCFICH = 3'd2;
    localparam [2:0] GOLD_PCFICH = 3'd3;
    localparam [2:0] GOLD_JUMP_PDCCH = 3'd4;
    localparam [2:0] GOLD_READY = 3'd5;

    localparam [1:0] REGION_PDCCH = 2'd0;
    localparam [1:0] REGION_PCFICH = 2'd1;
    localparam [1:0] REGION_PAD = 2'd2;
    localparam [1:0] REGION_PHICH = 2'd3;

    localparam [1:0] READ_NONE = 2'd0;
    localparam [1:0] READ_HEADER = 2'd1;
    localparam [1:0] READ_PAYLOAD = 2'd2;
    localparam [1:0] READ_PHICH = 2'd3;

    wire clear = reset || cancel;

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

    // Descriptor fetch
    reg        fetch_active;
    reg [2:0]  fetch_carrier;
    reg        fetch_phich;
    reg        fetch_payload;
    reg [6:0]  fetch_addr;
    reg [6:0]  fetch_left;
    reg [1:0]  read_kind;
    reg [2:0]  read_carrier;
    reg [1:0]  dci_in_flight;

    // DCI order queue for the lane writer
    reg [23:0] dci_queue [0:3];
    reg [1:0]  dci_queue_read;
    reg [1:0]  dci_queue_write;
    reg [2:0]  dci_queue_count;

    // PHICH word queue
    reg [55:0] phich_queue [0:1];
    reg        phich_queue_read;
    reg        phich_queue_write;
    reg [1:0]  phich_queue_count;

    // Gold sequence control
    reg [2:0]  gold_state;
    reg [2:0]  gold_carrier;
    reg [1:0]  gold_step;
    reg [13:0] gold_product;
    reg [31:0] gold_pcfich;
    reg        gold_load;
    reg [30:0] gold_init;
    reg        gold_advance;
    wire [7:0] gold_bits;

    // Lane writer
    reg        emit_active;
    reg        emit_ready;
    reg [2:0]  emit_carrier;
    reg [1:0]  emit_region;
    reg [9:0]  emit_lane;
    reg [6:0]  emit_cce;
    reg [3:0]  emit_cce_lane;
    reg [1:0]  emit_pcfich;
    reg [4:0]  emit_group;
    reg        emit_odd;
    reg [31:0] emit_pcfich_bits;
    reg [9:0]  emit_m_quad;
    reg [4:0]  emit_n_group;
    reg [6:0]  emit_gain;
    reg [47:0] word_lanes;
    reg        emit_finished;

    // Rate matching links
    wire        ctx_valid;
    wire        ctx_ready;
    wire [95:10] ctx_field;
    wire [1:0]  ctx_rows;
    wire [4:0]  ctx_dummies;
    wire [39:0] ctx_counts;
    wire [1:0]  ctx_level;
    wire        byte_valid;
    wire [7:0]  byte_data;
    reg         byte_pop;

    // Per-carrier fields
    wire [2:0] first_carrier = next_carrier(3'd0, carrier_enable, 1'b1);
    wire [1:0] emit_cfi = carrier_cfi[2 * emit_carrier +: 2];
    wire [1:0] emit_ng = carrier_ng[2 * emit_carrier +: 2];
    wire [8:0] gold_cell_id = carrier_cell_id[9 * gold_carrier +: 9];
    wire [9:0] layout_m_quad;
    reg  [4:0] layout_n_group;

    crg_coder_layout u_layout (
        .cfi     (emit_cfi),
        .ng      (emit_ng),
        .m_quad  (layout_m_quad)
    );

    always @* begin
        case (emit_ng)
            2'd0: layout_n_group = 5'd3;
            2'd1: layout_n_group = 5'd7;
            2'd2: layout_n_group = 5'd13;
            default: layout_n_group = 5'd25;
        endcase
    end

    // Issue descriptor reads: DCI pairs of a carrier, then its PHICH words
    wire dci_room = (dci_in_flight != 2'd3) && (dci_queue_count + {2'd0, read_kind == READ_HEADER} < 3'd4);
    wire phich_room = (phich_queue_count + {1'b0, read_kind == READ_PHICH} < 2'd2);
    wire [2:0] fetch_next = next_carrier(fetch_carrier, carrier_enable, 1'b0);
    wire ctx_taken = ctx_valid && ctx_ready;
    reg  issue_header;

    always @* begin
        desc_rd_en = 1'b0;
        desc_rd_addr = fetch_addr;
        issue_header = 1'b0;
        if (fetch_active) begin
            if (fetch_payload) begin
                desc_rd_en = 1'b1;
            end else if (!fetch_phich && fetch_left != 7'd0 && dci_room) begin
                desc_rd_en = 1'b1;
                issue_header = 1'b1;
            end else if (fetch_phich && fetch_left != 7'd0 && phich_room) begin
                desc_rd_en = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            fetch_active <= 1'b0;
            fetch_carrier <= 3'd0;
            fetch_phich <= 1'b0;
            fetch_payload <= 1'b0;
            fetch_addr <= 7'd0;
            fetch_left <= 7'd0;
        end else if (start) begin
            fetch_active <= (first_carrier != NO_CARRIER);
            fetch_carrier <= first_carrier;
            fetch_phich <= 1'b0;
            fetch_payload <= 1'b0;
            fetch_addr <= dir_dci_addr[7 * first_carrier +: 7];
            fetch_left <= {1'b0, dir_dci_count[6 * first_carrier +: 6]};
        end else if (fetch_active) begin
            if (desc_rd_en)
                fetch_addr <= fetch_addr + 7'd1;
            if (fetch_payload) begin
                fetch_payload <= 1'b0;
            end else if (issue_header) begin
                fetch_payload <= 1'b1;
                fetch_left <= fetch_left - 7'd1;
            end else if (!fetch_phich && fetch_left == 7'd0) begin
                fetch_phich <= 1'b1;
                fetch_addr <= dir_phich_addr[7 * fetch_carrier +: 7];
                fetch_left <= {3'd0, dir_phich_count[4 * fetch_carrier +: 4]};
            end else if (fetch_phich && desc_rd_en) begin
                fetch_left <= fetch_left - 7'd1;
            end else if (fetch_phich && fetch_left == 7'd0) begin
                fetch_active <= (fetch_next != NO_CARRIER);
                fetch_carrier <= fetch_next;
                fetch_phich <= 1'b0;
                fetch_addr <= dir_dci_addr[7 * fetch_next +: 7];
                fetch_left <= {1'b0, dir_dci_count[6 * fetch_next +: 6]};
            end
        end
    end

    // Tag the word that returns next clock
    always @(posedge clk) begin
        if (clear) begin
            read_kind <= READ_NONE;
            read_carrier <= 3'd0;
        end else begin
            read_carrier <= fetch_carrier;
            if (!desc_rd_en)
                read_kind <= READ_NONE;
            else if (fetch_payload)
                read_kind <= READ_PAYLOAD;
            else if (fetch_phich)
                read_kind <= READ_PHICH;
            else
                read_kind <= READ_HEADER;
        end
    end

    // Count DCIs between header read and walker
    always @(posedge clk) begin
        if (clear)
            dci_in_flight <= 2'd0;
        else if (issue_header && !ctx_taken)
            dci_in_flight <= dci_in_flight + 2'd1;
        else if (!issue_header && ctx_taken)
            dci_in_flight <= dci_in_flight - 2'd1;
    end

    crg_coder_dci u_dci (
        .clk           (clk),
        .reset         (clear),
        .header_valid  (read_kind == READ_HEADER),
        .payload_valid (read_kind == READ_PAYLOAD),
        .word          (desc_rd_data),
        .ctx_valid     (ctx_valid),
        .ctx_ready     (ctx_ready),
        .ctx_field     (ctx_field),
        .ctx_rows      (ctx_rows),
        .ctx_dummies   (ctx_dummies),
        .ctx_counts    (ctx_counts),
        .ctx_level     (ctx_level)
    );

    crg_coder_rate_match u_rate_match (
        .clk         (clk),
        .reset       (clear),
        .ctx_valid   (ctx_valid),
        .ctx_ready   (ctx_ready),
        .ctx_field   (ctx_field),
        .ctx_rows    (ctx_rows),
        .ctx_dummies (ctx_dummies),
        .ctx_counts  (ctx_counts),
        .ctx_level   (ctx_level),
        .byte_valid  (byte_valid),
        .byte_data   (byte_data),
        .byte_pop    (byte_pop)
    );

    // Queue the DCI placement: carrier, first CCE, last CCE, gain
    wire [6:0]  header_size = 7'd1 << desc_rd_data[56:55];
    wire [6:0]  header_last_cce = desc_rd_data[54:48] + header_size - 7'd1;
    wire [23:0] dci_head = dci_queue[dci_queue_read];
    wire        dci_head_valid = (dci_queue_count != 3'd0);
    wire [2:0]  dci_head_carrier = dci_head[23:21];
    wire [6:0]  dci_head_first = dci_head[20:14];
    wire [6:0]  dci_head_last = dci_head[13:7];
    wire [6:0]  dci_head_gain = dci_head[6:0];
    reg         dci_pop;

    always @(posedge clk) begin
        if (clear) begin
            dci_queue_read <= 2'd0;
            dci_queue_write <= 2'd0;
            dci_queue_count <= 3'd0;
        end else begin
            if (read_kind == READ_HEADER) begin
                dci_queue[dci_queue_write] <= {read_carrier, desc_rd_data[54:48], header_last_cce, desc_rd_data[38:32]};
                dci_queue_write <= dci_queue_write + 2'd1;
            end
            if (dci_pop)
                dci_queue_read <= dci_queue_read + 2'd1;
            if ((read_kind == READ_HEADER) && !dci_pop)
                dci_queue_count <= dci_queue_count + 3'd1;
            else if ((read_kind != READ_HEADER) && dci_pop)
                dci_queue_count <= dci_queue_count - 3'd1;
        end
    end

    // Queue PHICH words: carrier, first group, three groups
    wire [55:0] phich_head = phich_queue[phich_queue_read];
    wire        phich_head_valid = (phich_queue_count != 2'd0);
    wire [2:0]  phich_head_carrier = phich_head[55:53];
    wire [4:0]  phich_head_first = phich_head[52:48];
    reg         phich_pop;

    always @(posedge clk) begin
        if (clear) begin
            phich_queue_read <= 1'b0;
            phich_queue_write <= 1'b0;
            phich_queue_count <= 2'd0;
        end else begin
            if (read_kind == READ_PHICH) begin
                phich_queue[phich_queue_write] <= {read_carrier, desc_rd_data[56:52], desc_rd_data[47:0]};
                phich_queue_write <= ~phich_queue_write;
            end
            if (phich_pop)
                phich_queue_read <= ~phich_queue_read;
            if ((read_kind == READ_PHICH) && !phich_pop)
                phich_queue_count <= phich_queue_count + 2'd1;
            else if ((read_kind != READ_PHICH) && phich_pop)
                phich_queue_count <= phich_queue_count - 2'd1;
        end
    end

    // Tell the lane writer when a carrier has no more words to come
    wire dci_listed = !fetch_active || (fetch_carrier > emit_carrier) || ((fetch_carrier == emit_carrier) && fetch_phich);
    wire phich_listed = !fetch_active || (fetch_carrier > emit_carrier);

    // Prepare both scrambling sequences of a carrier
    wire pdcch_leave;

    always @* begin
        gold_load = 1'b0;
        gold_init = {18'd0, sf, gold_cell_id};
        if (gold_state == GOLD_JUMP_PCFICH) begin
            gold_load = 1'b1;
            gold_init = {8'd0, gold_product, gold_cell_id};
        end else if (gold_state == GOLD_JUMP_PDCCH) begin
            gold_load = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            gold_state <= GOLD_IDLE;
            gold_carrier <= 3'd0;
            gold_step <= 2'd0;
            gold_product <= 14'd0;
            gold_pcfich <= 32'd0;
        end else begin
            case (gold_state)
                GOLD_IDLE: begin
                    if (start && first_carrier != NO_CARRIER) begin
                        gold_state <= GOLD_PRODUCT;
                        gold_carrier <= first_carrier;
                    end
                end
                GOLD_PRODUCT: begin
                    gold_product <= ({10'd0, sf} + 14'd1) * {4'd0, gold_cell_id, 1'b1};
                    gold_state <= GOLD_JUMP_PCFICH;
                end
                GOLD_JUMP_PCFICH: begin
                    gold_step <= 2'd0;
                    gold_state <= GOLD_PCFICH;
                end
                GOLD_PCFICH: begin
                    gold_pcfich <= {gold_bits, gold_pcfich[31:8]};
                    gold_step <= gold_step + 2'd1;
                    if (gold_step == 2'd3)
                        gold_state <= GOLD_JUMP_PDCCH;
                end
                GOLD_JUMP_PDCCH: begin
                    gold_state <= GOLD_READY;
                end
                default: begin
                    if (pdcch_leave) begin
                        if (next_carrier(gold_carrier, carrier_enable, 1'b0) == NO_CARRIER) begin
                            gold_state <= GOLD_IDLE;
                        end else begin
                            gold_carrier <= next_carrier(gold_carrier, carrier_enable, 1'b0);
                            gold_state <= GOLD_PRODUCT;
                        end
                    end
                end
            endcase
        end
    end

    crg_coder_gold u_gold (
        .clk     (clk),
        .reset   (clear),
        .load    (gold_load),
        .c_init  (gold_init),
        .advance (gold_advance),
        .bits    (gold_bits)
    );

    // Decide the next lane
    wire [15:0] phich_group = phich_head[16 * (emit_group - phich_head_first) +: 16];
    wire [15:0] phich_even;
    wire [15:0] phich_odd;
    reg         phich_in_word;
    reg         dci_here;
    reg         stall;
    reg [15:0]  lane_value;
    reg         lane_last;
    reg [15:0]  group_bits;

    crg_coder_phich u_phich (
        .group     (group_bits),
        .lane_even (phich_even),
        .lane_odd  (phich_odd)
    );

    always @* begin
        dci_here = dci_head_valid && (dci_head_carrier == emit_carrier) && (emit_cce >= dci_head_first) && (emit_cce <= dci_head_last);
        phich_in_word = phich_head_valid && (phich_head_carrier == emit_carrier) && (emit_group >= phich_head_first) && (emit_group <= phich_head_first + 5'd2);
        group_bits = phich_in_word ? phich_group : 16'd0;
        stall = 1'b0;
        lane_value = 16'd0;
        lane_last = 1'b0;
        byte_pop = 1'b0;
        dci_pop = 1'b0;
        phich_pop = 1'b0;
        case (emit_region)
            REGION_PDCCH: begin
                if (dci_here)
                    stall = !byte_valid;
                else
                    stall = !dci_head_valid && !dci_listed;
                if (dci_here)
                    lane_value = {1'b1, dci_head_gain, byte_data ^ gold_bits};
                byte_pop = dci_here && !stall;
                dci_pop = dci_here && !stall && (emit_cce == dci_head_last) && (emit_cce_lane == 4'd8);
            end
            REGION_PCFICH: begin
                lane_value = {1'b1, emit_gain, emit_pcfich_bits[8 * emit_pcfich +: 8]};
            end
            REGION_PAD: begin
                lane_value = 16'd0;
            end
            default: begin
                stall = !phich_head_valid && !phich_listed;
                lane_value = emit_odd ? phich_odd : phich_even;
                phich_pop = phich_in_word && emit_odd && !stall && ((emit_group == phich_head_first + 5'd2) || (emit_group == emit_n_group - 5'd1));
                lane_last = emit_odd && (emit_group == emit_n_group - 5'd1);
            end
        endcase
        if (!emit_active || !emit_ready) begin
            stall = 1'b1;
            byte_pop = 1'b0;
            dci_pop = 1'b0;
            phich_pop = 1'b0;
        end
    end

    wire lane_fire = emit_active && emit_ready && !stall;

    // Step the sequence for the set-up and for every PDCCH lane, NIL lanes too
    always @* begin
        gold_advance = (gold_state == GOLD_PCFICH) || (lane_fire && (emit_region == REGION_PDCCH));
    end
    wire [2:0] emit_next = next_carrier(emit_carrier, carrier_enable, 1'b0);
    wire gold_here = (gold_state == GOLD_READY) && (gold_carrier == emit_carrier);

    assign pdcch_leave = lane_fire && (emit_region == REGION_PDCCH) && (emit_lane == emit_m_quad - 10'd1);

    // Walk the lanes of every carrier
    always @(posedge clk) begin
        if (clear) begin
            emit_active <= 1'b0;
            emit_ready <= 1'b0;
            emit_carrier <= 3'd0;
            emit_region <= REGION_PDCCH;
            emit_lane <= 10'd0;
            emit_cce <= 7'd0;
            emit_cce_lane <= 4'd0;
            emit_pcfich <= 2'd0;
            emit_group <= 5'd0;
            emit_odd <= 1'b0;
            emit_pcfich_bits <= 32'd0;
            emit_m_quad <= 10'd0;
            emit_n_group <= 5'd0;
            emit_gain <= 7'd0;
            emit_finished <= 1'b0;
        end else begin
            emit_finished <= 1'b0;
            if (start) begin
                emit_active <= (first_carrier != NO_CARRIER);
                emit_ready <= 1'b0;
                emit_carrier <= first_carrier;
                emit_finished <= (first_carrier == NO_CARRIER);
            end else if (emit_active && !emit_ready) begin
                if (gold_here) begin
                    emit_ready <= 1'b1;
                    emit_region <= REGION_PDCCH;
                    emit_lane <= 10'd0;
                    emit_cce <= 7'd0;
                    emit_cce_lane <= 4'd0;
                    emit_pcfich <= 2'd0;
                    emit_group <= 5'd0;
                    emit_odd <= 1'b0;
                    emit_m_quad <= layout_m_quad;
                    emit_n_group <= layout_n_group;
                    emit_gain <= carrier_gain[7 * emit_carrier +: 7];
                    emit_pcfich_bits <= gold_pcfich ^ pcfich_codeword(emit_cfi);
                end
            end else if (lane_fire) begin
                emit_lane <= emit_lane + 10'd1;
                case (emit_region)
                    REGION_PDCCH: begin
                        if (emit_cce_lane == 4'd8) begin
                            emit_cce_lane <= 4'd0;
                            emit_cce <= emit_cce + 7'd1;
                        end else begin
                            emit_cce_lane <= emit_cce_lane + 4'd1;
                        end
                        if (emit_lane == emit_m_quad - 10'd1)
                            emit_region <= REGION_PCFICH;
                    end
                    REGION_PCFICH: begin
                        emit_pcfich <= emit_pcfich + 2'd1;
                        if (emit_pcfich == 2'd3)
                            emit_region <= emit_lane[0] ? REGION_PHICH : REGION_PAD;
                    end
                    REGION_PAD: begin
                        emit_region <= REGION_PHICH;
                    end
                    default: begin
                        emit_odd <= ~emit_odd;
                        if (emit_odd)
                            emit_group <= emit_group + 5'd1;
                        if (lane_last) begin
                            emit_ready <= 1'b0;
                            emit_carrier <= emit_next;
                            emit_active <= (emit_next != NO_CARRIER);
                            emit_finished <= (emit_next == NO_CARRIER);
                        end
                    end
                endcase
            end
        end
    end

    // CFI codewords of TS 36.212 table 5.3.4-1, b0 at bit 0
    function automatic [31:0] pcfich_codeword;
        input [1:0] cfi;
        begin
            case (cfi)
                2'd1: pcfich_codeword = 32'hb6db6db6;
                2'd2: pcfich_codeword = 32'h6db6db6d;
                default: pcfich_codeword = 32'hdb6db6db;
            endcase
        end
    endfunction

    // Hand the PHICH signs of a carrier to the scheduler
    always @(posedge clk) begin
        if (clear) begin
            phich_valid <= 1'b0;
            phich_carrier <= 3'd0;
            phich_signs <= 12'd0;
        end else begin
            phich_valid <= emit_active && !emit_ready && gold_here;
            phich_carrier <= emit_carrier;
            phich_signs <= gold_pcfich[11:0];
        end
    end

    // Pack four lanes a word and write them
    wire [10:0] carrier_base = (NUM_CARRIERS > 4) ? {emit_carrier, 8'd0} : (quad_half ? 11'd768 : 11'd0) + {1'b0, emit_carrier, 7'd0} + {2'd0, emit_carrier, 6'd0};

    always @(posedge clk) begin
        if (clear) begin
            word_lanes <= 48'd0;
            quad_wr_en <= 1'b0;
            quad_wr_addr <= 11'd0;
            quad_wr_data <= 64'd0;
        end else begin
            quad_wr_en <= 1'b0;
            if (lane_fire) begin
                case (emit_lane[1:0])
                    2'd0: word_lanes <= {32'd0, lane_value};
                    2'd1: word_lanes[31:16] <= lane_value;
                    2'd2: word_lanes[47:32] <= lane_value;
                    default: word_lanes <= 48'd0;
                endcase
                if (emit_lane[1:0] == 2'd3 || lane_last) begin
                    quad_wr_en <= 1'b1;
                    quad_wr_addr <= carrier_base + {3'd0, emit_lane[9:2]};
                    case (emit_lane[1:0])
                        2'd0: quad_wr_data <= {48'd0, lane_value};
                        2'd1: quad_wr_data <= {32'd0, lane_value, word_lanes[15:0]};
                        2'd2: quad_wr_data <= {16'd0, lane_value, word_lanes[31:0]};
                        default: quad_wr_data <= {lane_value, word_lanes};
                    endcase
                end
            end
        end
    end

    // Report completion after the last word
    always @(posedge clk) begin
        if (clear) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= emit_finished;
            if (start)
                busy <= 1'b1;
            else if (emit_finished)
                busy <= 1'b0;
        end
    end

endmodule
