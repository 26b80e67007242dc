// Core gate monitor for divided-clock transfers

module crg_gate_monitor (
    input  wire         clk_core,
    input  wire         reset_core,
    input  wire         gate_open,
    input  wire         div2_enable,
    input  wire         div4_enable,
    input  wire         select_valid,
    input  wire [3:0]   issued_groups,
    input  wire [4:0]   claimed_beats,
    input  wire [2:0]   job_write,
    input  wire [31:0]  job_queue,
    input  wire [15:0]  job_sections,
    input  wire         skip_toggle,
    input  wire         sym_start
);

    localparam int REPORT_LIMIT = 10;

    // The merge takes one RE of a select at every clk_core edge of its clk_div4 period, so each
    // of those edges is a transfer, and select_valid qualifies the other select fields and the
    // quadruplet bus. The symbol start pulse, which qualifies the symbol index, is a transfer at
    // every edge where it is high. The counts, the job queue with its section maps and the skip
    // toggle are levels that the clk_core side reads at the first edge after they change.
    logic [60:0] levels;
    logic [60:0] levels_seen;
    logic        armed = 1'b0;
    logic        started = 1'b0;
    logic        open_seen = 1'b1;

    assign levels = {issued_groups, claimed_beats, job_write, job_queue, job_sections, skip_toggle};

    longint edges = 0;
    longint closed_edges = 0;
    longint closings = 0;
    longint div2_edges = 0;
    longint div4_edges = 0;
    longint select_transfers = 0;
    longint strobe_transfers = 0;
    longint level_transfers = 0;
    longint last_transfer = -1;
    longint last_closed = -1;
    longint nearest_after = -1;
    longint nearest_before = -1;
    int     violations = 0;

    function automatic void violation(input string what);
        violations++;
        if (violations <= REPORT_LIMIT)
            $display("[%9.3f us] c10: ERROR %s arrives at a clk_core edge with the core gate closed",
                     $realtime / 1000.0, what);
    endfunction

    function automatic longint nearer(input longint nearest, input longint distance);
        return (nearest < 0 || distance < nearest) ? distance : nearest;
    endfunction

    // Check each clk_core edge against the enable that the core gate latched for it
    // Checking starts once the core reset has opened the gate, because before that the registers
    // and the latched enable hold their power-up values and nothing has been transferred.
    always @(posedge clk_core) begin
        automatic logic checking = armed || (reset_core && gate_open);
        automatic logic level_change = started && (levels != levels_seen);
        automatic logic transfer = select_valid || sym_start || level_change;

        if (checking) begin
            edges++;
            if (div2_enable)
                div2_edges++;
            if (div4_enable)
                div4_edges++;
            if (select_valid)
                select_transfers++;
            if (sym_start)
                strobe_transfers++;
            if (level_change)
                level_transfers++;

            if (!gate_open) begin
                closed_edges++;
                if (open_seen)
                    closings++;
                if (last_transfer >= 0)
                    nearest_after = nearer(nearest_after, edges - last_transfer);
                last_closed = edges;
            end
            if (transfer) begin
                if (last_closed >= 0)
                    nearest_before = nearer(nearest_before, edges - last_closed);
                last_transfer = edges;
            end

            if (!gate_open && select_valid)
                violation("a clk_div4 select (select_valid)");
            if (!gate_open && sym_start)
                violation("a clk_div4 symbol start (sym_start)");
            if (!gate_open && level_change)
                violation($sformatf("a clk_div4 count or job entry (%h to %h)", levels_seen, levels));
        end

        armed <= checking;
        started <= checking;
        levels_seen <= levels;
        open_seen <= gate_open;
    end

    // Summarize the run
    final begin
        $display("c10: %0d clk_core edges, %0d clk_div2 edges, %0d clk_div4 edges", edges, div2_edges, div4_edges);
        $display("c10: core gate closed at %0d edges in %0d closings", closed_edges, closings);
        $display("c10: %0d select transfers, %0d symbol starts, %0d count, job or skip transfers", select_transfers,
                 strobe_transfers, level_transfers);
        $display("c10: closed edge at least %0d edges after a transfer, transfer at least %0d edges after a closed edge",
                 nearest_after, nearest_before);
        if (violations != 0)
            $display("c10: FAIL %0d transfers arrived with the core gate closed", violations);
        else if (closings == 0 || select_transfers == 0)
            $display("c10: FAIL the run did not both close the core gate and transfer, so nothing was checked");
        else
            $display("c10: PASS no transfer arrived with the core gate closed");
    end

endmodule
