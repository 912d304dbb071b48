// Reference array builder, streaming 16 substituted and filtered samples a cycle from the neighbour store.
module ref_builder (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         rst_n,

    input  wire         start,
    input  wire [2:0]   size_code,
    input  wire         filter_enable,
    input  wire [4:0]   available,                // left below, left, corner, above, above right
    input  wire [9:0]   corner,
    input  wire [3:0]   left_line,
    input  wire [5:0]   left_base,
    input  wire [3:0]   above_line_low,
    input  wire [3:0]   above_line_high,
    input  wire [5:0]   above_base,

    output wire         read_request,
    output reg          read_reverse,
    output reg  [3:0]   read_line_low,
    output reg  [3:0]   read_line_high,
    output reg  [5:0]   read_position,
    output wire [3:0]   read_kind,
    input  wire         read_grant,

    input  wire         return_valid,
    input  wire [3:0]   return_kind,
    input  wire [159:0] return_data,

    output wire         idle,
    output wire         reads_issued,
    output wire         busy,
    output wire [9:0]   above_last,

    output wire         ref_valid,
    output wire [159:0] ref_data,
    output wire         ref_last,
    input  wire         ref_ready
);

    localparam DEPTH      = 6;
    localparam KIND_FILL  = 2'd0;
    localparam KIND_LEFT  = 2'd1;
    localparam KIND_ABOVE = 2'd2;

    // BLOCK PARAMETERS
    reg [2:0] block_size_code;
    reg       block_filter;
    reg [4:0] block_available;
    reg [9:0] block_corner;
    reg [3:0] block_left_line;
    reg [5:0] block_left_base;
    reg [3:0] block_above_low;
    reg [3:0] block_above_high;
    reg [5:0] block_above_base;

    wire block_clk;

    pitaya_clock_gate u_cg_block (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_enable),
        .gated_clk   (block_clk)
    );

    always @(posedge block_clk) begin
        block_size_code  <= size_code;
        block_filter     <= filter_enable;
        block_available  <= available;
        block_corner     <= corner;
        block_left_line  <= left_line;
        block_left_base  <= left_base;
        block_above_low  <= above_line_low;
        block_above_high <= above_line_high;
        block_above_base <= above_base;
    end

    wire avail_left_below  = block_available[0];
    wire avail_left        = block_available[1];
    wire avail_corner      = block_available[2];
    wire avail_above       = block_available[3];
    wire avail_above_right = block_available[4];

    wire       size_4      = (block_size_code == 3'd0);
    wire       size_8      = (block_size_code == 3'd1);
    wire [7:0] size        = 8'd4 << block_size_code;
    wire [3:0] window_count = size_4 ? 4'd1 : 4'd1 << (block_size_code - 3'd1);
    wire [2:0] window_last  = window_count[2:0] - 3'd1;   // windows a side minus one

    // READ ISSUE
    reg       issue_active;
    reg [1:0] issue_kind;
    reg [2:0] issue_index;
    reg [3:0] pending;                             // beats promised by issued reads, not yet pushed
    reg [3:0] outstanding;                         // reads issued, data not yet back
    reg [3:0] fifo_count;

    wire issue_final   = (issue_kind == KIND_ABOVE) & (issue_index == window_last);
    wire issue_window_last = (issue_index == window_last);
    wire [1:0] issue_yield = (issue_kind == KIND_FILL) ? 2'd0 :
                             (issue_kind == KIND_LEFT) ? {1'b0, ~size_4} :
                             {issue_final, ~issue_final};
    wire [4:0] credit_used = {1'b0, fifo_count} + {1'b0, pending} + {3'd0, issue_yield};
    wire       credit_ok   = (credit_used <= DEPTH);

    assign read_request = issue_active & credit_ok;
    assign read_kind    = {issue_window_last, 1'b0, issue_kind};

    wire issue = read_request & read_grant;

    wire [5:0] fill_left_position = block_left_base - {1'b0, 5'd1 << block_size_code} - 6'd1;

    always @(*) begin
        case (issue_kind)
            KIND_FILL: begin
                read_reverse   = 1'b0;
                read_line_low  = avail_left ? block_left_line : block_above_low;
                read_line_high = avail_left ? block_left_line : block_above_high;
                read_position  = avail_left ? fill_left_position : block_above_base;
            end
            KIND_LEFT: begin
                read_reverse   = 1'b1;
                read_line_low  = block_left_line;
                read_line_high = block_left_line;
                read_position  = block_left_base - {1'b0, issue_index, 2'd0} - 6'd4;
            end
            default: begin
                read_reverse   = 1'b0;
                read_line_low  = block_above_low;
                read_line_high = block_above_high;
                read_position  = block_above_base + {1'b0, issue_index, 2'd0};
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_active <= 1'b0;
            issue_kind   <= KIND_FILL;
            issue_index  <= 3'd0;
        end else if (start) begin
            issue_active <= 1'b1;
            issue_index  <= 3'd0;
            issue_kind   <= (~available[0] & (available[1] | available[3])) ? KIND_FILL : KIND_LEFT;
        end else if (issue) begin
            if (issue_kind == KIND_FILL) begin
                issue_kind <= KIND_LEFT;
            end else if (issue_window_last) begin
                issue_index <= 3'd0;
                if (issue_kind == KIND_LEFT) begin
                    issue_kind <= KIND_ABOVE;
                end else begin
                    issue_active <= 1'b0;
                end
            end else begin
                issue_index <= issue_index + 3'd1;
            end
        end
    end

    // RETURN SIDE
    wire       return_fill  = return_valid & (return_kind[1:0] == KIND_FILL);
    wire       return_left  = return_valid & (return_kind[1:0] == KIND_LEFT);
    wire       return_above = return_valid & (return_kind[1:0] == KIND_ABOVE);
    wire       return_final = return_kind[3];

    reg [2:0]  return_index;
    reg [9:0]  fill_value;
    reg [9:0]  left_zero;                          // left[0], the sample next to the corner
    reg [79:0] left_short;                         // the eight left samples of a 4x4 block
    reg [9:0]  carry;
    reg [9:0]  above_end;                          // above[S-1] as read
    reg        flush_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            return_index <= 3'd0;
        end else if (return_left | return_above) begin
            return_index <= return_final ? 3'd0 : return_index + 3'd1;
        end
    end

    // With neither the left nor the above segment available, nothing is, and
    // every sample takes the mid value.
    always @(posedge clk) begin
        if (start) begin
            fill_value <= 10'd512;
        end else if (return_fill) begin
            fill_value <= avail_left ? return_data[39:30] : return_data[9:0];
        end
    end

    // SUBSTITUTION
    // Every segment is wholly available or not, so an unavailable lane takes one
    // of three fill values and no chain runs across the lanes.
    wire [9:0] corner_value = avail_corner ? block_corner : (avail_left ? left_zero : fill_value);
    wire [9:0] above_end_now = size_4 ? return_data[39:30] : (size_8 ? return_data[79:70] : above_end);
    wire [9:0] right_fill    = avail_above ? above_end_now : corner_value;

    reg [159:0] substituted;
    reg [7:0]   sample_index;
    integer     lane;

    always @(*) begin
        for (lane = 0; lane < 16; lane = lane + 1) begin
            sample_index = size_4 ? lane[7:0] : {1'b0, return_index, 4'd0} + lane[7:0];
            if (return_kind[1:0] == KIND_LEFT) begin
                if (sample_index < size) begin
                    substituted[10 * lane +: 10] = avail_left_below ? return_data[10 * lane +: 10] : fill_value;
                end else begin
                    substituted[10 * lane +: 10] = avail_left ? return_data[10 * lane +: 10] : fill_value;
                end
            end else begin
                if (sample_index < size) begin
                    substituted[10 * lane +: 10] = avail_above ? return_data[10 * lane +: 10] : corner_value;
                end else begin
                    substituted[10 * lane +: 10] = avail_above_right ? return_data[10 * lane +: 10] : right_fill;
                end
            end
        end
    end

    wire above_end_window = size_4 | size_8 | (return_index == (window_last >> 1));

    always @(posedge clk) begin
        if (return_left & return_final) begin
            left_zero <= size_4 ? return_data[79:70] : return_data[159:150];
        end
        if (return_above) begin
            carry <= size_4 ? substituted[79:70] : substituted[159:150];
        end
        if (return_above & above_end_window) begin
            above_end <= size_4 ? return_data[39:30] : (size_8 ? return_data[79:70] : return_data[159:150]);
        end
    end

    wire left_short_load = return_left & size_4;

    wire left_short_clk;

    pitaya_clock_gate u_cg_left_short (
        .clk         (clk),
        .enable      (left_short_load),
        .test_enable (test_enable),
        .gated_clk   (left_short_clk)
    );

    always @(posedge left_short_clk) begin
        left_short <= substituted[79:0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            flush_pending <= 1'b0;
        end else begin
            flush_pending <= return_above & return_final;
        end
    end

    // BEAT ASSEMBLY
    reg         emit_valid;
    reg [159:0] emit_data;
    reg         emit_first;
    reg         emit_last;

    always @(*) begin
        emit_valid = 1'b0;
        emit_data  = substituted;
        emit_first = 1'b0;
        emit_last  = 1'b0;
        if (flush_pending) begin
            emit_valid = 1'b1;
            emit_data  = {150'd0, carry};
            emit_last  = 1'b1;
        end else if (return_left & ~size_4) begin
            emit_valid = 1'b1;
            emit_first = (return_index == 3'd0);
        end else if (return_above & size_4) begin
            emit_valid = 1'b1;
            emit_data  = {substituted[69:0], corner_value, left_short};
            emit_first = 1'b1;
        end else if (return_above) begin
            emit_valid = 1'b1;
            emit_data  = {substituted[149:0], (return_index == 3'd0) ? corner_value : carry};
        end
    end

    // FILTER
    // A beat is held until the next one arrives, because its last sample is
    // filtered with the first sample of the next beat.
    reg         held_valid;
    reg [159:0] held_data;
    reg         held_first;
    reg         held_last;
    reg [9:0]   previous_sample;

    reg [159:0] filtered;
    reg [11:0]  tap_sum;
    reg [9:0]   tap_left;
    reg [9:0]   tap_right;
    integer     position;

    always @(*) begin
        for (position = 0; position < 16; position = position + 1) begin
            tap_left  = (position == 0) ? previous_sample : held_data[10 * position - 10 +: 10];
            tap_right = (position == 15) ? emit_data[9:0] : held_data[10 * position + 10 +: 10];
            tap_sum   = {2'd0, tap_left} + {1'd0, held_data[10 * position +: 10], 1'b0} + {2'd0, tap_right} + 12'd2;
            if (!block_filter || held_last || (held_first && position == 0)) begin
                filtered[10 * position +: 10] = held_data[10 * position +: 10];
            end else begin
                filtered[10 * position +: 10] = tap_sum[11:2];
            end
        end
    end

    wire push = held_valid & (held_last | emit_valid);

    always @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else if (emit_valid) begin
            held_valid <= 1'b1;
        end else if (push) begin
            held_valid <= 1'b0;
        end
    end

    wire held_clk;

    pitaya_clock_gate u_cg_held (
        .clk         (clk),
        .enable      (emit_valid),
        .test_enable (test_enable),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_data       <= emit_data;
        held_first      <= emit_first;
        held_last       <= emit_last;
        previous_sample <= held_data[159:150];
    end

    // OUTPUT QUEUE
    // The head entry is the port register. Reads are issued only against free
    // entries, so a stalled port never drops a beat.
    reg [160:0] entry [0:DEPTH-1];
    reg         head_valid;
    wire        pop = head_valid & ref_ready;
    wire [3:0]  count_after_pop = fifo_count - {3'd0, pop};
    integer     slot;

    always @(posedge clk) begin
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin
            if (push && {28'd0, count_after_pop} == slot) begin
                entry[slot] <= {held_last, filtered};
            end else if (pop && slot < DEPTH - 1) begin
                entry[slot] <= entry[slot + 1];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fifo_count <= 4'd0;
            head_valid <= 1'b0;
        end else begin
            fifo_count <= count_after_pop + {3'd0, push};
            head_valid <= (count_after_pop != 4'd0) | push;
        end
    end

    assign ref_valid = head_valid;
    assign ref_data  = entry[0][159:0];
    // The queue storage has no reset, so the last flag is qualified to stay
    // known while the port is idle.
    assign ref_last  = head_valid & entry[0][160];

    // CREDIT AND STATUS
    always @(posedge clk) begin
        if (!rst_n) begin
            pending     <= 4'd0;
            outstanding <= 4'd0;
        end else begin
            pending     <= pending + (issue ? {2'd0, issue_yield} : 4'd0) - {3'd0, push};
            outstanding <= outstanding + {3'd0, issue} - {3'd0, return_valid};
        end
    end

    assign idle         = ~issue_active & (outstanding == 4'd0) & ~flush_pending & ~held_valid;
    assign reads_issued = ~issue_active;
    assign busy         = ~idle | head_valid;
    assign above_last   = above_end;

endmodule
