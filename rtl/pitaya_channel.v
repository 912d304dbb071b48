// Request and response registers between the engines and the line buffer.
module pitaya_channel (
    input  wire         clk,
    input  wire         rst_n,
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

    assign owner_valid = engine_req_valid[slot_owner];

    always @(posedge clk) begin
        if (!rst_n) begin
            req_valid_q <= 1'b0;
        end else begin
            req_valid_q <= owner_valid;
        end
    end

    always @(posedge clk) begin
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
    reg [3:0]   rsp_valid_q;
    reg [159:0] rsp_data_q [0:3];
    reg [3:0]   rsp_hit;

    always @(*) begin : response_decode
        integer engine;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            rsp_hit[engine] = rsp_valid & (rsp_owner == engine[1:0]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid_q <= 4'd0;
        end else begin
            rsp_valid_q <= rsp_hit;
        end
    end

    always @(posedge clk) begin : response_data
        integer engine;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            if (rsp_hit[engine]) begin
                rsp_data_q[engine] <= rsp_data;
            end
        end
    end

    assign engine_rsp_valid = rsp_valid_q;
    assign engine_rsp_data = {rsp_data_q[3], rsp_data_q[2], rsp_data_q[1], rsp_data_q[0]};

endmodule
