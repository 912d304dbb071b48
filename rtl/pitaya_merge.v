// Completion counters, status and error events for the register file.
module pitaya_merge (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   block_done,
    input  wire [3:0]   picture_done,
    input  wire         command_accepted,
    input  wire         bad_command,
    input  wire         bad_config,

    input  wire [3:0]   engine_busy,
    input  wire [3:0]   engine_gate_open,
    input  wire         linebuf_gate_open,
    input  wire         dispatch_empty,

    output wire [31:0]  pictures,
    output wire [31:0]  commands,
    output wire [127:0] blocks,
    output wire [9:0]   status,
    output wire [1:0]   error_set
);

    // COMPLETION INPUTS
    // The pulses come from engines up to the die's height away, so they are
    // registered on arrival. The picture pulses are then summed into a
    // register of their own, so each counter's carry chain has a whole cycle.
    reg [3:0] block_done_q;
    reg [3:0] picture_done_q;
    reg [2:0] pictures_now;
    reg [2:0] picture_sum;

    always @(*) begin : picture_adder
        integer engine;
        picture_sum = 3'd0;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            picture_sum = picture_sum + {2'd0, picture_done_q[engine]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            block_done_q <= 4'd0;
            picture_done_q <= 4'd0;
            pictures_now <= 3'd0;
        end else begin
            block_done_q <= block_done;
            picture_done_q <= picture_done;
            pictures_now <= picture_sum;
        end
    end

    // COUNTERS
    reg [31:0] picture_count;
    reg [31:0] command_count;
    reg [31:0] block_count [0:3];

    always @(posedge clk) begin
        if (!rst_n) begin
            picture_count <= 32'd0;
            command_count <= 32'd0;
        end else begin
            picture_count <= picture_count + {29'd0, pictures_now};
            if (command_accepted) begin
                command_count <= command_count + 32'd1;
            end
        end
    end

    always @(posedge clk) begin : block_counters
        integer engine;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            if (!rst_n) begin
                block_count[engine] <= 32'd0;
            end else if (block_done_q[engine]) begin
                block_count[engine] <= block_count[engine] + 32'd1;
            end
        end
    end

    // STATUS
    reg [9:0] status_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            status_q <= 10'd0;
        end else begin
            status_q <= {dispatch_empty, linebuf_gate_open, engine_gate_open, engine_busy};
        end
    end

    // ERROR EVENTS
    // Each event is held for two clk cycles so that the next clk_reg edge sees it.
    reg [1:0] error_delay;
    reg [1:0] error_stretch;

    always @(posedge clk) begin
        if (!rst_n) begin
            error_delay <= 2'b00;
            error_stretch <= 2'b00;
        end else begin
            error_delay <= {bad_config, bad_command};
            error_stretch <= {bad_config, bad_command} | error_delay;
        end
    end

    assign pictures = picture_count;
    assign commands = command_count;
    assign blocks = {block_count[3], block_count[2], block_count[1], block_count[0]};
    assign status = status_q;
    assign error_set = error_stretch;

endmodule
