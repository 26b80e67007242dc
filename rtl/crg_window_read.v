// Window read side

module crg_window_read (
    input  wire         clk_core,
    input  wire         clk_div4,
    input  wire         reset,
    input  wire         win_reset,

    input  wire         job_push,
    input  wire [7:0]   job_data,
    output wire         job_full,

    input  wire         win_valid,
    input  wire [127:0] win_data,
    output wire         win_pop,
    input  wire         bnd_valid,
    input  wire         bnd_kind,
    input  wire [4:0]   bnd_tag,
    input  wire [10:0]  bnd_index,
    output wire         bnd_pop,

    output wire [127:0] data_head,
    input  wire         data_pop,
    input  wire [4:0]   claimed_beats,
    output reg  [4:1]   data_at_least,

    input  wire [2:0]   markers_done,
    input  wire         strobe_toggle,
    input  wire         starved_late,
    output reg          sect_error,
    output wire         active
);

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_START   = 3'd1;
    localparam [2:0] STATE_SKIP    = 3'd2;
    localparam [2:0] STATE_RUN     = 3'd3;
    localparam [2:0] STATE_DROP    = 3'd4;
    localparam [2:0] STATE_ZERO    = 3'd5;
    localparam [2:0] STATE_DISCARD = 3'd6;

    localparam BOUNDARY_START = 1'b0;
    localparam BOUNDARY_END   = 1'b1;

    // Job queue, written on clk_div4
    reg [7:0] job_queue [0:3];
    reg [2:0] job_write;
    reg [2:0] job_read;
    reg [2:0] job_read_seen;
    reg [2:0] job_write_seen;

    always @(posedge clk_div4) begin
        if (reset) begin
            job_write <= 3'd0;
            job_read_seen <= 3'd0;
        end else begin
            job_read_seen <= job_read;
            if (job_push)
                job_write <= job_write + 3'd1;
        end
    end

    always @(posedge clk_div4) begin
        if (job_push)
            job_queue[job_write[1:0]] <= job_data;
    end

    assign job_full = (job_write - job_read_seen) == 3'd4;

    // Data FIFO toward the merge
    reg [127:0] data_fifo [0:15];
    reg [4:0]   data_write;
    reg [4:0]   data_read;
    reg [4:0]   pushed;
    reg [4:0]   claimed_seen;

    wire [4:0] data_count = data_write - data_read;
    wire       data_room = (data_count < 5'd16);

    // Read the head through one pointer copy per byte slice
    // Each copy selects only its own slice, so that no select bit fans out across the whole FIFO
    // on the way to the merge registers. Every copy counts exactly as data_read[3:0] does.
    localparam SLICE_BITS = 8;
    localparam SLICES = 128 / SLICE_BITS;

    reg [4*SLICES-1:0] head_read;

    genvar slice;
    generate
        for (slice = 0; slice < SLICES; slice = slice + 1) begin : g_head
            assign data_head[SLICE_BITS*slice +: SLICE_BITS] =
                data_fifo[head_read[4*slice +: 4]][SLICE_BITS*slice +: SLICE_BITS];
        end
    endgenerate

    // Section state
    reg [2:0]  state;
    reg [2:0]  skip_return;
    reg [4:0]  job_tag;
    reg        job_discard;
    reg [10:0] remaining;
    reg [10:0] read_index;
    reg [10:0] skip_target;
    reg        long_reported;
    reg [2:0]  discards_taken;
    reg        discard_waiting;
    reg [4:0]  starved_cycles;
    reg        waiting_toggle;

    wire       job_pending = (job_write_seen != job_read);
    wire [7:0] job_entry = job_queue[job_read[1:0]];
    wire [10:0] job_beats = (job_entry[1:0] == 2'd2) ? 11'd1200 : ((job_entry[1:0] == 2'd1) ? 11'd400 : 11'd0);

    // Output order key is symbol first, then carrier
    wire [4:0] head_key = {bnd_tag[1:0], bnd_tag[4:2]};
    wire [4:0] job_key = {job_tag[1:0], job_tag[4:2]};
    wire       head_start = bnd_valid && (bnd_kind == BOUNDARY_START);
    wire       at_end = bnd_valid && (bnd_kind == BOUNDARY_END) && (read_index == bnd_index);
    wire       marker_ready = (markers_done != discards_taken);

    // A discarded carrier-symbol waits for its section's start entry until the next strobe
    wire       discard_decide = marker_ready && (bnd_valid || (discard_waiting && (strobe_toggle != waiting_toggle)));

    reg take_job;
    reg pop_beat;
    reg push_beat;
    reg push_zero;
    reg pop_boundary;

    always @(*) begin
        take_job = 1'b0;
        pop_beat = 1'b0;
        push_beat = 1'b0;
        push_zero = 1'b0;
        pop_boundary = 1'b0;
        case (state)
            STATE_IDLE:
                take_job = job_pending;
            STATE_START:
                pop_boundary = bnd_valid && !(head_start && head_key > job_key);
            STATE_SKIP:
                pop_beat = win_valid && (read_index != skip_target);
            STATE_RUN: begin
                if (at_end) begin
                    pop_boundary = 1'b1;
                end else if (remaining == 11'd0) begin
                    pop_beat = win_valid;
                end else begin
                    pop_beat = win_valid && data_room;
                    push_beat = pop_beat && !job_discard;
                end
            end
            STATE_DROP: begin
                pop_boundary = at_end;
                pop_beat = win_valid && !at_end;
            end
            STATE_ZERO:
                push_zero = data_room;
            STATE_DISCARD:
                pop_boundary = discard_decide && head_start && (bnd_tag == job_tag);
            default: ;
        endcase
    end

    assign win_pop = pop_beat;
    assign bnd_pop = pop_boundary;

    // Walk each section through its start entry, beats and end entry

    always @(posedge clk_core) begin
        if (reset) begin
            state <= STATE_IDLE;
            skip_return <= STATE_IDLE;
            job_tag <= 5'd0;
            job_discard <= 1'b0;
            remaining <= 11'd0;
            skip_target <= 11'd0;
            read_index <= 11'd0;
            long_reported <= 1'b0;
            discards_taken <= 3'd0;
            discard_waiting <= 1'b0;
            waiting_toggle <= 1'b0;
            starved_cycles <= 5'd0;
            job_read <= 3'd0;
            job_write_seen <= 3'd0;
            sect_error <= 1'b0;
        end else begin
            job_write_seen <= job_write;
            sect_error <= 1'b0;

            if (win_reset)
                read_index <= 11'd0;
            else if (pop_beat)
                read_index <= read_index + 11'd1;

            if (win_reset && (state == STATE_START || state == STATE_SKIP || state == STATE_RUN ||
                              state == STATE_DROP)) begin
                state <= (job_discard || remaining == 11'd0) ? STATE_IDLE : STATE_ZERO;
            end else begin
                case (state)
                    STATE_IDLE: begin
                        if (take_job) begin
                            job_read <= job_read + 3'd1;
                            job_tag <= job_entry[6:2];
                            job_discard <= job_entry[7];
                            remaining <= job_beats;
                            long_reported <= 1'b0;
                            if (job_entry[7])
                                state <= STATE_DISCARD;
                            else if (job_beats != 11'd0)
                                state <= STATE_START;
                        end
                    end

                    // Drop a stray end entry or an older section, and zero-fill when a later one shows ours is missing
                    STATE_START: begin
                        // Give the section up when the output has starved for it past a later strobe
                        // This ends the wait for a section that rst_fh_n removed from the window.
                        if (!bnd_valid && starved_late)
                            starved_cycles <= starved_cycles + 5'd1;
                        else
                            starved_cycles <= 5'd0;
                        if (!bnd_valid && starved_cycles == 5'd31) begin
                            sect_error <= 1'b1;
                            state <= STATE_ZERO;
                        end
                        if (bnd_valid) begin
                            if (!head_start) begin
                                skip_target <= bnd_index;
                                skip_return <= STATE_START;
                                state <= STATE_SKIP;
                            end else if (bnd_tag == job_tag) begin
                                skip_target <= bnd_index;
                                skip_return <= STATE_RUN;
                                state <= STATE_SKIP;
                            end else if (head_key > job_key) begin
                                sect_error <= 1'b1;
                                state <= STATE_ZERO;
                            end else begin
                                sect_error <= 1'b1;
                                state <= STATE_DROP;
                            end
                        end
                    end

                    STATE_SKIP: begin
                        if (read_index == skip_target)
                            state <= skip_return;
                    end

                    STATE_RUN: begin
                        if (at_end) begin
                            if (remaining != 11'd0) begin
                                sect_error <= !job_discard;
                                state <= job_discard ? STATE_IDLE : STATE_ZERO;
                            end else begin
                                state <= STATE_IDLE;
                            end
                        end else if (remaining == 11'd0) begin
                            if (win_valid && !long_reported) begin
                                sect_error <= !job_discard;
                                long_reported <= 1'b1;
                            end
                        end else if (pop_beat) begin
                            remaining <= remaining - 11'd1;
                        end
                    end

                    STATE_DROP: begin
                        if (at_end)
                            state <= job_discard ? STATE_IDLE : STATE_START;
                    end

                    STATE_ZERO: begin
                        if (push_zero) begin
                            remaining <= remaining - 11'd1;
                            if (remaining == 11'd1)
                                state <= STATE_IDLE;
                        end
                    end

                    STATE_DISCARD: begin
                        if (discard_decide) begin
                            discards_taken <= discards_taken + 3'd1;
                            discard_waiting <= 1'b0;
                            if (pop_boundary)
                                state <= STATE_DROP;
                            else
                                state <= STATE_IDLE;
                        end else if (marker_ready && !discard_waiting) begin
                            discard_waiting <= 1'b1;
                            waiting_toggle <= strobe_toggle;
                        end
                    end

                    default: state <= STATE_IDLE;
                endcase
            end
        end
    end

    // Fill the data FIFO and report its level to the sequencer
    always @(posedge clk_core) begin
        if (push_beat || push_zero)
            data_fifo[data_write[3:0]] <= push_beat ? win_data : 128'd0;
    end

    wire [4:0] available = pushed - claimed_seen;

    // Advance every head pointer copy with data_read
    integer copy;

    always @(posedge clk_core) begin
        if (reset) begin
            head_read <= {4*SLICES{1'b0}};
        end else if (data_pop) begin
            for (copy = 0; copy < SLICES; copy = copy + 1)
                head_read[4*copy +: 4] <= head_read[4*copy +: 4] + 4'd1;
        end
    end

    always @(posedge clk_core) begin
        if (reset) begin
            data_write <= 5'd0;
            data_read <= 5'd0;
            pushed <= 5'd0;
            claimed_seen <= 5'd0;
            data_at_least <= 4'd0;
        end else begin
            claimed_seen <= claimed_beats;
            if (push_beat || push_zero) begin
                data_write <= data_write + 5'd1;
                pushed <= pushed + 5'd1;
            end
            if (data_pop)
                data_read <= data_read + 5'd1;
            data_at_least[1] <= (available >= 5'd1);
            data_at_least[2] <= (available >= 5'd2);
            data_at_least[3] <= (available >= 5'd3);
            data_at_least[4] <= (available >= 5'd4);
        end
    end

    assign active = (state != STATE_IDLE) || job_pending || (data_count != 5'd0);

endmodule
