// Parser replay unit test

`timescale 1ns / 1ps

module tb;

    parameter int CARRIERS = 2;

    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic        dfifo_reset = 1'b0;
    logic [64:0] queue [$];
    logic [5:0]  cfg_enable = 6'b000001;
    logic [11:0] cfg_ng = 12'd0;
    logic [3:0]  sf_next = 4'd5;
    logic        dir_half = 1'b0;

    wire        dfifo_valid = queue.size() > 0;
    wire [64:0] dfifo_data = dfifo_valid ? queue[0] : 65'd0;
    wire        dfifo_pop;
    wire        set_valid;
    wire [3:0]  set_sf;
    wire [11:0] set_cfi;
    wire        set_half;
    wire        wr_en;
    wire        wr_half;
    wire [6:0]  wr_addr;
    wire [63:0] wr_data;
    wire        replay_en;
    wire [6:0]  replay_addr;
    wire [63:0] replay_data;
    wire [63:0] rd_data;
    wire [41:0] dir_phich_addr;
    wire [23:0] dir_phich_count;
    wire [41:0] dir_dci_addr;
    wire [35:0] dir_dci_count;
    wire [5:0]  status_event;
    wire        active;

    always #1.0 clk = ~clk;

    crg_desc_parser #(.NUM_CARRIERS(CARRIERS)) u_parser (
        .clk(clk), .reset(reset), .dfifo_reset(dfifo_reset), .dfifo_valid(dfifo_valid),
        .dfifo_data(dfifo_data), .dfifo_pop(dfifo_pop), .cfg_enable(cfg_enable), .cfg_ng(cfg_ng),
        .cfg_duration(6'd0), .sf_next(sf_next), .half_busy(2'b00), .set_valid(set_valid),
        .set_ready(1'b1), .set_sf(set_sf), .set_cfi(set_cfi), .set_half(set_half), .wr_en(wr_en),
        .wr_half(wr_half), .wr_addr(wr_addr), .wr_data(wr_data), .replay_en(replay_en),
        .replay_addr(replay_addr), .replay_data(replay_data), .dir_half(dir_half),
        .dir_phich_addr(dir_phich_addr), .dir_phich_count(dir_phich_count), .dir_dci_addr(dir_dci_addr),
        .dir_dci_count(dir_dci_count), .status_event(status_event), .active(active));

    crg_desc_store u_store (
        .clk(clk), .reset(reset), .wr_en(wr_en), .wr_half(wr_half), .wr_addr(wr_addr), .wr_data(wr_data),
        .replay_en(replay_en), .replay_addr(replay_addr), .replay_data(replay_data), .rd_en(1'b0),
        .rd_half(1'b0), .rd_addr(7'd0), .rd_data(rd_data));

    // Count the parser's events
    int errors = 0;
    int overflows = 0;
    int accepted = 0;
    int failures = 0;
    logic [3:0] accepted_sf;
    logic       accepted_half;

    always @(posedge clk) begin
        if (dfifo_pop)
            void'(queue.pop_front());
        if (status_event[1])
            errors++;
        if (status_event[2])
            overflows++;
        if (set_valid) begin
            accepted++;
            accepted_sf = set_sf;
            accepted_half = set_half;
        end
    end

    function automatic logic [63:0] header(int sf);
        return (64'h1 << 60) | (64'(sf) << 56) | 64'b1010;
    endfunction

    function automatic logic [63:0] dci(int carrier, int cce, int length_a);
        return (64'h3 << 60) | (64'(carrier) << 57) | (64'(cce) << 48) | (64'(length_a) << 40) | 64'h1001;
    endfunction

    task automatic push(logic [63:0] word, bit last = 1'b0);
        queue.push_back({last, word});
    endtask

    task automatic pairs(int carrier, int first, int count, bit last = 1'b0);
        for (int k = 0; k < count; k++) begin
            push(dci(carrier, first + k, 20));
            push(64'h0123_4567_89ab_cdef, last && k == count - 1);
        end
    endtask

    task automatic drain();
        while (queue.size() > 0)
            @(posedge clk);
        repeat (400) @(posedge clk);
    endtask

    // Change the applied settings as a boundary does
    task automatic boundary(logic [5:0] enable, logic [11:0] ng);
        cfg_enable = enable;
        cfg_ng = ng;
        repeat (2) @(posedge clk);
    endtask

    // Compare the accepted set and the events with the expected ones, then start afresh
    task automatic check(string name, int dcis_0, int dcis_1, int want_errors, int want_overflows);
        int found_0;
        int found_1;
        dir_half = accepted_half;
        #0.1;
        found_0 = int'(dir_dci_count[5:0]);
        found_1 = int'(dir_dci_count[11:6]);
        if (accepted != 1 || accepted_sf != 4'd5 || found_0 != dcis_0 || found_1 != dcis_1 ||
            errors != want_errors || overflows != want_overflows) begin
            failures++;
            $display("FAIL %s: %0d sets, DCIs %0d and %0d, %0d DESC_ERROR, %0d DESC_OVERFLOW (expected 1 set, %0d and %0d, %0d, %0d)",
                     name, accepted, found_0, found_1, errors, overflows, dcis_0, dcis_1, want_errors, want_overflows);
        end else
            $display("pass %s: DCIs %0d and %0d, %0d DESC_ERROR, %0d DESC_OVERFLOW", name, found_0, found_1, errors,
                     overflows);
        accepted = 0;
        errors = 0;
        overflows = 0;
        sf_next = 4'd6;
        repeat (4) @(posedge clk);
        sf_next = 4'd5;
        repeat (4) @(posedge clk);
    endtask

    initial begin
        $display("parser_replay: %0d carriers", CARRIERS);
        repeat (5) @(posedge clk);
        reset = 1'b0;
        repeat (5) @(posedge clk);

        // A header dropped by its A, then a boundary before its payload, which reads as a header
        boundary(6'b01, 0);
        push(header(5));
        pairs(0, 0, 3);
        push(dci(0, 3, 70));
        drain();
        boundary(6'b11, 0);
        push(header(5));
        pairs(1, 0, 3, 1'b1);
        drain();
        check("dropped header, one replay", 3, 3, 1, 0);

        // The same with two boundaries before the payload
        boundary(6'b01, 0);
        push(header(5));
        pairs(0, 0, 3);
        push(dci(0, 3, 70));
        drain();
        boundary(6'b11, 0);
        drain();
        boundary(6'b11, 12'b0101);
        push(header(5));
        pairs(1, 0, 3, 1'b1);
        drain();
        check("dropped header, two replays", 3, 3, 1, 0);

        // A header stored at first and dropped by order in the first replay, then a second replay
        boundary(6'b01, 0);
        push(header(5));
        pairs(1, 0, 1);
        push(dci(0, 0, 20));
        drain();
        boundary(6'b11, 0);
        drain();
        boundary(6'b11, 12'b0101);
        push(header(5));
        pairs(1, 5, 1, 1'b1);
        drain();
        check("header dropped in a replay, two replays", 0, 2, 1, 0);

        // A DCI header as word 128, which is not stored and fails the enable check on arrival
        boundary(6'b01, 0);
        push(header(5));
        pairs(0, 0, 43);
        pairs(1, 0, 20);
        push(dci(1, 20, 20));
        drain();
        boundary(6'b11, 0);
        push(header(5), 1'b1);
        drain();
        check("header at word 128", 43, 20, 1, 1);

        // rst_fh_n during a replay that owes a payload, then a new set
        boundary(6'b01, 0);
        push(header(5));
        pairs(0, 0, 40);
        push(dci(0, 40, 70));
        drain();
        boundary(6'b11, 0);
        repeat (20) @(posedge clk);
        dfifo_reset = 1'b1;
        @(posedge clk);
        dfifo_reset = 1'b0;
        repeat (400) @(posedge clk);
        push(header(5));
        pairs(0, 0, 2);
        pairs(1, 0, 1, 1'b1);
        drain();
        check("rst_fh_n during the replay", 2, 1, 2, 0);

        if (failures == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
