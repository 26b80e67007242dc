// crg scan shift testbench

`timescale 1ns/1ps

module crg_scan_tb;

    localparam CHAINS = 32;
    localparam LEAD = 8;
    localparam WORD = 64;
    localparam MAX_CYCLES = 8192;
    localparam HALF_PERIOD = 5.0;

    reg clock = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    crg dut (
        .clk_core   (clock),
        .clk_fh     (clock),
        .hclk       (clock),
        .rst_core_n (1'b1),
        .rst_fh_n   (1'b1),
        .hresetn    (1'b1),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    integer lengths [0:CHAINS-1];
    reg [MAX_CYCLES-1:0] stimulus [0:CHAINS-1];
    reg [MAX_CYCLES:0] response [0:CHAINS-1];
    integer chain;
    integer cycle;
    integer cycles;
    integer longest;
    integer seed;
    integer errors;
    integer failed;
    integer shift;
    integer found;
    reg [1023:0] length_file;

    // Compare a chain's output window with its input shifted by the given length
    function integer mismatches(input integer index, input integer length, input integer from, input integer to);
        integer position;
        begin
            mismatches = 0;
            for (position = from; position <= to; position = position + 1)
                if (response[index][position] !== (stimulus[index][position - length] ^ length[0]))
                    mismatches = mismatches + 1;
        end
    endfunction

    initial begin
        if (!$value$plusargs("lengths=%s", length_file)) begin
            $display("scan: FAIL no +lengths file");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $readmemh(length_file, lengths);

        // Size the shift from the longest chain
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (lengths[chain] === 32'bx || lengths[chain] < 1) begin
                $display("scan: FAIL no expected length for chain %0d", chain);
                $finish;
            end
            if (lengths[chain] > longest)
                longest = lengths[chain];
        end
        cycles = LEAD + WORD + longest + 4;
        if (cycles > MAX_CYCLES) begin
            $display("scan: FAIL chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
            $finish;
        end

        // Build 0011, one random word and 0011 again for every chain
        // The chains start unknown, so each output is compared only once the chain is full.
        $display("scan: shifting %0d cycles, longest chain %0d flops, seed %0d", cycles, longest, seed);
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            for (cycle = 0; cycle < cycles; cycle = cycle + 1)
                if (cycle >= LEAD && cycle < LEAD + WORD)
                    stimulus[chain][cycle] = $random(seed);
                else
                    stimulus[chain][cycle] = cycle[1];

        // Shift with test_mode and scan_en high and every reset released
        // Inputs change and outputs are sampled on the falling edge, away from the capture edge.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in[chain] = stimulus[chain][cycle];
            #(HALF_PERIOD) clock = 1'b1;
            #(HALF_PERIOD) clock = 1'b0;
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                response[chain][cycle + 1] = scan_out[chain];
            if (cycle % 200 == 199)
                $display("scan: %0d cycles shifted", cycle + 1);
        end

        // Check every chain against its length
        // Every SDFH flop captures SI and drives QN, so a chain of odd length returns the pattern inverted.
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            errors = mismatches(chain, lengths[chain], lengths[chain], cycles);
            if (errors == 0 && lengths[chain] % 2)
                $display("scan: chain %0d: %0d flops, pattern returned inverted after %0d shifts", chain,
                         lengths[chain], lengths[chain]);
            else if (errors == 0)
                $display("scan: chain %0d: %0d flops, pattern returned after %0d shifts", chain,
                         lengths[chain], lengths[chain]);
            else begin
                failed = failed + 1;
                found = 0;
                for (shift = 1; LEAD + shift + WORD - 1 <= cycles && !found; shift = shift + 1)
                    if (mismatches(chain, shift, LEAD + shift, LEAD + shift + WORD - 1) == 0)
                        found = shift;
                if (found)
                    $display("scan: FAIL chain %0d: expected %0d flops, the random word returns after %0d shifts",
                             chain, lengths[chain], found);
                else
                    $display("scan: FAIL chain %0d: expected %0d flops, %0d of %0d bits wrong, the random word never returns",
                             chain, lengths[chain], errors, cycles - lengths[chain] + 1);
            end
        end

        if (failed)
            $display("scan: FAIL %0d of %0d chains", failed, CHAINS);
        else
            $display("scan: PASS %0d chains", CHAINS);
        $finish;
    end

endmodule
