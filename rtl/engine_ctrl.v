// Engine controller that sequences the blocks of a CTU row and runs the store, gather and write-back traffic.
module engine_ctrl (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         rst_n,

    input  wire         cmd_valid,
    input  wire [63:0]  cmd_data,
    output reg          cmd_ready,

    input  wire         rec_valid,
    input  wire [159:0] rec_data,
    input  wire         rec_last,
    output reg          rec_ready,

    input  wire         slot,
    output reg          lb_req_valid,
    output reg          lb_req_write,
    output reg  [10:0]  lb_req_word,
    output reg  [3:0]   lb_req_offset,
    output reg  [119:0] lb_req_data,
    input  wire         lb_rsp_valid,
    input  wire [159:0] lb_rsp_data,

    input  wire [6:0]   pred_written,
    input  wire [6:0]   pred_gathered,
    output reg  [15:0]  trk_row,
    output reg          trk_row_valid,
    output reg  [6:0]   trk_gathered,
    output reg  [6:0]   trk_written,
    output wire         trk_first,
    output reg          busy,
    output reg          blk_done,
    output reg          pic_done,

    output reg          store_request_valid,
    output reg          store_request_write,
    output reg          store_request_diagonal,
    output reg          store_request_reverse,
    output reg  [3:0]   store_request_line_low,
    output reg  [3:0]   store_request_line_high,
    output reg  [5:0]   store_request_position,
    output reg  [3:0]   store_request_mask,
    output reg  [159:0] store_request_data,
    output reg  [6:0]   store_request_tag,
    input  wire         store_read_valid,
    input  wire [6:0]   store_read_tag,
    input  wire [159:0] store_read_data,

    output wire         ref_start,
    output wire [2:0]   ref_size_code,
    output wire         ref_filter,
    output wire [4:0]   ref_available,
    output wire [9:0]   ref_corner,
    output wire [3:0]   ref_left_line,
    output wire [5:0]   ref_left_base,
    output wire [3:0]   ref_above_line_low,
    output wire [3:0]   ref_above_line_high,
    output wire [5:0]   ref_above_base,
    input  wire         ref_read_request,
    input  wire         ref_read_reverse,
    input  wire [3:0]   ref_read_line_low,
    input  wire [3:0]   ref_read_line_high,
    input  wire [5:0]   ref_read_position,
    input  wire [3:0]   ref_read_kind,
    output wire         ref_read_grant,
    output wire         ref_return_valid,
    input  wire         ref_idle,
    input  wire         ref_reads_issued,
    input  wire         ref_busy,
    input  wire [9:0]   ref_above_last,

    output wire         unit_start,
    output wire [2:0]   unit_size_code,
    output wire         unit_chroma_format,
    output wire         unit_collocated,
    output wire         unit_ctu_top_edge,
    output wire         unit_neighbours,
    output wire         ds_luma_valid,
    output wire [159:0] ds_luma_data,
    input  wire         ds_luma_ready,
    input  wire         ds_busy,
    output wire         unit_avail_left,
    output wire         unit_avail_above,
    input  wire         edge_read_request,
    input  wire         edge_read_above,
    input  wire [1:0]   edge_read_index,
    output wire         edge_read_grant,
    output wire         edge_return_valid,
    output reg          pick_valid,
    output reg          pick_left,
    output reg          pick_first,
    output reg  [89:0]  pick_luma,
    output reg  [9:0]   pick_cb,
    output reg  [9:0]   pick_cr,
    input  wire         model_busy,
    input  wire         pred_busy,
    input  wire         pred_done
);

    localparam OP_CTU   = 4'd2;
    localparam OP_BLOCK = 4'd3;

    localparam ST_IDLE    = 4'd0;
    localparam ST_WAIT    = 4'd1;
    localparam ST_REF     = 4'd2;
    localparam ST_CAPTURE = 4'd3;
    localparam ST_FETCH   = 4'd4;
    localparam ST_LUMA    = 4'd5;
    localparam ST_PRED    = 4'd6;
    localparam ST_CHROMA  = 4'd7;
    localparam ST_DONE    = 4'd8;

    localparam OWNER_REF     = 3'd1;
    localparam OWNER_CAPTURE = 3'd2;
    localparam OWNER_FETCH   = 3'd3;
    localparam OWNER_WB      = 3'd4;
    localparam OWNER_EDGE    = 3'd5;

    // Store lines (line 10 is not used)
    localparam LINE_TOP           = 4'd0;
    localparam LINE_LEFT          = 4'd4;
    localparam LINE_ABOVE         = 4'd8;
    localparam LINE_CHROMA_TOP    = 4'd11;
    localparam LINE_CHROMA_LEFT   = 4'd12;
    localparam LINE_CHROMA_ABOVE  = 4'd14;
    localparam CHROMA_WORD_BASE   = 11'd640;

    reg [3:0] state;

    // COMMAND INPUT
    reg [63:0] command_head;
    reg [63:0] command_next;
    reg [1:0]  command_count;
    wire       command_take = cmd_valid & cmd_ready;
    wire       command_pop;

    always @(posedge clk) begin
        if (command_take && (command_count == 2'd0 || (command_count == 2'd1 && command_pop))) begin
            command_head <= cmd_data;
        end else if (command_pop) begin
            command_head <= command_next;
        end
    end

    wire command_next_clk;

    pitaya_clock_gate u_cg_command_next (
        .clk         (clk),
        .enable      (command_take),
        .test_enable (test_enable),
        .gated_clk   (command_next_clk)
    );

    always @(posedge command_next_clk) begin
        command_next <= cmd_data;
    end

    wire [1:0] command_count_next = command_count + {1'b0, command_take} - {1'b0, command_pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            command_count <= 2'd0;
            cmd_ready     <= 1'b0;
        end else begin
            command_count <= command_count_next;
            cmd_ready     <= (command_count_next != 2'd2);
        end
    end

    wire       command_valid = (command_count != 2'd0);
    wire [3:0] command_op    = command_head[63:60];

    // ROW AND CTU
    reg        row_active;
    reg        row_first;
    reg        row_last;
    reg        format_422;
    reg        collocated;
    reg [5:0]  width;
    reg        ctu_open;
    reg [5:0]  ctu_column;
    reg [2:0]  size_code;
    reg        row0_done;

    // BLOCK
    reg [6:0]  block_x;
    reg [6:0]  block_y;
    reg [1:0]  block_line;
    reg        block_filter;
    reg        block_cclm;

    wire [7:0] size        = 8'd4 << size_code;
    wire [7:0] block_right = {1'b0, block_x} + size;       // x + S
    wire [7:0] block_below = {1'b0, block_y} + size;       // y + S
    wire       block_top   = (block_y == 7'd0);
    wire       last_column = ({1'b0, ctu_column} + 7'd1 == {1'b0, width});
    wire       ctu_last_block = (block_right == 8'd128) & (block_below == 8'd128);

    // AVAILABILITY
    wire avail_above       = ~block_top | ~row_first;
    wire avail_above_right = block_top ? (~row_first & ((block_right < 8'd128) | ~last_column)) : (block_right < 8'd128);
    wire avail_left        = (block_x != 7'd0) | (ctu_column != 6'd0);
    wire avail_left_below  = (block_x == 7'd0) & (ctu_column != 6'd0) & (block_below < 8'd128);
    wire avail_corner      = avail_above & avail_left;

    // GATHER STATE
    reg [5:0]  gather_range;                       // next range to request
    reg        gather_chroma;
    reg [2:0]  gather_window;
    reg [10:0] gather_word;
    reg [3:0]  gather_offset;
    reg [10:0] gather_base_word;
    reg [3:0]  gather_base_offset;
    reg [6:0]  gathered_count;                     // ranges whose last response is stored
    reg [1:0]  gather_inflight;

    wire [6:0] gathers_needed = last_column ? {1'b0, width} : {1'b0, ctu_column} + 7'd2;
    wire       gathers_ready  = row_first | (gathered_count >= gathers_needed);

    // WRITE-BACK STATE
    reg        wb_active;                          // source reads of a range still to issue
    reg [5:0]  wb_column;
    reg        wb_chroma;
    reg [7:0]  wb_t;                               // first sample of the word, relative to the range, signed
    reg [9:0]  wb_word;
    reg [7:0]  wb_progress;                        // samples of the component read so far
    reg [9:0]  wb_range_word;
    reg [7:0]  wb_range_t;
    reg [9:0]  wb_next_word;
    reg [7:0]  wb_next_t;
    reg        wb_read_inflight;
    reg [7:0]  wb_read_t;
    reg        wb_read_chroma;
    reg [9:0]  wb_read_word;
    reg        wb_read_last;
    reg [5:0]  wb_read_column;
    reg        wb_stage_valid;
    reg [10:0] wb_stage_word;
    reg [119:0] wb_stage_data;
    reg        wb_stage_last;
    reg [5:0]  wb_stage_column;
    reg [79:0] tail_luma;                         // leading eight samples of the last word
    reg [79:0] tail_chroma;

    wire wb_luma_holds   = wb_active & ~wb_chroma & (wb_progress < block_right);
    wire wb_chroma_holds = wb_active & (~wb_chroma | (wb_progress < block_right));
    wire luma_write_ok   = ~block_top | ~wb_luma_holds;
    wire chroma_write_ok = ~block_top | ~wb_chroma_holds;
    wire wb_previous_done = ~wb_active | (wb_column == ctu_column);

    // GATHER PERMISSION
    // Range k goes to gathered slot k mod 2. It may be fetched one CTU ahead,
    // once the first block row of the current CTU and the write-back of the
    // previous CTU no longer read the slot it replaces.
    wire [6:0] gather_limit    = {1'b0, ctu_column} + 7'd1;
    wire       gather_in_reach = ({1'b0, gather_range} <= gather_limit) |
                                 (({1'b0, gather_range} == gather_limit + 7'd1) & row0_done & wb_previous_done);
    wire       gather_window_ok = (state != ST_REF) & ~((state == ST_WAIT) & gathers_ready);
    // The tracker answers for a new row two register stages after trk_row
    // changes, so its figures are ignored for three cycles after a row starts.
    reg  [1:0] tracker_settle;
    wire       tracker_current = (tracker_settle == 2'd0);

    wire       gather_wanted   = row_active & ~row_first & tracker_current & (gather_range < width) &
                                 (pred_written >= {1'b0, gather_range} + 7'd1) & gather_in_reach;
    wire       gather_allowed  = gather_wanted & gather_window_ok & (gather_inflight != 2'd2);

    // BLOCK SEQUENCER
    wire       command_is_ctu   = (command_op == OP_CTU);
    wire       command_is_block = (command_op == OP_BLOCK);
    wire       command_new_row  = (command_head[13:8] == 6'd0);
    wire       row_clear        = ~wb_active & ~wb_stage_valid & ~wb_read_inflight & (gather_inflight == 2'd0);
    wire       accept_ctu       = (state == ST_IDLE) & command_valid & command_is_ctu & (~command_new_row | row_clear);
    wire       accept_block     = (state == ST_IDLE) & command_valid & command_is_block & ctu_open;
    wire       drop_command     = (state == ST_IDLE) & command_valid & ~command_is_ctu & ~(command_is_block & ctu_open);
    assign     command_pop      = accept_ctu | accept_block | drop_command;

    wire       units_idle       = ~ds_busy & ~model_busy & ~pred_busy;
    wire       start_reference  = (state == ST_WAIT) & gathers_ready & (gather_inflight == 2'd0) & ref_idle;

    reg  [1:0] capture_pending;                    // bit 0 next-block corner, bit 1 next-row corner
    reg  [3:0] fetch_issued;
    reg        pred_done_seen;
    reg  [8:0] luma_index;
    reg  [8:0] chroma_index;
    wire       luma_finished;
    wire       chroma_finished;
    wire       capture_grant;
    wire       fetch_grant;

    wire       capture_done     = (capture_pending == 2'd0) | ((capture_pending == 2'd1 || capture_pending == 2'd2) & capture_grant);
    wire       start_units      = (state == ST_CAPTURE) & capture_done & block_cclm & units_idle;
    wire       neighbours       = avail_above | avail_left;
    wire       fetch_finished   = ~neighbours | ((fetch_issued == 4'd11) & fetch_grant);

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= ST_IDLE;
        end else begin
            case (state)
                ST_IDLE: begin
                    if (accept_block) begin
                        state <= ST_WAIT;
                    end
                end
                ST_WAIT: begin
                    if (start_reference) begin
                        state <= ST_REF;
                    end
                end
                ST_REF: begin
                    if (ref_reads_issued) begin
                        state <= ST_CAPTURE;
                    end
                end
                ST_CAPTURE: begin
                    if (capture_done && !block_cclm) begin
                        state <= ST_LUMA;
                    end else if (start_units) begin
                        state <= ST_FETCH;
                    end
                end
                ST_FETCH: begin
                    if (fetch_finished) begin
                        state <= ST_LUMA;
                    end
                end
                ST_LUMA: begin
                    if (luma_finished) begin
                        state <= ST_PRED;
                    end
                end
                ST_PRED: begin
                    if (!block_cclm || pred_done_seen) begin
                        state <= ST_CHROMA;
                    end
                end
                ST_CHROMA: begin
                    if (chroma_finished) begin
                        state <= ST_DONE;
                    end
                end
                default: begin
                    state <= ST_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            capture_pending <= 2'd0;
        end else if (state == ST_REF && ref_reads_issued) begin
            capture_pending <= {(block_x == 7'd0) & (block_below < 8'd128), ~block_top & (block_right < 8'd128)};
        end else if (capture_grant) begin
            capture_pending <= capture_pending[0] ? {capture_pending[1], 1'b0} : 2'd0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pred_done_seen <= 1'b0;
        end else if (start_units) begin
            pred_done_seen <= 1'b0;
        end else if (pred_done) begin
            pred_done_seen <= 1'b1;
        end
    end

    // CTU AND BLOCK REGISTERS
    wire ctu_complete = (state == ST_DONE) & ctu_last_block;
    wire row_complete = ctu_complete & last_column;

    always @(posedge clk) begin
        if (!rst_n) begin
            row_active <= 1'b0;
            row_first  <= 1'b0;
            row_last   <= 1'b0;
            format_422 <= 1'b0;
            collocated <= 1'b0;
            width      <= 6'd1;
            ctu_open   <= 1'b0;
            ctu_column <= 6'd0;
            size_code  <= 3'd0;
            row0_done  <= 1'b0;
            block_x    <= 7'd0;
            block_y    <= 7'd0;
        end else begin
            if (accept_ctu) begin
                if (command_new_row) begin
                    row_active <= 1'b1;
                    row_first  <= command_head[42];
                    row_last   <= command_head[43];
                    format_422 <= command_head[41];
                    collocated <= command_head[40];
                    width      <= command_head[39:34];
                end
                ctu_open   <= 1'b1;
                ctu_column <= command_head[13:8];
                size_code  <= (command_head[16:14] > 3'd4) ? 3'd4 : command_head[16:14];
                row0_done  <= 1'b0;
                block_x    <= 7'd0;
                block_y    <= 7'd0;
            end
            if (state == ST_DONE) begin
                if (block_right == 8'd128) begin
                    block_x <= 7'd0;
                    block_y <= block_below[6:0];
                    if (block_top) begin
                        row0_done <= 1'b1;
                    end
                end else begin
                    block_x <= block_right[6:0];
                end
                if (ctu_last_block) begin
                    ctu_open <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (accept_block) begin
            block_line   <= block_top ? 2'd0 : command_head[1:0];
            block_filter <= command_head[2];
            block_cclm   <= command_head[3] & (size_code != 3'd0);
        end
    end

    // CORNERS
    // Corners of later blocks are read before this block's reconstruction
    // overwrites them: the top lines hold the corner of the next block in the
    // row, the left column lines that of the first block of the next row.
    reg [39:0] corner_next;
    reg [39:0] corner_row;
    reg [9:0]  corner_top;

    wire [39:0] corner_from_read = {store_read_data[9:0], store_read_data[59:50], store_read_data[109:100], store_read_data[159:150]};
    wire        capture_return   = store_read_valid & (store_read_tag[6:4] == OWNER_CAPTURE);

    wire corner_next_load = capture_return & ~store_read_tag[0];
    wire corner_row_load  = capture_return & store_read_tag[0];

    wire corner_next_clk;

    pitaya_clock_gate u_cg_corner_next (
        .clk         (clk),
        .enable      (corner_next_load),
        .test_enable (test_enable),
        .gated_clk   (corner_next_clk)
    );

    wire corner_row_clk;

    pitaya_clock_gate u_cg_corner_row (
        .clk         (clk),
        .enable      (corner_row_load),
        .test_enable (test_enable),
        .gated_clk   (corner_row_clk)
    );

    always @(posedge corner_next_clk) begin
        corner_next <= corner_from_read;
    end

    always @(posedge corner_row_clk) begin
        corner_row <= corner_from_read;
    end

    always @(posedge clk) begin
        if (state == ST_DONE && block_top) begin
            corner_top <= ref_above_last;
        end
    end

    wire [39:0] corner_set = (block_x == 7'd0) ? corner_row : corner_next;

    // REFERENCE START
    assign ref_start           = start_reference;
    assign ref_size_code       = size_code;
    assign ref_filter          = block_filter;
    assign ref_available       = {avail_above_right, avail_above, avail_corner, avail_left, avail_left_below};
    assign ref_corner          = block_top ? corner_top : corner_set[10 * block_line +: 10];
    assign ref_left_line       = LINE_LEFT + 4'd3 - {2'd0, block_line};
    assign ref_left_base       = {1'b0, block_y[6:2]} + size[6:1];
    assign ref_above_line_low  = block_top ? LINE_ABOVE + {3'd0, ctu_column[0]} : LINE_TOP + 4'd3 - {2'd0, block_line};
    assign ref_above_line_high = block_top ? LINE_ABOVE + {3'd0, ~ctu_column[0]} : LINE_TOP + 4'd3 - {2'd0, block_line};
    assign ref_above_base      = {1'b0, block_x[6:2]};

    // RECONSTRUCTION INPUT
    // Beats are counted at the port and taken only in the phase that expects
    // them, because a block's luma overwrites the samples its reference reads.
    reg [160:0] rec_head;
    reg [160:0] rec_next;
    reg [1:0]   rec_count;
    reg         port_chroma;
    reg [8:0]   port_count;
    wire        rec_take = rec_valid & rec_ready;
    wire        rec_pop;

    wire [8:0] luma_beats   = 9'd1 << (2 * size_code);
    wire [8:0] chroma_beats = (size_code == 3'd0) ? 9'd1 :
                              format_422 ? 9'd1 << (2 * size_code) : 9'd1 << (2 * size_code - 3'd1);
    wire [8:0] port_beats   = port_chroma ? chroma_beats : luma_beats;
    wire       last_port_beat = (port_count + 9'd1 == port_beats);
    wire       port_switch  = rec_take & last_port_beat;

    always @(posedge clk) begin
        if (rec_take && (rec_count == 2'd0 || (rec_count == 2'd1 && rec_pop))) begin
            rec_head <= {rec_last, rec_data};
        end else if (rec_pop) begin
            rec_head <= rec_next;
        end
    end

    wire rec_next_clk;

    pitaya_clock_gate u_cg_rec_next (
        .clk         (clk),
        .enable      (rec_take),
        .test_enable (test_enable),
        .gated_clk   (rec_next_clk)
    );

    always @(posedge rec_next_clk) begin
        rec_next <= {rec_last, rec_data};
    end

    wire [1:0] rec_count_next   = rec_count + {1'b0, rec_take} - {1'b0, rec_pop};
    wire       port_chroma_next = port_switch ? ~port_chroma : port_chroma;
    wire [8:0] port_count_next  = port_switch ? 9'd0 : port_count + {8'd0, rec_take};

    // The ready register is worked out for both outcomes of the port handshake
    // and rec_valid only picks one, to keep the port path short.
    wire       phase_luma       = (state == ST_LUMA);
    wire       phase_chroma     = (state == ST_CHROMA);
    wire       open_if_idle     = port_chroma ? phase_chroma : phase_luma;
    wire       open_if_taken    = (port_chroma ^ last_port_beat) ? phase_chroma : phase_luma;
    wire       space_if_idle    = (rec_count != 2'd2) | rec_pop;
    wire       space_if_taken   = (rec_count == 2'd0) | rec_pop;
    wire       ready_if_idle    = space_if_idle & open_if_idle;
    wire       ready_if_taken   = space_if_taken & open_if_taken;

    always @(posedge clk) begin
        if (!rst_n) begin
            rec_count   <= 2'd0;
            rec_ready   <= 1'b0;
            port_chroma <= 1'b0;
            port_count  <= 9'd0;
        end else begin
            rec_count   <= rec_count_next;
            port_chroma <= port_chroma_next;
            port_count  <= port_count_next;
            rec_ready   <= rec_take ? ready_if_taken : ready_if_idle;
        end
    end

    wire         beat_valid = (rec_count != 2'd0);
    wire [159:0] beat       = rec_head[159:0];

    // LUMA WRITES
    // Right columns are collected four rows at a time, so that every write is whole words.
    reg  [39:0] column_rows [0:3];
    wire [1:0]  beat_shift  = size_code[1:0] - 2'd2;                   // log2 of beats a row, for S >= 16
    wire [2:0]  row_beats_m1 = (3'd1 << beat_shift) - 3'd1;
    wire [2:0]  luma_segment = luma_index[2:0] & row_beats_m1;
    wire [8:0]  luma_row_full = luma_index >> beat_shift;
    wire [6:0]  luma_row     = luma_row_full[6:0];
    wire        luma_row_end = (luma_segment == row_beats_m1);

    reg         write0_valid;
    reg         write0_diagonal;
    reg  [3:0]  write0_line_low;
    reg  [3:0]  write0_line_high;
    reg  [5:0]  write0_position;
    reg  [3:0]  write0_mask;
    reg  [159:0] write0_data;
    reg         write1_valid;
    reg  [3:0]  write1_line;
    reg  [159:0] write1_data;
    reg         write2_valid;
    reg         write2_diagonal;
    reg  [3:0]  write2_line_low;
    reg  [3:0]  write2_line_high;
    reg  [5:0]  write2_position;
    reg  [3:0]  write2_mask;
    reg  [159:0] write2_data;

    reg  [39:0] right_rows [0:3];
    reg  [3:0]  right_current;
    integer     row;
    integer     column;

    always @(*) begin
        for (row = 0; row < 4; row = row + 1) begin
            right_rows[row] = column_rows[row];
        end
        right_current = 4'd0;
        if (size_code == 3'd0) begin
            right_rows[0] = beat[39:0];
            right_rows[1] = beat[79:40];
            right_rows[2] = beat[119:80];
            right_rows[3] = beat[159:120];
            right_current = 4'b1111;
        end else if (size_code == 3'd1) begin
            right_rows[{luma_index[0], 1'b0}] = beat[79:40];
            right_rows[{luma_index[0], 1'b1}] = beat[159:120];
            right_current[{luma_index[0], 1'b0}] = 1'b1;
            right_current[{luma_index[0], 1'b1}] = 1'b1;
        end else if (luma_row_end) begin
            right_rows[luma_row[1:0]] = beat[159:120];
            right_current[luma_row[1:0]] = 1'b1;
        end
    end

    reg [159:0] column_data;                       // group = column, lane = row

    always @(*) begin
        for (column = 0; column < 4; column = column + 1) begin
            for (row = 0; row < 4; row = row + 1) begin
                column_data[40 * column + 10 * row +: 10] = right_rows[row][10 * column +: 10];
            end
        end
    end

    always @(posedge clk) begin
        if (state == ST_LUMA && beat_valid && luma_write_ok) begin
            for (row = 0; row < 4; row = row + 1) begin
                if (right_current[row]) begin
                    column_rows[row] <= right_rows[row];
                end
            end
        end
    end

    // CHROMA WRITES
    reg  [19:0] chroma_pair_held;
    wire [6:0]  chroma_row_base  = format_422 ? block_y : {1'b0, block_y[6:1]};
    wire [7:0]  chroma_rows      = format_422 ? size : {1'b0, size[7:1]};
    wire [8:0]  chroma_row_full  = chroma_index >> beat_shift;
    wire [6:0]  chroma_row       = chroma_row_full[6:0];
    wire [2:0]  chroma_segment   = chroma_index[2:0] & row_beats_m1;
    wire        chroma_row_end   = (chroma_segment == row_beats_m1);
    wire [6:0]  chroma_left_row  = chroma_row_base + chroma_row;

    always @(posedge clk) begin
        if (state == ST_CHROMA && beat_valid && chroma_write_ok && size_code[2:1] != 2'd0 && chroma_row_end && !chroma_row[0]) begin
            chroma_pair_held <= beat[159:140];
        end
    end

    // WRITE LIST OF THE HEAD BEAT
    always @(*) begin
        write0_valid     = 1'b0;
        write0_diagonal  = 1'b0;
        write0_line_low  = LINE_TOP;
        write0_line_high = LINE_TOP;
        write0_position  = {1'b0, block_x[6:2]};
        write0_mask      = 4'b1111;
        write0_data      = beat;
        write1_valid     = 1'b0;
        write1_line      = LINE_TOP;
        write1_data      = {80'd0, beat[159:80]};
        write2_valid     = 1'b0;
        write2_diagonal  = 1'b1;
        write2_line_low  = LINE_LEFT;
        write2_line_high = LINE_LEFT;
        write2_position  = {1'b0, block_y[6:2]};
        write2_mask      = 4'b1111;
        write2_data      = column_data;
        if (state == ST_CHROMA) begin
            write0_line_low  = LINE_CHROMA_TOP;
            write0_line_high = LINE_CHROMA_TOP;
            write2_diagonal  = 1'b0;
            write2_line_low  = LINE_CHROMA_LEFT;
            write2_line_high = LINE_CHROMA_LEFT + 4'd1;
            write2_mask      = 4'b0001;
            if (size_code == 3'd0) begin
                write0_valid    = 1'b1;
                write0_mask     = 4'b0001;
                write0_data     = format_422 ? {120'd0, beat[159:120]} : {120'd0, beat[79:40]};
                write2_valid    = 1'b1;
                write2_position = chroma_row_base[6:1];
                write2_mask     = format_422 ? 4'b0011 : 4'b0001;
                write2_data     = {80'd0, beat[159:140], beat[119:100], beat[79:60], beat[39:20]};
            end else if (size_code == 3'd1) begin
                write0_valid    = (chroma_index + 9'd1 == chroma_beats);
                write0_mask     = 4'b0011;
                write0_data     = {80'd0, beat[159:80]};
                write2_valid    = 1'b1;
                write2_position = chroma_row_base[6:1] + {3'd0, chroma_index[2:0]};
                write2_data     = {120'd0, beat[159:140], beat[79:60]};
            end else begin
                write0_valid    = ({1'b0, chroma_row} + 8'd1 == chroma_rows);
                write0_position = {1'b0, block_x[6:2]} + {1'b0, chroma_segment, 2'd0};
                write2_valid    = chroma_row_end & chroma_row[0];
                write2_position = chroma_left_row[6:1];
                write2_data     = {120'd0, beat[159:140], chroma_pair_held};
            end
        end else begin
            if (size_code == 3'd0) begin
                write0_valid    = 1'b1;
                write0_diagonal = 1'b1;
                write2_valid    = 1'b1;
            end else if (size_code == 3'd1) begin
                write0_valid     = luma_index[1];
                write0_line_low  = {3'd0, luma_index[0]} << 1;
                write0_line_high = {3'd0, luma_index[0]} << 1;
                write0_mask      = 4'b0011;
                write0_data      = {80'd0, beat[79:0]};
                write1_valid     = luma_index[1];
                write1_line      = ({3'd0, luma_index[0]} << 1) + 4'd1;
                write2_valid     = luma_index[0];
                write2_position  = {1'b0, block_y[6:2]} + {4'd0, luma_index[2:1]};
            end else begin
                write0_valid     = ({1'b0, luma_row} + 8'd4 >= size);
                write0_line_low  = {2'd0, luma_row[1:0]};
                write0_line_high = {2'd0, luma_row[1:0]};
                write0_position  = {1'b0, block_x[6:2]} + {1'b0, luma_segment, 2'd0};
                write2_valid     = luma_row_end & (luma_row[1:0] == 2'd3);
                write2_position  = {1'b0, block_y[6:2]} + {1'b0, luma_row[6:2]};
            end
        end
    end

    // BEAT PROGRESS
    reg  [2:0] writes_done;
    reg        ds_sent;
    wire       beat_phase    = ((state == ST_LUMA) & luma_write_ok) | ((state == ST_CHROMA) & chroma_write_ok);
    wire       beat_active   = beat_valid & beat_phase;
    wire       want_write0   = beat_active & write0_valid & ~writes_done[0];
    wire       want_write1   = beat_active & write1_valid & ~writes_done[1] & ~want_write0;
    wire       want_write2   = beat_active & write2_valid & ~writes_done[2] & ~want_write0 & ~want_write1;
    wire       rec_write_grant;
    wire       need_ds       = (state == ST_LUMA) & block_cclm;

    assign ds_luma_valid = beat_active & need_ds & ~ds_sent;
    assign ds_luma_data  = beat;

    wire ds_ok       = ~need_ds | ds_sent | ds_luma_ready;
    wire writes_left = want_write0 | want_write1 | want_write2;
    wire last_write  = (want_write0 & ~(write1_valid & ~writes_done[1]) & ~(write2_valid & ~writes_done[2])) |
                       (want_write1 & ~(write2_valid & ~writes_done[2])) |
                       want_write2;
    wire beat_finish = beat_active & ds_ok & (~writes_left | (last_write & rec_write_grant));
    assign rec_pop   = beat_finish;

    always @(posedge clk) begin
        if (!rst_n) begin
            writes_done <= 3'd0;
            ds_sent     <= 1'b0;
        end else if (beat_finish) begin
            writes_done <= 3'd0;
            ds_sent     <= 1'b0;
        end else begin
            if (rec_write_grant) begin
                writes_done <= writes_done | {want_write2, want_write1, want_write0};
            end
            if (ds_luma_valid && ds_luma_ready) begin
                ds_sent <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            luma_index   <= 9'd0;
            chroma_index <= 9'd0;
        end else begin
            if (state == ST_LUMA && beat_finish) begin
                luma_index <= luma_finished ? 9'd0 : luma_index + 9'd1;
            end
            if (state == ST_CHROMA && beat_finish) begin
                chroma_index <= chroma_finished ? 9'd0 : chroma_index + 9'd1;
            end
        end
    end

    assign luma_finished   = (state == ST_LUMA) & beat_finish & (luma_index + 9'd1 == luma_beats);
    assign chroma_finished = (state == ST_CHROMA) & beat_finish & (chroma_index + 9'd1 == chroma_beats);

    // CCLM NEIGHBOUR FETCH
    // Each pick reads two neighbouring luma words, so that taps across a word
    // edge are covered, and one chroma word.
    wire [6:0] half_size     = size[7:1];                   // wc
    wire [7:0] chroma_height = format_422 ? size : {1'b0, size[7:1]};
    wire       both_sides    = avail_above & avail_left;
    wire [6:0] side_length_t = half_size;
    wire [6:0] side_length_l = chroma_height[6:0];

    function [6:0] pick_position;
        input [1:0] index;
        input       both;
        input [6:0] length;
        begin
            if (both) begin
                pick_position = (length >> 2) + (index[0] ? (length >> 1) : 7'd0);
            end else begin
                pick_position = (length >> 3) + (index[0] ? (length >> 2) : 7'd0) + (index[1] ? (length >> 1) : 7'd0);
            end
        end
    endfunction

    // Pick positions are worked out once, while the capture reads go out, so
    // that neither the reads nor the window assembly recompute them.
    reg  [3:0]  pick_side_left;
    reg  [3:0]  pick_side_first;
    reg  [7:0]  pick_luma_lane;
    reg  [19:0] pick_luma_word;
    reg  [23:0] pick_chroma_position;
    reg  [7:0]  pick_chroma_lane;

    reg  [1:0]  plan_index;
    reg  [6:0]  plan_position;
    reg  [6:0]  plan_luma;
    reg  [6:0]  plan_chroma_row;
    reg  [3:0]  plan_left;
    reg  [3:0]  plan_first;
    reg  [7:0]  plan_lane;
    reg  [19:0] plan_word;
    reg  [23:0] plan_chroma_position;
    reg  [7:0]  plan_chroma_lane;
    integer     pick;

    always @(*) begin
        for (pick = 0; pick < 4; pick = pick + 1) begin
            plan_index      = pick[1:0];
            plan_left[pick] = both_sides ? plan_index[1] : ~avail_above;
            plan_position   = pick_position(plan_index, both_sides, plan_left[pick] ? side_length_l : side_length_t);
            plan_luma       = plan_left[pick] ? block_y + (format_422 ? plan_position : {plan_position[5:0], 1'b0})
                                              : block_x + {plan_position[5:0], 1'b0};
            plan_chroma_row = chroma_row_base + plan_position;
            plan_first[pick]                  = (plan_position == 7'd0);
            plan_lane[2 * pick +: 2]          = plan_luma[1:0];
            plan_word[5 * pick +: 5]          = plan_luma[6:2];
            plan_chroma_position[6 * pick +: 6] = plan_left[pick] ? plan_chroma_row[6:1] : {1'b0, plan_luma[6:2]};
            plan_chroma_lane[2 * pick +: 2]   = plan_left[pick] ? {plan_chroma_row[0], 1'b0} : plan_luma[1:0];
        end
    end

    wire plan_load = (state == ST_REF) & ref_reads_issued;

    wire plan_clk;

    pitaya_clock_gate u_cg_plan (
        .clk         (clk),
        .enable      (plan_load),
        .test_enable (test_enable),
        .gated_clk   (plan_clk)
    );

    always @(posedge plan_clk) begin
        pick_side_left       <= plan_left;
        pick_side_first      <= plan_first;
        pick_luma_lane       <= plan_lane;
        pick_luma_word       <= plan_word;
        pick_chroma_position <= plan_chroma_position;
        pick_chroma_lane     <= plan_chroma_lane;
    end

    reg  [1:0] fetch_pick;
    reg  [1:0] fetch_read;

    wire       issue_left       = pick_side_left[fetch_pick];
    wire [4:0] issue_word       = pick_luma_word[5 * fetch_pick +: 5];
    wire [5:0] issue_chroma     = pick_chroma_position[6 * fetch_pick +: 6];

    reg        fetch_diagonal;
    reg  [3:0] fetch_line_low;
    reg  [3:0] fetch_line_high;
    reg  [5:0] fetch_position;

    always @(*) begin
        fetch_diagonal  = 1'b1;
        fetch_line_low  = issue_left ? LINE_LEFT : LINE_TOP;
        fetch_line_high = fetch_line_low;
        fetch_position  = {1'b0, issue_word - ((fetch_read == 2'd0) ? 5'd1 : 5'd0)};
        if (fetch_read == 2'd2) begin
            fetch_diagonal = 1'b0;
            fetch_position = issue_chroma;
            if (issue_left) begin
                fetch_line_low  = LINE_CHROMA_LEFT;
                fetch_line_high = LINE_CHROMA_LEFT + 4'd1;
            end else begin
                fetch_line_low  = block_top ? LINE_CHROMA_ABOVE + {3'd0, ctu_column[0]} : LINE_CHROMA_TOP;
                fetch_line_high = fetch_line_low;
            end
        end else if (!issue_left && block_top) begin
            fetch_diagonal  = 1'b0;
            fetch_line_low  = LINE_ABOVE + {3'd0, ctu_column[0]};
            fetch_line_high = fetch_line_low;
            fetch_position  = {1'b0, issue_word} - 6'd1;
        end
    end

    wire fetch_want = (state == ST_FETCH) & neighbours;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_pick   <= 2'd0;
            fetch_read   <= 2'd0;
            fetch_issued <= 4'd0;
        end else if (state != ST_FETCH) begin
            fetch_pick   <= 2'd0;
            fetch_read   <= 2'd0;
            fetch_issued <= 4'd0;
        end else if (fetch_grant) begin
            fetch_issued <= fetch_issued + 4'd1;
            if (fetch_read == 2'd2) begin
                fetch_read <= 2'd0;
                fetch_pick <= fetch_pick + 2'd1;
            end else begin
                fetch_read <= fetch_read + 2'd1;
            end
        end
    end

    // Pick window assembly
    wire        fetch_return = store_read_valid & (store_read_tag[6:4] == OWNER_FETCH);
    wire [1:0]  return_pick  = store_read_tag[3:2];
    wire [1:0]  return_read  = store_read_tag[1:0];
    // Only the lanes that can hold a tap are kept: lane 3 of each line of the
    // earlier diagonal word, lanes 3 to 7 of a row read, and lines 1 to 3 of
    // the later diagonal word.
    reg [69:0]  first_kept;
    reg [119:0] second_kept;
    wire [159:0] fetch_first  = {first_kept[69:60], 30'd0, first_kept[59:50], 30'd0, first_kept[49:0], 30'd0};
    wire [159:0] fetch_second = {second_kept, 40'd0};

    wire       return_left     = pick_side_left[return_pick];
    wire [1:0] return_lane     = pick_luma_lane[2 * return_pick +: 2];
    wire [3:0] chroma_lane     = {2'd0, pick_chroma_lane[2 * return_pick +: 2]};

    reg  [89:0] window_taps;
    reg  [1:0]  tap_group;
    reg  [2:0]  tap_offset;                        // lane plus one, from 0 (previous word) to 4
    reg  [1:0]  tap_lane;
    reg  [3:0]  tap_linear;
    integer     tap_row;
    integer     tap_column;

    always @(*) begin
        for (tap_row = 0; tap_row < 3; tap_row = tap_row + 1) begin
            for (tap_column = 0; tap_column < 3; tap_column = tap_column + 1) begin
                tap_group  = return_left ? tap_column[1:0] + 2'd1 : tap_row[1:0] + 2'd1;
                tap_offset = {1'b0, return_lane} + (return_left ? tap_row[2:0] : tap_column[2:0]);
                tap_linear = {2'd0, return_lane} + 4'd3 + tap_column[3:0];
                tap_lane   = tap_offset[1:0] - 2'd1;
                if (!return_left && block_top) begin
                    window_taps[10 * (3 * tap_row + tap_column) +: 10] = fetch_first[10 * tap_linear +: 10];
                end else if (tap_offset == 3'd0) begin
                    window_taps[10 * (3 * tap_row + tap_column) +: 10] = fetch_first[40 * tap_group + 30 +: 10];
                end else if (tap_offset > 3'd4) begin
                    window_taps[10 * (3 * tap_row + tap_column) +: 10] = fetch_second[40 * tap_group + 30 +: 10];
                end else begin
                    window_taps[10 * (3 * tap_row + tap_column) +: 10] = fetch_second[40 * tap_group + 10 * tap_lane +: 10];
                end
            end
        end
    end

    wire first_kept_load  = fetch_return & (return_read == 2'd0);
    wire second_kept_load = fetch_return & (return_read == 2'd1);

    wire first_kept_clk;

    pitaya_clock_gate u_cg_first_kept (
        .clk         (clk),
        .enable      (first_kept_load),
        .test_enable (test_enable),
        .gated_clk   (first_kept_clk)
    );

    wire second_kept_clk;

    pitaya_clock_gate u_cg_second_kept (
        .clk         (clk),
        .enable      (second_kept_load),
        .test_enable (test_enable),
        .gated_clk   (second_kept_clk)
    );

    always @(posedge first_kept_clk) begin
        first_kept <= {store_read_data[159:150], store_read_data[119:110], store_read_data[79:30]};
    end

    always @(posedge second_kept_clk) begin
        second_kept <= store_read_data[159:40];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= fetch_return & (return_read == 2'd2);
        end
    end

    wire pick_load = fetch_return & (return_read == 2'd2);

    wire pick_clk;

    pitaya_clock_gate u_cg_pick (
        .clk         (clk),
        .enable      (pick_load),
        .test_enable (test_enable),
        .gated_clk   (pick_clk)
    );

    always @(posedge pick_clk) begin
        pick_left  <= return_left;
        pick_first <= pick_side_first[return_pick];
        pick_luma  <= window_taps;
        pick_cb    <= store_read_data[10 * chroma_lane +: 10];
        pick_cr    <= store_read_data[10 * chroma_lane + 10 +: 10];
    end

    assign unit_start         = start_units;
    assign unit_size_code     = size_code;
    assign unit_chroma_format = format_422;
    assign unit_collocated    = collocated;
    assign unit_ctu_top_edge  = block_top;
    assign unit_neighbours    = neighbours;
    assign unit_avail_left    = avail_left;
    assign unit_avail_above   = avail_above;

    // DOWN-SAMPLER EDGE READS
    // Column -1 and row -1 are the samples next to the block at line 0. An 8x8
    // block's row -1 is read two positions early, so that it lands in lanes 8
    // to 15 with the second row of the down-sampler's beats. Lanes 0 to 7 of
    // that read are not used, so a read never needs a second line.
    wire [3:0] edge_above_line = block_top ? LINE_ABOVE + {3'd0, ctu_column[0]} : LINE_TOP + 4'd3;
    wire [3:0] edge_line       = edge_read_above ? edge_above_line : LINE_LEFT + 4'd3;
    wire [4:0] edge_base       = edge_read_above ? block_x[6:2] : block_y[6:2];
    wire [5:0] edge_offset     = (edge_read_above && size_code == 3'd1) ? 6'd62 : {2'd0, edge_read_index, 2'd0};
    wire [5:0] edge_position   = {1'b0, edge_base} + edge_offset;

    // CAPTURE READS
    wire       capture_want     = (state == ST_CAPTURE) & (capture_pending != 2'd0);
    wire       capture_row      = ~capture_pending[0];
    wire [4:0] capture_word     = capture_row ? block_below[6:2] - 5'd1 : block_right[6:2] - 5'd1;

    // WRITE-BACK
    // Each line-buffer word is one store read of twelve samples at its offset in
    // the range: the bottom line of this CTU, running on into the gathered
    // row above for the samples of the next range. A first word shared with the
    // previous range takes its leading samples from the tail register instead.
    wire       wb_want        = wb_active & ~wb_read_inflight & ~wb_stage_valid;
    wire       wb_grant;
    wire       wb_t_negative  = wb_t[7];
    wire       wb_component_end = ~wb_t_negative & (wb_t >= 8'd116);
    wire [3:0] wb_line_low    = wb_chroma ? LINE_CHROMA_TOP : LINE_TOP + 4'd3;
    wire [3:0] wb_line_high   = (wb_chroma ? LINE_CHROMA_ABOVE : LINE_ABOVE) + {3'd0, ~wb_column[0]};
    wire [5:0] wb_position    = wb_t_negative ? 6'd0 : {1'b0, wb_t[6:2]};

    wire       wb_return      = store_read_valid & (store_read_tag[6:4] == OWNER_WB);
    wire [79:0]  wb_tail      = wb_read_chroma ? tail_chroma : tail_luma;
    wire [119:0] wb_merged    = (wb_read_t == 8'hfc) ? {store_read_data[79:0], wb_tail[39:0]} :
                                (wb_read_t == 8'hf8) ? {store_read_data[39:0], wb_tail[79:0]} :
                                store_read_data[119:0];

    wire       wb_pred_ok     = tracker_current & (pred_gathered >= {1'b0, wb_stage_column} + 7'd2);
    wire       gather_first   = (state == ST_WAIT) & ~gathers_ready;
    wire       choose_wb      = wb_stage_valid & wb_pred_ok & ~(gather_first & gather_allowed);
    wire       choose_gather  = gather_allowed & ~choose_wb;
    wire       launch_wb      = slot & choose_wb;
    wire       launch_gather  = slot & choose_gather;

    always @(posedge clk) begin
        if (!rst_n) begin
            wb_active        <= 1'b0;
            wb_column        <= 6'd0;
            wb_chroma        <= 1'b0;
            wb_t             <= 8'd0;
            wb_word          <= 10'd0;
            wb_progress      <= 8'd0;
            wb_range_word    <= 10'd0;
            wb_range_t       <= 8'd0;
            wb_next_word     <= 10'd0;
            wb_next_t        <= 8'd0;
            wb_read_inflight <= 1'b0;
            wb_stage_valid   <= 1'b0;
        end else begin
            if (accept_ctu && command_new_row) begin
                wb_range_word <= 10'd0;
                wb_range_t    <= 8'd0;
            end
            if (ctu_complete && !row_last) begin
                wb_active   <= 1'b1;
                wb_column   <= ctu_column;
                wb_chroma   <= 1'b0;
                wb_t        <= wb_range_t;
                wb_word     <= wb_range_word;
                wb_progress <= 8'd0;
            end else if (wb_grant) begin
                if (!wb_component_end) begin
                    wb_t        <= wb_t + 8'd12;
                    wb_word     <= wb_word + 10'd1;
                    wb_progress <= wb_t + 8'd12;
                end else if (!wb_chroma) begin
                    wb_next_word <= (wb_t == 8'd116) ? wb_word + 10'd1 : wb_word;
                    wb_next_t    <= (wb_t == 8'd116) ? 8'd0 : wb_t - 8'd128;
                    wb_chroma    <= 1'b1;
                    wb_t         <= wb_range_t;
                    wb_word      <= wb_range_word;
                    wb_progress  <= 8'd0;
                end else begin
                    wb_active     <= 1'b0;
                    wb_progress   <= 8'd128;
                    wb_range_word <= wb_next_word;
                    wb_range_t    <= wb_next_t;
                end
            end
            if (wb_grant) begin
                wb_read_inflight <= 1'b1;
            end else if (wb_return) begin
                wb_read_inflight <= 1'b0;
            end
            if (wb_return) begin
                wb_stage_valid <= 1'b1;
            end else if (launch_wb) begin
                wb_stage_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (wb_grant) begin
            wb_read_t      <= wb_t;
            wb_read_chroma <= wb_chroma;
            wb_read_word   <= wb_word;
            wb_read_last   <= wb_chroma & wb_component_end;
            wb_read_column <= wb_column;
        end
    end

    wire tail_luma_load   = wb_return & ~wb_read_chroma;
    wire tail_chroma_load = wb_return & wb_read_chroma;

    wire wb_stage_clk;

    pitaya_clock_gate u_cg_wb_stage (
        .clk         (clk),
        .enable      (wb_return),
        .test_enable (test_enable),
        .gated_clk   (wb_stage_clk)
    );

    wire tail_luma_clk;

    pitaya_clock_gate u_cg_tail_luma (
        .clk         (clk),
        .enable      (tail_luma_load),
        .test_enable (test_enable),
        .gated_clk   (tail_luma_clk)
    );

    wire tail_chroma_clk;

    pitaya_clock_gate u_cg_tail_chroma (
        .clk         (clk),
        .enable      (tail_chroma_load),
        .test_enable (test_enable),
        .gated_clk   (tail_chroma_clk)
    );

    always @(posedge wb_stage_clk) begin
        wb_stage_word   <= {1'b0, wb_read_word} + (wb_read_chroma ? CHROMA_WORD_BASE : 11'd0);
        wb_stage_data   <= wb_merged;
        wb_stage_last   <= wb_read_last;
        wb_stage_column <= wb_read_column;
    end

    always @(posedge tail_luma_clk) begin
        tail_luma <= wb_merged[79:0];
    end

    always @(posedge tail_chroma_clk) begin
        tail_chroma <= wb_merged[79:0];
    end

    // GATHER
    // Responses come back in request order, six cycles after the request, so a
    // two-entry queue of their destinations is enough at one request in four cycles.
    reg [4:0] gather_queue [0:1];                  // chroma, slot, window
    wire [4:0] gather_head      = gather_queue[0];
    wire       gather_response  = lb_rsp_valid & (gather_inflight != 2'd0);
    wire       gather_range_end = gather_response & gather_head[4] & (gather_head[2:0] == 3'd7);
    wire [6:0] gathered_after   = gathered_count + 7'd1;
    wire [3:0] gather_offset_step = gather_offset + 4'd4;
    wire [4:0] gather_base_step   = {1'b0, gather_base_offset} + 5'd8;

    always @(posedge clk) begin
        if (launch_gather && (gather_inflight == 2'd0 || (gather_inflight == 2'd1 && gather_response))) begin
            gather_queue[0] <= {gather_chroma, gather_range[0], gather_window};
        end else if (gather_response) begin
            gather_queue[0] <= gather_queue[1];
        end
        if (launch_gather) begin
            gather_queue[1] <= {gather_chroma, gather_range[0], gather_window};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            gather_range       <= 6'd0;
            gather_chroma      <= 1'b0;
            gather_window      <= 3'd0;
            gather_word        <= 11'd0;
            gather_offset      <= 4'd0;
            gather_base_word   <= 11'd0;
            gather_base_offset <= 4'd0;
            gathered_count     <= 7'd0;
            gather_inflight    <= 2'd0;
        end else begin
            gather_inflight <= gather_inflight + {1'b0, launch_gather} - {1'b0, gather_response};
            if (accept_ctu && command_new_row) begin
                gather_range       <= 6'd0;
                gather_chroma      <= 1'b0;
                gather_window      <= 3'd0;
                gather_word        <= 11'd0;
                gather_offset      <= 4'd0;
                gather_base_word   <= 11'd0;
                gather_base_offset <= 4'd0;
                gathered_count     <= 7'd0;
            end else begin
                if (launch_gather) begin
                    gather_window <= gather_window + 3'd1;
                    if (gather_window != 3'd7) begin
                        if (gather_offset_step >= 4'd12) begin
                            gather_word   <= gather_word + 11'd2;
                            gather_offset <= gather_offset_step - 4'd12;
                        end else begin
                            gather_word   <= gather_word + 11'd1;
                            gather_offset <= gather_offset_step;
                        end
                    end else if (!gather_chroma) begin
                        gather_chroma <= 1'b1;
                        gather_word   <= gather_base_word + CHROMA_WORD_BASE;
                        gather_offset <= gather_base_offset;
                    end else begin
                        gather_chroma <= 1'b0;
                        gather_range  <= gather_range + 6'd1;
                        if (gather_base_step >= 5'd12) begin
                            gather_base_word   <= gather_base_word + 11'd11;
                            gather_base_offset <= gather_base_step[3:0] - 4'd12;
                            gather_word        <= gather_base_word + 11'd11;
                            gather_offset      <= gather_base_step[3:0] - 4'd12;
                        end else begin
                            gather_base_word   <= gather_base_word + 11'd10;
                            gather_base_offset <= gather_base_step[3:0];
                            gather_word        <= gather_base_word + 11'd10;
                            gather_offset      <= gather_base_step[3:0];
                        end
                    end
                end
                if (gather_range_end) begin
                    gathered_count <= gathered_after;
                end
            end
        end
    end

    // LINE BUFFER REQUEST
    // The request register loads only at the edge that ends this engine's slot
    // cycle, so the top's channel register always finds it there.
    always @(posedge clk) begin
        if (!rst_n) begin
            lb_req_valid <= 1'b0;
            lb_req_write <= 1'b0;
        end else if (slot) begin
            lb_req_valid <= choose_wb | choose_gather;
            lb_req_write <= choose_wb;
        end
    end

    wire lb_request_clk;

    pitaya_clock_gate u_cg_lb_request (
        .clk         (clk),
        .enable      (slot),
        .test_enable (test_enable),
        .gated_clk   (lb_request_clk)
    );

    always @(posedge lb_request_clk) begin
        lb_req_word   <= choose_wb ? wb_stage_word : gather_word;
        lb_req_offset <= choose_wb ? 4'd0 : gather_offset;
        lb_req_data   <= wb_stage_data;
    end

    // STORE ARBITRATION
    // A gathered response cannot wait, so it always wins. Reconstruction writes
    // come last because the rec port can be held off. The down-sampler's edge
    // reads follow the write-back reads, since a write-back word that misses
    // its slot holds up the next row by four cycles.
    wire [3:0] gather_line = (gather_head[4] ? LINE_CHROMA_ABOVE : LINE_ABOVE) + {3'd0, gather_head[3]};
    wire gather_write_want = gather_response;
    wire rec_write_want    = want_write0 | want_write1 | want_write2;
    wire grant_gather      = gather_write_want;
    wire grant_reference   = ~grant_gather & ref_read_request;
    wire grant_capture     = ~grant_gather & ~grant_reference & capture_want;
    wire grant_fetch       = ~grant_gather & ~grant_reference & ~capture_want & fetch_want;
    assign wb_grant        = ~grant_gather & ~grant_reference & ~capture_want & ~fetch_want & wb_want;
    wire grant_edge        = ~grant_gather & ~grant_reference & ~capture_want & ~fetch_want & ~wb_want & edge_read_request;
    assign rec_write_grant = ~grant_gather & ~grant_reference & ~capture_want & ~fetch_want & ~wb_want &
                             ~edge_read_request & rec_write_want;
    assign edge_read_grant = grant_edge;
    assign capture_grant   = grant_capture;
    assign fetch_grant     = grant_fetch;
    assign ref_read_grant  = grant_reference;
    assign ref_return_valid = store_read_valid & (store_read_tag[6:4] == OWNER_REF);
    assign edge_return_valid = store_read_valid & (store_read_tag[6:4] == OWNER_EDGE);

    always @(*) begin
        store_request_valid     = grant_gather | grant_reference | grant_capture | grant_fetch | wb_grant | grant_edge |
                                  rec_write_grant;
        store_request_write     = grant_gather | rec_write_grant;
        store_request_diagonal  = 1'b0;
        store_request_reverse   = 1'b0;
        store_request_line_low  = gather_line;
        store_request_line_high = gather_line;
        store_request_position  = {1'b0, gather_head[2:0], 2'd0};
        store_request_mask      = 4'b1111;
        store_request_data      = lb_rsp_data;
        store_request_tag       = 7'd0;
        if (grant_reference) begin
            store_request_reverse   = ref_read_reverse;
            store_request_line_low  = ref_read_line_low;
            store_request_line_high = ref_read_line_high;
            store_request_position  = ref_read_position;
            store_request_tag       = {OWNER_REF, ref_read_kind};
        end else if (grant_capture) begin
            store_request_diagonal  = 1'b1;
            store_request_line_low  = capture_row ? LINE_LEFT : LINE_TOP;
            store_request_line_high = capture_row ? LINE_LEFT : LINE_TOP;
            store_request_position  = {1'b0, capture_word};
            store_request_tag       = {OWNER_CAPTURE, 3'd0, capture_row};
        end else if (grant_fetch) begin
            store_request_diagonal  = fetch_diagonal;
            store_request_line_low  = fetch_line_low;
            store_request_line_high = fetch_line_high;
            store_request_position  = fetch_position;
            store_request_tag       = {OWNER_FETCH, fetch_pick, fetch_read};
        end else if (wb_grant) begin
            store_request_line_low  = wb_line_low;
            store_request_line_high = wb_line_high;
            store_request_position  = wb_position;
            store_request_tag       = {OWNER_WB, 4'd0};
        end else if (grant_edge) begin
            store_request_line_low  = edge_line;
            store_request_line_high = edge_line;
            store_request_position  = edge_position;
            store_request_tag       = {OWNER_EDGE, 1'b0, edge_read_above, edge_read_index};
        end else if (rec_write_grant) begin
            if (want_write0) begin
                store_request_diagonal  = write0_diagonal;
                store_request_line_low  = write0_line_low;
                store_request_line_high = write0_line_high;
                store_request_position  = write0_position;
                store_request_mask      = write0_mask;
                store_request_data      = write0_data;
            end else if (want_write1) begin
                store_request_line_low  = write1_line;
                store_request_line_high = write1_line;
                store_request_position  = {1'b0, block_x[6:2]};
                store_request_mask      = 4'b0011;
                store_request_data      = write1_data;
            end else begin
                store_request_diagonal  = write2_diagonal;
                store_request_line_low  = write2_line_low;
                store_request_line_high = write2_line_high;
                store_request_position  = write2_position;
                store_request_mask      = write2_mask;
                store_request_data      = write2_data;
            end
        end
    end

    // TRACKER AND STATUS
    always @(posedge clk) begin
        if (!rst_n) begin
            tracker_settle <= 2'd0;
        end else if (accept_ctu && command_new_row) begin
            tracker_settle <= 2'd3;
        end else if (!tracker_current) begin
            tracker_settle <= tracker_settle - 2'd1;
        end
    end

    // The tracker passes the predecessor's gathered count on past a first row. row_first loads with trk_row
    // and holds while the partition clock is stopped.
    assign trk_first = row_first;

    always @(posedge clk) begin
        if (!rst_n) begin
            trk_row       <= 16'd0;
            trk_row_valid <= 1'b0;
            trk_gathered  <= 7'd0;
            trk_written   <= 7'd0;
        end else begin
            if (accept_ctu && command_new_row) begin
                trk_row       <= command_head[59:44];
                trk_row_valid <= 1'b1;
                trk_gathered  <= command_head[42] ? 7'd127 : 7'd0;
                trk_written   <= 7'd0;
            end else begin
                if (gather_range_end) begin
                    trk_gathered <= (gathered_after == {1'b0, width}) ? 7'd127 : gathered_after;
                end
                if (launch_wb && wb_stage_last) begin
                    trk_written <= ({1'b0, wb_stage_column} + 7'd1 == {1'b0, width}) ? 7'd127 : {1'b0, wb_stage_column} + 7'd1;
                end else if (row_complete && row_last) begin
                    trk_written <= 7'd127;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            busy      <= 1'b0;
            blk_done  <= 1'b0;
            pic_done  <= 1'b0;
        end else begin
            busy      <= (command_count != 2'd0) | (rec_count != 2'd0) | (state != ST_IDLE) |
                         wb_active | wb_read_inflight | wb_stage_valid | lb_req_valid |
                         (gather_inflight != 2'd0) | gather_wanted |
                         ref_busy | ds_busy | model_busy | pred_busy | pick_valid;
            blk_done  <= (state == ST_DONE);
            pic_done  <= row_complete & row_last;
        end
    end

    // ORDERING RULES
    // The engine's share of the line-buffer order. The checks wait for a known
    // reset and skip the first 20 ns, so neither a four-state nor a random start
    // state is judged before the power-up reset has acted.
    row_after_write_backs: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 20)
        !($past(trk_row_valid) && (trk_row != $past(trk_row))) || ($past(trk_written) == 7'd127));

    write_back_after_gather: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 20)
        !(slot && choose_wb) || (pred_gathered == 7'd127) || (pred_gathered >= {1'b0, wb_stage_column} + 7'd2));

    gather_after_write_back: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 20)
        !(slot && choose_gather) || (pred_written == 7'd127) || (pred_written >= {1'b0, gather_range} + 7'd1));

    counts_only_rise: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 20)
        (trk_row != $past(trk_row)) || ((trk_written >= $past(trk_written)) && (trk_gathered >= $past(trk_gathered))));

    request_at_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 20)
        !($past(rst_n) && !$past(slot)) ||
        ((lb_req_valid === $past(lb_req_valid)) && (lb_req_write === $past(lb_req_write)) && (lb_req_word === $past(lb_req_word))));

    // pred_* describe a new row from the fourth edge after trk_row changes.
    request_on_settled_row: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 20)
        !($past(slot) && lb_req_valid) || (trk_row == $past(trk_row, 4)));

endmodule
