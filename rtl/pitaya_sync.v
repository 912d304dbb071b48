// Two-stage synchroniser for an asynchronous level.
module pitaya_sync (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg first_stage;
    reg second_stage;

    // No reset here: the kit's scan flops have no asynchronous reset, and this
    // synchroniser is what turns the reset ports into synchronous resets.
    always @(posedge clk) begin
        first_stage <= d;
        second_stage <= first_stage;
    end

    assign q = second_stage;

endmodule
