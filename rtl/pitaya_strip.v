// West-strip registers that feed the gate enables and qualify rec{n}_ready.
module pitaya_strip (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       port_rst_n,
    input  wire [3:0] rec_valid,
    input  wire [3:0] gate_hold,
    input  wire [3:0] engine_rec_ready,
    output wire [3:0] rec_valid_registered,
    output wire [3:0] rec_ready
);

    // VALID REGISTERS
    // The gate enables take rec{n}_valid from here rather than from the port,
    // so a stopped gate opens one cycle after rec{n}_valid rises.
    reg [3:0] rec_valid_q;

    always @(posedge clk) begin
        rec_valid_q <= rec_valid;
    end

    // ENABLE COPIES
    // gate_hold is the tracker's registered idle hold, so a copy is high only
    // while its gate is open and no beat can reach a stopped engine. It stays
    // low through reset, while the gate itself is forced open.
    reg [3:0] enable_copy;

    always @(posedge clk) begin
        if (!rst_n) begin
            enable_copy <= 4'd0;
        end else begin
            enable_copy <= rec_valid_q | gate_hold;
        end
    end

    // STRIP RESET
    // rst_n gets a second synchroniser here, because the core's sits by the
    // north pins, too far from rec0_ready for its budget. The two may assert
    // or release one edge apart. Either order is safe: the engines register
    // their reset, and the enable copies follow the core's synchroniser.
    wire strip_rst_n;

    pitaya_sync u_sync_rst (
        .clk (clk),
        .d   (port_rst_n),
        .q   (strip_rst_n)
    );

    assign rec_valid_registered = rec_valid_q;
    assign rec_ready = engine_rec_ready & enable_copy & {4{strip_rst_n}};

endmodule
