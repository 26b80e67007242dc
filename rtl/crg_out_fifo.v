// Output FIFO and stream register

module crg_out_fifo (
    input  wire         clk,
    input  wire         reset,

    input  wire         merge_valid,
    input  wire [127:0] merge_data,
    input  wire [4:0]   merge_tuser,
    input  wire         merge_tlast,
    input  wire         merge_symbol_end,
    input  wire         merge_marker,

    input  wire [1:0]   release_count,
    output wire [1:0]   done_count_next,
    output wire         mid_symbol_next,
    output reg  [2:0]   markers_done,
    output reg          starved_late,

    input  wire [3:0]   issued_groups,
    output reg          issue_allowed,

    output wire [127:0] out_tdata,
    output wire         out_tvalid,
    output wire         out_tlast,
    output wire [4:0]   out_tuser,
    input  wire         out_tready,

    output wire         active
);

    localparam DEPTH = 20;
    localparam WIDTH = 136;

    reg [WIDTH-1:0] entries [0:DEPTH-1];
    reg [4:0]       write_pointer;
    reg [4:0]       read_pointer;
    reg [4:0]       count;
    reg [1:0]       done_count;
    reg             mid_symbol;
    reg [5:0]       popped;
    reg [3:0]       issued_seen;

    always @(posedge clk) begin
        if (merge_valid)
            entries[write_pointer] <= {merge_marker, merge_symbol_end, merge_tlast, merge_tuser, merge_data};
    end

    wire [WIDTH-1:0] head = entries[read_pointer];
    wire head_valid = (count != 5'd0);
    wire head_marker = head[135];
    wire head_symbol_end = head[134];

    // Output stage of two slots
    // Load a slot only when it was already free before this edge and present the slots through
    // a 2:1 mux, so out_tready drives just the slot flags and the read slot select.
    reg [127:0] slot_data [0:1];
    reg [5:0]   slot_tag [0:1];
    reg [1:0]   slot_full;
    reg         slot_write;
    reg         slot_read;

    // The strobe releases one symbol at a time
    wire released = (release_count != done_count);
    wire can_load = !slot_full[slot_write];
    wire load = head_valid && released && !head_marker && can_load;
    wire consume_marker = head_valid && released && head_marker;
    wire pop = load || consume_marker;

    assign done_count_next = done_count + {1'b0, pop && head_symbol_end};
    assign mid_symbol_next = pop ? !head_symbol_end : mid_symbol;

    wire [5:0] popped_next = popped + (load ? 6'd1 : (consume_marker ? 6'd4 : 6'd0));
    wire [5:0] outstanding = {issued_seen, 2'b00} - popped_next;

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            count <= 5'd0;
            done_count <= 2'd0;
            mid_symbol <= 1'b0;
            markers_done <= 3'd0;
            starved_late <= 1'b0;
            popped <= 6'd0;
            issued_seen <= 4'd0;
            issue_allowed <= 1'b0;
            slot_full <= 2'b00;
            slot_write <= 1'b0;
            slot_read <= 1'b0;
            slot_tag[0] <= 6'd0;
            slot_tag[1] <= 6'd0;
        end else begin
            if (merge_valid)
                write_pointer <= (write_pointer == DEPTH - 1) ? 5'd0 : write_pointer + 5'd1;
            if (pop)
                read_pointer <= (read_pointer == DEPTH - 1) ? 5'd0 : read_pointer + 5'd1;
            count <= count + {4'd0, merge_valid} - {4'd0, pop};

            done_count <= done_count_next;
            mid_symbol <= mid_symbol_next;
            starved_late <= (count == 5'd0) && ((release_count - done_count) >= 2'd2);
            if (consume_marker)
                markers_done <= markers_done + 3'd1;

            // Room for one more group of four REs
            popped <= popped_next;
            issued_seen <= issued_groups;
            issue_allowed <= (outstanding <= 6'd16);

            // Fill and drain the output slots
            if (load)
                slot_tag[slot_write] <= head[133:128];
            if (load)
                slot_write <= !slot_write;
            if (out_tvalid && out_tready)
                slot_read <= !slot_read;
            slot_full <= (slot_full | ({1'b0, load} << slot_write)) &
                         ~({1'b0, out_tvalid && out_tready} << slot_read);
        end
    end

    // Capture slot data without a reset
    // Only tlast and tuser are reset, so that no control output is unknown after reset.
    always @(posedge clk) begin
        if (load)
            slot_data[slot_write] <= head[127:0];
    end

    wire [5:0] slot_head_tag = slot_tag[slot_read];

    assign out_tvalid = slot_full[slot_read];
    assign out_tdata = slot_data[slot_read];
    assign out_tuser = slot_head_tag[4:0];
    assign out_tlast = slot_head_tag[5];

    assign active = head_valid || (slot_full != 2'b00) || merge_valid;

endmodule
