// Luma down-sampler for CCLM, filling the four down-sampled luma banks.
module luma_downsample (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         rst_n,

    input  wire         start,
    input  wire [2:0]   size_code,
    input  wire         chroma_format,
    input  wire         collocated,
    input  wire         left_available,         // availL
    input  wire         above_available,        // availT

    output wire         edge_read_request,
    output wire         edge_read_above,
    output wire [1:0]   edge_read_index,
    input  wire         edge_read_grant,
    input  wire         edge_return_valid,
    input  wire         edge_return_above,
    input  wire [1:0]   edge_return_index,
    input  wire [159:0] edge_return_data,

    input  wire         luma_valid,
    input  wire [159:0] luma_data,
    output wire         luma_ready,

    output reg          busy,
    output reg  [8:0]   written_words,
    output reg          written_all,
    input  wire [8:0]   read_word,

    input  wire [3:0]   bank_read_enable,
    input  wire [23:0]  bank_read_address,
    output wire [255:0] bank_read_data
);

    // BLOCK CONFIGURATION
    reg       format_422;
    reg       five_tap;
    reg       size_8;
    reg [1:0] segment_last;                        // luma beats per row minus one, also left chunks minus one
    reg [8:0] beats_left;
    reg       left_taps;                           // column -1 read from the store
    reg       above_taps;                          // five taps with row -1 read from the store

    wire      start_above = collocated & ~chroma_format & above_available;

    always @(posedge clk) begin
        if (!rst_n) begin
            format_422   <= 1'b0;
            five_tap     <= 1'b0;
            size_8       <= 1'b0;
            segment_last <= 2'd0;
            left_taps    <= 1'b0;
            above_taps   <= 1'b0;
        end else if (start) begin
            format_422   <= chroma_format;
            five_tap     <= collocated & ~chroma_format;
            size_8       <= (size_code == 3'd1);
            segment_last <= (size_code == 3'd4) ? 2'd3 : (size_code == 3'd3) ? 2'd1 : 2'd0;
            left_taps    <= left_available;
            above_taps   <= start_above;
        end
    end

    // ACCEPT SIDE
    reg  [1:0] segment;
    reg  [5:0] row;                                // luma row, or row pair for 8x8
    reg  [8:0] accept_word;
    reg  [2:0] accept_offset;
    reg        chunk_ready;                        // chunk holds column -1 of rows 16*chunk_index on
    reg  [1:0] chunk_index;
    reg        above_pending;                      // segments of row -1 not yet in the partial sums

    wire       produce = format_422 | size_8 | row[0];
    wire       count_4 = size_8 & ~format_422;
    wire       accept  = luma_valid & luma_ready;

    // Ring space check: the last word the next beat may touch must stay within
    // 256 words of the lowest word the predictor still needs.
    wire       two_words   = count_4 ? 1'b0 : (accept_offset >= 3'd5);
    wire       one_word    = count_4 ? (accept_offset >= 3'd3) : 1'b1;
    wire [9:0] next_last   = {1'b0, accept_word} + {8'd0, two_words, one_word & ~two_words};
    wire [9:0] ring_limit  = {1'b0, read_word} + 10'd256;
    wire       ring_space  = (next_last < ring_limit);

    // A row's first beat waits for the chunk that holds its left sample, and
    // every beat waits until row -1 is in the partial sums. The first row of a
    // chunk may take its sample from the read data as the chunk arrives.
    wire [3:0] left_row      = size_8 ? {row[2:0], 1'b0} : row[3:0];
    wire       chunk_current = chunk_ready & (chunk_index == row[5:4]);
    wire       chunk_bypass  = edge_return_valid & ~edge_return_above & (edge_return_index == row[5:4]) &
                               (left_row == 4'd0);
    wire       edge_ok       = ~above_pending & (~left_taps | (segment != 2'd0) | chunk_current | chunk_bypass);

    assign luma_ready = (beats_left != 9'd0) & ring_space & edge_ok;

    // Word and offset of the down-sampled position after this beat
    reg  [8:0] advance_word;
    reg  [2:0] advance_offset;

    always @(*) begin
        if (count_4) begin
            if (accept_offset >= 3'd2) begin
                advance_word   = accept_word + 9'd1;
                advance_offset = accept_offset - 3'd2;
            end else begin
                advance_word   = accept_word;
                advance_offset = accept_offset + 3'd4;
            end
        end else begin
            if (accept_offset >= 3'd4) begin
                advance_word   = accept_word + 9'd2;
                advance_offset = accept_offset - 3'd4;
            end else begin
                advance_word   = accept_word + 9'd1;
                advance_offset = accept_offset + 3'd2;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beats_left    <= 9'd0;
            segment       <= 2'd0;
            row           <= 6'd0;
            accept_word   <= 9'd0;
            accept_offset <= 3'd0;
        end else if (start) begin
            beats_left    <= 9'd4 << (2 * (size_code - 3'd1));
            segment       <= 2'd0;
            row           <= 6'd0;
            accept_word   <= 9'd0;
            accept_offset <= 3'd0;
        end else if (accept) begin
            beats_left <= beats_left - 9'd1;
            if (segment == segment_last) begin
                segment <= 2'd0;
                row     <= row + 6'd1;
            end else begin
                segment <= segment + 2'd1;
            end
            if (produce) begin
                accept_word   <= advance_word;
                accept_offset <= advance_offset;
            end
        end
    end

    // EDGE READS
    // Column -1 is read 16 rows at a time into the chunk register, and the
    // next chunk only once every row of the present one has been taken. For
    // five taps row -1 is read first, 16 samples at a time, and each read
    // passes stage A as an odd row without output, so that its even samples
    // wait in the partial sums as the upper taps of row 0.
    reg         edge_active;                       // reads left to issue
    reg         edge_above;
    reg  [1:0]  edge_index;
    reg         inject;
    reg  [1:0]  inject_segment;
    reg  [159:0] chunk;

    wire [1:0] chunk_wanted = row[5:4] + {1'b0, (segment != 2'd0) & (row[3:0] == 4'd15)};
    wire       edge_issue   = edge_read_request & edge_read_grant;

    assign edge_read_request = edge_active & (edge_above | (edge_index == chunk_wanted));
    assign edge_read_above   = edge_above;
    assign edge_read_index   = edge_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            edge_active   <= 1'b0;
            edge_above    <= 1'b0;
            edge_index    <= 2'd0;
            chunk_ready   <= 1'b0;
            chunk_index   <= 2'd0;
            above_pending <= 1'b0;
            inject        <= 1'b0;
        end else if (start) begin
            edge_active   <= left_available | start_above;
            edge_above    <= start_above;
            edge_index    <= 2'd0;
            chunk_ready   <= 1'b0;
            chunk_index   <= 2'd0;
            above_pending <= start_above;
            inject        <= 1'b0;
        end else begin
            if (edge_issue) begin
                if (edge_index == segment_last) begin
                    edge_active <= edge_above & left_taps;
                    edge_above  <= 1'b0;
                    edge_index  <= 2'd0;
                end else begin
                    edge_index  <= edge_index + 2'd1;
                end
            end
            if (edge_issue && !edge_above) begin
                chunk_ready <= 1'b0;
                chunk_index <= edge_index;
            end else if (edge_return_valid && !edge_return_above) begin
                chunk_ready <= 1'b1;
            end
            inject <= edge_return_valid & edge_return_above;
            if (inject && inject_segment == segment_last) begin
                above_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        inject_segment <= edge_return_index;
    end

    wire chunk_clk;

    pitaya_clock_gate u_cg_chunk (
        .clk         (clk),
        .enable      (edge_return_valid),
        .test_enable (test_enable),
        .gated_clk   (chunk_clk)
    );

    always @(posedge chunk_clk) begin
        chunk <= edge_return_data;
    end

    // Left samples of a beat: column -1 of its row, and of its second row for 8x8
    wire [9:0]  left_stored = left_taps ? chunk[10 * left_row +: 10] : luma_data[9:0];
    wire [9:0]  left_below  = left_taps ? chunk[20 * row[1:0] + 10 +: 10] : luma_data[89:80];
    wire [9:0]  left_first  = chunk_bypass ? edge_return_data[9:0] : left_stored;
    wire [9:0]  left_second = chunk_bypass ? edge_return_data[19:10] : left_below;

    // An injected segment replaces the even lanes, which hold the centre taps.
    reg  [159:0] beat_data;
    integer      even_lane;

    always @(*) begin
        beat_data = luma_data;
        for (even_lane = 0; even_lane < 16; even_lane = even_lane + 2) begin
            if (inject) begin
                beat_data[10 * even_lane +: 10] = chunk[10 * even_lane +: 10];
            end
        end
    end

    // Edge sample order
    edge_samples_in_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 20)
        !accept || (!above_pending && (!left_taps || segment != 2'd0 || chunk_current || chunk_bypass)));

    edge_chunk_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 20)
        !(edge_return_valid && !edge_return_above) || (edge_return_index == chunk_wanted));

    // STAGE A: BEAT REGISTER
    reg         a_valid;
    reg [159:0] a_data;
    reg         a_produce;
    reg         a_segment_first;
    reg [1:0]   a_segment;
    reg         a_row_odd;
    reg         a_row_zero;
    reg [8:0]   a_word;
    reg [2:0]   a_offset;
    reg         a_count_4;
    reg         a_last;
    reg [9:0]   a_left_first;
    reg [9:0]   a_left_second;

    wire beat_load = accept | inject;

    always @(posedge clk) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
        end else begin
            a_valid <= beat_load;
        end
    end

    wire beat_clk;

    pitaya_clock_gate u_cg_beat (
        .clk         (clk),
        .enable      (beat_load),
        .test_enable (test_enable),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        a_data          <= beat_data;
        a_produce       <= produce & ~inject;
        a_segment_first <= (segment == 2'd0);
        a_segment       <= inject ? inject_segment : segment;
        a_row_odd       <= row[0] | inject;
        a_row_zero      <= (row == 6'd0) & ~above_taps;
        a_left_first    <= left_first;
        a_left_second   <= left_second;
        a_word          <= accept_word;
        a_offset        <= accept_offset;
        a_count_4       <= count_4;
        a_last          <= (beats_left == 9'd1);
    end

    // STAGE B: FILTERS
    // The even row of a 4:2:0 pair is kept as 32 partial sums, which the odd
    // row completes. For the five-tap filter an entry also carries the odd
    // row above (2yc-1) between the two uses, and row -1 before row 0.
    reg  [9:0]   last_sample;                      // column 16*segment-1 of the current row
    wire [415:0] partial;
    wire [95:0]  sum_3;
    wire [79:0]  filtered;

    genvar pair;
    genvar segment_index;

    generate
        for (pair = 0; pair < 8; pair = pair + 1) begin : g_pair
            wire [9:0]  centre = a_data[20 * pair +: 10];
            wire [9:0]  right  = a_data[20 * pair + 10 +: 10];
            wire [9:0]  left;
            wire [9:0]  lower_centre;
            wire [11:0] lower_sum;

            if (pair == 0) begin : g_first
                assign left = a_segment_first ? a_left_first : last_sample;
            end else if (pair == 4) begin : g_middle
                assign left = size_8 ? a_left_second : a_data[79:70];
            end else begin : g_inner
                assign left = a_data[20 * pair - 10 +: 10];
            end

            if (pair < 4) begin : g_lower
                assign lower_centre = a_data[20 * pair + 80 +: 10];
                assign lower_sum    = sum_3[12 * pair + 48 +: 12];
            end else begin : g_no_lower
                assign lower_centre = 10'd0;
                assign lower_sum    = 12'd0;
            end

            assign sum_3[12 * pair +: 12] = {2'd0, left} + {1'b0, centre, 1'b0} + {2'd0, right};

            wire [12:0] sum_5  = {3'd0, left} + {1'b0, centre, 2'd0} + {3'd0, right};
            wire [12:0] stored = partial[13 * pair + 104 * a_segment +: 13];
            wire [12:0] upper  = a_row_zero ? {3'd0, centre} : stored;

            reg  [12:0] total;
            reg  [12:0] partial_value;
            reg         partial_write;

            always @(*) begin
                total         = 13'd0;
                partial_value = {3'd0, centre};
                partial_write = 1'b0;
                if (format_422) begin
                    total = {1'b0, sum_3[12 * pair +: 12]} + 13'd2;
                end else if (size_8) begin
                    if (five_tap) begin
                        total         = upper + sum_5 + {3'd0, lower_centre} + 13'd4;
                        partial_value = {3'd0, lower_centre};
                        partial_write = (pair < 4);
                    end else begin
                        total = {1'b0, sum_3[12 * pair +: 12]} + {1'b0, lower_sum} + 13'd4;
                    end
                end else if (a_row_odd) begin
                    if (five_tap) begin
                        total         = stored + {3'd0, centre} + 13'd4;
                        partial_write = 1'b1;
                    end else begin
                        total = stored + {1'b0, sum_3[12 * pair +: 12]} + 13'd4;
                    end
                end else begin
                    partial_value = five_tap ? upper + sum_5 : {1'b0, sum_3[12 * pair +: 12]};
                    partial_write = 1'b1;
                end
            end

            assign filtered[10 * pair +: 10] = format_422 ? total[11:2] : total[12:3];

            for (segment_index = 0; segment_index < 4; segment_index = segment_index + 1) begin : g_segment
                reg [12:0] entry;

                always @(posedge clk) begin
                    if (a_valid && partial_write && a_segment == segment_index) begin
                        entry <= partial_value;
                    end
                end

                assign partial[13 * pair + 104 * segment_index +: 13] = entry;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (a_valid) begin
            last_sample <= a_data[159:150];
        end
    end

    reg        b_valid;
    reg [79:0] b_samples;
    reg [8:0]  b_word;
    reg [2:0]  b_offset;
    reg        b_count_4;
    reg        b_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            b_valid <= 1'b0;
        end else begin
            b_valid <= a_valid & a_produce;
        end
    end

    wire samples_load = a_valid & a_produce;

    wire samples_clk;

    pitaya_clock_gate u_cg_samples (
        .clk         (clk),
        .enable      (samples_load),
        .test_enable (test_enable),
        .gated_clk   (samples_clk)
    );

    always @(posedge samples_clk) begin
        b_samples <= filtered;
        b_word    <= a_word;
        b_offset  <= a_offset;
        b_count_4 <= a_count_4;
        b_last    <= a_last;
    end

    // STAGE C: BANK WRITE
    // The beat's samples are shifted to their lane in a four-word window, and
    // each bank takes the window word that falls on it. The fourth word is
    // always empty.
    wire [239:0] window_data  = {160'd0, b_samples} << (10 * b_offset);
    wire [23:0]  window_lanes = (b_count_4 ? 24'h00000f : 24'h0000ff) << b_offset;

    wire [3:0]   write_enable;
    wire [23:0]  write_address;
    wire [255:0] write_data;
    wire [255:0] write_mask;

    genvar bank;
    genvar lane;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_write
            wire [1:0] relative  = bank - b_word[1:0];
            wire [8:0] bank_word = b_word + {7'd0, relative};
            wire [5:0] lanes     = window_lanes[6 * relative +: 6];

            assign write_enable[bank]           = b_valid & (lanes != 6'd0);
            assign write_address[6 * bank +: 6] = bank_word[7:2];
            assign write_data[64 * bank +: 64]  = {4'd0, window_data[60 * relative +: 60]};

            for (lane = 0; lane < 6; lane = lane + 1) begin : g_lane
                assign write_mask[64 * bank + 10 * lane +: 10] = {10{lanes[lane]}};
            end
            assign write_mask[64 * bank + 60 +: 4] = 4'd0;
        end
    endgenerate

    // Complete words after this write
    wire [3:0] end_offset = {1'b0, b_offset} + (b_count_4 ? 4'd4 : 4'd8);
    wire [8:0] end_word   = b_word + ((end_offset >= 4'd12) ? 9'd2 : (end_offset >= 4'd6) ? 9'd1 : 9'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            busy          <= 1'b0;
            written_words <= 9'd0;
            written_all   <= 1'b0;
        end else if (start) begin
            busy          <= 1'b1;
            written_words <= 9'd0;
            written_all   <= 1'b0;
        end else if (b_valid) begin
            written_words <= end_word;
            if (b_last) begin
                busy        <= 1'b0;
                written_all <= 1'b1;
            end
        end
    end

    // BANKS
    pitaya_rf_64x64 u_bank0 (
        .clk           (clk),
        .write_enable  (write_enable[0]),
        .write_address (write_address[5:0]),
        .write_data    (write_data[63:0]),
        .write_mask    (write_mask[63:0]),
        .read_enable   (bank_read_enable[0]),
        .read_address  (bank_read_address[5:0]),
        .read_data     (bank_read_data[63:0])
    );

    pitaya_rf_64x64 u_bank1 (
        .clk           (clk),
        .write_enable  (write_enable[1]),
        .write_address (write_address[11:6]),
        .write_data    (write_data[127:64]),
        .write_mask    (write_mask[127:64]),
        .read_enable   (bank_read_enable[1]),
        .read_address  (bank_read_address[11:6]),
        .read_data     (bank_read_data[127:64])
    );

    pitaya_rf_64x64 u_bank2 (
        .clk           (clk),
        .write_enable  (write_enable[2]),
        .write_address (write_address[17:12]),
        .write_data    (write_data[191:128]),
        .write_mask    (write_mask[191:128]),
        .read_enable   (bank_read_enable[2]),
        .read_address  (bank_read_address[17:12]),
        .read_data     (bank_read_data[191:128])
    );

    pitaya_rf_64x64 u_bank3 (
        .clk           (clk),
        .write_enable  (write_enable[3]),
        .write_address (write_address[23:18]),
        .write_data    (write_data[255:192]),
        .write_mask    (write_mask[255:192]),
        .read_enable   (bank_read_enable[3]),
        .read_address  (bank_read_address[23:18]),
        .read_data     (bank_read_data[255:192])
    );

endmodule
