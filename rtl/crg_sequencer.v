// Mapper sequencer

module crg_sequencer (
    input  wire        clk,
    input  wire        reset,

    input  wire        job_valid,
    output wire        job_ready,
    input  wire [2:0]  job_carrier,
    input  wire [1:0]  job_symbol,
    input  wire [1:0]  job_cfi,
    input  wire [9:0]  job_m_quad,
    input  wire [10:0] job_base,
    input  wire [8:0]  job_cell_id,
    input  wire [11:0] job_phich_signs,
    input  wire [6:0]  job_gain,
    input  wire        job_discard,
    input  wire        job_last,
    output wire        store_idle,

    output wire [6:0]  map_read_row,
    output wire [2:0]  map_read_carrier,
    input  wire [62:0] map_read_data,

    output wire        window_job_push,
    output wire [7:0]  window_job_data,
    input  wire        window_job_full,

    input  wire        issue_allowed,
    input  wire [4:1]  data_at_least,
    output reg  [3:0]  issued_groups,
    output reg  [4:0]  claimed_beats,

    output reg         issue_valid,
    output reg         issue_read,
    output reg  [10:0] issue_address,
    output reg  [1:0]  issue_lane,
    output reg         issue_phich,
    output reg         issue_swap,
    output reg  [3:0]  issue_signs,
    output reg  [6:0]  issue_gain,
    output reg  [3:0]  issue_previous,
    output reg  [7:0]  issue_symbol_index,

    output reg         select_valid,
    output reg         select_marker,
    output reg  [3:0]  select_control,
    output reg  [4:0]  select_tuser,
    output reg         select_tlast,
    output reg         select_symbol_end,

    output wire        active
);

    localparam QUEUE_DEPTH = 8;

    localparam [1:0] CLASS_PDCCH  = 2'd0;
    localparam [1:0] CLASS_PCFICH = 2'd1;
    localparam [1:0] CLASS_PHICH  = 2'd2;

    // Cell ID modulo 3 gives the CRS subcarrier shift of symbols 0 and 1
    function automatic [1:0] modulo_three;
        input [8:0] value;
        integer bit_index;
        reg [2:0] remainder;
        begin
            remainder = 3'd0;
            for (bit_index = 8; bit_index >= 0; bit_index = bit_index - 1) begin
                remainder = {remainder[1:0], value[bit_index]};
                if (remainder >= 3'd3)
                    remainder = remainder - 3'd3;
            end
            modulo_three = remainder[1:0];
        end
    endfunction

    // Job banks
    reg [2:0]  bank_carrier [0:1];
    reg [1:0]  bank_symbol [0:1];
    reg [1:0]  bank_cfi [0:1];
    reg [9:0]  bank_m_quad [0:1];
    reg [10:0] bank_base [0:1];
    reg [1:0]  bank_shift [0:1];
    reg [11:0] bank_signs [0:1];
    reg [6:0]  bank_gain [0:1];
    reg        bank_discard [0:1];
    reg        bank_last [0:1];

    reg        next_valid;
    reg        next_bank;
    reg        current_valid;
    reg        current_bank;
    reg [6:0]  walk_row;
    reg [1:0]  walk_third;

    // Prefetch stages
    reg        f1_valid, f2_valid, f3_valid, f4_valid, f5_valid, f6_valid;
    reg        f1_bank, f2_bank, f3_bank, f4_bank, f5_bank, f6_bank;
    reg        f1_marker, f2_marker;
    reg [6:0]  f1_row, f2_row;
    reg [1:0]  f1_third, f2_third;
    reg [62:0] f2_map;

    reg [3:0]  queue_count;
    wire [2:0] in_flight = {2'd0, f1_valid} + {2'd0, f2_valid} + {2'd0, f3_valid} +
                           {2'd0, f4_valid} + {2'd0, f5_valid} + {2'd0, f6_valid};

    // Keep a bank until its last group has left the prefetch stages
    wire [1:0] bank_used;

    assign bank_used[0] = (current_valid && !current_bank) || (next_valid && !next_bank) ||
                          (f1_valid && !f1_bank) || (f2_valid && !f2_bank) || (f3_valid && !f3_bank) ||
                          (f4_valid && !f4_bank) || (f5_valid && !f5_bank) || (f6_valid && !f6_bank);
    assign bank_used[1] = (current_valid && current_bank) || (next_valid && next_bank) ||
                          (f1_valid && f1_bank) || (f2_valid && f2_bank) || (f3_valid && f3_bank) ||
                          (f4_valid && f4_bank) || (f5_valid && f5_bank) || (f6_valid && f6_bank);

    wire free_bank = bank_used[0];
    wire interleaver_busy;

    assign job_ready = !next_valid && !window_job_full && !bank_used[free_bank];

    wire job_accept = job_valid && job_ready;
    wire job_needs_table = !job_discard && (job_symbol < job_cfi);

    // Tell the window read side what the job expects
    wire [1:0] beats_code = (job_symbol >= job_cfi) ? 2'd2 : ((job_symbol == 2'd2) ? 2'd0 : 2'd1);

    assign window_job_push = job_accept;
    assign window_job_data = {job_discard, job_carrier, job_symbol, beats_code};

    // Walk the rows of the current job, chaining the next job without a gap
    wire admit = (current_valid && ({1'b0, in_flight} + queue_count < QUEUE_DEPTH));
    wire walk_marker = bank_discard[current_bank];
    wire walk_done = walk_marker || ((walk_row == 7'd99) && (walk_third == 2'd2));
    wire next_ready = next_valid && !interleaver_busy;

    always @(posedge clk) begin
        if (reset) begin
            next_valid <= 1'b0;
            next_bank <= 1'b0;
            current_valid <= 1'b0;
            current_bank <= 1'b0;
            walk_row <= 7'd0;
            walk_third <= 2'd0;
        end else begin
            if (job_accept) begin
                next_valid <= 1'b1;
                next_bank <= free_bank;
            end

            if ((admit && walk_done) || !current_valid) begin
                current_valid <= next_ready;
                current_bank <= next_bank;
                walk_row <= 7'd0;
                walk_third <= 2'd0;
                if (next_ready)
                    next_valid <= 1'b0;
            end else if (admit) begin
                if (walk_third == 2'd2) begin
                    walk_third <= 2'd0;
                    walk_row <= walk_row + 7'd1;
                end else begin
                    walk_third <= walk_third + 2'd1;
                end
            end
        end
    end

    // Load the job parameters into the free bank
    always @(posedge clk) begin
        if (job_accept) begin
            bank_carrier[free_bank] <= job_carrier;
            bank_symbol[free_bank] <= job_symbol;
            bank_cfi[free_bank] <= job_cfi;
            bank_m_quad[free_bank] <= job_m_quad;
            bank_base[free_bank] <= job_base;
            bank_shift[free_bank] <= modulo_three(job_cell_id);
            bank_signs[free_bank] <= job_phich_signs;
            bank_gain[free_bank] <= job_gain;
            bank_discard[free_bank] <= job_discard;
            bank_last[free_bank] <= job_last;
        end
    end

    // Row address for the maps
    always @(posedge clk) begin
        if (reset) begin
            f1_valid <= 1'b0;
            f1_bank <= 1'b0;
            f1_marker <= 1'b0;
            f1_row <= 7'd0;
            f1_third <= 2'd0;
        end else begin
            f1_valid <= admit;
            f1_bank <= current_bank;
            f1_marker <= walk_marker;
            f1_row <= walk_row;
            f1_third <= walk_third;
        end
    end

    assign map_read_row = f1_row;
    assign map_read_carrier = bank_carrier[f1_bank];

    // Map row
    always @(posedge clk) begin
        if (reset) begin
            f2_valid <= 1'b0;
            f2_bank <= 1'b0;
            f2_marker <= 1'b0;
            f2_row <= 7'd0;
            f2_third <= 2'd0;
            f2_map <= 63'd0;
        end else begin
            f2_valid <= f1_valid;
            f2_bank <= f1_bank;
            f2_marker <= f1_marker;
            f2_row <= f1_row;
            f2_third <= f1_third;
            f2_map <= map_read_data;
        end
    end

    // Decode mapping indices, the REG to read and the source of each RE
    wire [1:0] symbol = bank_symbol[f2_bank];
    wire [1:0] cfi = bank_cfi[f2_bank];
    wire [1:0] crs_shift = bank_shift[f2_bank];
    wire       control_symbol = (symbol < cfi);

    reg  [6:0] pdcch;
    reg  [2:0] order_offset [0:6];
    reg  [2:0] row_count;
    reg  [2:0] slot;
    reg  [3:0] local_k;
    reg  [2:0] reg_k;
    reg  [3:0] control;
    reg  [3:0] previous;
    reg  [7:0] symbol_index;
    reg  [2:0] need;
    integer    element;

    always @(*) begin
        for (element = 0; element < 7; element = element + 1)
            pdcch[element] = (f2_map[9 * element +: 2] == CLASS_PDCCH) &&
                             ((element < 2) || (element < 4 && cfi > 2'd1) || (cfi > 2'd2));

        // Time-first order inside a row: slots 0, 2, 4, 5, 1, 3, 6
        order_offset[0] = 3'd0;
        order_offset[2] = {2'd0, pdcch[0]};
        order_offset[4] = order_offset[2] + {2'd0, pdcch[2]};
        order_offset[5] = order_offset[4] + {2'd0, pdcch[4]};
        order_offset[1] = order_offset[5] + {2'd0, pdcch[5]};
        order_offset[3] = order_offset[1] + {2'd0, pdcch[1]};
        order_offset[6] = order_offset[3] + {2'd0, pdcch[3]};
        row_count = order_offset[6] + {2'd0, pdcch[6]};

        if (symbol == 2'd2)
            slot = 3'd4 + {1'b0, f2_third};
        else
            slot = {symbol[0], 1'b0} + {2'd0, f2_third[0]};

        control = 4'd0;
        previous = 4'd0;
        symbol_index = 8'd0;
        for (element = 0; element < 4; element = element + 1) begin
            local_k = {f2_third, 2'b00} + element[3:0];
            reg_k = (local_k >= 4'd6) ? local_k[2:0] - 3'd6 : local_k[2:0];
            if (!control_symbol) begin
                control[element] = 1'b0;
            end else if (symbol == 2'd2) begin
                control[element] = 1'b1;
                symbol_index[2 * element +: 2] = element[1:0];
            end else begin
                control[element] = (reg_k != {1'b0, crs_shift}) && (reg_k != {1'b0, crs_shift} + 3'd3);
                symbol_index[2 * element +: 2] = reg_k[1:0] - ((reg_k > {1'b0, crs_shift}) ? 2'd1 : 2'd0) -
                                                 ((reg_k > {1'b0, crs_shift} + 3'd3) ? 2'd1 : 2'd0);
                previous[element] = (local_k < 4'd6) && (f2_third == 2'd1);
            end
        end

        need = 3'd4 - ({2'd0, control[0]} + {2'd0, control[1]} + {2'd0, control[2]} + {2'd0, control[3]});
    end

    // Running count of PDCCH REGs in the rows already passed
    reg  [9:0] prefix;
    wire       first_group = (f2_row == 7'd0) && (f2_third == 2'd0);
    wire [9:0] prefix_now = first_group ? 10'd0 : prefix;
    wire [8:0] new_reg = f2_map[9 * slot +: 9];

    always @(posedge clk) begin
        if (reset)
            prefix <= 10'd0;
        else if (f2_valid && !f2_marker)
            prefix <= (f2_third == 2'd2) ? prefix_now + {7'd0, row_count} : prefix_now;
    end

    // Interleaver input
    reg        f3_marker;
    reg        f3_read;
    reg [1:0]  f3_class;
    reg [6:0]  f3_tag;
    reg [9:0]  f3_index;
    reg [3:0]  f3_control;
    reg [3:0]  f3_previous;
    reg [7:0]  f3_symbol_index;
    reg [2:0]  f3_need;
    reg        f3_tlast;

    always @(posedge clk) begin
        if (reset) begin
            f3_valid <= 1'b0;
            f3_bank <= 1'b0;
            f3_marker <= 1'b0;
            f3_read <= 1'b0;
            f3_class <= 2'd0;
            f3_tag <= 7'd0;
            f3_index <= 10'd0;
            f3_control <= 4'd0;
            f3_previous <= 4'd0;
            f3_symbol_index <= 8'd0;
            f3_need <= 3'd0;
            f3_tlast <= 1'b0;
        end else begin
            f3_valid <= f2_valid;
            f3_bank <= f2_bank;
            f3_marker <= f2_marker;
            f3_read <= !f2_marker && control_symbol && ((symbol == 2'd2) || (f2_third != 2'd2));
            f3_class <= new_reg[1:0];
            f3_tag <= new_reg[8:2];
            f3_index <= prefix_now + {7'd0, order_offset[slot]};
            f3_control <= f2_marker ? 4'd0 : control;
            f3_previous <= previous;
            f3_symbol_index <= symbol_index;
            f3_need <= f2_marker ? 3'd0 : need;
            f3_tlast <= f2_marker || ((f2_row == 7'd99) && (f2_third == 2'd2));
        end
    end

    // Carry the group beside the interleaver
    wire [9:0] interleaved_lane;

    crg_interleaver u_interleaver (
        .clk           (clk),
        .reset         (reset),
        .setup_start   (job_accept && job_needs_table),
        .setup_bank    (free_bank),
        .setup_m_quad  (job_m_quad),
        .setup_cell_id (job_cell_id),
        .setup_busy    (interleaver_busy),
        .lookup_bank   (f3_bank),
        .lookup_index  (f3_index),
        .lookup_lane   (interleaved_lane)
    );

    reg [15:0] f4_fields, f5_fields, f6_fields;
    reg [8:0]  f4_reg, f5_reg, f6_reg;
    reg [2:0]  f4_need, f5_need, f6_need;
    reg [2:0]  f4_flags, f5_flags, f6_flags;

    always @(posedge clk) begin
        if (reset) begin
            f4_valid <= 1'b0;
            f5_valid <= 1'b0;
            f6_valid <= 1'b0;
            f4_bank <= 1'b0;
            f5_bank <= 1'b0;
            f6_bank <= 1'b0;
            f4_fields <= 16'd0;
            f5_fields <= 16'd0;
            f6_fields <= 16'd0;
            f4_reg <= 9'd0;
            f5_reg <= 9'd0;
            f6_reg <= 9'd0;
            f4_need <= 3'd0;
            f5_need <= 3'd0;
            f6_need <= 3'd0;
            f4_flags <= 3'd0;
            f5_flags <= 3'd0;
            f6_flags <= 3'd0;
        end else begin
            f4_valid <= f3_valid;
            f5_valid <= f4_valid;
            f6_valid <= f5_valid;
            f4_bank <= f3_bank;
            f5_bank <= f4_bank;
            f6_bank <= f5_bank;
            f4_fields <= {f3_control, f3_previous, f3_symbol_index};
            f5_fields <= f4_fields;
            f6_fields <= f5_fields;
            f4_reg <= {f3_tag, f3_class};
            f5_reg <= f4_reg;
            f6_reg <= f5_reg;
            f4_need <= f3_need;
            f5_need <= f4_need;
            f6_need <= f5_need;
            f4_flags <= {f3_marker, f3_read, f3_tlast};
            f5_flags <= f4_flags;
            f6_flags <= f5_flags;
        end
    end

    // Turn the REG into a store word and lane
    wire [1:0]  f6_class = f6_reg[1:0];
    wire [4:0]  f6_group = f6_reg[8:4];
    wire [1:0]  f6_repetition = f6_reg[3:2];
    wire [9:0]  f6_m_quad = bank_m_quad[f6_bank];
    wire [9:0]  phich_first = (f6_m_quad + 10'd5) & 10'h3FE;
    reg  [9:0]  store_lane;

    always @(*) begin
        case (f6_class)
            CLASS_PCFICH: store_lane = f6_m_quad + {8'd0, f6_repetition};
            CLASS_PHICH:  store_lane = phich_first + {4'd0, f6_group, 1'b0};
            default:      store_lane = interleaved_lane;
        endcase
    end

    wire [10:0] store_address = bank_base[f6_bank] + {3'd0, store_lane[9:2]};
    wire        f6_last_group = f6_flags[0];
    wire [4:0]  f6_tuser = {bank_carrier[f6_bank], bank_symbol[f6_bank]};
    wire        f6_symbol_end = f6_last_group && bank_last[f6_bank];
    wire [11:0] f6_signs = bank_signs[f6_bank];
    wire [3:0]  f6_group_signs = f6_signs[4 * f6_repetition +: 4];

    // Queue of groups ready to issue
    localparam ENTRY_WIDTH = 54;

    wire [ENTRY_WIDTH-1:0] queue_in = {
        f6_flags[2],
        f6_flags[1],
        store_address,
        store_lane[1:0],
        (f6_class == CLASS_PHICH),
        f6_repetition[0] ^ f6_group[0],
        f6_group_signs,
        bank_gain[f6_bank],
        f6_fields,
        f6_need,
        f6_tuser,
        f6_last_group,
        f6_symbol_end
    };

    reg [ENTRY_WIDTH-1:0] queue [0:QUEUE_DEPTH-1];
    reg [2:0] queue_write;
    reg [2:0] queue_read;

    wire [ENTRY_WIDTH-1:0] head = queue[queue_read];
    wire        head_marker = head[53];
    wire        head_read = head[52];
    wire [10:0] head_address = head[51:41];
    wire [1:0]  head_lane = head[40:39];
    wire        head_phich = head[38];
    wire        head_swap = head[37];
    wire [3:0]  head_signs = head[36:33];
    wire [6:0]  head_gain = head[32:26];
    wire [3:0]  head_control = head[25:22];
    wire [3:0]  head_previous = head[21:18];
    wire [7:0]  head_symbol_index = head[17:10];
    wire [2:0]  head_need = head[9:7];
    wire [4:0]  head_tuser = head[6:2];
    wire        head_tlast = head[1];
    wire        head_symbol_end = head[0];
    wire       data_ok = (head_need == 3'd0) || data_at_least[head_need];
    wire       issue = (queue_count != 4'd0) && issue_allowed && data_ok;

    always @(posedge clk) begin
        if (reset) begin
            queue_write <= 3'd0;
            queue_read <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (f6_valid)
                queue_write <= queue_write + 3'd1;
            if (issue)
                queue_read <= queue_read + 3'd1;
            queue_count <= queue_count + {3'd0, f6_valid} - {3'd0, issue};
        end
    end

    always @(posedge clk) begin
        if (f6_valid)
            queue[queue_write] <= queue_in;
    end

    // Issue register and the select pipeline toward the merge
    reg        s1_valid;
    reg        s1_marker;
    reg [3:0]  s1_control;
    reg [4:0]  s1_tuser;
    reg        s1_tlast;
    reg        s1_symbol_end;
    reg        s2_valid;
    reg        s2_marker;
    reg [3:0]  s2_control;
    reg [4:0]  s2_tuser;
    reg        s2_tlast;
    reg        s2_symbol_end;

    always @(posedge clk) begin
        if (reset) begin
            issue_valid <= 1'b0;
            issue_read <= 1'b0;
            issue_address <= 11'd0;
            issue_lane <= 2'd0;
            issue_phich <= 1'b0;
            issue_swap <= 1'b0;
            issue_signs <= 4'd0;
            issue_gain <= 7'd0;
            issue_previous <= 4'd0;
            issue_symbol_index <= 8'd0;
            issued_groups <= 4'd0;
            claimed_beats <= 5'd0;
            s1_valid <= 1'b0;
            s1_marker <= 1'b0;
            s1_control <= 4'd0;
            s1_tuser <= 5'd0;
            s1_tlast <= 1'b0;
            s1_symbol_end <= 1'b0;
            s2_valid <= 1'b0;
            s2_marker <= 1'b0;
            s2_control <= 4'd0;
            s2_tuser <= 5'd0;
            s2_tlast <= 1'b0;
            s2_symbol_end <= 1'b0;
            select_valid <= 1'b0;
            select_marker <= 1'b0;
            select_control <= 4'd0;
            select_tuser <= 5'd0;
            select_tlast <= 1'b0;
            select_symbol_end <= 1'b0;
        end else begin
            issue_valid <= issue;
            issue_read <= issue && head_read;
            if (issue) begin
                issue_address <= head_address;
                issue_lane <= head_lane;
                issue_phich <= head_phich;
                issue_swap <= head_swap;
                issue_signs <= head_signs;
                issue_gain <= head_gain;
                issue_previous <= head_previous;
                issue_symbol_index <= head_symbol_index;
                issued_groups <= issued_groups + 4'd1;
                claimed_beats <= claimed_beats + {2'd0, head_need};
            end

            s1_valid <= issue;
            s1_marker <= head_marker;
            s1_control <= head_control;
            s1_tuser <= head_tuser;
            s1_tlast <= head_tlast;
            s1_symbol_end <= head_symbol_end;

            s2_valid <= s1_valid;
            s2_marker <= s1_marker;
            s2_control <= s1_control;
            s2_tuser <= s1_tuser;
            s2_tlast <= s1_tlast;
            s2_symbol_end <= s1_symbol_end;

            select_valid <= s2_valid;
            select_marker <= s2_marker;
            select_control <= s2_control;
            select_tuser <= s2_tuser;
            select_tlast <= s2_tlast;
            select_symbol_end <= s2_symbol_end;
        end
    end

    assign store_idle = !next_valid && !current_valid && (in_flight == 3'd0) && (queue_count == 4'd0) &&
                        !issue_valid;
    assign active = !store_idle || interleaver_busy || s1_valid || s2_valid || select_valid;

endmodule
