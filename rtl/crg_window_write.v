// Window write side

module crg_window_write (
    input  wire         clk_fh,
    input  wire         reset,
    input  wire         reset_async,
    input  wire [127:0] sect_tdata,
    input  wire         sect_tvalid,
    input  wire         sect_tlast,
    input  wire [4:0]   sect_tuser,
    output wire         sect_tready,
    output reg  [2:0]   bank_write,
    output reg  [6:0]   row_write,
    output reg  [127:0] data_write,
    output reg          beat_write,
    output reg  [9:0]   data_gray,
    input  wire [9:0]   read_gray,
    output reg  [3:0]   boundary_gray,
    input  wire [3:0]   boundary_read_gray,
    input  wire [2:0]   boundary_select,
    output wire [16:0]  boundary_entry
);

    // Pointers run from 128 to 895 so that the Gray code of the 768-state
    // ring changes one bit on the wrap as well.
    localparam [9:0] POINTER_FIRST = 10'd128;
    localparam [9:0] POINTER_LAST  = 10'd895;

    reg  [9:0]  write_pointer;
    reg  [6:0]  row;
    reg  [1:0]  bank;
    reg  [10:0] beat_index;
    reg         in_section;
    reg         end_pending;
    reg  [4:0]  end_tag;
    reg         ready;
    reg  [9:0]  read_bin;
    reg  [3:0]  boundary_bin;
    reg  [3:0]  boundary_read_bin;
    reg  [16:0] boundary_fifo [0:7];
    wire [9:0]  read_gray_fh;
    wire [3:0]  boundary_read_gray_fh;

    assign sect_tready = ready & ~reset_async;

    // Take beats on the synchronous ready alone
    // A beat written before the window reset arrives is cleared by it, and the port
    // ready already showed the DU that it was not taken.
    wire push = sect_tvalid & ready;
    wire first = push & ~in_section;
    wire [9:0] write_pointer_next = (push & (write_pointer == POINTER_LAST)) ? POINTER_FIRST : write_pointer + {9'd0, push};

    // Find the boundary entry of this cycle
    reg        boundary_push;
    reg [16:0] boundary_value;

    always @(*) begin
        boundary_push = 1'b0;
        boundary_value = 17'd0;
        if (end_pending) begin
            boundary_push = 1'b1;
            boundary_value = {1'b1, end_tag, beat_index};
        end else if (first) begin
            boundary_push = 1'b1;
            boundary_value = {1'b0, sect_tuser, beat_index};
        end else if (push & sect_tlast) begin
            boundary_push = 1'b1;
            boundary_value = {1'b1, sect_tuser, beat_index + 11'd1};
        end
    end

    wire [3:0] boundary_bin_next = boundary_bin + {3'd0, boundary_push};

    // Check room after this cycle
    wire [9:0] data_used = write_pointer_next - read_bin;
    wire [9:0] data_occupancy = (write_pointer_next >= read_bin) ? data_used : data_used + 10'd768;
    wire [3:0] boundary_occupancy = boundary_bin_next - boundary_read_bin;
    wire       end_pending_next = first & sect_tlast;
    wire       ready_next = (data_occupancy < 10'd384) & (boundary_occupancy <= 4'd6) & ~end_pending_next;

    // Advance the write state
    always @(posedge clk_fh) begin
        if (reset) begin
            write_pointer <= POINTER_FIRST;
            row <= 7'd0;
            bank <= 2'd0;
            beat_index <= 11'd0;
            in_section <= 1'b0;
            end_pending <= 1'b0;
            end_tag <= 5'd0;
            ready <= 1'b0;
            boundary_bin <= 4'd0;
            boundary_gray <= 4'd0;
            data_gray <= POINTER_FIRST ^ (POINTER_FIRST >> 1);
            beat_write <= 1'b0;
        end else begin
            write_pointer <= write_pointer_next;
            if (push) begin
                row <= row + 7'd1;
                if (row == 7'd127)
                    bank <= (bank == 2'd2) ? 2'd0 : bank + 2'd1;
                beat_index <= beat_index + 11'd1;
                in_section <= ~sect_tlast;
            end
            end_pending <= end_pending_next;
            end_tag <= sect_tuser;
            ready <= ready_next;
            boundary_bin <= boundary_bin_next;
            boundary_gray <= boundary_bin_next ^ (boundary_bin_next >> 1);
            // Publish the data pointer one cycle after the beat is written,
            // which also puts it after the boundary entry of the same beat.
            data_gray <= write_pointer ^ (write_pointer >> 1);
            beat_write <= push;
        end
    end

    // Register the beat towards the macros
    always @(posedge clk_fh) begin
        if (push) begin
            data_write <= sect_tdata;
            row_write <= row;
            bank_write <= 3'd1 << bank;
        end
    end

    // Store boundary entries
    always @(posedge clk_fh) begin
        if (boundary_push)
            boundary_fifo[boundary_bin[2:0]] <= boundary_value;
    end

    assign boundary_entry = boundary_fifo[boundary_select];

    // Synchronize the read pointers
    crg_sync #(.WIDTH(10), .RESET_VALUE(10'h0C0)) u_sync_read (
        .clk   (clk_fh),
        .reset (reset),
        .d     (read_gray),
        .q     (read_gray_fh)
    );

    crg_sync #(.WIDTH(4)) u_sync_boundary (
        .clk   (clk_fh),
        .reset (reset),
        .d     (boundary_read_gray),
        .q     (boundary_read_gray_fh)
    );

    // Convert the synchronized pointers to binary
    integer bit_index;
    reg [9:0] read_bin_next;
    reg [3:0] boundary_read_bin_next;

    always @(*) begin
        read_bin_next[9] = read_gray_fh[9];
        for (bit_index = 8; bit_index >= 0; bit_index = bit_index - 1)
            read_bin_next[bit_index] = read_bin_next[bit_index + 1] ^ read_gray_fh[bit_index];
        boundary_read_bin_next[3] = boundary_read_gray_fh[3];
        for (bit_index = 2; bit_index >= 0; bit_index = bit_index - 1)
            boundary_read_bin_next[bit_index] = boundary_read_bin_next[bit_index + 1] ^ boundary_read_gray_fh[bit_index];
    end

    always @(posedge clk_fh) begin
        if (reset) begin
            read_bin <= POINTER_FIRST;
            boundary_read_bin <= 4'd0;
        end else begin
            read_bin <= read_bin_next;
            boundary_read_bin <= boundary_read_bin_next;
        end
    end

endmodule
