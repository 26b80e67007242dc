// Symbol strobes

module crg_strobe (
    input  wire       clk_core_free,
    input  wire       clk_div4,
    input  wire       reset,
    input  wire       tmr_symbol,
    input  wire       tmr_subframe,

    input  wire [1:0] done_count_next,
    input  wire       mid_symbol_next,
    input  wire       skip_toggle,
    output reg  [1:0] release_count,
    output reg        wake_strobe,
    output reg        strobe_toggle,

    output reg        sf_start,
    output reg        sym_start,
    output reg  [3:0] sym_index
);

    // Input registers
    reg symbol_in;
    reg subframe_in;

    reg [3:0] symbol_count;
    reg       strobe_subframe;
    reg [3:0] strobe_index;
    reg       toggle_seen;
    reg       skip_seen;
    reg       skip_symbols;

    wire [3:0] index_now = subframe_in ? 4'd0 : ((symbol_count == 4'd15) ? 4'd15 : symbol_count + 4'd1);

    // Release the control symbols and drop releases that no output used
    wire [1:0] in_use = done_count_next + {1'b0, mid_symbol_next};

    always @(posedge clk_core_free) begin
        if (reset) begin
            symbol_in <= 1'b0;
            subframe_in <= 1'b0;
            symbol_count <= 4'd15;
            strobe_toggle <= 1'b0;
            strobe_subframe <= 1'b0;
            strobe_index <= 4'd0;
            release_count <= 2'd0;
            wake_strobe <= 1'b0;
            skip_seen <= 1'b0;
            skip_symbols <= 1'b0;
        end else begin
            symbol_in <= tmr_symbol || tmr_subframe;
            subframe_in <= tmr_subframe;
            // Keep clk_div4 running until the strobe pulse has been sampled. An idle block would
            // otherwise gate off the edge that reads it, and the pulse would last to the next strobe.
            wake_strobe <= symbol_in || (strobe_toggle != toggle_seen) || sym_start;
            if (symbol_in) begin
                symbol_count <= index_now;
                strobe_toggle <= !strobe_toggle;
                strobe_subframe <= subframe_in;
                strobe_index <= index_now;
                if (index_now == 4'd0) begin
                    release_count <= in_use + 2'd1;
                    skip_symbols <= 1'b0;
                end else if (index_now < 4'd3) begin
                    if (!skip_symbols)
                        release_count <= release_count + 2'd1;
                end else begin
                    release_count <= in_use;
                end
            end else begin
                skip_seen <= skip_toggle;
            end

            // Withdraw the releases of a subframe that has no jobs
            // The pre-run jobs of the next subframe reach the output FIFO during this subframe's
            // symbols, so a kept release would send them out one subframe early.
            if (!symbol_in && (skip_toggle != skip_seen)) begin
                release_count <= in_use;
                skip_symbols <= 1'b1;
            end
        end
    end

    // One clk_div4 pulse per strobe for the scheduler
    always @(posedge clk_div4) begin
        if (reset) begin
            toggle_seen <= 1'b0;
            sf_start <= 1'b0;
            sym_start <= 1'b0;
            sym_index <= 4'd0;
        end else begin
            toggle_seen <= strobe_toggle;
            sym_start <= (strobe_toggle != toggle_seen);
            sf_start <= (strobe_toggle != toggle_seen) && strobe_subframe;
            sym_index <= strobe_index;
        end
    end

endmodule
