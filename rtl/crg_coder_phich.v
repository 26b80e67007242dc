// PHICH group sums of one group

module crg_coder_phich (
    input  wire [15:0] group,
    output wire [15:0] lane_even,
    output wire [15:0] lane_odd
);

    // Orthogonal sequences for normal cyclic prefix, a set bit meaning -1
    localparam [15:0] SEQUENCE_SIGNS = 16'b0110_1100_1010_0000;

    // Sum four BPSK symbols of sequences first to first + 3 at one spreading position
    function automatic [3:0] spread_sum;
        input [15:0] fields;
        input integer first;
        input integer symbol;
        integer index;
        reg [3:0] total;
        begin
            total = 4'd0;
            for (index = 0; index < 4; index = index + 1)
                if (fields[2 * (first + index) + 1])
                    total = total + ((fields[2 * (first + index)] ^ SEQUENCE_SIGNS[4 * index + symbol]) ? 4'hf : 4'h1);
            spread_sum = total;
        end
    endfunction

    assign lane_even = {spread_sum(group, 4, 1), spread_sum(group, 0, 1), spread_sum(group, 4, 0), spread_sum(group, 0, 0)};
    assign lane_odd = {spread_sum(group, 4, 3), spread_sum(group, 0, 3), spread_sum(group, 4, 2), spread_sum(group, 0, 2)};

endmodule
