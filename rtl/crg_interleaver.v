// PDCCH quadruplet interleaver

module crg_interleaver (
    input  wire       clk,
    input  wire       reset,
    input  wire       setup_start,
    input  wire       setup_bank,
    input  wire [9:0] setup_m_quad,
    input  wire [8:0] setup_cell_id,
    output wire       setup_busy,
    input  wire       lookup_bank,
    input  wire [9:0] lookup_index,
    output reg  [9:0] lookup_lane
);

    // Inter-column permutation of 3GPP TS 36.212, table 5.1.4-2
    function automatic [4:0] permutation;
        input [4:0] column;
        begin
            permutation = {column[0], column[1], column[2], column[3], ~column[4]};
        end
    endfunction

    reg [9:0] m_quad [0:1];
    reg [9:0] cell_shift [0:1];
    reg [4:0] dummies [0:1];
    reg [9:0] column_start [0:63];

    // Build one bank: column starts, dummy count and the cyclic shift
    reg       busy;
    reg       bank;
    reg [5:0] column;
    reg [9:0] start_sum;
    reg [4:0] rows;

    assign setup_busy = busy;

    wire [4:0] setup_rows = setup_m_quad[9:5] + {4'd0, |setup_m_quad[4:0]};
    wire [4:0] setup_dummies = 5'd0 - setup_m_quad[4:0];
    wire       column_dummy = (permutation(column[4:0]) < dummies[bank]);

    always @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            bank <= 1'b0;
            column <= 6'd0;
            start_sum <= 10'd0;
            rows <= 5'd0;
            m_quad[0] <= 10'd0;
            m_quad[1] <= 10'd0;
            cell_shift[0] <= 10'd0;
            cell_shift[1] <= 10'd0;
            dummies[0] <= 5'd0;
            dummies[1] <= 5'd0;
        end else if (setup_start) begin
            busy <= 1'b1;
            bank <= setup_bank;
            column <= 6'd0;
            start_sum <= 10'd0;
            rows <= setup_rows;
            m_quad[setup_bank] <= setup_m_quad;
            cell_shift[setup_bank] <= {1'b0, setup_cell_id};
            dummies[setup_bank] <= setup_dummies;
        end else if (busy) begin
            column_start[{bank, column[4:0]}] <= start_sum;
            start_sum <= start_sum + {5'd0, rows} - {9'd0, column_dummy};
            if (cell_shift[bank] >= m_quad[bank])
                cell_shift[bank] <= cell_shift[bank] - m_quad[bank];
            column <= column + 6'd1;
            if (column == 6'd31)
                busy <= 1'b0;
        end
    end

    // Shift the mapping index by the cell ID
    reg [9:0] shifted;
    reg       shifted_bank;
    wire [10:0] shift_sum = {1'b0, lookup_index} + {1'b0, cell_shift[lookup_bank]};

    always @(posedge clk) begin
        if (reset) begin
            shifted <= 10'd0;
            shifted_bank <= 1'b0;
        end else begin
            shifted_bank <= lookup_bank;
            if (shift_sum >= {1'b0, m_quad[lookup_bank]})
                shifted <= shift_sum[9:0] - m_quad[lookup_bank];
            else
                shifted <= shift_sum[9:0];
        end
    end

    // Find the column by binary search over the column starts
    reg [31:0] reached;
    integer    index;

    always @(*) begin
        for (index = 0; index < 32; index = index + 1)
            reached[index] = (shifted >= column_start[{shifted_bank, index[4:0]}]);
    end

    wire       found_4 = reached[16];
    wire       found_3 = reached[{found_4, 4'b1000}];
    wire       found_2 = reached[{found_4, found_3, 3'b100}];
    wire       found_1 = reached[{found_4, found_3, found_2, 2'b10}];
    wire       found_0 = reached[{found_4, found_3, found_2, found_1, 1'b1}];
    wire [4:0] found = {found_4, found_3, found_2, found_1, found_0};

    reg [9:0] position;
    reg [4:0] found_column;
    reg       found_bank;

    always @(posedge clk) begin
        if (reset) begin
            position <= 10'd0;
            found_column <= 5'd0;
            found_bank <= 1'b0;
        end else begin
            position <= shifted;
            found_column <= found;
            found_bank <= shifted_bank;
        end
    end

    // Turn column and row into the quadruplet number, skipping the dummy of row 0
    wire [4:0] found_permuted = permutation(found_column);
    wire [9:0] row_offset = position - column_start[{found_bank, found_column}];
    wire [9:0] row = row_offset + {9'd0, (found_permuted < dummies[found_bank])};
    wire [9:0] padded = (row << 5) | {5'd0, found_permuted};

    always @(posedge clk) begin
        if (reset)
            lookup_lane <= 10'd0;
        else
            lookup_lane <= padded - {5'd0, dummies[found_bank]};
    end

endmodule
