// CCLM model derivation from four neighbouring luma and chroma pairs.
module cclm_model (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        rst_n,

    input  wire        start,
    input  wire        chroma_format,
    input  wire        collocated,
    input  wire        ctu_top_edge,
    input  wire        neighbours,

    input  wire        pick_valid,
    input  wire        pick_left,
    input  wire        pick_first,
    input  wire [89:0] pick_luma,
    input  wire [9:0]  pick_cb,
    input  wire [9:0]  pick_cr,

    output reg         busy,
    output reg         model_valid,
    output reg  [4:0]  alpha_cb,
    output reg  [14:0] beta_cb,
    output reg  [3:0]  shift_cb,
    output reg  [4:0]  alpha_cr,
    output reg  [14:0] beta_cr,
    output reg  [3:0]  shift_cr
);

    // FUNCTIONS
    function [3:0] floor_log2;
        input [9:0] value;
        integer bit_index;
        begin
            floor_log2 = 4'd0;
            for (bit_index = 1; bit_index < 10; bit_index = bit_index + 1) begin
                if (value[bit_index]) begin
                    floor_log2 = bit_index[3:0];
                end
            end
        end
    endfunction

    function [2:0] division_table;
        input [3:0] index;
        begin
            case (index)
                4'd0:    division_table = 3'd0;
                4'd1:    division_table = 3'd7;
                4'd2:    division_table = 3'd6;
                4'd3:    division_table = 3'd5;
                4'd4:    division_table = 3'd5;
                4'd5:    division_table = 3'd4;
                4'd6:    division_table = 3'd4;
                4'd7:    division_table = 3'd3;
                4'd8:    division_table = 3'd3;
                4'd9:    division_table = 3'd2;
                4'd10:   division_table = 3'd2;
                4'd11:   division_table = 3'd1;
                4'd12:   division_table = 3'd1;
                4'd13:   division_table = 3'd1;
                4'd14:   division_table = 3'd1;
                default: division_table = 3'd0;
            endcase
        end
    endfunction

    // BLOCK CONFIGURATION
    reg format_422;
    reg five_tap;
    reg top_edge;
    reg no_neighbours;

    always @(posedge clk) begin
        if (!rst_n) begin
            format_422    <= 1'b0;
            five_tap      <= 1'b0;
            top_edge      <= 1'b0;
            no_neighbours <= 1'b0;
        end else if (start) begin
            format_422    <= chroma_format;
            five_tap      <= collocated & ~chroma_format;
            top_edge      <= ctu_top_edge;
            no_neighbours <= ~neighbours;
        end else begin
            no_neighbours <= 1'b0;
        end
    end

    // PICK REGISTER
    reg        held_valid;
    reg        held_left;
    reg        held_first;
    reg [89:0] held_luma;
    reg [9:0]  held_cb;
    reg [9:0]  held_cr;
    reg [2:0]  picks_taken;

    wire take_pick = busy & pick_valid & (picks_taken != 3'd4);

    always @(posedge clk) begin
        if (!rst_n) begin
            held_valid  <= 1'b0;
            picks_taken <= 3'd0;
        end else if (start) begin
            held_valid  <= 1'b0;
            picks_taken <= 3'd0;
        end else begin
            held_valid <= take_pick;
            if (take_pick) begin
                picks_taken <= picks_taken + 3'd1;
            end
        end
    end

    wire held_clk;

    pitaya_clock_gate u_cg_held (
        .clk         (clk),
        .enable      (take_pick),
        .test_enable (test_enable),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_left  <= pick_left;
        held_first <= pick_first;
        held_luma  <= pick_luma;
        held_cb    <= pick_cb;
        held_cr    <= pick_cr;
    end

    // NEIGHBOUR DOWN-SAMPLING
    reg [9:0]  tap [0:8];
    reg [13:0] filter_sum;
    reg [9:0]  filtered;
    integer    tap_index;

    always @(*) begin
        for (tap_index = 0; tap_index < 9; tap_index = tap_index + 1) begin
            tap[tap_index] = held_luma[10 * tap_index +: 10];
        end

        // An above pick at xc = 0 takes column 0 for column -1, and a left pick
        // at yc = 0 takes row 0 for row -1. The taps given there are ignored.
        if (!held_left && held_first) begin
            tap[0] = tap[1];
            tap[3] = tap[4];
            tap[6] = tap[7];
        end
        if (held_left && held_first) begin
            tap[1] = tap[4];
        end

        if (held_left && format_422) begin
            filter_sum = {4'd0, tap[3]} + {3'd0, tap[4], 1'b0} + {4'd0, tap[5]} + 14'd2;
            filtered   = filter_sum[11:2];
        end else if (!held_left && (format_422 || top_edge)) begin
            filter_sum = {4'd0, tap[6]} + {3'd0, tap[7], 1'b0} + {4'd0, tap[8]} + 14'd2;
            filtered   = filter_sum[11:2];
        end else if (five_tap) begin
            filter_sum = {4'd0, tap[1]} + {4'd0, tap[3]} + {2'd0, tap[4], 2'd0} + {4'd0, tap[5]} + {4'd0, tap[7]} + 14'd4;
            filtered   = filter_sum[12:3];
        end else begin
            filter_sum = {4'd0, tap[3]} + {4'd0, tap[6]} + {3'd0, tap[4], 1'b0} + {3'd0, tap[7], 1'b0} + {4'd0, tap[5]} + {4'd0, tap[8]} + 14'd4;
            filtered   = filter_sum[12:3];
        end
    end

    // SELECTED PAIRS
    reg [39:0] pair_luma;                          // pick i in bits [10i+9:10i]
    reg [39:0] pair_cb;
    reg [39:0] pair_cr;
    reg [1:0]  pair_index;
    reg [10:0] step;                               // one-hot, step k valid in the cycle after step k-1
    integer    pair;

    // Decode pair_index into one enable per fixed slice. A part-select write at a variable
    // offset is read for synthesis as a shift by a negative amount, and its netlist simulates wrongly.
    always @(posedge clk) begin
        for (pair = 0; pair < 4; pair = pair + 1) begin
            if (held_valid && (pair_index == pair[1:0])) begin
                pair_luma[10 * pair +: 10] <= filtered;
                pair_cb[10 * pair +: 10]   <= held_cb;
                pair_cr[10 * pair +: 10]   <= held_cr;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pair_index <= 2'd0;
            step       <= 11'd0;
        end else if (start) begin
            pair_index <= 2'd0;
            step       <= 11'd0;
        end else begin
            if (held_valid) begin
                pair_index <= pair_index + 2'd1;
            end
            step <= {step[9:0], held_valid & (pair_index == 2'd3)};
        end
    end

    // MIN AND MAX GROUPS
    // A group member holds {cr, cb, luma}. The standard's four swaps take three cycles.
    wire [29:0] pick0 = {pair_cr[9:0],   pair_cb[9:0],   pair_luma[9:0]};
    wire [29:0] pick1 = {pair_cr[19:10], pair_cb[19:10], pair_luma[19:10]};
    wire [29:0] pick2 = {pair_cr[29:20], pair_cb[29:20], pair_luma[29:20]};
    wire [29:0] pick3 = {pair_cr[39:30], pair_cb[39:30], pair_luma[39:30]};

    reg [29:0] minimum0;
    reg [29:0] minimum1;
    reg [29:0] maximum0;
    reg [29:0] maximum1;

    always @(posedge clk) begin
        if (step[0]) begin
            if (pick0[9:0] > pick2[9:0]) begin
                minimum0 <= pick2;
                minimum1 <= pick0;
            end else begin
                minimum0 <= pick0;
                minimum1 <= pick2;
            end
            if (pick1[9:0] > pick3[9:0]) begin
                maximum0 <= pick3;
                maximum1 <= pick1;
            end else begin
                maximum0 <= pick1;
                maximum1 <= pick3;
            end
        end else if (step[1]) begin
            if (minimum0[9:0] > maximum1[9:0]) begin
                minimum0 <= maximum0;
                minimum1 <= maximum1;
                maximum0 <= minimum0;
                maximum1 <= minimum1;
            end
        end else if (step[2]) begin
            if (minimum1[9:0] > maximum0[9:0]) begin
                minimum1 <= maximum0;
                maximum0 <= minimum1;
            end
        end
    end

    // AVERAGES
    wire [10:0] maximum_sum_luma = {1'b0, maximum0[9:0]}   + {1'b0, maximum1[9:0]}   + 11'd1;
    wire [10:0] minimum_sum_luma = {1'b0, minimum0[9:0]}   + {1'b0, minimum1[9:0]}   + 11'd1;
    wire [10:0] maximum_sum_cb   = {1'b0, maximum0[19:10]} + {1'b0, maximum1[19:10]} + 11'd1;
    wire [10:0] minimum_sum_cb   = {1'b0, minimum0[19:10]} + {1'b0, minimum1[19:10]} + 11'd1;
    wire [10:0] maximum_sum_cr   = {1'b0, maximum0[29:20]} + {1'b0, maximum1[29:20]} + 11'd1;
    wire [10:0] minimum_sum_cr   = {1'b0, minimum0[29:20]} + {1'b0, minimum1[29:20]} + 11'd1;

    reg [9:0]  maximum_luma;
    reg [9:0]  minimum_luma;
    reg [19:0] maximum_chroma;                     // {cr, cb}
    reg [19:0] minimum_chroma;

    wire averages_clk;

    pitaya_clock_gate u_cg_averages (
        .clk         (clk),
        .enable      (step[3]),
        .test_enable (test_enable),
        .gated_clk   (averages_clk)
    );

    always @(posedge averages_clk) begin
        maximum_luma   <= maximum_sum_luma[10:1];
        minimum_luma   <= minimum_sum_luma[10:1];
        maximum_chroma <= {maximum_sum_cr[10:1], maximum_sum_cb[10:1]};
        minimum_chroma <= {minimum_sum_cr[10:1], minimum_sum_cb[10:1]};
    end

    // LUMA RANGE
    reg [9:0] luma_difference;
    reg [3:0] luma_log;
    reg [3:0] norm_difference;
    reg [3:0] luma_exponent;
    reg [2:0] division;

    wire [9:0]  luma_range     = maximum_luma - minimum_luma;
    wire [3:0]  range_log      = floor_log2(luma_difference);
    wire [13:0] range_shifted  = {luma_difference, 4'd0} >> range_log;

    always @(posedge clk) begin
        if (step[4]) begin
            luma_difference <= luma_range;
        end
        if (step[5]) begin
            luma_log        <= range_log;
            norm_difference <= range_shifted[3:0];
        end
        if (step[6]) begin
            luma_exponent <= luma_log + {3'd0, norm_difference != 4'd0};
            division      <= division_table(norm_difference);
        end
    end

    // PER COMPONENT ALPHA, BETA AND SHIFT
    wire [9:0]  alpha_pair;                        // {cr, cb}
    wire [7:0]  shift_pair;
    wire [29:0] beta_pair;
    genvar      component;

    generate
        for (component = 0; component < 2; component = component + 1) begin : g_component
            reg signed [10:0] chroma_difference;
            reg [9:0]         chroma_magnitude;
            reg [3:0]         chroma_exponent;
            reg signed [15:0] scaled;
            reg signed [4:0]  alpha;
            reg [3:0]         shift;
            reg signed [14:0] alpha_luma;

            wire [9:0]         maximum   = maximum_chroma[10 * component +: 10];
            wire [9:0]         minimum   = minimum_chroma[10 * component +: 10];
            wire signed [15:0] rounding  = (chroma_exponent == 4'd0) ? 16'sd0 : (16'sd1 <<< (chroma_exponent - 4'd1));
            wire signed [15:0] quotient  = scaled >>> chroma_exponent;
            wire signed [5:0]  gap       = 6'sd3 + $signed({2'd0, luma_exponent}) - $signed({2'd0, chroma_exponent});
            wire signed [14:0] offset    = alpha_luma >>> shift;

            always @(posedge clk) begin
                if (step[4]) begin
                    chroma_difference <= {1'b0, maximum} - {1'b0, minimum};
                end
                if (step[5]) begin
                    chroma_magnitude <= chroma_difference[10] ? -chroma_difference[9:0] : chroma_difference[9:0];
                end
                if (step[6]) begin
                    chroma_exponent <= (chroma_magnitude == 10'd0) ? 4'd0 : floor_log2(chroma_magnitude) + 4'd1;
                end
                if (step[7]) begin
                    scaled <= chroma_difference * $signed({2'b01, division}) + rounding;
                end
                if (step[8]) begin
                    if (luma_difference == 10'd0) begin
                        alpha <= 5'sd0;
                        shift <= 4'd0;
                    end else if (gap < 6'sd1) begin
                        alpha <= (quotient > 0) ? 5'sd15 : (quotient < 0) ? -5'sd15 : 5'sd0;
                        shift <= 4'd1;
                    end else begin
                        alpha <= quotient[4:0];
                        shift <= gap[3:0];
                    end
                end
                if (step[9]) begin
                    alpha_luma <= alpha * $signed({1'b0, minimum_luma});
                end
            end

            assign alpha_pair[5 * component +: 5]  = alpha;
            assign shift_pair[4 * component +: 4]  = shift;
            assign beta_pair[15 * component +: 15] = $signed({5'd0, minimum}) - offset;
        end
    endgenerate

    // OUTPUTS
    always @(posedge clk) begin
        if (!rst_n) begin
            busy        <= 1'b0;
            model_valid <= 1'b0;
        end else if (start) begin
            busy        <= 1'b1;
            model_valid <= 1'b0;
        end else if (no_neighbours || step[10]) begin
            busy        <= 1'b0;
            model_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (no_neighbours) begin
            alpha_cb <= 5'd0;
            beta_cb  <= 15'd512;
            shift_cb <= 4'd0;
            alpha_cr <= 5'd0;
            beta_cr  <= 15'd512;
            shift_cr <= 4'd0;
        end else if (step[10]) begin
            alpha_cb <= alpha_pair[4:0];
            beta_cb  <= beta_pair[14:0];
            shift_cb <= shift_pair[3:0];
            alpha_cr <= alpha_pair[9:5];
            beta_cr  <= beta_pair[29:15];
            shift_cr <= shift_pair[7:4];
        end
    end

endmodule
