// Descriptor parser

module crg_desc_parser #(
    parameter NUM_CARRIERS = 4
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        dfifo_reset,
    input  wire        dfifo_valid,
    input  wire [64:0] dfifo_data,
    output wire        dfifo_pop,
    input  wire [5:0]  cfg_enable,
    input  wire [11:0] cfg_ng,
    input  wire [5:0]  cfg_duration,
    input  wire [3:0]  sf_next,
    input  wire [1:0]  half_busy,
    output wire        set_valid,
    input  wire        set_ready,
    output reg  [3:0]  set_sf,
    output reg  [11:0] set_cfi,
    output reg         set_half,
    output reg         wr_en,
    output reg         wr_half,
    output reg  [6:0]  wr_addr,
    output reg  [63:0] wr_data,
    input  wire        dir_half,
    output wire [41:0] dir_phich_addr,
    output wire [23:0] dir_phich_count,
    output wire [41:0] dir_dci_addr,
    output wire [35:0] dir_dci_count,
    output reg  [5:0]  status_event,
    output reg         active
);

    localparam [3:0] CARRIER_COUNT = NUM_CARRIERS[3:0];
    localparam [3:0] TYPE_HEADER = 4'h1;
    localparam [3:0] TYPE_PHICH = 4'h2;
    localparam [3:0] TYPE_DCI = 4'h3;

    // Set state
    reg        in_set;
    reg        set_good;
    reg        set_waiting;
    reg [7:0]  word_count;
    reg        expect_payload;
    reg        payload_keep;
    reg        order_started;
    reg [2:0]  order_carrier;
    reg        order_dci;
    reg [4:0]  order_group;
    reg [6:0]  order_cce;
    reg [2:0]  pair_carrier;
    reg [6:0]  pair_next_cce;
    reg        accepted_valid;
    reg [3:0]  accepted_sf;
    reg [3:0]  seen_sf_next;

    // Directory of both halves, carrier c at index 6 * half + c
    reg [6:0]  phich_addr [0:11];
    reg [3:0]  phich_count [0:11];
    reg [6:0]  dci_addr [0:11];
    reg [5:0]  dci_count [0:11];

    wire [63:0] word = dfifo_data[63:0];
    wire        word_last = dfifo_data[64];
    wire [3:0]  word_type = word[63:60];
    wire [2:0]  word_carrier = word[59:57];

    // Look up the carrier of the word
    wire [1:0] carrier_cfi = set_cfi[2 * word_carrier +: 2];
    wire [1:0] carrier_ng = cfg_ng[2 * word_carrier +: 2];
    wire       carrier_usable = ({1'b0, word_carrier} < CARRIER_COUNT) && cfg_enable[word_carrier];
    reg  [4:0] carrier_n_group;
    reg  [6:0] carrier_n_cce;

    // Look up N_group and floor(M_quad / 9)
    always @* begin
        case (carrier_ng)
            2'd0: carrier_n_group = 5'd3;
            2'd1: carrier_n_group = 5'd7;
            2'd2: carrier_n_group = 5'd13;
            default: carrier_n_group = 5'd25;
        endcase
        case ({carrier_cfi, carrier_ng})
            4'b01_00: carrier_n_cce = 7'd20;
            4'b01_01: carrier_n_cce = 7'd19;
            4'b01_10: carrier_n_cce = 7'd17;
            4'b01_11: carrier_n_cce = 7'd13;
            4'b10_00: carrier_n_cce = 7'd43;
            4'b10_01: carrier_n_cce = 7'd41;
            4'b10_10: carrier_n_cce = 7'd39;
            4'b10_11: carrier_n_cce = 7'd35;
            4'b11_00: carrier_n_cce = 7'd76;
            4'b11_01: carrier_n_cce = 7'd75;
            4'b11_10: carrier_n_cce = 7'd73;
            4'b11_11: carrier_n_cce = 7'd69;
            default: carrier_n_cce = 7'd0;
        endcase
    end

    // Check the subframe header
    reg header_good;
    integer carrier;

    always @* begin
        header_good = (word[59:56] <= 4'd9);
        for (carrier = 0; carrier < NUM_CARRIERS; carrier = carrier + 1) begin
            if (cfg_enable[carrier]) begin
                if (word[2 * carrier +: 2] == 2'd0)
                    header_good = 1'b0;
                if (cfg_duration[carrier] && word[2 * carrier +: 2] != 2'd3)
                    header_good = 1'b0;
            end
        end
    end

    // Check a PHICH word
    wire [4:0] phich_first = word[56:52];
    wire       phich_order = !order_started || (word_carrier > order_carrier) || ((word_carrier == order_carrier) && !order_dci && (phich_first > order_group));
    wire       phich_aligned = (phich_first == 5'd0) || (phich_first == 5'd3) || (phich_first == 5'd6) || (phich_first == 5'd9) || (phich_first == 5'd12) || (phich_first == 5'd15) || (phich_first == 5'd18) || (phich_first == 5'd21) || (phich_first == 5'd24);
    wire       phich_beyond = (phich_first >= carrier_n_group);
    wire       phich_spill = ((phich_first + 5'd1 >= carrier_n_group) && (word[31:16] != 16'd0)) || ((phich_first + 5'd2 >= carrier_n_group) && (word[47:32] != 16'd0));
    wire       phich_empty = (word[47:0] == 48'd0);
    wire       phich_good = carrier_usable && phich_order && phich_aligned && !phich_spill && !(phich_beyond && !phich_empty);
    wire       phich_store = phich_good && !phich_beyond;

    // Check a DCI header
    wire [6:0] dci_size = 7'd1 << word[56:55];
    wire [6:0] dci_first = word[54:48];
    wire [6:0] dci_length = word[46:40];
    wire       dci_order = !order_started || (word_carrier > order_carrier) || ((word_carrier == order_carrier) && (dci_first >= order_cce));
    wire       dci_aligned = ((dci_first & (dci_size - 7'd1)) == 7'd0);
    wire       dci_fits = ({1'b0, dci_first} + {1'b0, dci_size} <= {1'b0, carrier_n_cce});
    wire       dci_length_good = (dci_length >= 7'd12) && (dci_length <= 7'd64);
    wire       dci_good = carrier_usable && dci_order && dci_aligned && dci_fits && dci_length_good;
    wire       pair_room = (word_count <= 8'd126);
    wire       word_room = (word_count <= 8'd127);

    // Hold the FIFO while a set waits for the scheduler or the next half is still coded
    wire       half_free = !half_busy[wr_half];
    assign dfifo_pop = dfifo_valid && !dfifo_reset && !set_waiting && (in_set || half_free);

    // Open a set at a header, which also drops a partial set in front of it
    wire opens_set = !in_set || ((word_type == TYPE_HEADER) && !expect_payload);

    wire       accept_now = set_waiting && set_ready;
    wire       accept_good = set_good && (set_sf == sf_next) && !(accepted_valid && accepted_sf == set_sf);
    assign set_valid = accept_now && accept_good;

    // Classify the word at the FIFO head
    reg write_word;
    reg event_late;
    reg event_error;
    reg event_overflow;

    always @* begin
        write_word = 1'b0;
        event_error = 1'b0;
        event_overflow = 1'b0;
        event_late = accept_now && !accept_good && (set_sf != sf_next);
        if (accept_now && !accept_good && (set_sf == sf_next))
            event_error = 1'b1;
        if (dfifo_pop) begin
            if (opens_set) begin
                write_word = (word_type == TYPE_HEADER) && header_good;
                event_error = !write_word || in_set;
            end else if (!set_good) begin
                write_word = 1'b0;
            end else if (expect_payload) begin
                write_word = payload_keep;
            end else if (word_type == TYPE_PHICH) begin
                event_error = !phich_good;
                event_overflow = phich_good && !word_room;
                write_word = phich_store && word_room;
            end else if (word_type == TYPE_DCI) begin
                event_error = !dci_good || word_last;
                event_overflow = dci_good && !pair_room;
                write_word = dci_good && pair_room;
            end else begin
                event_error = 1'b1;
            end
        end
    end

    integer index;

    always @(posedge clk) begin
        if (reset) begin
            in_set <= 1'b0;
            set_good <= 1'b0;
            set_waiting <= 1'b0;
            word_count <= 8'd0;
            expect_payload <= 1'b0;
            payload_keep <= 1'b0;
            order_started <= 1'b0;
            order_carrier <= 3'd0;
            order_dci <= 1'b0;
            order_group <= 5'd0;
            order_cce <= 7'd0;
            pair_carrier <= 3'd0;
            pair_next_cce <= 7'd0;
            accepted_valid <= 1'b0;
            accepted_sf <= 4'd0;
            seen_sf_next <= 4'd0;
            set_sf <= 4'd0;
            set_cfi <= 12'd0;
            set_half <= 1'b0;
            wr_en <= 1'b0;
            wr_half <= 1'b0;
            wr_addr <= 7'd0;
            wr_data <= 64'd0;
            status_event <= 6'd0;
            active <= 1'b0;
            for (index = 0; index < 12; index = index + 1) begin
                phich_addr[index] <= 7'd0;
                phich_count[index] <= 4'd0;
                dci_addr[index] <= 7'd0;
                dci_count[index] <= 6'd0;
            end
        end else begin
            // Forget the accepted number once the subframe count moves on
            seen_sf_next <= sf_next;
            if (seen_sf_next != sf_next)
                accepted_valid <= 1'b0;

            // Judge a complete set
            if (accept_now) begin
                set_waiting <= 1'b0;
                in_set <= 1'b0;
                if (accept_good) begin
                    accepted_valid <= 1'b1;
                    accepted_sf <= set_sf;
                    wr_half <= ~wr_half;
                end
            end

            // Drop a partial set when the descriptor FIFO is reset
            if (dfifo_reset && !set_waiting) begin
                in_set <= 1'b0;
                expect_payload <= 1'b0;
            end

            if (dfifo_pop) begin
                if (opens_set) begin
                    // Open a set at its header
                    in_set <= 1'b1;
                    set_good <= write_word;
                    word_count <= {7'd0, write_word};
                    expect_payload <= 1'b0;
                    order_started <= 1'b0;
                    order_dci <= 1'b0;
                    set_sf <= word[59:56];
                    set_cfi <= word[11:0];
                    set_half <= wr_half;
                    for (index = 0; index < 6; index = index + 1) begin
                        phich_count[6 * wr_half + index] <= 4'd0;
                        dci_count[6 * wr_half + index] <= 6'd0;
                    end
                end else if (!set_good) begin
                    set_good <= 1'b0;
                end else if (expect_payload) begin
                    // Commit a DCI pair at its payload
                    expect_payload <= 1'b0;
                    if (payload_keep) begin
                        word_count <= word_count + 8'd1;
                        order_started <= 1'b1;
                        order_carrier <= pair_carrier;
                        order_dci <= 1'b1;
                        order_cce <= pair_next_cce;
                        // Decode the carrier, so that synthesis keeps no entry for carriers not built
                        for (index = 0; index < NUM_CARRIERS; index = index + 1) begin
                            if (pair_carrier == index[2:0]) begin
                                if (dci_count[6 * wr_half + index] == 6'd0)
                                    dci_addr[6 * wr_half + index] <= wr_addr;
                                dci_count[6 * wr_half + index] <= dci_count[6 * wr_half + index] + 6'd1;
                            end
                        end
                    end
                end else if (word_type == TYPE_PHICH) begin
                    if (write_word) begin
                        word_count <= word_count + 8'd1;
                        order_started <= 1'b1;
                        order_carrier <= word_carrier;
                        order_dci <= 1'b0;
                        order_group <= phich_first;
                        order_cce <= 7'd0;
                        for (index = 0; index < NUM_CARRIERS; index = index + 1) begin
                            if (word_carrier == index[2:0]) begin
                                if (phich_count[6 * wr_half + index] == 4'd0)
                                    phich_addr[6 * wr_half + index] <= word_count[6:0];
                                phich_count[6 * wr_half + index] <= phich_count[6 * wr_half + index] + 4'd1;
                            end
                        end
                    end
                end else if (word_type == TYPE_DCI) begin
                    // Keep the header until its payload decides the pair
                    expect_payload <= 1'b1;
                    payload_keep <= write_word;
                    pair_carrier <= word_carrier;
                    pair_next_cce <= dci_first + dci_size;
                    if (write_word)
                        word_count <= word_count + 8'd1;
                end

                // Close the set, waiting for the scheduler only when it is still good
                if (word_last) begin
                    if (opens_set ? write_word : set_good)
                        set_waiting <= 1'b1;
                    else
                        in_set <= 1'b0;
                end
            end

            // Write accepted words in arrival order
            wr_en <= write_word;
            if (write_word) begin
                wr_addr <= opens_set ? 7'd0 : word_count[6:0];
                wr_data <= word;
            end

            status_event <= {3'b000, event_overflow, event_error, event_late};
            active <= in_set || set_waiting || dfifo_valid || event_late || event_error || event_overflow;
        end
    end

    // Read the directory of the half being coded
    genvar lane;
    generate
        for (lane = 0; lane < 6; lane = lane + 1) begin : g_directory
            assign dir_phich_addr[7 * lane +: 7] = phich_addr[6 * dir_half + lane];
            assign dir_phich_count[4 * lane +: 4] = phich_count[6 * dir_half + lane];
            assign dir_dci_addr[7 * lane +: 7] = dci_addr[6 * dir_half + lane];
            assign dir_dci_count[6 * lane +: 6] = dci_count[6 * dir_half + lane];
        end
    endgenerate

endmodule
