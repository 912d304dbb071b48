// Request and response registers between the engines and the line buffer.
module pitaya_channel (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         clock_enable,
    input  wire [1:0]   slot_owner,

    input  wire [3:0]   engine_req_valid,
    input  wire [3:0]   engine_req_write,
    input  wire [43:0]  engine_req_word,
    input  wire [15:0]  engine_req_offset,
    input  wire [479:0] engine_req_data,

    output wire         req_valid,
    output wire         req_write,
    output wire [1:0]   req_owner,
    output wire [10:0]  req_word,
    output wire [3:0]   req_offset,
    output wire [119:0] req_data,

    input  wire         rsp_valid,
    input  wire [1:0]   rsp_owner,
    input  wire [159:0] rsp_data,

    output wire [3:0]   engine_rsp_valid,
    output wire [639:0] engine_rsp_data
);

    // REQUEST REGISTER
    // Only the slot owner may have a request in its register this cycle.
    reg         req_valid_q;
    reg         req_write_q;
    reg [1:0]   req_owner_q;
    reg [10:0]  req_word_q;
    reg [3:0]   req_offset_q;
    reg [119:0] req_data_q;

    wire owner_valid;
    wire request_clk;

    assign owner_valid = engine_req_valid[slot_owner];

    // The channel's registers change only while the line buffer runs, so each
    // group shares the line buffer's enable. A gate for each group lets the
    // placer keep the group beside the pins that it serves.
    pitaya_clock_gate u_cg_request (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_mode),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        if (!rst_n) begin
            req_valid_q <= 1'b0;
        end else begin
            req_valid_q <= owner_valid;
        end
    end

    always @(posedge request_clk) begin
        if (owner_valid) begin
            req_write_q <= engine_req_write[slot_owner];
            req_owner_q <= slot_owner;
            req_word_q <= engine_req_word[11*slot_owner +: 11];
            req_offset_q <= engine_req_offset[4*slot_owner +: 4];
            req_data_q <= engine_req_data[120*slot_owner +: 120];
        end
    end

    assign req_valid = req_valid_q;
    assign req_write = req_write_q;
    assign req_owner = req_owner_q;
    assign req_word = req_word_q;
    assign req_offset = req_offset_q;
    assign req_data = req_data_q;

    // RESPONSE REGISTERS
    // One register for each engine, placed beside it.
    genvar engine;
    generate
        for (engine = 0; engine < 4; engine = engine + 1) begin : responses
            wire       response_clk;
            wire       hit;
            reg        valid;
            reg [159:0] data;

            assign hit = rsp_valid & (rsp_owner == engine);

            pitaya_clock_gate u_cg_response (
                .clk         (clk),
                .enable      (clock_enable),
                .test_enable (test_mode),
                .gated_clk   (response_clk)
            );

            always @(posedge response_clk) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                end else begin
                    valid <= hit;
                end
            end

            always @(posedge response_clk) begin
                if (hit) begin
                    data <= rsp_data;
                end
            end
        end
    endgenerate

    assign engine_rsp_valid = {responses[3].valid, responses[2].valid, responses[1].valid, responses[0].valid};
    assign engine_rsp_data = {responses[3].data, responses[2].data, responses[1].data, responses[0].data};

endmodule
