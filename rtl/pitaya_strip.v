// West-edge copies of the engine clock enables that qualify rec{n}_ready.
module pitaya_strip (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [3:0] rec_valid,
    input  wire [3:0] gate_hold,
    input  wire [3:0] engine_rec_ready,
    output wire [3:0] rec_ready
);

    reg [3:0] enable_copy;

    // The copy loads the gate's own next-state term but stays low through reset,
    // while the gate itself is forced open. Otherwise a beat could be taken by an
    // engine that is being reset.
    always @(posedge clk) begin
        if (!rst_n) begin
            enable_copy <= 4'd0;
        end else begin
            enable_copy <= rec_valid | gate_hold;
        end
    end

    assign rec_ready = engine_rec_ready & enable_copy & {4{rst_n}};

endmodule
