// CCLM chroma predictor, CCLM_LANES lanes in Cb and Cr pairs.
module cclm_predict (
    clk,
    test_enable,
    rst_n,
    start,
    size_code,
    chroma_format,
    model_valid,
    alpha_cb,
    beta_cb,
    shift_cb,
    alpha_cr,
    beta_cr,
    shift_cr,
    written_words,
    written_all,
    read_word,
    bank_read_enable,
    bank_read_address,
    bank_read_data,
    chr_valid,
    chr_data,
    chr_last,
    chr_ready,
    busy,
    done
);

    `include "pitaya_params.vh"

    localparam PAIRS = CCLM_LANES / 2;
    localparam WIDTH = 10 * CCLM_LANES;

    input  wire              clk;
    input  wire              test_enable;
    input  wire              rst_n;

    input  wire              start;
    input  wire [2:0]        size_code;
    input  wire              chroma_format;

    input  wire              model_valid;
    input  wire [4:0]        alpha_cb;
    input  wire [14:0]       beta_cb;
    input  wire [3:0]        shift_cb;
    input  wire [4:0]        alpha_cr;
    input  wire [14:0]       beta_cr;
    input  wire [3:0]        shift_cr;

    input  wire [8:0]        written_words;
    input  wire              written_all;
    output reg  [8:0]        read_word;

    output wire [3:0]        bank_read_enable;
    output wire [23:0]       bank_read_address;
    input  wire [255:0]      bank_read_data;

    output reg               chr_valid;
    output reg  [WIDTH-1:0]  chr_data;
    output reg               chr_last;
    input  wire              chr_ready;

    output reg               busy;
    output wire              done;

    // MODEL CAPTURE
    reg        model_taken;
    reg [9:0]  alpha;                              // {cr, cb}
    reg [29:0] beta;
    reg [7:0]  shift;

    always @(posedge clk) begin
        if (!rst_n) begin
            model_taken <= 1'b0;
        end else if (start) begin
            model_taken <= 1'b0;
        end else if (busy & model_valid) begin
            model_taken <= 1'b1;
        end
    end

    wire model_load = busy & model_valid & ~model_taken;

    wire model_clk;

    pitaya_clock_gate u_cg_model (
        .clk         (clk),
        .enable      (model_load),
        .test_enable (test_enable),
        .gated_clk   (model_clk)
    );

    always @(posedge model_clk) begin
        alpha <= {alpha_cr, alpha_cb};
        beta  <= {beta_cr, beta_cb};
        shift <= {shift_cr, shift_cb};
    end

    // READ ISSUE
    reg  [11:0] positions_left;
    reg  [2:0]  read_offset;
    reg         stage0_valid;
    reg         stage1_valid;
    reg         stage2_valid;
    reg  [2:0]  buffer_count;

    wire [3:0]  offset_end  = {1'b0, read_offset} + PAIRS[3:0];
    wire        crossing    = (offset_end > 4'd6);
    wire [8:0]  next_word   = read_word + 9'd1;
    wire        data_ready  = written_all | ((read_word + {8'd0, crossing}) < written_words);
    wire [3:0]  in_flight   = {3'd0, stage0_valid} + {3'd0, stage1_valid} + {3'd0, stage2_valid} + {1'b0, buffer_count} + {3'd0, chr_valid};
    wire        credit      = (in_flight < 4'd5);
    wire        issue       = model_taken & (positions_left != 12'd0) & data_ready & credit;
    wire        issue_last  = (positions_left <= PAIRS[11:0]);

    wire [PAIRS-1:0] issue_mask;
    genvar           pair;
    genvar           bank;

    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_mask
            assign issue_mask[pair] = (positions_left > pair);
        end

        for (bank = 0; bank < 4; bank = bank + 1) begin : g_read
            wire low  = (read_word[1:0] == bank);
            wire high = (next_word[1:0] == bank);

            assign bank_read_enable[bank]           = issue & (low | (crossing & high));
            assign bank_read_address[6 * bank +: 6] = low ? read_word[7:2] : next_word[7:2];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            busy           <= 1'b0;
            positions_left <= 12'd0;
            read_word      <= 9'd0;
            read_offset    <= 3'd0;
        end else if (start) begin
            busy           <= 1'b1;
            positions_left <= (12'd4 << (2 * size_code)) << chroma_format;
            read_word      <= 9'd0;
            read_offset    <= 3'd0;
        end else begin
            if (done) begin
                busy <= 1'b0;
            end
            if (issue) begin
                positions_left <= issue_last ? 12'd0 : positions_left - PAIRS[11:0];
                if (offset_end >= 4'd6) begin
                    read_word   <= next_word;
                    read_offset <= offset_end[2:0] - 3'd6;
                end else begin
                    read_offset <= offset_end[2:0];
                end
            end
        end
    end

    // STAGE 0: BANK ACCESS
    reg  [1:0]       stage0_bank;
    reg  [2:0]       stage0_offset;
    reg  [PAIRS-1:0] stage0_mask;
    reg              stage0_last;

    always @(posedge clk) begin
        if (issue) begin
            stage0_bank   <= read_word[1:0];
            stage0_offset <= read_offset;
            stage0_mask   <= issue_mask;
            stage0_last   <= issue_last;
        end
    end

    // STAGE 1: SAMPLE SELECT
    wire [1:0]   high_bank   = stage0_bank + 2'd1;
    wire [63:0]  low_data    = bank_read_data[64 * stage0_bank +: 64];
    wire [63:0]  high_data   = bank_read_data[64 * high_bank +: 64];
    wire [119:0] window      = {high_data[59:0], low_data[59:0]};
    wire [119:0] aligned     = window >> (10 * stage0_offset);

    reg  [10*PAIRS-1:0] stage1_samples;
    reg  [PAIRS-1:0]    stage1_mask;
    reg                 stage1_last;

    always @(posedge clk) begin
        if (stage0_valid) begin
            stage1_samples <= aligned[10*PAIRS-1:0];
            stage1_mask    <= stage0_mask;
            stage1_last    <= stage0_last;
        end
    end

    // STAGE 2 AND 3: LANES
    reg [PAIRS-1:0] stage2_mask;
    reg             stage2_last;

    wire lanes_clk;

    pitaya_clock_gate u_cg_lanes (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (test_enable),
        .gated_clk   (lanes_clk)
    );

    always @(posedge lanes_clk) begin
        stage2_mask <= stage1_mask;
        stage2_last <= stage1_last;
    end

    wire [WIDTH-1:0] result;
    genvar           lane;

    generate
        for (lane = 0; lane < CCLM_LANES; lane = lane + 1) begin : g_lane
            localparam COMPONENT = lane % 2;

            wire signed [4:0]  lane_alpha = alpha[5 * COMPONENT +: 5];
            wire signed [14:0] lane_beta  = beta[15 * COMPONENT +: 15];
            wire [3:0]         lane_shift = shift[4 * COMPONENT +: 4];
            wire [9:0]         sample     = stage1_samples[10 * (lane / 2) +: 10];
            reg signed [14:0]  product;

            // lane product
            always @(posedge lanes_clk) begin
                product <= $signed({1'b0, sample}) * lane_alpha;
            end

            // shift, offset and clip
            wire signed [14:0] shifted = product >>> lane_shift;
            wire signed [15:0] sum     = shifted + lane_beta;
            wire               keep    = stage2_mask[lane / 2];

            assign result[10 * lane +: 10] = (!keep || sum < 0) ? 10'd0 : (sum > 16'sd1023) ? 10'd1023 : sum[9:0];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            stage0_valid <= 1'b0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage0_valid <= issue;
            stage1_valid <= stage0_valid;
            stage2_valid <= stage1_valid;
        end
    end

    // OUTPUT BUFFER
    // Four entries behind the output register cover the three stages in flight
    // plus one, so a read is issued without looking at chr_ready.
    wire [WIDTH-1:0] buffer_data [0:3];
    wire [3:0]       buffer_last;
    reg  [1:0]       buffer_head;
    reg  [1:0]       buffer_tail;

    wire pop         = chr_valid & chr_ready;
    wire refill      = ~chr_valid | chr_ready;
    wire bypass      = refill & (buffer_count == 3'd0);
    wire from_buffer = refill & (buffer_count != 3'd0);
    wire push        = stage2_valid & ~bypass;

    assign done = pop & chr_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            chr_valid <= 1'b0;
            chr_last  <= 1'b0;
        end else if (from_buffer) begin
            chr_valid <= 1'b1;
            chr_last  <= buffer_last[buffer_head];
        end else if (refill) begin
            chr_valid <= stage2_valid;
            chr_last  <= stage2_valid & stage2_last;
        end
    end

    always @(posedge clk) begin
        if (from_buffer) begin
            chr_data <= buffer_data[buffer_head];
        end else if (bypass & stage2_valid) begin
            chr_data <= result;
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
            wire entry_clk;

            pitaya_clock_gate u_cg_entry (
                .clk         (clk),
                .enable      (push & (buffer_tail == entry)),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            reg [WIDTH-1:0] data;
            reg             last;

            always @(posedge entry_clk) begin
                data <= result;
                last <= stage2_last;
            end

            assign buffer_data[entry] = data;
            assign buffer_last[entry] = last;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_head  <= 2'd0;
            buffer_tail  <= 2'd0;
            buffer_count <= 3'd0;
        end else begin
            if (from_buffer) begin
                buffer_head <= buffer_head + 2'd1;
            end
            if (push) begin
                buffer_tail <= buffer_tail + 2'd1;
            end
            buffer_count <= buffer_count + {2'd0, push} - {2'd0, from_buffer};
        end
    end

endmodule
