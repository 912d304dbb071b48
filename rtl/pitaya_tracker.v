// Wavefront tracker: line-buffer slots, predecessor progress and partition clock enables.
module pitaya_tracker (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [63:0]  trk_row,
    input  wire [3:0]   trk_row_valid,
    input  wire [27:0]  trk_gathered,
    input  wire [27:0]  trk_written,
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

    always @(posedge clk) begin
        row_q <= trk_row;
        row_valid_q <= trk_row_valid;
        gathered_q <= trk_gathered;
        written_q <= trk_written;
    end

    // ROW RELATION
    // Engine e works on row g and reads the progress of engine e-1, which must be
    // on row g-1. Rows count on across pictures and wrap at 2^16, so the
    // predecessor is ahead when its row minus g lies in 0 to 32766. The compare
    // takes most of a cycle, so its result and the counts are registered here,
    // and pred_* leave through the count select alone. The engines register
    // pred_* on arrival, within the 70% that the top has of that port.
    reg [3:0]  row_zero;
    reg [3:0]  pred_later;
    reg [3:0]  pred_same;
    reg [27:0] gathered_delayed;
    reg [27:0] written_delayed;
    reg [3:0]  row_zero_next;
    reg [3:0]  pred_later_next;
    reg [3:0]  pred_same_next;
    reg [15:0] own_row;
    reg [15:0] pred_row;
    reg [15:0] row_difference;
    reg        pred_valid;

    always @(*) begin : row_compare
        integer engine;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            own_row = row_q[16*engine +: 16];
            pred_row = row_q[16*((engine + 3) % 4) +: 16];
            pred_valid = row_valid_q[(engine + 3) % 4];
            row_difference = pred_row - own_row;
            row_zero_next[engine] = (own_row == 16'd0);
            pred_later_next[engine] = pred_valid & ~row_difference[15] & (row_difference != 16'h7fff);
            pred_same_next[engine] = pred_valid & (row_difference == 16'hffff);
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

    // PREDECESSOR PROGRESS
    reg [6:0] pred_gathered_select [0:3];
    reg [6:0] pred_written_select [0:3];

    always @(*) begin : predecessor_select
        integer engine;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            if (row_zero[engine] || pred_later[engine]) begin
                pred_gathered_select[engine] = ALL_DONE;
                pred_written_select[engine] = ALL_DONE;
            end else if (pred_same[engine]) begin
                pred_gathered_select[engine] = gathered_delayed[7*((engine + 3) % 4) +: 7];
                pred_written_select[engine] = written_delayed[7*((engine + 3) % 4) +: 7];
            end else begin
                pred_gathered_select[engine] = 7'd0;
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

endmodule
