// Descriptor input FIFO

module crg_desc_fifo (
    input  wire        clk_fh,
    input  wire        clk_core_free,
    input  wire        clk_div2,
    input  wire        reset_fh,
    input  wire        reset_fh_async,
    input  wire        reset_core,
    input  wire [63:0] desc_tdata,
    input  wire        desc_tvalid,
    input  wire        desc_tlast,
    output wire        desc_tready,
    output reg         dfifo_valid,
    output reg  [64:0] dfifo_data,
    input  wire        dfifo_pop,
    output reg         dfifo_wake
);

    reg [64:0] entry [0:7];
    reg [3:0]  write_bin;
    reg [3:0]  write_gray;
    reg        ready;
    wire [3:0] read_gray_fh;

    // Accept words on clk_fh
    // The port ready falls with either raw reset, so no beat is taken once one is
    // asserted. The raw level reaches only the port: a word written in the cycles
    // before the FIFO reset arrives is cleared by it, and the DU sends it again.
    assign desc_tready = ready & ~reset_fh_async;

    wire       push = desc_tvalid & ready;
    wire [3:0] write_bin_next = write_bin + {3'd0, push};
    wire [3:0] write_gray_next = write_bin_next ^ (write_bin_next >> 1);
    wire       full_next = (write_gray_next == {~read_gray_fh[3:2], read_gray_fh[1:0]});

    always @(posedge clk_fh) begin
        if (push)
            entry[write_bin[2:0]] <= {desc_tlast, desc_tdata};
    end

    always @(posedge clk_fh) begin
        if (reset_fh) begin
            write_bin <= 4'd0;
            write_gray <= 4'd0;
            ready <= 1'b0;
        end else begin
            write_bin <= write_bin_next;
            write_gray <= write_gray_next;
            ready <= ~full_next;
        end
    end

    // Cross the pointers
    reg  [3:0] read_bin;
    reg  [3:0] read_gray;
    wire [3:0] write_gray_core;

    crg_sync #(.WIDTH(4)) u_sync_write (
        .clk   (clk_core_free),
        .reset (reset_core),
        .d     (write_gray),
        .q     (write_gray_core)
    );

    crg_sync #(.WIDTH(4)) u_sync_read (
        .clk   (clk_fh),
        .reset (reset_fh),
        .d     (read_gray),
        .q     (read_gray_fh)
    );

    // Read on clk_div2 through a show-ahead register
    wire       empty = (read_gray == write_gray_core);
    wire       load = ~empty & (~dfifo_valid | dfifo_pop);
    wire [3:0] read_bin_next = read_bin + {3'd0, load};

    always @(posedge clk_div2) begin
        if (reset_core) begin
            read_bin <= 4'd0;
            read_gray <= 4'd0;
            dfifo_valid <= 1'b0;
        end else begin
            read_bin <= read_bin_next;
            read_gray <= read_bin_next ^ (read_bin_next >> 1);
            if (load)
                dfifo_valid <= 1'b1;
            else if (dfifo_pop)
                dfifo_valid <= 1'b0;
        end
    end

    always @(posedge clk_div2) begin
        if (load)
            dfifo_data <= entry[read_bin[2:0]];
    end

    // Wake the read clock while words wait
    always @(posedge clk_core_free) begin
        if (reset_core)
            dfifo_wake <= 1'b0;
        else
            dfifo_wake <= ~empty | dfifo_valid;
    end

endmodule
