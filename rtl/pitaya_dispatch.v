// Command decode, CTU stamping and the per-engine command queues.
module pitaya_dispatch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [63:0]  cmd_data,

    input  wire         chroma_format,
    input  wire         collocated,
    input  wire [5:0]   picture_width,
    input  wire [7:0]   picture_height,

    output wire [3:0]   engine_cmd_valid,
    input  wire [3:0]   engine_cmd_ready,
    output wire [255:0] engine_cmd_data,
    input  wire [3:0]   engine_clock_enable,

    output wire [3:0]   command_pending,
    output wire         empty,
    output wire         command_accepted,
    output wire         bad_command,
    output wire         bad_config
);

    localparam [3:0] OP_PICTURE = 4'd1;
    localparam [3:0] OP_CTU     = 4'd2;
    localparam [3:0] OP_BLOCK   = 4'd3;
    localparam [5:0] MAX_WIDTH  = 6'd60;

    // INPUT SKID BUFFER
    // Only the opcode and bits [16:0] carry information; the rest is reserved.
    // A PICTURE takes the CONFIG register as it stands in the cycle the command
    // is accepted, because the host may write CONFIG again while the command
    // still waits behind a stalled one. Every command takes a copy of CONFIG,
    // so the opcode stays off the data path from the port.
    reg        main_valid;
    reg [3:0]  main_op;
    reg [16:0] main_fields;
    reg [15:0] main_config;
    reg        skid_valid;
    reg [3:0]  skid_op;
    reg [16:0] skid_fields;
    reg [15:0] skid_config;
    reg        accepted_q;

    wire        accept;
    wire        main_free;
    wire [15:0] port_config;

    assign accept = cmd_valid & ~skid_valid;
    assign port_config = {picture_height, picture_width, collocated, chroma_format};

    always @(posedge clk) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            accepted_q <= 1'b0;
        end else begin
            accepted_q <= accept;
            if (main_free) begin
                main_valid <= skid_valid | accept;
                skid_valid <= 1'b0;
            end else if (accept) begin
                skid_valid <= 1'b1;
            end
        end
    end

    // The data registers load whenever their slot is free and leave cmd_valid
    // to the valid flags above.
    always @(posedge clk) begin
        if (main_free) begin
            main_op <= skid_valid ? skid_op : cmd_data[63:60];
            main_fields <= skid_valid ? skid_fields : cmd_data[16:0];
            main_config <= skid_valid ? skid_config : port_config;
        end
        if (!main_free && !skid_valid) begin
            skid_op <= cmd_data[63:60];
            skid_fields <= cmd_data[16:0];
            skid_config <= port_config;
        end
    end

    // The port ready is forced low through the core reset, one edge before the
    // skid register clears.
    assign cmd_ready = ~skid_valid & rst_n;
    assign command_accepted = accepted_q;

    // DECODE AND ROUTE
    reg  [3:0] fifo_full;
    reg  [3:0] fifo_nonempty;
    reg  [1:0] last_engine;
    reg  [15:0] row_base;

    wire       main_is_picture;
    wire       main_is_ctu;
    wire       main_is_block;
    wire       main_is_bad;
    wire       main_queued;
    wire [1:0] ctu_engine;
    wire [1:0] target;
    wire       main_stall;
    wire       main_done;

    assign main_is_picture = (main_op == OP_PICTURE);
    assign main_is_ctu = (main_op == OP_CTU);
    assign main_is_block = (main_op == OP_BLOCK);
    assign main_is_bad = main_op[3] | main_op[2];
    assign main_queued = main_is_ctu | main_is_block;

    assign ctu_engine = row_base[1:0] + main_fields[1:0];
    assign target = main_is_ctu ? ctu_engine : last_engine;

    // A command waits in the main register only while its own queue is full.
    assign main_stall = main_valid & main_queued & fifo_full[target];
    assign main_done = main_valid & ~main_stall;
    assign main_free = ~main_valid | ~main_stall;

    always @(posedge clk) begin
        if (!rst_n) begin
            last_engine <= 2'd0;
        end else if (main_done && main_is_ctu) begin
            last_engine <= ctu_engine;
        end
    end

    // PICTURE CONFIGURATION
    // CTU commands carry the configuration in force when they leave dispatch, so
    // a later PICTURE command or register write never changes a queued row.
    reg       shadow_chroma_format;
    reg       shadow_collocated;
    reg [5:0] shadow_width;
    reg [7:0] shadow_height;
    reg       bad_command_q;
    reg       bad_config_q;

    wire       picture_apply;
    wire       config_bad;
    wire       picture_chroma_format;
    wire       picture_collocated;
    wire [5:0] picture_width_taken;
    wire [7:0] picture_height_taken;

    assign picture_chroma_format = main_config[0];
    assign picture_collocated = main_config[1];
    assign picture_width_taken = main_config[7:2];
    assign picture_height_taken = main_config[15:8];

    assign picture_apply = main_done & main_is_picture;
    assign config_bad = (picture_width_taken == 6'd0) | (picture_width_taken > MAX_WIDTH) | (picture_height_taken == 8'd0);

    // The height is cleared by reset, so the first picture starts at row 0.
    always @(posedge clk) begin
        if (!rst_n) begin
            shadow_chroma_format <= 1'b0;
            shadow_collocated <= 1'b0;
            shadow_width <= 6'd0;
            shadow_height <= 8'd0;
            row_base <= 16'd0;
        end else if (picture_apply && !config_bad) begin
            shadow_chroma_format <= picture_chroma_format;
            shadow_collocated <= picture_collocated;
            shadow_width <= picture_width_taken;
            shadow_height <= picture_height_taken;
            row_base <= row_base + {8'd0, shadow_height};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bad_command_q <= 1'b0;
            bad_config_q <= 1'b0;
        end else begin
            bad_command_q <= main_done & main_is_bad;
            bad_config_q <= picture_apply & config_bad;
        end
    end

    assign bad_command = bad_command_q;
    assign bad_config = bad_config_q;

    // CTU STAMP
    wire [7:0]  ctu_row;
    wire [15:0] global_row;
    wire        last_row;
    wire        first_row;
    wire [25:0] ctu_stamp;
    wire [43:0] queue_entry;

    assign ctu_row = main_fields[7:0];
    assign global_row = row_base + {8'd0, ctu_row};
    assign last_row = (ctu_row == shadow_height - 8'd1);
    assign first_row = (ctu_row == 8'd0);
    assign ctu_stamp = {global_row, last_row, first_row, shadow_chroma_format, shadow_collocated, shadow_width};
    assign queue_entry = {main_is_block, main_is_ctu ? ctu_stamp : 26'd0, main_fields};

    // COMMAND QUEUES
    // Eight entries for each engine. The entry at the write pointer is free while
    // its queue is not full, so it loads the decoded command in every cycle in
    // which the main register holds one, and a push only moves the pointer. This
    // keeps the push decision off the storage enables. The storage is clocked
    // only in those cycles, because its clock pins would otherwise draw most of
    // the idle power of the top. A pop needs the engine's clock enabled in that
    // cycle, because a stopped engine keeps showing its last cmd_ready.
    reg [43:0] queue [0:31];
    reg [2:0]  write_pointer [0:3];
    reg [2:0]  read_pointer [0:3];
    reg [3:0]  fifo_count [0:3];
    reg [3:0]  push;
    reg [3:0]  pop;
    reg [3:0]  count_next [0:3];

    always @(*) begin : queue_control
        integer engine;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            push[engine] = main_valid & main_queued & ~fifo_full[engine] & (target == engine[1:0]);
            pop[engine] = fifo_nonempty[engine] & engine_cmd_ready[engine] & engine_clock_enable[engine];
            count_next[engine] = fifo_count[engine] + {3'd0, push[engine]} - {3'd0, pop[engine]};
        end
    end

    always @(posedge clk) begin : queue_pointers
        integer engine;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            if (!rst_n) begin
                write_pointer[engine] <= 3'd0;
                read_pointer[engine] <= 3'd0;
                fifo_count[engine] <= 4'd0;
                fifo_full[engine] <= 1'b0;
                fifo_nonempty[engine] <= 1'b0;
            end else begin
                if (push[engine]) begin
                    write_pointer[engine] <= write_pointer[engine] + 3'd1;
                end
                if (pop[engine]) begin
                    read_pointer[engine] <= read_pointer[engine] + 3'd1;
                end
                fifo_count[engine] <= count_next[engine];
                fifo_full[engine] <= count_next[engine][3];
                fifo_nonempty[engine] <= (count_next[engine] != 4'd0);
            end
        end
    end

    wire queue_clk;

    pitaya_clock_gate u_cg_queue (
        .clk         (clk),
        .enable      (main_valid),
        .test_enable (test_mode),
        .gated_clk   (queue_clk)
    );

    always @(posedge queue_clk) begin : queue_write
        integer entry;
        for (entry = 0; entry < 32; entry = entry + 1) begin
            if (!fifo_full[entry / 8] && ({29'd0, write_pointer[entry / 8]} == entry % 8)) begin
                queue[entry] <= queue_entry;
            end
        end
    end

    // ENGINE COMMANDS
    // Each engine reads its oldest entry straight from the storage, selected
    // by its registered read pointer. The decode and its row adder stay out of
    // the path to the engine, and the engine's cmd_ready only moves pointers.
    // The entry at the read pointer of an empty queue is reloaded every cycle,
    // which is harmless because cmd_valid is low then.
    reg [43:0]  head [0:3];
    reg [255:0] engine_data;

    always @(*) begin : engine_format
        integer engine;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            head[engine] = queue[{engine[1:0], read_pointer[engine]}];
            // opcode 2 for a CTU, 3 for a BLOCK
            engine_data[64*engine +: 64] = {3'b001, head[engine][43], head[engine][42:17], 17'd0, head[engine][16:0]};
        end
    end

    assign engine_cmd_valid = fifo_nonempty;
    assign engine_cmd_data = engine_data;
    assign command_pending = fifo_nonempty;
    assign empty = ~main_valid & ~skid_valid & ~(|fifo_nonempty);

endmodule
