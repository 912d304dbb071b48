// Wavefront tracker: line-buffer slots, predecessor progress and partition clock enables.
module pitaya_tracker (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [63:0]  trk_row,
    input  wire [3:0]   trk_row_valid,
    input  wire [27:0]  trk_gathered,
    input  wire [27:0]  trk_written,
    input  wire [3:0]   trk_first,
    output wire [27:0]  pred_gathered,
    output wire [27:0]  pred_written,

    output wire [1:0]   slot_owner,
    output wire [3:0]   slot,

    input  wire [3:0]   rec_valid,
    input  wire [3:0]   command_pending,
    input  wire [3:0]   engine_busy,
    input  wire         gate_override,
    output wire [3:0]   gate_hold,
    output wire [3:0]   engine_gate_enable,
    output wire         linebuf_gate_enable
);

    localparam [6:0] ALL_DONE = 7'd127;

    // SLOT COUNTER
    // The channel takes its request from engine slot_owner, so engine n is told
    // one cycle ahead, when it must load its request register.
    reg [1:0] slot_count;
    reg [3:0] slot_q;

    wire [1:0] slot_count_next;

    assign slot_count_next = rst_n ? slot_count + 2'd1 : 2'd0;

    always @(posedge clk) begin : slot_decode
        integer engine;
        slot_count <= slot_count_next;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            slot_q[engine] <= (slot_count_next == engine[1:0] - 2'd1);
        end
    end

    assign slot_owner = slot_count;
    assign slot = slot_q;

    // PROGRESS INPUT REGISTERS
    // The engines' progress crosses the channel and is registered before the
    // comparison, so pred_* lag trk_* by two edges. An engine must therefore not
    // act on pred_* in the first cycles after it changes trk_row.
    reg [63:0] row_q;
    reg [3:0]  row_valid_q;
    reg [27:0] gathered_q;
    reg [27:0] written_q;
    reg [3:0]  first_q;

    always @(posedge clk) begin
        row_q <= trk_row;
        row_valid_q <= trk_row_valid;
        gathered_q <= trk_gathered;
        written_q <= trk_written;
        first_q <= trk_first;
    end

    // FIRST ROWS
    // Rows 0 to 3 after a core reset have no rows before them. Row numbers wrap
    // at 2^16, and rows 0 to 3 after a wrap do have predecessors, the rows before
    // the wrap. Global row g runs on engine g mod 4 and every row number is used
    // in turn, so an engine reaches a wrapped row 0 to 3 only after its own row
    // 65,532 to 65,535. An engine that has held a row of 4 or more since the core
    // reset therefore has no first rows left, and the relation compares, which
    // work modulo 2^16, decide for its rows 0 to 3 as for any other row.
    reg [3:0]  rows_before;                         // engine e has held a row of 4 or more

    always @(posedge clk) begin : first_rows
        integer engine;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            if (!rst_n) begin
                rows_before[engine] <= 1'b0;
            end else if (row_valid_q[engine] && row_q[16*engine + 2 +: 14] != 14'd0) begin
                rows_before[engine] <= 1'b1;
            end
        end
    end

    // ROW RELATION
    // Engine e works on row g and reads the progress of rows g-1 to g-3 on the
    // engines before it. Global row g runs on engine g mod 4, so the relation of
    // two engines' rows follows from their rows divided by four, and one 14-bit
    // difference for each pair of engines serves every comparison. Rows count on
    // across pictures and wrap at 2^16, so an engine is ahead of row g-k when it
    // is 4 to 32764 rows on. The compare takes most of a cycle, so its result and
    // the counts are registered here, and pred_* leave through the count select
    // alone. The engines register pred_* on arrival, within the 70% that the top
    // has of that port.
    reg [3:0]  row_zero;                            // engine e on row 0 after a core reset
    reg [3:0]  pred_later;
    reg [3:0]  pred_same;
    reg [27:0] gathered_delayed;
    reg [27:0] written_delayed;
    reg [3:0]  row_zero_next;
    reg [3:0]  pred_later_next;
    reg [3:0]  pred_same_next;
    reg [13:0] pair_difference [0:3][0:3];          // row/4 of the lower engine minus that of the higher
    reg [13:0] difference;
    reg [11:0] same_row;                            // bit 3e+k-1: engine e-k is on row g-k
    reg [11:0] later_row;                           // bit 3e+k-1: engine e-k is past row g-k

    always @(*) begin : row_compare
        integer engine;
        integer other;
        integer hop;
        integer source;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            for (other = 0; other < 4; other = other + 1) begin
                pair_difference[engine][other] = 14'd0;
            end
        end
        for (engine = 0; engine < 3; engine = engine + 1) begin
            for (other = engine + 1; other < 4; other = other + 1) begin
                pair_difference[engine][other] = row_q[16*engine + 2 +: 14] - row_q[16*other + 2 +: 14];
            end
        end
        for (engine = 0; engine < 4; engine = engine + 1) begin
            for (hop = 1; hop < 4; hop = hop + 1) begin
                source = (engine + 4 - hop) % 4;
                if (engine >= hop) begin
                    difference = pair_difference[source][engine];
                    same_row[3*engine + hop - 1] = (difference == 14'd0);
                    later_row[3*engine + hop - 1] = ~difference[13] & (difference != 14'd0);
                end else begin
                    difference = pair_difference[engine][source];
                    same_row[3*engine + hop - 1] = (difference == 14'd1);
                    later_row[3*engine + hop - 1] = (difference == 14'd0) |
                        (difference[13] & (difference != 14'h2000) & (difference != 14'h2001));
                end
                same_row[3*engine + hop - 1] = same_row[3*engine + hop - 1] & row_valid_q[source];
                later_row[3*engine + hop - 1] = later_row[3*engine + hop - 1] & row_valid_q[source];
            end
            row_zero_next[engine] = (row_q[16*engine +: 16] == 16'd0) & ~rows_before[engine];
            pred_later_next[engine] = later_row[3*engine];
            pred_same_next[engine] = same_row[3*engine];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            row_zero <= 4'd0;
            pred_later <= 4'd0;
            pred_same <= 4'd0;
        end else begin
            row_zero <= row_zero_next;
            pred_later <= pred_later_next;
            pred_same <= pred_same_next;
        end
        gathered_delayed <= gathered_q;
        written_delayed <= written_q;
    end

    // GATHERED COUNT WALK
    // A first row gathers nothing, so the row after it must wait for what the
    // rows before it have gathered, through any run of one-row pictures. Engine e
    // on row g looks at engines e-1 to e-3 for rows g-1 to g-3 and takes the
    // count of the nearest row that gathers. An engine already on a later row has
    // finished its row there, but whether that row was a first row is no longer
    // known, so the walk goes on past it. Four rows back lies the receiving
    // engine's own finished row, and rows before row 0 after a core reset do not
    // exist, so both count as all done. The walk is decoded from the same registered snapshot as the
    // counts, into a select that the count leaves through alone.
    reg [3:0]  walk_all;
    reg [11:0] walk_source;
    reg [3:0]  walk_all_next;
    reg [11:0] walk_source_next;
    reg        walk_done;
    reg [2:0]  walk_hop;

    always @(*) begin : gathered_walk
        integer engine;
        integer hop;
        integer source;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            walk_done = 1'b1;
            walk_hop = 3'd0;
            for (hop = 3; hop > 0; hop = hop - 1) begin
                source = (engine + 4 - hop) % 4;
                if (engine < hop && row_q[16*engine + 2 +: 14] == 14'd0 && !rows_before[engine]) begin
                    walk_done = 1'b1;
                    walk_hop = 3'd0;
                end else if (same_row[3*engine + hop - 1]) begin
                    if (!first_q[source]) begin
                        walk_done = 1'b0;
                        walk_hop = 3'd1 << (hop - 1);
                    end
                end else if (!later_row[3*engine + hop - 1]) begin
                    walk_done = 1'b0;
                    walk_hop = 3'd0;
                end
            end
            walk_all_next[engine] = walk_done;
            walk_source_next[3*engine +: 3] = walk_hop;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            walk_all <= 4'd0;
            walk_source <= 12'd0;
        end else begin
            walk_all <= walk_all_next;
            walk_source <= walk_source_next;
        end
    end

    // PREDECESSOR PROGRESS
    reg [6:0] pred_gathered_select [0:3];
    reg [6:0] pred_written_select [0:3];

    always @(*) begin : predecessor_select
        integer engine;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            pred_gathered_select[engine] = {7{walk_all[engine]}} |
                ({7{walk_source[3*engine]}} & gathered_delayed[7*((engine + 3) % 4) +: 7]) |
                ({7{walk_source[3*engine + 1]}} & gathered_delayed[7*((engine + 2) % 4) +: 7]) |
                ({7{walk_source[3*engine + 2]}} & gathered_delayed[7*((engine + 1) % 4) +: 7]);
            if (row_zero[engine] || pred_later[engine]) begin
                pred_written_select[engine] = ALL_DONE;
            end else if (pred_same[engine]) begin
                pred_written_select[engine] = written_delayed[7*((engine + 3) % 4) +: 7];
            end else begin
                pred_written_select[engine] = 7'd0;
            end
        end
    end

    assign pred_gathered = {pred_gathered_select[3], pred_gathered_select[2], pred_gathered_select[1], pred_gathered_select[0]};
    assign pred_written = {pred_written_select[3], pred_written_select[2], pred_written_select[1], pred_written_select[0]};

    // CLOCK ENABLES
    // An engine gate stays open for 8 idle cycles after its last activity.
    // rec_valid comes registered from the west strip.
    reg [2:0] idle_count [0:3];
    reg [3:0] engine_enable_q;
    reg       linebuf_enable_q;
    reg [3:0] activity;
    reg [3:0] enable_term;
    reg [2:0] idle_next [0:3];

    always @(*) begin : gate_terms
        integer engine;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            activity[engine] = command_pending[engine] | engine_busy[engine] | gate_override;
            enable_term[engine] = rec_valid[engine] | activity[engine] | (idle_count[engine] != 3'd7);
            if (!rst_n || activity[engine] || rec_valid[engine]) begin
                idle_next[engine] = 3'd0;
            end else if (idle_count[engine] != 3'd7) begin
                idle_next[engine] = idle_count[engine] + 3'd1;
            end else begin
                idle_next[engine] = 3'd7;
            end
        end
    end

    always @(posedge clk) begin : idle_counters
        integer engine;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            idle_count[engine] <= idle_next[engine];
        end
    end

    // Reset forces every gate open, so a partition stopped before reset still sees it.
    always @(posedge clk) begin
        engine_enable_q <= {4{~rst_n}} | enable_term;
        linebuf_enable_q <= ~rst_n | (|enable_term);
    end

    // STRIP HOLD
    // The strip's enable copies take this register rather than the gate's own
    // term, which synthesis shared with the gate at the tracker, sending
    // rec{n}_valid across the die and back. A copy loaded with rec_valid | held
    // is never high while its gate is closed, and lags it by one cycle only
    // when activity alone wakes an idle engine.
    reg [3:0] gate_held;

    always @(posedge clk) begin : strip_hold
        integer engine;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            gate_held[engine] <= (idle_next[engine] != 3'd7);
        end
    end

    assign gate_hold = gate_held;
    assign engine_gate_enable = engine_enable_q;
    assign linebuf_gate_enable = linebuf_enable_q;

    // GATE RULES
    // The checks wait for a known reset and skip the first 20 ns, so neither a
    // four-state nor a random start state is judged before the power-up reset
    // has acted.
    gate_open_while_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 20)
        (engine_busy & ~engine_enable_q) == 4'd0);

    linebuf_gate_with_engines: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 20)
        (engine_enable_q == 4'd0) || linebuf_enable_q);

    // The relations above rest on each engine's row lying on its own engine.
    rows_on_their_engines: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 20)
        ((row_valid_q[0] == 1'b0) || (row_q[1:0] == 2'd0)) && ((row_valid_q[1] == 1'b0) || (row_q[17:16] == 2'd1)) &&
        ((row_valid_q[2] == 1'b0) || (row_q[33:32] == 2'd2)) && ((row_valid_q[3] == 1'b0) || (row_q[49:48] == 2'd3)));

    // GATHERED COUNT RULES
    // The select is judged on the snapshot that it was decoded from, one edge
    // back. A predecessor on row g-1 that gathers passes its own count, and a
    // row g-2 that gathers bounds the count passed through a first row g-1 or
    // past an engine that has left row g-1. Rows g-1 and g-2 exist once the
    // receiving engine is past the first rows after the core reset. A
    // predecessor on row g-1 always passes its written count.
    genvar receiver;

    generate
        for (receiver = 0; receiver < 4; receiver = receiver + 1) begin : gathered_rules
            localparam integer NEAR = (receiver + 3) % 4;
            localparam integer FAR = (receiver + 2) % 4;

            reg [15:0] own_seen;
            reg        own_before;
            reg [15:0] near_offset;
            reg [15:0] far_offset;
            reg        near_valid;
            reg        far_valid;
            reg        near_first;
            reg        far_first;

            // Snapshot of the relation, for the checks only
            always @(posedge clk) begin
                own_seen <= row_q[16*receiver +: 16];
                own_before <= rows_before[receiver];
                near_offset <= row_q[16*NEAR +: 16] + 16'd1 - row_q[16*receiver +: 16];
                far_offset <= row_q[16*FAR +: 16] + 16'd2 - row_q[16*receiver +: 16];
                near_valid <= row_valid_q[NEAR];
                far_valid <= row_valid_q[FAR];
                near_first <= first_q[NEAR];
                far_first <= first_q[FAR];
            end

            wire near_on_row = near_valid && (near_offset == 16'd0);
            wire near_left = near_valid && !near_offset[15] && (near_offset != 16'd0);
            wire far_gathers = far_valid && (far_offset == 16'd0) && !far_first;

            gathering_predecessor_passes_own: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 20)
                !($past(rst_n) && (own_seen >= 16'd1 || own_before) && near_on_row && !near_first) ||
                (pred_gathered_select[receiver] == gathered_delayed[7*NEAR +: 7]));

            first_or_left_row_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 20)
                !($past(rst_n) && (own_seen >= 16'd2 || own_before) && far_gathers && ((near_on_row && near_first) || near_left)) ||
                (pred_gathered_select[receiver] <= gathered_delayed[7*FAR +: 7]));

            written_from_row_above: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 20)
                !($past(rst_n) && near_on_row) || (pred_written_select[receiver] == written_delayed[7*NEAR +: 7]));
        end
    endgenerate

endmodule
