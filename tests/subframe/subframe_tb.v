// TIMER read across subframe changes

`timescale 1ns/1ps

module subframe_tb;

    reg         hclk = 1'b0;
    reg         reset_h = 1'b1;
    reg         ahb_hsel = 1'b0;
    reg  [11:0] ahb_haddr = 12'h010;
    reg  [1:0]  ahb_htrans = 2'b00;
    wire [31:0] ahb_hrdata;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire        irq;
    wire        config_request;
    wire [124:0] config_snapshot;
    wire        status_ack;
    reg  [3:0]  sf_current = 4'd0;

    crg_config #(.NUM_CARRIERS(2)) dut (
        .hclk (hclk), .reset_h (reset_h), .reset_h_async (1'b0), .reset_core_h (1'b0),
        .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (1'b0),
        .ahb_hsize (3'd2), .ahb_hwdata (32'd0), .ahb_hready (ahb_hreadyout),
        .ahb_hrdata (ahb_hrdata), .ahb_hreadyout (ahb_hreadyout), .ahb_hresp (ahb_hresp), .irq (irq),
        .config_request (config_request), .config_ack (1'b0), .config_snapshot (config_snapshot),
        .status_request (1'b0), .status_bits (6'd0), .status_ack (status_ack), .sf_current (sf_current)
    );

    always #2 hclk = ~hclk;

    reg [3:0] old_value = 4'd0;
    reg [3:0] new_value = 4'd0;
    reg       new_seen = 1'b0;
    reg       checking = 1'b0;
    integer   reads = 0;
    integer   bad_reads = 0;
    integer   bad_stable = 0;
    integer   mixed_sync = 0;
    integer   changes = 0;
    integer   mixes = 0;
    integer   latency = 0;
    integer   worst_latency = 0;
    integer   since_change = 0;

    function mixed(input [3:0] value);
        mixed = (value != old_value) && (value != new_value);
    endfunction

    // Read TIMER back to back
    always @(posedge hclk) begin
        if (!reset_h) begin
            ahb_hsel <= 1'b1;
            ahb_htrans <= 2'b10;
        end
    end

    always @(posedge hclk) begin
        if (checking && ahb_hreadyout && dut.state == 3'd3) begin
            reads = reads + 1;
            if (mixed(ahb_hrdata[3:0]) || (new_seen && ahb_hrdata[3:0] == old_value && old_value != new_value)) begin
                bad_reads = bad_reads + 1;
                $display("ERROR TIMER read %0d while %0d changes to %0d", ahb_hrdata[3:0], old_value, new_value);
            end
            if (ahb_hrdata[3:0] == new_value)
                new_seen = 1'b1;
        end
        if (checking && mixed(dut.sf_stable))
            bad_stable = bad_stable + 1;
        if (checking && mixed(dut.sf_sync))
            mixed_sync = mixed_sync + 1;
        since_change = since_change + 1;
        if (dut.sf_stable != new_value)
            latency = since_change + 1;
    end

    // Change the subframe number between hclk edges, and let the first sample mix old and new bits
    integer transition;
    integer mask;
    integer offset;
    reg [3:0] from_value;
    reg [3:0] to_value;
    initial begin
        repeat (4) @(posedge hclk);
        #0.5 reset_h = 1'b0;
        repeat (8) @(posedge hclk);
        for (transition = 0; transition < 10; transition = transition + 1) begin
            from_value = transition;
            to_value = (transition == 9) ? 4'd0 : transition + 1;
            for (mask = 0; mask < 16; mask = mask + 1) begin
                for (offset = 0; offset < 4; offset = offset + 1) begin
                    // settle on the old value
                    checking = 1'b0;
                    sf_current = from_value;
                    repeat (12) @(posedge hclk);
                    checking = 1'b1;
                    #(0.3 + offset);
                    new_seen = 1'b0;
                    old_value = from_value;
                    new_value = to_value;
                    sf_current = to_value;
                    since_change = 0;
                    latency = 0;
                    changes = changes + 1;
                    @(posedge hclk);
                    #0.1;
                    if ((((from_value & ~mask) | (to_value & mask)) & 4'hf) != from_value &&
                        (((from_value & ~mask) | (to_value & mask)) & 4'hf) != to_value) begin
                        force dut.u_sync_subframe.stage = (from_value & ~mask) | (to_value & mask);
                        #0.1 release dut.u_sync_subframe.stage;
                        mixes = mixes + 1;
                    end
                    repeat (12) @(posedge hclk);
                    if (latency > worst_latency)
                        worst_latency = latency;
                end
            end
        end
        $display("subframe: %0d changes, %0d with a mixed first sample, %0d TIMER reads", changes, mixes, reads);
        $display("subframe: mixed values seen %0d cycles at the synchronizer output, %0d at sf_stable, %0d in TIMER reads",
                 mixed_sync, bad_stable, bad_reads);
        $display("subframe: sf_stable took the new number at most %0d hclk edges after the change", worst_latency);
        if (bad_reads == 0 && bad_stable == 0 && mixes > 0 && mixed_sync > 0)
            $display("subframe: PASS");
        else
            $display("subframe: FAIL");
        $finish;
    end

endmodule
