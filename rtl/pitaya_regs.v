// AXI4-Lite slave and register file, clocked by clk_reg.
module pitaya_regs (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    output wire [1:0]   s_axil_bresp,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    input  wire [11:0]  s_axil_araddr,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,

    input  wire [9:0]   status,
    input  wire [31:0]  pictures,
    input  wire [31:0]  commands,
    input  wire [127:0] blocks,
    input  wire [1:0]   error_set,

    output wire         gate_override,
    output wire         chroma_format,
    output wire         collocated,
    output wire [5:0]   picture_width,
    output wire [7:0]   picture_height
);

    `include "pitaya_params.vh"

    localparam [7:0]  LANES       = CCLM_LANES;
    localparam [31:0] ID_VALUE    = 32'h5049_5052;
    localparam [1:0]  RESP_OKAY   = 2'b00;
    localparam [1:0]  RESP_SLVERR = 2'b10;

    // word addresses
    localparam [9:0] ADDR_ID       = 10'd0;
    localparam [9:0] ADDR_VERSION  = 10'd1;
    localparam [9:0] ADDR_CONTROL  = 10'd2;
    localparam [9:0] ADDR_CONFIG   = 10'd3;
    localparam [9:0] ADDR_STATUS   = 10'd4;
    localparam [9:0] ADDR_ERROR    = 10'd5;
    localparam [9:0] ADDR_PICTURES = 10'd6;
    localparam [9:0] ADDR_COMMANDS = 10'd7;
    localparam [9:0] ADDR_BLOCKS0  = 10'd8;
    localparam [9:0] ADDR_BLOCKS1  = 10'd9;
    localparam [9:0] ADDR_BLOCKS2  = 10'd10;
    localparam [9:0] ADDR_BLOCKS3  = 10'd11;

    // DOMAIN RESET
    // The synchronised reset changes on any clk edge, also in the middle of a
    // clk_reg cycle. It is taken again on clk_reg, and this copy resets the
    // domain and holds the handshake outputs low, so that they leave the
    // block a full clk_reg cycle after their launch.
    reg domain_rst_n;

    always @(posedge clk) begin
        domain_rst_n <= rst_n;
    end

    // REGISTERS
    reg       control_override;
    reg       config_chroma_format;
    reg       config_collocated;
    reg [5:0] config_width;
    reg [7:0] config_height;
    reg [1:0] error_flags;

    // WRITE CHANNEL
    reg        awready_q;
    reg        wready_q;
    reg        aw_held;
    reg        w_held;
    reg [9:0]  write_address;
    reg [1:0]  write_low;                             // wdata[1:0]
    reg [5:0]  write_width;                           // wdata[13:8]
    reg [7:0]  write_height;                          // wdata[23:16]
    reg [2:0]  write_strobe;
    reg        bvalid_q;
    reg [1:0]  bresp_q;

    wire aw_take;
    wire w_take;
    wire b_take;
    wire write_fire;
    wire aw_held_next;
    wire w_held_next;
    wire bvalid_next;
    wire write_mapped;

    assign aw_take = s_axil_awvalid & awready_q;
    assign w_take = s_axil_wvalid & wready_q;
    assign b_take = bvalid_q & s_axil_bready;
    assign write_fire = aw_held & w_held & ~bvalid_q;

    assign aw_held_next = ~write_fire & (aw_held | aw_take);
    assign w_held_next = ~write_fire & (w_held | w_take);
    assign bvalid_next = write_fire | (bvalid_q & ~b_take);

    assign write_mapped = (write_address <= ADDR_BLOCKS3);

    always @(posedge clk) begin
        if (!domain_rst_n) begin
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            aw_held <= 1'b0;
            w_held <= 1'b0;
            bvalid_q <= 1'b0;
            bresp_q <= RESP_OKAY;
        end else begin
            awready_q <= ~aw_held_next & ~bvalid_next;
            wready_q <= ~w_held_next & ~bvalid_next;
            aw_held <= aw_held_next;
            w_held <= w_held_next;
            bvalid_q <= bvalid_next;
            if (write_fire) begin
                bresp_q <= write_mapped ? RESP_OKAY : RESP_SLVERR;
            end
        end
    end

    always @(posedge clk) begin
        if (aw_take) begin
            write_address <= s_axil_awaddr[11:2];
        end
        if (w_take) begin
            write_low <= s_axil_wdata[1:0];
            write_width <= s_axil_wdata[13:8];
            write_height <= s_axil_wdata[23:16];
            write_strobe <= s_axil_wstrb[2:0];
        end
    end

    // REGISTER WRITES
    wire       write_control;
    wire       write_config;
    wire       write_error;
    wire [1:0] error_clear;

    assign write_control = write_fire & (write_address == ADDR_CONTROL);
    assign write_config = write_fire & (write_address == ADDR_CONFIG);
    assign write_error = write_fire & (write_address == ADDR_ERROR);
    assign error_clear = {2{write_error & write_strobe[0]}} & write_low;

    always @(posedge clk) begin
        if (!domain_rst_n) begin
            control_override <= 1'b0;
            config_chroma_format <= 1'b0;
            config_collocated <= 1'b0;
            config_width <= 6'd60;
            config_height <= 8'd34;
            error_flags <= 2'b00;
        end else begin
            if (write_control & write_strobe[0]) begin
                control_override <= write_low[0];
            end
            if (write_config & write_strobe[0]) begin
                config_chroma_format <= write_low[0];
                config_collocated <= write_low[1];
            end
            if (write_config & write_strobe[1]) begin
                config_width <= write_width;
            end
            if (write_config & write_strobe[2]) begin
                config_height <= write_height;
            end
            // A new error wins over a clear in the same cycle.
            error_flags <= (error_flags & ~error_clear) | error_set;
        end
    end

    // READ CHANNEL
    reg        arready_q;
    reg        rvalid_q;
    reg [31:0] rdata_q;
    reg [1:0]  rresp_q;
    reg [31:0] read_value;
    reg        read_mapped;

    wire       ar_take;
    wire       r_take;
    wire       rvalid_next;
    wire [9:0] read_address;

    assign ar_take = s_axil_arvalid & arready_q;
    assign r_take = rvalid_q & s_axil_rready;
    assign rvalid_next = ar_take | (rvalid_q & ~r_take);
    assign read_address = s_axil_araddr[11:2];

    always @(*) begin
        read_mapped = 1'b1;
        case (read_address)
            ADDR_ID:       read_value = ID_VALUE;
            ADDR_VERSION:  read_value = {8'd0, LANES, 16'h0100};
            ADDR_CONTROL:  read_value = {31'd0, control_override};
            ADDR_CONFIG:   read_value = {8'd0, config_height, 2'd0, config_width, 6'd0, config_collocated, config_chroma_format};
            ADDR_STATUS:   read_value = {22'd0, status};
            ADDR_ERROR:    read_value = {30'd0, error_flags};
            ADDR_PICTURES: read_value = pictures;
            ADDR_COMMANDS: read_value = commands;
            ADDR_BLOCKS0:  read_value = blocks[31:0];
            ADDR_BLOCKS1:  read_value = blocks[63:32];
            ADDR_BLOCKS2:  read_value = blocks[95:64];
            ADDR_BLOCKS3:  read_value = blocks[127:96];
            default: begin
                read_value = 32'd0;
                read_mapped = 1'b0;
            end
        endcase
    end

    always @(posedge clk) begin
        if (!domain_rst_n) begin
            arready_q <= 1'b1;
            rvalid_q <= 1'b0;
            rresp_q <= RESP_OKAY;
        end else begin
            arready_q <= ~rvalid_next;
            rvalid_q <= rvalid_next;
            if (ar_take) begin
                rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
            end
        end
    end

    always @(posedge clk) begin
        if (ar_take) begin
            rdata_q <= read_value;
        end
    end

    // OUTPUTS
    // The ready registers reset to 1, so the slave is ready in the first
    // clk_reg cycle after the reset. bvalid and rvalid are held low as well,
    // because the registers behind them clear one clk_reg edge after the copy.
    assign s_axil_awready = awready_q & domain_rst_n;
    assign s_axil_wready = wready_q & domain_rst_n;
    assign s_axil_arready = arready_q & domain_rst_n;
    assign s_axil_bvalid = bvalid_q & domain_rst_n;
    assign s_axil_bresp = bresp_q;
    assign s_axil_rvalid = rvalid_q & domain_rst_n;
    assign s_axil_rdata = rdata_q;
    assign s_axil_rresp = rresp_q;

    assign gate_override = control_override;
    assign chroma_format = config_chroma_format;
    assign collocated = config_collocated;
    assign picture_width = config_width;
    assign picture_height = config_height;

endmodule
