// Divide-by-two enable for the register clock gate.
module pitaya_divider (
    input  wire clk,
    input  wire core_rst_n,
    input  wire reg_rst_n,
    output wire gate_enable,
    output wire phase
);

    wire joint_reset;
    reg  toggle;

    // Either reset alone must leave the register clock running for the other
    // domain, and the joint reset needs every edge so that both domains see it.
    assign joint_reset = ~core_rst_n & ~reg_rst_n;

    always @(posedge clk) begin
        if (joint_reset) begin
            toggle <= 1'b1;
        end else begin
            toggle <= ~toggle;
        end
    end

    // The gate passes the edge that ends a cycle with the enable high, so the
    // same register marks the clk cycle that ends on a clk_reg rising edge.
    assign gate_enable = toggle;
    assign phase = toggle;

endmodule
