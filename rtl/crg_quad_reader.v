// Quadruplet reader and precoder

module crg_quad_reader (
    input  wire         clk,
    input  wire         reset,
    input  wire [1:0]   phase,

    input  wire         issue_valid,
    input  wire         issue_read,
    input  wire [10:0]  issue_address,
    input  wire [1:0]   issue_lane,
    input  wire         issue_phich,
    input  wire         issue_swap,
    input  wire [3:0]   issue_signs,
    input  wire [6:0]   issue_gain,
    input  wire [3:0]   issue_previous,
    input  wire [7:0]   issue_symbol_index,

    output wire         store_read_enable,
    output wire [10:0]  store_read_address,
    input  wire [63:0]  store_read_data,

    output reg  [255:0] quad_bus,
    output wire         active
);

    // Take the issue register at the first of its two clk_div2 edges
    wire first_edge = (phase == 2'd1);

    assign store_read_enable = issue_valid && issue_read && first_edge;
    assign store_read_address = issue_address;

    // Macro access
    reg        r0_valid;
    reg        r0_read;
    reg [1:0]  r0_lane;
    reg        r0_phich;
    reg        r0_swap;
    reg [3:0]  r0_signs;
    reg [6:0]  r0_gain;
    reg [11:0] r0_select;

    always @(posedge clk) begin
        if (reset) begin
            r0_valid <= 1'b0;
            r0_read <= 1'b0;
            r0_lane <= 2'd0;
            r0_phich <= 1'b0;
            r0_swap <= 1'b0;
            r0_signs <= 4'd0;
            r0_gain <= 7'd0;
            r0_select <= 12'd0;
        end else begin
            r0_valid <= issue_valid && first_edge;
            r0_read <= store_read_enable;
            r0_lane <= issue_lane;
            r0_phich <= issue_phich;
            r0_swap <= issue_swap;
            r0_signs <= issue_signs;
            r0_gain <= issue_gain;
            r0_select <= {issue_previous, issue_symbol_index};
        end
    end

    // Pick the lane or the PHICH lane pair out of the word
    reg        r1_valid;
    reg        r1_read;
    reg        r1_phich;
    reg        r1_swap;
    reg [3:0]  r1_signs;
    reg [6:0]  r1_gain;
    reg [11:0] r1_select;
    reg [31:0] r1_raw;

    always @(posedge clk) begin
        if (reset) begin
            r1_valid <= 1'b0;
            r1_read <= 1'b0;
            r1_phich <= 1'b0;
            r1_swap <= 1'b0;
            r1_signs <= 4'd0;
            r1_gain <= 7'd0;
            r1_select <= 12'd0;
            r1_raw <= 32'd0;
        end else begin
            r1_valid <= r0_valid;
            r1_read <= r0_read;
            r1_phich <= r0_phich;
            r1_swap <= r0_swap;
            r1_signs <= r0_signs;
            r1_gain <= r0_gain;
            r1_select <= r0_select;
            if (r0_read) begin
                if (r0_phich)
                    r1_raw <= r0_lane[1] ? store_read_data[63:32] : store_read_data[31:0];
                else
                    r1_raw <= {16'd0, store_read_data[16 * r0_lane +: 16]};
            end
        end
    end

    // Form the four symbols of the REG as sign and magnitude
    reg [7:0]   symbol_sign;
    reg [119:0] symbol_magnitude;
    reg [14:0]  qpsk_magnitude;
    reg [4:0]   sum_a;
    reg [4:0]   sum_b;
    reg [3:0]   size_i;
    reg [3:0]   size_q;
    reg [9:0]   product_i;
    reg [9:0]   product_q;
    integer     element;

    always @(*) begin
        qpsk_magnitude = r1_raw[15] ? {3'd0, r1_raw[14:8], 5'd0} : 15'd0;
        for (element = 0; element < 4; element = element + 1) begin
            sum_a = {r1_raw[8 * element + 3], r1_raw[8 * element +: 4]} -
                    {r1_raw[8 * element + 7], r1_raw[8 * element + 4 +: 4]};
            sum_b = {r1_raw[8 * element + 3], r1_raw[8 * element +: 4]} +
                    {r1_raw[8 * element + 7], r1_raw[8 * element + 4 +: 4]};
            size_i = sum_a[4] ? (4'd0 - sum_a[3:0]) : sum_a[3:0];
            size_q = sum_b[4] ? (4'd0 - sum_b[3:0]) : sum_b[3:0];
            product_i = {6'd0, size_i} * {3'd0, r1_gain};
            product_q = {6'd0, size_q} * {3'd0, r1_gain};
            if (r1_phich) begin
                symbol_sign[2 * element] = sum_a[4] ^ r1_signs[element];
                symbol_sign[2 * element + 1] = sum_b[4] ^ r1_signs[element];
                symbol_magnitude[30 * element +: 15] = {product_i, 5'd0};
                symbol_magnitude[30 * element + 15 +: 15] = {product_q, 5'd0};
            end else begin
                symbol_sign[2 * element] = r1_raw[2 * element];
                symbol_sign[2 * element + 1] = r1_raw[2 * element + 1];
                symbol_magnitude[30 * element +: 15] = qpsk_magnitude;
                symbol_magnitude[30 * element + 15 +: 15] = qpsk_magnitude;
            end
        end
    end

    // Keep the newest REG and the one before it
    reg         r2_valid;
    reg [11:0]  r2_select;
    reg [7:0]   newest_sign;
    reg [119:0] newest_magnitude;
    reg         newest_phich;
    reg         newest_swap;
    reg [7:0]   previous_sign;
    reg [119:0] previous_magnitude;
    reg         previous_phich;
    reg         previous_swap;

    always @(posedge clk) begin
        if (reset) begin
            r2_valid <= 1'b0;
            r2_select <= 12'd0;
            newest_sign <= 8'd0;
            newest_magnitude <= 120'd0;
            newest_phich <= 1'b0;
            newest_swap <= 1'b0;
            previous_sign <= 8'd0;
            previous_magnitude <= 120'd0;
            previous_phich <= 1'b0;
            previous_swap <= 1'b0;
        end else begin
            r2_valid <= r1_valid;
            r2_select <= r1_select;
            if (r1_read) begin
                newest_sign <= symbol_sign;
                newest_magnitude <= symbol_magnitude;
                newest_phich <= r1_phich;
                newest_swap <= r1_swap;
                previous_sign <= newest_sign;
                previous_magnitude <= newest_magnitude;
                previous_phich <= newest_phich;
                previous_swap <= newest_swap;
            end
        end
    end

    // Precode one RE onto ports 0 and 2, or 1 and 3
    // A PHICH quadruplet keeps all four REs on the pair chosen by (i + group) mod 2, while
    // PDCCH and PCFICH put REs 0 and 1 on ports 0 and 2 and REs 2 and 3 on ports 1 and 3.
    function automatic [15:0] component;
        input        negative;
        input [14:0] magnitude;
        begin
            component = negative ? (16'd0 - {1'b0, magnitude}) : {1'b0, magnitude};
        end
    endfunction

    function automatic [127:0] precode;
        input         use_previous;
        input [1:0]   index;
        input [7:0]   newest_s;
        input [119:0] newest_m;
        input         newest_h;
        input         newest_w;
        input [7:0]   previous_s;
        input [119:0] previous_m;
        input         previous_h;
        input         previous_w;
        reg   [7:0]   sign;
        reg   [119:0] magnitude;
        reg           phich;
        reg           swap;
        reg   [1:0]   partner;
        reg   [31:0]  first;
        reg   [31:0]  second;
        begin
            sign = use_previous ? previous_s : newest_s;
            magnitude = use_previous ? previous_m : newest_m;
            phich = use_previous ? previous_h : newest_h;
            swap = use_previous ? previous_w : newest_w;
            partner = {index[1], ~index[0]};
            first[15:0] = component(sign[2 * index], magnitude[30 * index +: 15]);
            first[31:16] = component(sign[2 * index + 1], magnitude[30 * index + 15 +: 15]);
            // Even RE sends -conj of the next symbol, odd RE conj of the one before
            second[15:0] = component(sign[2 * partner] ^ ~index[0], magnitude[30 * partner +: 15]);
            second[31:16] = component(sign[2 * partner + 1] ^ index[0], magnitude[30 * partner + 15 +: 15]);
            if (phich ? swap : index[1])
                precode = {second, 32'd0, first, 32'd0};
            else
                precode = {32'd0, second, 32'd0, first};
        end
    endfunction

    // Drive two precoded REs per clk_div2 cycle on the quadruplet bus
    reg        r3_valid;
    reg [11:0] r3_select;

    wire [11:0] bus_select = r2_valid ? r2_select : r3_select;
    wire [1:0]  pair = r2_valid ? 2'd0 : 2'd2;
    wire [3:0]  select_previous = bus_select[11:8];
    wire [7:0]  select_index = bus_select[7:0];

    always @(posedge clk) begin
        if (reset) begin
            r3_valid <= 1'b0;
            r3_select <= 12'd0;
            quad_bus <= 256'd0;
        end else begin
            r3_valid <= r2_valid;
            r3_select <= r2_select;
            if (r2_valid || r3_valid) begin
                quad_bus[127:0] <= precode(select_previous[pair], select_index[2 * pair +: 2],
                                           newest_sign, newest_magnitude, newest_phich, newest_swap,
                                           previous_sign, previous_magnitude, previous_phich, previous_swap);
                quad_bus[255:128] <= precode(select_previous[pair + 2'd1], select_index[2 * pair + 2 +: 2],
                                             newest_sign, newest_magnitude, newest_phich, newest_swap,
                                             previous_sign, previous_magnitude, previous_phich, previous_swap);
            end
        end
    end

    assign active = r0_valid || r1_valid || r2_valid || r3_valid;

endmodule
