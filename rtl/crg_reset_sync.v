// Reset synchronizer

module crg_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    output wire reset_async,
    output wire reset_last,
    output reg  reset
);

    reg stage_first;
    reg stage_second;
    reg hold;

    // Assert at once, release after two edges
    always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stage_first <= 1'b0;
            stage_second <= 1'b0;
        end else begin
            stage_first <= 1'b1;
            stage_second <= stage_first;
        end
    end

    // Retime both edges into the clock domain
    always @(posedge clk) begin
        hold <= ~stage_second;
        reset <= hold;
    end

    // Pass the raw level for the port handshakes alone
    // The first stage feeds only the second, as a synchronizer must.
    assign reset_async = ~reset_n_in;
    assign reset_last = stage_second & hold;

endmodule
