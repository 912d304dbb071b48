// Line-buffer partition: one luma and one chroma row in eight banks, read as unaligned windows.
module pitaya_linebuf (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,

    input  wire         req_valid,
    input  wire         req_write,
    input  wire [1:0]   req_owner,
    input  wire [10:0]  req_word,
    input  wire [3:0]   req_offset,
    input  wire [119:0] req_data,

    output wire         rsp_valid,
    output wire [1:0]   rsp_owner,
    output wire [159:0] rsp_data
);

    // BANK DECODE
    // Word w sits in bank w mod 8 at row w div 8. A read touches the three banks
    // from the first word on, and a bank below the first one holds the word of
    // the next row. The request inputs drive the macro pins through this decode.
    reg [7:0] bank_enable;
    reg [7:0] bank_write;
    reg [7:0] bank_address [0:7];
    reg [2:0] bank_distance;

    wire [2:0]    first_bank;
    wire [7:0]    first_row;
    wire [7:0]    next_row;
    wire [127:0]  write_word;
    wire [1023:0] bank_read;

    assign first_bank = req_word[2:0];
    assign first_row = req_word[10:3];
    assign next_row = first_row + 8'd1;
    assign write_word = {8'd0, req_data};

    always @(*) begin : bank_decode
        integer bank;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            bank_distance = bank[2:0] - first_bank;
            if (req_write) begin
                bank_enable[bank] = req_valid & (bank_distance == 3'd0);
            end else begin
                bank_enable[bank] = req_valid & (bank_distance <= 3'd2);
            end
            bank_write[bank] = req_write & (bank_distance == 3'd0);
            bank_address[bank] = (bank[2:0] < first_bank) ? next_row : first_row;
        end
    end

    // BANKS
    pitaya_sram_256x128 u_bank0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (write_word),
        .read_data  (bank_read[127:0])
    );

    pitaya_sram_256x128 u_bank1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (write_word),
        .read_data  (bank_read[255:128])
    );

    pitaya_sram_256x128 u_bank2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[2]),
        .write_data (write_word),
        .read_data  (bank_read[383:256])
    );

    pitaya_sram_256x128 u_bank3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[3]),
        .write_data (write_word),
        .read_data  (bank_read[511:384])
    );

    pitaya_sram_256x128 u_bank4 (
        .clk        (clk),
        .enable     (bank_enable[4]),
        .write      (bank_write[4]),
        .address    (bank_address[4]),
        .write_data (write_word),
        .read_data  (bank_read[639:512])
    );

    pitaya_sram_256x128 u_bank5 (
        .clk        (clk),
        .enable     (bank_enable[5]),
        .write      (bank_write[5]),
        .address    (bank_address[5]),
        .write_data (write_word),
        .read_data  (bank_read[767:640])
    );

    pitaya_sram_256x128 u_bank6 (
        .clk        (clk),
        .enable     (bank_enable[6]),
        .write      (bank_write[6]),
        .address    (bank_address[6]),
        .write_data (write_word),
        .read_data  (bank_read[895:768])
    );

    pitaya_sram_256x128 u_bank7 (
        .clk        (clk),
        .enable     (bank_enable[7]),
        .write      (bank_write[7]),
        .address    (bank_address[7]),
        .write_data (write_word),
        .read_data  (bank_read[1023:896])
    );
    // ADDRESS STAGE
    reg       read_valid_address;
    reg [1:0] owner_address;
    reg [3:0] offset_address;
    reg [2:0] first_bank_address;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid_address <= 1'b0;
        end else begin
            read_valid_address <= req_valid & ~req_write;
        end
    end

    always @(posedge clk) begin
        if (req_valid && !req_write) begin
            owner_address <= req_owner;
            offset_address <= req_offset;
            first_bank_address <= first_bank;
        end
    end

    // BANK SELECT
    // Rotate the bank outputs by the first bank, in three binary steps, keeping
    // only the lanes that can still reach one of the three words.
    reg [719:0] rotate_four;
    reg [479:0] rotate_two;
    reg [269:0] selected_words;

    always @(*) begin : bank_select
        integer word;
        for (word = 0; word < 6; word = word + 1) begin
            if (first_bank_address[2]) begin
                rotate_four[120*word +: 120] = bank_read[128*((word + 4) % 8) +: 120];
            end else begin
                rotate_four[120*word +: 120] = bank_read[128*word +: 120];
            end
        end
        rotate_two = first_bank_address[1] ? rotate_four[240 +: 480] : rotate_four[0 +: 480];
        selected_words = first_bank_address[0] ? rotate_two[120 +: 270] : rotate_two[0 +: 270];
    end

    // The window ends at most at sample 26, so only 27 samples are kept.
    reg         read_valid_select;
    reg [1:0]   owner_select;
    reg [3:0]   offset_select;
    reg [269:0] words_select;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid_select <= 1'b0;
        end else begin
            read_valid_select <= read_valid_address;
        end
    end

    always @(posedge clk) begin
        if (read_valid_address) begin
            owner_select <= owner_address;
            offset_select <= offset_address;
            words_select <= selected_words;
        end
    end

    // WINDOW ROTATE
    // Shift the samples down by the offset (0 to 11) in binary steps of 8, 4, 2
    // and 1 samples, and keep the low 16. Lanes above sample 26 are never selected
    // by a legal offset and are filled with zeros.
    reg [229:0] shift_eight;
    reg [189:0] shift_four;
    reg [169:0] shift_two;
    reg [159:0] window;

    wire [309:0] words_padded;

    assign words_padded = {40'd0, words_select};

    always @(*) begin
        shift_eight = offset_select[3] ? words_padded[80 +: 230] : words_padded[0 +: 230];
        shift_four = offset_select[2] ? shift_eight[40 +: 190] : shift_eight[0 +: 190];
        shift_two = offset_select[1] ? shift_four[20 +: 170] : shift_four[0 +: 170];
        window = offset_select[0] ? shift_two[10 +: 160] : shift_two[0 +: 160];
    end

    // RESPONSE
    reg         rsp_valid_q;
    reg [1:0]   rsp_owner_q;
    reg [159:0] rsp_data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid_q <= 1'b0;
            rsp_owner_q <= 2'd0;
        end else begin
            rsp_valid_q <= read_valid_select;
            if (read_valid_select) begin
                rsp_owner_q <= owner_select;
            end
        end
    end

    always @(posedge clk) begin
        if (read_valid_select) begin
            rsp_data_q <= window;
        end
    end

    assign rsp_valid = rsp_valid_q;
    assign rsp_owner = rsp_owner_q;
    assign rsp_data = rsp_data_q;

    // Chains are stitched in the layout.
    assign scan_out = 2'b00;

endmodule
