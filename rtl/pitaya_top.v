// Top level of the CCLM and intra reference line manager.
module pitaya_top (
    clk,
    rst_n,
    reg_rst_n,
    test_mode,
    scan_en,
    scan_in,
    scan_out,
    cmd_valid,
    cmd_ready,
    cmd_data,
    rec0_valid,
    rec0_ready,
    rec0_data,
    rec0_last,
    rec1_valid,
    rec1_ready,
    rec1_data,
    rec1_last,
    rec2_valid,
    rec2_ready,
    rec2_data,
    rec2_last,
    rec3_valid,
    rec3_ready,
    rec3_data,
    rec3_last,
    ref0_valid,
    ref0_ready,
    ref0_data,
    ref0_last,
    ref1_valid,
    ref1_ready,
    ref1_data,
    ref1_last,
    ref2_valid,
    ref2_ready,
    ref2_data,
    ref2_last,
    ref3_valid,
    ref3_ready,
    ref3_data,
    ref3_last,
    chr0_valid,
    chr0_ready,
    chr0_data,
    chr0_last,
    chr1_valid,
    chr1_ready,
    chr1_data,
    chr1_last,
    chr2_valid,
    chr2_ready,
    chr2_data,
    chr2_last,
    chr3_valid,
    chr3_ready,
    chr3_data,
    chr3_last,
    s_axil_awvalid,
    s_axil_awready,
    s_axil_awaddr,
    s_axil_awprot,
    s_axil_wvalid,
    s_axil_wready,
    s_axil_wdata,
    s_axil_wstrb,
    s_axil_bvalid,
    s_axil_bready,
    s_axil_bresp,
    s_axil_arvalid,
    s_axil_arready,
    s_axil_araddr,
    s_axil_arprot,
    s_axil_rvalid,
    s_axil_rready,
    s_axil_rdata,
    s_axil_rresp,
    s_axil_phase
);

    `include "pitaya_params.vh"

    // PORTS
    input                           clk, rst_n, reg_rst_n;
    input                           test_mode, scan_en;
    input  [11:0]                   scan_in;
    output [11:0]                   scan_out;

    input                           cmd_valid;
    output                          cmd_ready;
    input  [63:0]                   cmd_data;

    input                           rec0_valid, rec1_valid, rec2_valid, rec3_valid;
    output                          rec0_ready, rec1_ready, rec2_ready, rec3_ready;
    input  [159:0]                  rec0_data, rec1_data, rec2_data, rec3_data;
    input                           rec0_last, rec1_last, rec2_last, rec3_last;

    output                          ref0_valid, ref1_valid, ref2_valid, ref3_valid;
    input                           ref0_ready, ref1_ready, ref2_ready, ref3_ready;
    output [159:0]                  ref0_data, ref1_data, ref2_data, ref3_data;
    output                          ref0_last, ref1_last, ref2_last, ref3_last;

    output                          chr0_valid, chr1_valid, chr2_valid, chr3_valid;
    input                           chr0_ready, chr1_ready, chr2_ready, chr3_ready;
    output [10*CCLM_LANES-1:0]      chr0_data, chr1_data, chr2_data, chr3_data;
    output                          chr0_last, chr1_last, chr2_last, chr3_last;

    input                           s_axil_awvalid;
    output                          s_axil_awready;
    input  [11:0]                   s_axil_awaddr;
    input  [2:0]                    s_axil_awprot;
    input                           s_axil_wvalid;
    output                          s_axil_wready;
    input  [31:0]                   s_axil_wdata;
    input  [3:0]                    s_axil_wstrb;
    output                          s_axil_bvalid;
    input                           s_axil_bready;
    output [1:0]                    s_axil_bresp;
    input                           s_axil_arvalid;
    output                          s_axil_arready;
    input  [11:0]                   s_axil_araddr;
    input  [2:0]                    s_axil_arprot;
    output                          s_axil_rvalid;
    input                           s_axil_rready;
    output [31:0]                   s_axil_rdata;
    output [1:0]                    s_axil_rresp;
    output                          s_axil_phase;

    // RESETS
    wire core_rst_n;
    wire register_rst_n;

    pitaya_sync u_sync_rst (
        .clk (clk),
        .d   (rst_n),
        .q   (core_rst_n)
    );

    pitaya_sync u_sync_reg_rst (
        .clk (clk),
        .d   (reg_rst_n),
        .q   (register_rst_n)
    );

    // CLOCKS
    wire       clk_reg;
    wire       register_gate_enable;
    wire [3:0] engine_clk;
    wire       linebuf_clk;
    wire [3:0] engine_gate_enable;
    wire       linebuf_gate_enable;

    pitaya_divider u_divider (
        .clk         (clk),
        .core_rst_n  (core_rst_n),
        .reg_rst_n   (register_rst_n),
        .gate_enable (register_gate_enable),
        .phase       (s_axil_phase)
    );

    pitaya_clock_gate u_cg_reg (
        .clk         (clk),
        .enable      (register_gate_enable),
        .test_enable (test_mode),
        .gated_clk   (clk_reg)
    );

    pitaya_clock_gate u_cg_engine0 (
        .clk         (clk),
        .enable      (engine_gate_enable[0]),
        .test_enable (test_mode),
        .gated_clk   (engine_clk[0])
    );

    pitaya_clock_gate u_cg_engine1 (
        .clk         (clk),
        .enable      (engine_gate_enable[1]),
        .test_enable (test_mode),
        .gated_clk   (engine_clk[1])
    );

    pitaya_clock_gate u_cg_engine2 (
        .clk         (clk),
        .enable      (engine_gate_enable[2]),
        .test_enable (test_mode),
        .gated_clk   (engine_clk[2])
    );

    pitaya_clock_gate u_cg_engine3 (
        .clk         (clk),
        .enable      (engine_gate_enable[3]),
        .test_enable (test_mode),
        .gated_clk   (engine_clk[3])
    );

    pitaya_clock_gate u_cg_linebuf (
        .clk         (clk),
        .enable      (linebuf_gate_enable),
        .test_enable (test_mode),
        .gated_clk   (linebuf_clk)
    );

    // ENGINE SIGNALS
    wire [3:0]   rec_valid;
    wire [9:0]   partition_scan_out;
    wire [3:0]   rec_ready;
    wire [3:0]   engine_rec_ready;
    wire [3:0]   engine_cmd_valid;
    wire [3:0]   engine_cmd_ready;
    wire [255:0] engine_cmd_data;
    wire [3:0]   slot;
    wire [3:0]   engine_req_valid;
    wire [3:0]   engine_req_write;
    wire [43:0]  engine_req_word;
    wire [15:0]  engine_req_offset;
    wire [479:0] engine_req_data;
    wire [3:0]   engine_rsp_valid;
    wire [639:0] engine_rsp_data;
    wire [63:0]  trk_row;
    wire [3:0]   trk_row_valid;
    wire [27:0]  trk_gathered;
    wire [27:0]  trk_written;
    wire [3:0]   trk_first;
    wire [27:0]  pred_gathered;
    wire [27:0]  pred_written;
    wire [3:0]   engine_busy;
    wire [3:0]   block_done;
    wire [3:0]   picture_done;

    assign rec_valid = {rec3_valid, rec2_valid, rec1_valid, rec0_valid};
    assign rec0_ready = rec_ready[0];
    assign rec1_ready = rec_ready[1];
    assign rec2_ready = rec_ready[2];
    assign rec3_ready = rec_ready[3];

    // ENGINES
    pitaya_engine u_engine0 (
        .clk           (engine_clk[0]),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[1:0]),
        .scan_out      (partition_scan_out[1:0]),
        .cmd_valid     (engine_cmd_valid[0]),
        .cmd_ready     (engine_cmd_ready[0]),
        .cmd_data      (engine_cmd_data[63:0]),
        .rec_valid     (rec0_valid),
        .rec_ready     (engine_rec_ready[0]),
        .rec_data      (rec0_data),
        .rec_last      (rec0_last),
        .ref_valid     (ref0_valid),
        .ref_ready     (ref0_ready),
        .ref_data      (ref0_data),
        .ref_last      (ref0_last),
        .chr_valid     (chr0_valid),
        .chr_ready     (chr0_ready),
        .chr_data      (chr0_data),
        .chr_last      (chr0_last),
        .slot          (slot[0]),
        .lb_req_valid  (engine_req_valid[0]),
        .lb_req_write  (engine_req_write[0]),
        .lb_req_word   (engine_req_word[10:0]),
        .lb_req_offset (engine_req_offset[3:0]),
        .lb_req_data   (engine_req_data[119:0]),
        .lb_rsp_valid  (engine_rsp_valid[0]),
        .lb_rsp_data   (engine_rsp_data[159:0]),
        .trk_row       (trk_row[15:0]),
        .trk_row_valid (trk_row_valid[0]),
        .trk_gathered  (trk_gathered[6:0]),
        .trk_written   (trk_written[6:0]),
        .trk_first     (trk_first[0]),
        .pred_written  (pred_written[6:0]),
        .pred_gathered (pred_gathered[6:0]),
        .busy          (engine_busy[0]),
        .blk_done      (block_done[0]),
        .pic_done      (picture_done[0])
    );

    pitaya_engine u_engine1 (
        .clk           (engine_clk[1]),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:2]),
        .scan_out      (partition_scan_out[3:2]),
        .cmd_valid     (engine_cmd_valid[1]),
        .cmd_ready     (engine_cmd_ready[1]),
        .cmd_data      (engine_cmd_data[127:64]),
        .rec_valid     (rec1_valid),
        .rec_ready     (engine_rec_ready[1]),
        .rec_data      (rec1_data),
        .rec_last      (rec1_last),
        .ref_valid     (ref1_valid),
        .ref_ready     (ref1_ready),
        .ref_data      (ref1_data),
        .ref_last      (ref1_last),
        .chr_valid     (chr1_valid),
        .chr_ready     (chr1_ready),
        .chr_data      (chr1_data),
        .chr_last      (chr1_last),
        .slot          (slot[1]),
        .lb_req_valid  (engine_req_valid[1]),
        .lb_req_write  (engine_req_write[1]),
        .lb_req_word   (engine_req_word[21:11]),
        .lb_req_offset (engine_req_offset[7:4]),
        .lb_req_data   (engine_req_data[239:120]),
        .lb_rsp_valid  (engine_rsp_valid[1]),
        .lb_rsp_data   (engine_rsp_data[319:160]),
        .trk_row       (trk_row[31:16]),
        .trk_row_valid (trk_row_valid[1]),
        .trk_gathered  (trk_gathered[13:7]),
        .trk_written   (trk_written[13:7]),
        .trk_first     (trk_first[1]),
        .pred_written  (pred_written[13:7]),
        .pred_gathered (pred_gathered[13:7]),
        .busy          (engine_busy[1]),
        .blk_done      (block_done[1]),
        .pic_done      (picture_done[1])
    );

    pitaya_engine u_engine2 (
        .clk           (engine_clk[2]),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[5:4]),
        .scan_out      (partition_scan_out[5:4]),
        .cmd_valid     (engine_cmd_valid[2]),
        .cmd_ready     (engine_cmd_ready[2]),
        .cmd_data      (engine_cmd_data[191:128]),
        .rec_valid     (rec2_valid),
        .rec_ready     (engine_rec_ready[2]),
        .rec_data      (rec2_data),
        .rec_last      (rec2_last),
        .ref_valid     (ref2_valid),
        .ref_ready     (ref2_ready),
        .ref_data      (ref2_data),
        .ref_last      (ref2_last),
        .chr_valid     (chr2_valid),
        .chr_ready     (chr2_ready),
        .chr_data      (chr2_data),
        .chr_last      (chr2_last),
        .slot          (slot[2]),
        .lb_req_valid  (engine_req_valid[2]),
        .lb_req_write  (engine_req_write[2]),
        .lb_req_word   (engine_req_word[32:22]),
        .lb_req_offset (engine_req_offset[11:8]),
        .lb_req_data   (engine_req_data[359:240]),
        .lb_rsp_valid  (engine_rsp_valid[2]),
        .lb_rsp_data   (engine_rsp_data[479:320]),
        .trk_row       (trk_row[47:32]),
        .trk_row_valid (trk_row_valid[2]),
        .trk_gathered  (trk_gathered[20:14]),
        .trk_written   (trk_written[20:14]),
        .trk_first     (trk_first[2]),
        .pred_written  (pred_written[20:14]),
        .pred_gathered (pred_gathered[20:14]),
        .busy          (engine_busy[2]),
        .blk_done      (block_done[2]),
        .pic_done      (picture_done[2])
    );

    pitaya_engine u_engine3 (
        .clk           (engine_clk[3]),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:6]),
        .scan_out      (partition_scan_out[7:6]),
        .cmd_valid     (engine_cmd_valid[3]),
        .cmd_ready     (engine_cmd_ready[3]),
        .cmd_data      (engine_cmd_data[255:192]),
        .rec_valid     (rec3_valid),
        .rec_ready     (engine_rec_ready[3]),
        .rec_data      (rec3_data),
        .rec_last      (rec3_last),
        .ref_valid     (ref3_valid),
        .ref_ready     (ref3_ready),
        .ref_data      (ref3_data),
        .ref_last      (ref3_last),
        .chr_valid     (chr3_valid),
        .chr_ready     (chr3_ready),
        .chr_data      (chr3_data),
        .chr_last      (chr3_last),
        .slot          (slot[3]),
        .lb_req_valid  (engine_req_valid[3]),
        .lb_req_write  (engine_req_write[3]),
        .lb_req_word   (engine_req_word[43:33]),
        .lb_req_offset (engine_req_offset[15:12]),
        .lb_req_data   (engine_req_data[479:360]),
        .lb_rsp_valid  (engine_rsp_valid[3]),
        .lb_rsp_data   (engine_rsp_data[639:480]),
        .trk_row       (trk_row[63:48]),
        .trk_row_valid (trk_row_valid[3]),
        .trk_gathered  (trk_gathered[27:21]),
        .trk_written   (trk_written[27:21]),
        .trk_first     (trk_first[3]),
        .pred_written  (pred_written[27:21]),
        .pred_gathered (pred_gathered[27:21]),
        .busy          (engine_busy[3]),
        .blk_done      (block_done[3]),
        .pic_done      (picture_done[3])
    );

    // LINE BUFFER
    wire         linebuf_req_valid;
    wire         linebuf_req_write;
    wire [1:0]   linebuf_req_owner;
    wire [10:0]  linebuf_req_word;
    wire [3:0]   linebuf_req_offset;
    wire [119:0] linebuf_req_data;
    wire         linebuf_rsp_valid;
    wire [1:0]   linebuf_rsp_owner;
    wire [159:0] linebuf_rsp_data;

    pitaya_linebuf u_linebuf (
        .clk        (linebuf_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in[9:8]),
        .scan_out   (partition_scan_out[9:8]),
        .req_valid  (linebuf_req_valid),
        .req_write  (linebuf_req_write),
        .req_owner  (linebuf_req_owner),
        .req_word   (linebuf_req_word),
        .req_offset (linebuf_req_offset),
        .req_data   (linebuf_req_data),
        .rsp_valid  (linebuf_rsp_valid),
        .rsp_owner  (linebuf_rsp_owner),
        .rsp_data   (linebuf_rsp_data)
    );

    wire [1:0] slot_owner;

    pitaya_channel u_channel (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .test_mode         (test_mode),
        .clock_enable      (linebuf_gate_enable),
        .slot_owner        (slot_owner),
        .engine_req_valid  (engine_req_valid),
        .engine_req_write  (engine_req_write),
        .engine_req_word   (engine_req_word),
        .engine_req_offset (engine_req_offset),
        .engine_req_data   (engine_req_data),
        .req_valid         (linebuf_req_valid),
        .req_write         (linebuf_req_write),
        .req_owner         (linebuf_req_owner),
        .req_word          (linebuf_req_word),
        .req_offset        (linebuf_req_offset),
        .req_data          (linebuf_req_data),
        .rsp_valid         (linebuf_rsp_valid),
        .rsp_owner         (linebuf_rsp_owner),
        .rsp_data          (linebuf_rsp_data),
        .engine_rsp_valid  (engine_rsp_valid),
        .engine_rsp_data   (engine_rsp_data)
    );

    // DISPATCH
    wire       gate_override;
    wire       chroma_format;
    wire       collocated;
    wire [5:0] picture_width;
    wire [7:0] picture_height;
    wire [3:0] command_pending;
    wire       dispatch_empty;
    wire       command_accepted;
    wire       bad_command;
    wire       bad_config;

    pitaya_dispatch u_dispatch (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .test_mode           (test_mode),
        .cmd_valid           (cmd_valid),
        .cmd_ready           (cmd_ready),
        .cmd_data            (cmd_data),
        .chroma_format       (chroma_format),
        .collocated          (collocated),
        .picture_width       (picture_width),
        .picture_height      (picture_height),
        .engine_cmd_valid    (engine_cmd_valid),
        .engine_cmd_ready    (engine_cmd_ready),
        .engine_cmd_data     (engine_cmd_data),
        .engine_clock_enable (engine_gate_enable),
        .command_pending     (command_pending),
        .empty               (dispatch_empty),
        .command_accepted    (command_accepted),
        .bad_command         (bad_command),
        .bad_config          (bad_config)
    );

    // TRACKER
    wire [3:0] gate_hold;
    wire [3:0] rec_valid_registered;

    pitaya_tracker u_tracker (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .trk_row             (trk_row),
        .trk_row_valid       (trk_row_valid),
        .trk_gathered        (trk_gathered),
        .trk_written         (trk_written),
        .trk_first           (trk_first),
        .pred_gathered       (pred_gathered),
        .pred_written        (pred_written),
        .slot_owner          (slot_owner),
        .slot                (slot),
        .rec_valid           (rec_valid_registered),
        .command_pending     (command_pending),
        .engine_busy         (engine_busy),
        .gate_override       (gate_override),
        .gate_hold           (gate_hold),
        .engine_gate_enable  (engine_gate_enable),
        .linebuf_gate_enable (linebuf_gate_enable)
    );

    pitaya_strip u_strip (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .port_rst_n           (rst_n),
        .rec_valid            (rec_valid),
        .gate_hold            (gate_hold),
        .engine_rec_ready     (engine_rec_ready),
        .rec_valid_registered (rec_valid_registered),
        .rec_ready            (rec_ready)
    );

    // MERGE
    wire [31:0]  pictures;
    wire [31:0]  commands;
    wire [127:0] blocks;
    wire [9:0]   status;
    wire [1:0]   error_set;

    pitaya_merge u_merge (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .block_done        (block_done),
        .picture_done      (picture_done),
        .command_accepted  (command_accepted),
        .bad_command       (bad_command),
        .bad_config        (bad_config),
        .engine_busy       (engine_busy),
        .engine_gate_open  (engine_gate_enable),
        .linebuf_gate_open (linebuf_gate_enable),
        .dispatch_empty    (dispatch_empty),
        .pictures          (pictures),
        .commands          (commands),
        .blocks            (blocks),
        .status            (status),
        .error_set         (error_set)
    );

    // REGISTERS
    pitaya_regs u_regs (
        .clk            (clk_reg),
        .rst_n          (register_rst_n),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .status         (status),
        .pictures       (pictures),
        .commands       (commands),
        .blocks         (blocks),
        .error_set      (error_set),
        .gate_override  (gate_override),
        .chroma_format  (chroma_format),
        .collocated     (collocated),
        .picture_width  (picture_width),
        .picture_height (picture_height)
    );

    // SCAN OUTPUTS
    // Outside test mode the chains end on flops that no reset clears, so the
    // outputs are held low there. The clk and clk_reg chains of the top are
    // stitched in the layout, with gates of their own.
    assign scan_out[9:0] = partition_scan_out & {10{test_mode}};
    assign scan_out[10] = 1'b0;
    assign scan_out[11] = 1'b0;

    channel_clocked_while_active: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || $time < 20)
        (engine_req_valid[slot_owner] | linebuf_rsp_valid | linebuf_req_valid | (|engine_rsp_valid)) |-> linebuf_gate_enable);

endmodule
