// Engine partition for one CTU row, with its neighbour store, reference builder and CCLM units.
module pitaya_engine (
    clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out,
    cmd_valid,
    cmd_ready,
    cmd_data,
    rec_valid,
    rec_ready,
    rec_data,
    rec_last,
    ref_valid,
    ref_ready,
    ref_data,
    ref_last,
    chr_valid,
    chr_ready,
    chr_data,
    chr_last,
    slot,
    lb_req_valid,
    lb_req_write,
    lb_req_word,
    lb_req_offset,
    lb_req_data,
    lb_rsp_valid,
    lb_rsp_data,
    trk_row,
    trk_row_valid,
    trk_gathered,
    trk_written,
    trk_first,
    pred_written,
    pred_gathered,
    busy,
    blk_done,
    pic_done
);

    `include "pitaya_params.vh"

    input  wire                       clk;
    input  wire                       rst_n;
    input  wire                       scan_en;
    input  wire [1:0]                 scan_in;
    output wire [1:0]                 scan_out;

    input  wire                       cmd_valid;
    output wire                       cmd_ready;
    input  wire [63:0]                cmd_data;

    input  wire                       rec_valid;
    output wire                       rec_ready;
    input  wire [159:0]               rec_data;
    input  wire                       rec_last;

    output wire                       ref_valid;
    input  wire                       ref_ready;
    output wire [159:0]               ref_data;
    output wire                       ref_last;

    output wire                       chr_valid;
    input  wire                       chr_ready;
    output wire [10*CCLM_LANES-1:0]   chr_data;
    output wire                       chr_last;

    input  wire                       slot;
    output wire                       lb_req_valid;
    output wire                       lb_req_write;
    output wire [10:0]                lb_req_word;
    output wire [3:0]                 lb_req_offset;
    output wire [119:0]               lb_req_data;
    input  wire                       lb_rsp_valid;
    input  wire [159:0]               lb_rsp_data;

    output wire [15:0]                trk_row;
    output wire                       trk_row_valid;
    output wire [6:0]                 trk_gathered;
    output wire [6:0]                 trk_written;
    output wire                       trk_first;
    input  wire [6:0]                 pred_written;
    input  wire [6:0]                 pred_gathered;

    output wire                       busy;
    output wire                       blk_done;
    output wire                       pic_done;

    // Scan chains are stitched after placement.
    assign scan_out = 2'b00;

    // RESET AND INPUT REGISTERS
    reg         reset_n;
    reg         response_valid;
    reg [159:0] response_data;
    reg [6:0]   predecessor_written;
    reg [6:0]   predecessor_gathered;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            response_valid       <= 1'b0;
            predecessor_written  <= 7'd0;
            predecessor_gathered <= 7'd0;
        end else begin
            response_valid       <= lb_rsp_valid;
            predecessor_written  <= pred_written;
            predecessor_gathered <= pred_gathered;
        end
    end

    wire response_clk;

    pitaya_clock_gate u_cg_response (
        .clk         (clk),
        .enable      (lb_rsp_valid),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        response_data <= lb_rsp_data;
    end

    // GATHER LATENCY
    // A read loaded into the request register at a slot edge is in the response
    // register exactly six edges later, and nothing else puts a response there.
    // The checks wait for a known reset and skip the first 20 ns, so neither a
    // four-state nor a random start state is judged before the power-up reset
    // has acted, and a reset of at least four cycles cannot fall between the
    // checked edges.
    read_answered_in_six: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || $time < 20)
        !($past(reset_n, 3) && $past(reset_n, 6) && $past(slot, 7) && $past(lb_req_valid && !lb_req_write, 6)) ||
        response_valid);

    response_only_for_read: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || $time < 20)
        !response_valid || ($past(slot, 7) && $past(lb_req_valid && !lb_req_write, 6)));

    // NEIGHBOUR STORE
    wire         store_request_valid;
    wire         store_request_write;
    wire         store_request_diagonal;
    wire         store_request_reverse;
    wire [3:0]   store_request_line_low;
    wire [3:0]   store_request_line_high;
    wire [5:0]   store_request_position;
    wire [3:0]   store_request_mask;
    wire [159:0] store_request_data;
    wire [6:0]   store_request_tag;
    wire         store_read_valid;
    wire [6:0]   store_read_tag;
    wire [159:0] store_read_data;

    nbr_store u_nbr (
        .clk               (clk),
        .test_enable       (scan_en),
        .rst_n             (reset_n),
        .request_valid     (store_request_valid),
        .request_write     (store_request_write),
        .request_diagonal  (store_request_diagonal),
        .request_reverse   (store_request_reverse),
        .request_line_low  (store_request_line_low),
        .request_line_high (store_request_line_high),
        .request_position  (store_request_position),
        .request_mask      (store_request_mask),
        .request_data      (store_request_data),
        .request_tag       (store_request_tag),
        .read_valid        (store_read_valid),
        .read_tag          (store_read_tag),
        .read_data         (store_read_data)
    );

    // REFERENCE BUILDER
    wire         ref_start;
    wire [2:0]   ref_size_code;
    wire         ref_filter;
    wire [4:0]   ref_available;
    wire [9:0]   ref_corner;
    wire [3:0]   ref_left_line;
    wire [5:0]   ref_left_base;
    wire [3:0]   ref_above_line_low;
    wire [3:0]   ref_above_line_high;
    wire [5:0]   ref_above_base;
    wire         ref_read_request;
    wire         ref_read_reverse;
    wire [3:0]   ref_read_line_low;
    wire [3:0]   ref_read_line_high;
    wire [5:0]   ref_read_position;
    wire [3:0]   ref_read_kind;
    wire         ref_read_grant;
    wire         ref_return_valid;
    wire         ref_idle;
    wire         ref_reads_issued;
    wire         ref_busy;
    wire [9:0]   ref_above_last;

    ref_builder u_ref (
        .clk             (clk),
        .test_enable     (scan_en),
        .rst_n           (reset_n),
        .start           (ref_start),
        .size_code       (ref_size_code),
        .filter_enable   (ref_filter),
        .available       (ref_available),
        .corner          (ref_corner),
        .left_line       (ref_left_line),
        .left_base       (ref_left_base),
        .above_line_low  (ref_above_line_low),
        .above_line_high (ref_above_line_high),
        .above_base      (ref_above_base),
        .read_request    (ref_read_request),
        .read_reverse    (ref_read_reverse),
        .read_line_low   (ref_read_line_low),
        .read_line_high  (ref_read_line_high),
        .read_position   (ref_read_position),
        .read_kind       (ref_read_kind),
        .read_grant      (ref_read_grant),
        .return_valid    (ref_return_valid),
        .return_kind     (store_read_tag[3:0]),
        .return_data     (store_read_data),
        .idle            (ref_idle),
        .reads_issued    (ref_reads_issued),
        .busy            (ref_busy),
        .above_last      (ref_above_last),
        .ref_valid       (ref_valid),
        .ref_data        (ref_data),
        .ref_last        (ref_last),
        .ref_ready       (ref_ready)
    );

    // CCLM UNITS
    wire         unit_start;
    wire [2:0]   unit_size_code;
    wire         unit_chroma_format;
    wire         unit_collocated;
    wire         unit_ctu_top_edge;
    wire         unit_neighbours;
    wire         unit_avail_left;
    wire         unit_avail_above;
    wire         edge_read_request;
    wire         edge_read_above;
    wire [1:0]   edge_read_index;
    wire         edge_read_grant;
    wire         edge_return_valid;
    wire         ds_luma_valid;
    wire [159:0] ds_luma_data;
    wire         ds_luma_ready;
    wire         ds_busy;
    wire [8:0]   ds_written_words;
    wire         ds_written_all;
    wire [8:0]   pred_read_word;
    wire [3:0]   pred_bank_read_enable;
    wire [23:0]  pred_bank_read_address;
    wire [255:0] ds_bank_read_data;
    wire         pick_valid;
    wire         pick_left;
    wire         pick_first;
    wire [89:0]  pick_luma;
    wire [9:0]   pick_cb;
    wire [9:0]   pick_cr;
    wire         model_busy;
    wire         model_valid;
    wire [4:0]   alpha_cb;
    wire [14:0]  beta_cb;
    wire [3:0]   shift_cb;
    wire [4:0]   alpha_cr;
    wire [14:0]  beta_cr;
    wire [3:0]   shift_cr;
    wire         pred_busy;
    wire         pred_done;

    luma_downsample u_ds (
        .clk               (clk),
        .test_enable       (scan_en),
        .rst_n             (reset_n),
        .start             (unit_start),
        .size_code         (unit_size_code),
        .chroma_format     (unit_chroma_format),
        .collocated        (unit_collocated),
        .left_available    (unit_avail_left),
        .above_available   (unit_avail_above),
        .edge_read_request (edge_read_request),
        .edge_read_above   (edge_read_above),
        .edge_read_index   (edge_read_index),
        .edge_read_grant   (edge_read_grant),
        .edge_return_valid (edge_return_valid),
        .edge_return_above (store_read_tag[2]),
        .edge_return_index (store_read_tag[1:0]),
        .edge_return_data  (store_read_data),
        .luma_valid        (ds_luma_valid),
        .luma_data         (ds_luma_data),
        .luma_ready        (ds_luma_ready),
        .busy              (ds_busy),
        .written_words     (ds_written_words),
        .written_all       (ds_written_all),
        .read_word         (pred_read_word),
        .bank_read_enable  (pred_bank_read_enable),
        .bank_read_address (pred_bank_read_address),
        .bank_read_data    (ds_bank_read_data)
    );

    cclm_model u_model (
        .clk           (clk),
        .test_enable   (scan_en),
        .rst_n         (reset_n),
        .start         (unit_start),
        .chroma_format (unit_chroma_format),
        .collocated    (unit_collocated),
        .ctu_top_edge  (unit_ctu_top_edge),
        .neighbours    (unit_neighbours),
        .pick_valid    (pick_valid),
        .pick_left     (pick_left),
        .pick_first    (pick_first),
        .pick_luma     (pick_luma),
        .pick_cb       (pick_cb),
        .pick_cr       (pick_cr),
        .busy          (model_busy),
        .model_valid   (model_valid),
        .alpha_cb      (alpha_cb),
        .beta_cb       (beta_cb),
        .shift_cb      (shift_cb),
        .alpha_cr      (alpha_cr),
        .beta_cr       (beta_cr),
        .shift_cr      (shift_cr)
    );

    cclm_predict u_pred (
        .clk               (clk),
        .test_enable       (scan_en),
        .rst_n             (reset_n),
        .start             (unit_start),
        .size_code         (unit_size_code),
        .chroma_format     (unit_chroma_format),
        .model_valid       (model_valid),
        .alpha_cb          (alpha_cb),
        .beta_cb           (beta_cb),
        .shift_cb          (shift_cb),
        .alpha_cr          (alpha_cr),
        .beta_cr           (beta_cr),
        .shift_cr          (shift_cr),
        .written_words     (ds_written_words),
        .written_all       (ds_written_all),
        .read_word         (pred_read_word),
        .bank_read_enable  (pred_bank_read_enable),
        .bank_read_address (pred_bank_read_address),
        .bank_read_data    (ds_bank_read_data),
        .chr_valid         (chr_valid),
        .chr_data          (chr_data),
        .chr_last          (chr_last),
        .chr_ready         (chr_ready),
        .busy              (pred_busy),
        .done              (pred_done)
    );

    // CONTROLLER
    engine_ctrl u_ctrl (
        .clk                     (clk),
        .test_enable             (scan_en),
        .rst_n                   (reset_n),
        .cmd_valid               (cmd_valid),
        .cmd_data                (cmd_data),
        .cmd_ready               (cmd_ready),
        .rec_valid               (rec_valid),
        .rec_data                (rec_data),
        .rec_last                (rec_last),
        .rec_ready               (rec_ready),
        .slot                    (slot),
        .lb_req_valid            (lb_req_valid),
        .lb_req_write            (lb_req_write),
        .lb_req_word             (lb_req_word),
        .lb_req_offset           (lb_req_offset),
        .lb_req_data             (lb_req_data),
        .lb_rsp_valid            (response_valid),
        .lb_rsp_data             (response_data),
        .pred_written            (predecessor_written),
        .pred_gathered           (predecessor_gathered),
        .trk_row                 (trk_row),
        .trk_row_valid           (trk_row_valid),
        .trk_gathered            (trk_gathered),
        .trk_written             (trk_written),
        .trk_first               (trk_first),
        .busy                    (busy),
        .blk_done                (blk_done),
        .pic_done                (pic_done),
        .store_request_valid     (store_request_valid),
        .store_request_write     (store_request_write),
        .store_request_diagonal  (store_request_diagonal),
        .store_request_reverse   (store_request_reverse),
        .store_request_line_low  (store_request_line_low),
        .store_request_line_high (store_request_line_high),
        .store_request_position  (store_request_position),
        .store_request_mask      (store_request_mask),
        .store_request_data      (store_request_data),
        .store_request_tag       (store_request_tag),
        .store_read_valid        (store_read_valid),
        .store_read_tag          (store_read_tag),
        .store_read_data         (store_read_data),
        .ref_start               (ref_start),
        .ref_size_code           (ref_size_code),
        .ref_filter              (ref_filter),
        .ref_available           (ref_available),
        .ref_corner              (ref_corner),
        .ref_left_line           (ref_left_line),
        .ref_left_base           (ref_left_base),
        .ref_above_line_low      (ref_above_line_low),
        .ref_above_line_high     (ref_above_line_high),
        .ref_above_base          (ref_above_base),
        .ref_read_request        (ref_read_request),
        .ref_read_reverse        (ref_read_reverse),
        .ref_read_line_low       (ref_read_line_low),
        .ref_read_line_high      (ref_read_line_high),
        .ref_read_position       (ref_read_position),
        .ref_read_kind           (ref_read_kind),
        .ref_read_grant          (ref_read_grant),
        .ref_return_valid        (ref_return_valid),
        .ref_idle                (ref_idle),
        .ref_reads_issued        (ref_reads_issued),
        .ref_busy                (ref_busy),
        .ref_above_last          (ref_above_last),
        .unit_start              (unit_start),
        .unit_size_code          (unit_size_code),
        .unit_chroma_format      (unit_chroma_format),
        .unit_collocated         (unit_collocated),
        .unit_ctu_top_edge       (unit_ctu_top_edge),
        .unit_neighbours         (unit_neighbours),
        .ds_luma_valid           (ds_luma_valid),
        .ds_luma_data            (ds_luma_data),
        .ds_luma_ready           (ds_luma_ready),
        .ds_busy                 (ds_busy),
        .unit_avail_left         (unit_avail_left),
        .unit_avail_above        (unit_avail_above),
        .edge_read_request       (edge_read_request),
        .edge_read_above         (edge_read_above),
        .edge_read_index         (edge_read_index),
        .edge_read_grant         (edge_read_grant),
        .edge_return_valid       (edge_return_valid),
        .pick_valid              (pick_valid),
        .pick_left               (pick_left),
        .pick_first              (pick_first),
        .pick_luma               (pick_luma),
        .pick_cb                 (pick_cb),
        .pick_cr                 (pick_cr),
        .model_busy              (model_busy),
        .pred_busy               (pred_busy),
        .pred_done               (pred_done)
    );

endmodule
