// Neighbour store of four SRAM banks, read and written as 16-sample windows.
module nbr_store (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         rst_n,

    input  wire         request_valid,
    input  wire         request_write,
    input  wire         request_diagonal,
    input  wire         request_reverse,
    input  wire [3:0]   request_line_low,
    input  wire [3:0]   request_line_high,
    input  wire [5:0]   request_position,
    input  wire [3:0]   request_mask,
    input  wire [159:0] request_data,
    input  wire [6:0]   request_tag,

    output wire         read_valid,
    output wire [6:0]   read_tag,
    output wire [159:0] read_data
);

    // REQUEST REGISTER
    reg         valid_q;
    reg         write_q;
    reg         diagonal_q;
    reg         reverse_q;
    reg [3:0]   line_low_q;
    reg [3:0]   line_high_q;
    reg [5:0]   position_q;
    reg [3:0]   mask_q;
    reg [159:0] data_q;
    reg [6:0]   tag_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= request_valid;
        end
    end

    wire request_clk;

    pitaya_clock_gate u_cg_request (
        .clk         (clk),
        .enable      (request_valid),
        .test_enable (test_enable),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        write_q     <= request_write;
        diagonal_q  <= request_diagonal;
        reverse_q   <= request_reverse;
        line_low_q  <= request_line_low;
        line_high_q <= request_line_high;
        position_q  <= request_position;
        mask_q      <= request_mask;
        data_q      <= request_data;
        tag_q       <= request_tag;
    end

    // BANK ROTATION
    // Position p of line L sits in bank (p + offset(L)) mod 4. Lines 0 to 7 take
    // offset L mod 4 so that one position of four lines is a single read, and
    // lines 8 to 15 all take offset 3 so that a window may run from one line
    // into another.
    wire [1:0] line_offset = line_low_q[3] ? 2'd3 : line_low_q[1:0];
    wire [1:0] rotate      = diagonal_q ? position_q[1:0] : position_q[1:0] + line_offset;

    wire [255:0] bank_read_data;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wire [1:0] group         = bank[1:0] - rotate;
            wire [5:0] bank_position = position_q + {4'd0, group};
            wire [3:0] row_line      = bank_position[5] ? line_high_q : line_low_q;
            wire [3:0] diagonal_line = {line_low_q[3:2], group};
            wire [3:0] bank_line     = diagonal_q ? diagonal_line : row_line;
            wire [2:0] bank_word     = diagonal_q ? position_q[4:2] : bank_position[4:2];
            wire       bank_enable   = valid_q & (~write_q | mask_q[group]);
            wire [39:0] group_data   = data_q[40 * group +: 40];

            pitaya_sram_128x64 u_sram (
                .clk          (clk),
                .enable       (bank_enable),
                .write_enable (write_q),
                .address      ({bank_line, bank_word}),
                .write_data   ({24'd0, group_data}),
                .read_data    (bank_read_data[64 * bank +: 64])
            );
        end
    endgenerate

    // READ ALIGNMENT
    reg       access_valid;
    reg [1:0] access_rotate;
    reg       access_reverse;
    reg [6:0] access_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
        end else begin
            access_valid <= valid_q & ~write_q;
        end
    end

    always @(posedge clk) begin
        access_rotate  <= rotate;
        access_reverse <= reverse_q;
        access_tag     <= tag_q;
    end

    wire [1:0] bank_of_group1 = access_rotate + 2'd1;
    wire [1:0] bank_of_group2 = access_rotate + 2'd2;
    wire [1:0] bank_of_group3 = access_rotate + 2'd3;

    reg [159:0] aligned;
    reg [159:0] window;
    integer     lane;

    always @(*) begin
        aligned[39:0]    = bank_read_data[64 * access_rotate +: 40];
        aligned[79:40]   = bank_read_data[64 * bank_of_group1 +: 40];
        aligned[119:80]  = bank_read_data[64 * bank_of_group2 +: 40];
        aligned[159:120] = bank_read_data[64 * bank_of_group3 +: 40];
        for (lane = 0; lane < 16; lane = lane + 1) begin
            window[10 * lane +: 10] = access_reverse ? aligned[10 * (15 - lane) +: 10] : aligned[10 * lane +: 10];
        end
    end

    // Read data goes out through the alignment muxes without a register, because
    // every reader registers it. This saves a cycle of latency and an entry of
    // the reference output queue.
    assign read_valid = access_valid;
    assign read_tag   = access_tag;
    assign read_data  = window;

endmodule
