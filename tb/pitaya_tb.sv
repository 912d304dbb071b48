`timescale 1ns / 1ps

module pitaya_tb;

  `include "pitaya_params.vh"

  // SIZES
  localparam int ENGINES = 4;
  localparam int CHR_WIDTH = 10 * CCLM_LANES;
  localparam int REC_DEPTH = 524288;
  localparam int REF_DEPTH = 16384;
  localparam int CHR_DEPTH = 262144;
  localparam int BLOCK_DEPTH = 8192;
  localparam int COMMAND_DEPTH = 16384;
  localparam int PICTURE_DEPTH = 64;
  localparam int SUMMARY_DEPTH = 32;
  localparam int CASE_FORMAT = 1;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_VERSION  = 12'h004;
  localparam logic [11:0] ADDR_CONTROL  = 12'h008;
  localparam logic [11:0] ADDR_CONFIG   = 12'h00c;
  localparam logic [11:0] ADDR_STATUS   = 12'h010;
  localparam logic [11:0] ADDR_ERROR    = 12'h014;
  localparam logic [11:0] ADDR_PICTURES = 12'h018;
  localparam logic [11:0] ADDR_COMMANDS = 12'h01c;
  localparam logic [11:0] ADDR_BLOCKS0  = 12'h020;

  localparam logic [31:0] ID_VALUE       = 32'h5049_5052;
  localparam logic [31:0] CONFIG_DEFAULT = 32'h0022_3c00;  // width 60, height 34
  localparam logic [31:0] CONFIG_MASK    = 32'h00ff_3f03;
  localparam logic [1:0]  OKAY           = 2'b00;
  localparam logic [1:0]  SLVERR         = 2'b10;

  // STALL PORTS
  localparam int REF_PORT = 0;
  localparam int CHR_PORT = 4;
  localparam int REC_PORT = 8;
  localparam int CMD_PORT = 12;
  localparam int PORTS = 13;

  localparam int AXI_TIMEOUT = 400;    // clk cycles for one access
  localparam int STALL_LIMIT = 20000;  // clk cycles without a beat while a case is open
  localparam int BOUNDARY_HOLD = 7000;
  localparam int WRAP_FIRST_ROW = 65532;  // global row at which case wrap starts

  // A CTU change on an engine costs no more than a block change once the row above is far enough ahead,
  // because the engine gathers range c+2 while it works on CTU c.
  localparam int SWITCH_LEAD = 1000;   // cycles the row above wrote back range c+2 before CTU c ended
  localparam int SWITCH_LIMIT = 32;    // cycles from the last rec beat of CTU c to ref valid of CTU c+1

  // DESIGN PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = 12'd0;
  wire  [11:0]  scan_out;

  logic         cmd_valid = 1'b0;
  wire          cmd_ready;
  logic [63:0]  cmd_data = 64'd0;

  logic [3:0]   rec_valid = 4'd0;
  wire  [3:0]   rec_ready;
  logic [159:0] rec_data [ENGINES];
  logic [3:0]   rec_last = 4'd0;

  wire  [3:0]   ref_valid;
  logic [3:0]   ref_ready = 4'd0;
  wire  [159:0] ref_data [ENGINES];
  wire  [3:0]   ref_last;

  wire  [3:0]   chr_valid;
  logic [3:0]   chr_ready = 4'd0;
  wire  [CHR_WIDTH-1:0] chr_data [ENGINES];
  wire  [3:0]   chr_last;

  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [11:0]  s_axil_awaddr = 12'd0;
  logic [2:0]   s_axil_awprot = 3'd0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata = 32'd0;
  logic [3:0]   s_axil_wstrb = 4'd0;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  logic [11:0]  s_axil_araddr = 12'd0;
  logic [2:0]   s_axil_arprot = 3'd0;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_phase;

  localparam int PORT_LANES = $bits(chr_data[0]) / 10;

  pitaya_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .rec0_valid     (rec_valid[0]),
    .rec0_ready     (rec_ready[0]),
    .rec0_data      (rec_data[0]),
    .rec0_last      (rec_last[0]),
    .rec1_valid     (rec_valid[1]),
    .rec1_ready     (rec_ready[1]),
    .rec1_data      (rec_data[1]),
    .rec1_last      (rec_last[1]),
    .rec2_valid     (rec_valid[2]),
    .rec2_ready     (rec_ready[2]),
    .rec2_data      (rec_data[2]),
    .rec2_last      (rec_last[2]),
    .rec3_valid     (rec_valid[3]),
    .rec3_ready     (rec_ready[3]),
    .rec3_data      (rec_data[3]),
    .rec3_last      (rec_last[3]),
    .ref0_valid     (ref_valid[0]),
    .ref0_ready     (ref_ready[0]),
    .ref0_data      (ref_data[0]),
    .ref0_last      (ref_last[0]),
    .ref1_valid     (ref_valid[1]),
    .ref1_ready     (ref_ready[1]),
    .ref1_data      (ref_data[1]),
    .ref1_last      (ref_last[1]),
    .ref2_valid     (ref_valid[2]),
    .ref2_ready     (ref_ready[2]),
    .ref2_data      (ref_data[2]),
    .ref2_last      (ref_last[2]),
    .ref3_valid     (ref_valid[3]),
    .ref3_ready     (ref_ready[3]),
    .ref3_data      (ref_data[3]),
    .ref3_last      (ref_last[3]),
    .chr0_valid     (chr_valid[0]),
    .chr0_ready     (chr_ready[0]),
    .chr0_data      (chr_data[0]),
    .chr0_last      (chr_last[0]),
    .chr1_valid     (chr_valid[1]),
    .chr1_ready     (chr_ready[1]),
    .chr1_data      (chr_data[1]),
    .chr1_last      (chr_last[1]),
    .chr2_valid     (chr_valid[2]),
    .chr2_ready     (chr_ready[2]),
    .chr2_data      (chr_data[2]),
    .chr2_last      (chr_last[2]),
    .chr3_valid     (chr_valid[3]),
    .chr3_ready     (chr_ready[3]),
    .chr3_data      (chr_data[3]),
    .chr3_last      (chr_last[3]),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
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
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_phase   (s_axil_phase)
  );

  // RUN STATE
  string test_name;
  string case_root;
  string case_name;
  int    errors;
  bit    started;
  longint cycle;
  longint cycle_limit;
  realtime posedge_ns;
  real   period_ns;
  real   high_ns;
  real   low_ns;

  // CASE DATA
  logic [31:0]          summary [SUMMARY_DEPTH];
  logic [31:0]          picture_memory [PICTURE_DEPTH];
  logic [63:0]          command_memory [COMMAND_DEPTH];
  logic [163:0]         rec_memory [ENGINES*REC_DEPTH];
  logic [163:0]         ref_memory [ENGINES*REF_DEPTH];
  logic [CHR_WIDTH+3:0] chr_memory [ENGINES*CHR_DEPTH];
  logic [127:0]         block_memory [ENGINES*BLOCK_DEPTH];
  int block_ref_end  [ENGINES*BLOCK_DEPTH];
  int block_luma_end [ENGINES*BLOCK_DEPTH];
  int block_rec_end  [ENGINES*BLOCK_DEPTH];
  int block_chr_end  [ENGINES*BLOCK_DEPTH];
  int block_command  [ENGINES*BLOCK_DEPTH];
  longint command_cycle [COMMAND_DEPTH];
  longint block_first_ref_cycle [ENGINES*BLOCK_DEPTH];
  int command_total;
  int picture_total;
  int rec_total   [ENGINES];
  int ref_total   [ENGINES];
  int chr_total   [ENGINES];
  int block_total [ENGINES];
  int case_rows;                       // global rows of the case's pictures

  // Counts of the earlier cases since the last core reset, which the counters carry on from
  logic [31:0] carried_pictures;
  logic [31:0] carried_commands;
  logic [31:0] carried_blocks [ENGINES];

  // STREAM STATE
  bit streaming;
  bit restart;
  bit case_complete;
  bit cmd_take;
  bit [3:0] rec_take;
  bit [3:0] ref_take;
  bit [3:0] chr_take;
  bit [3:0] eager;
  int cmd_next;
  int cmd_pause;
  int picture_next;
  int rec_next  [ENGINES];
  int rec_block [ENGINES];
  int ref_count [ENGINES];
  int ref_block [ENGINES];
  int chr_count [ENGINES];
  int chr_block [ENGINES];
  longint chr_first_cycle [ENGINES];
  int hold_block    [ENGINES];
  bit hold_ref      [ENGINES];
  int hold_length   [ENGINES];
  int hold_left     [ENGINES];
  longint ctu_finish [int];            // cycle of the last rec beat of each CTU, by {g, c}
  longint block_rec_cycle [ENGINES];
  bit     ref_seen [ENGINES];
  int     switch_checks;
  int     switch_longest;
  int stall_left    [PORTS];
  int stall_percent [PORTS];
  int stall_max     [PORTS];
  longint quiet_cycles;

  // CONFIGURATION WRITES FOR THE COMMAND STREAM
  bit   config_request;
  int   config_picture;
  int   config_ready_for;
  bit   scramble_request;
  bit   scramble_after_picture;
  bit   reg_reset_before_config;
  logic [31:0] config_value;
  bit   axil_busy;

  // RESET EDGE COUNTS
  int core_reset_left;
  int reg_reset_left;
  int core_low_edges;
  int core_high_edges;
  int reg_low_edges;
  int reg_high_edges;
  bit core_first_cycle_seen;
  bit core_first_cycle_access;
  bit reg_first_cycle_seen;
  bit reg_first_cycle_access;
  int reg_window;             // 0 out of reset, 1 handshakes held low, 2 first register cycle after
  bit joint_before;           // both synchronised resets asserted in the previous cycle
  bit phase_known;
  logic phase_before;

  // FIGURES
  longint ref_block_cycles_sum;
  longint ref_block_cycles_max;
  int     ref_block_count;
  longint predict_cycles;
  longint predict_samples;
  longint unit_cycles;
  longint unit_samples;
  realtime first_command_ns;
  bit      first_command_seen;
  logic [1:0] expected_error;

  // MESSAGES
  task automatic error(input string message);
    errors++;
    $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: test %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  task automatic abort(input string message);
    $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    $display("BENCH FAIL: test %s", test_name);
    $finish;
  endtask

  function automatic string block_text(input int engine, input int block);
    logic [127:0] descriptor;
    if (block >= block_total[engine])
      return $sformatf("beyond block %0d of engine %0d", block_total[engine] - 1, engine);
    descriptor = block_memory[engine*BLOCK_DEPTH + block];
    return $sformatf("block %0d (g %0d c %0d x %0d y %0d S %0d cclm %0d)", block,
                     descriptor[127:112], descriptor[111:104], descriptor[95:88], descriptor[87:80],
                     descriptor[79:72], descriptor[69]);
  endfunction

  function automatic string ref_difference(input logic [159:0] got, input logic [159:0] expected);
    for (int lane = 0; lane < 16; lane++)
      if (got[10*lane +: 10] !== expected[10*lane +: 10])
        return $sformatf("sample %0d expected %0d got %0d", lane, expected[10*lane +: 10], got[10*lane +: 10]);
    return "data equal";
  endfunction

  function automatic string chr_difference(input logic [CHR_WIDTH-1:0] got, input logic [CHR_WIDTH-1:0] expected);
    for (int lane = 0; lane < CCLM_LANES; lane++)
      if (got[10*lane +: 10] !== expected[10*lane +: 10])
        return $sformatf("lane %0d expected %0d got %0d", lane, expected[10*lane +: 10], got[10*lane +: 10]);
    return "data equal";
  endfunction

  task automatic dump_progress();
    $display("  case %s: commands %0d of %0d, cmd_valid %b cmd_ready %b", case_name, cmd_next, command_total,
             cmd_valid, cmd_ready);
    for (int engine = 0; engine < ENGINES; engine++)
      $display({"  engine %0d: ref %0d of %0d, chr %0d of %0d, rec %0d of %0d at %s, ",
                "valid/ready rec %b%b ref %b%b chr %b%b"},
               engine, ref_count[engine], ref_total[engine], chr_count[engine], chr_total[engine],
               rec_next[engine], rec_total[engine], block_text(engine, rec_block[engine]),
               rec_valid[engine], rec_ready[engine], ref_valid[engine], ref_ready[engine],
               chr_valid[engine], chr_ready[engine]);
  endtask

  // CLOCK
  initial begin
    int period_ps;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // EDGE COUNTS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    posedge_ns <= $realtime;
    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges <= 0;
      if (core_high_edges < 1000000)
        core_high_edges <= core_high_edges + 1;
    end
    if (!reg_rst_n) begin
      reg_low_edges <= reg_low_edges + 1;
      reg_high_edges <= 0;
    end else begin
      reg_low_edges <= 0;
      if (reg_high_edges < 1000000)
        reg_high_edges <= reg_high_edges + 1;
    end
  end

  // RANDOM STALLS
  function automatic bit stall_step(input int port);
    if (stall_left[port] > 0) begin
      stall_left[port]--;
      return 1'b1;
    end
    if (stall_percent[port] > 0 && $urandom_range(99, 0) < stall_percent[port]) begin
      stall_left[port] = $urandom_range(stall_max[port], 1) - 1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit bad_config(input logic [31:0] value);
    return value[13:8] == 6'd0 || value[13:8] > 6'd60 || value[23:16] == 8'd0;
  endfunction

  function automatic int first_block(input int engine, input int row, input int column);
    logic [127:0] descriptor;
    for (int block = 0; block < block_total[engine]; block++) begin
      descriptor = block_memory[engine*BLOCK_DEPTH + block];
      if (descriptor[127:112] == row && descriptor[111:104] == column)
        return block;
    end
    return -1;
  endfunction

  // Hold an engine for a number of cycles at one block of a CTU, either before its ref (every port of
  // the engine stops) or after it (rec and chr stop). The engine must be in the waiting mode, so that no
  // rec beat of that block is on offer. Note that a held ref also stops the engine's own write-backs and
  // gathers, which share its neighbour store.
  task automatic hold_at(input int engine, input int row, input int column, input int block, input int length,
                         input bit before_ref);
    hold_block[engine] = first_block(engine, row, column);
    if (hold_block[engine] < 0)
      abort($sformatf("case %s has no CTU (g %0d, c %0d) on engine %0d to hold", case_name, row, column, engine));
    hold_block[engine] += block;
    hold_length[engine] = length;
    hold_ref[engine] = before_ref;
  endtask

  function automatic int picture_count(input int command);
    int pictures;
    pictures = 0;
    for (int earlier = 0; earlier < command; earlier++)
      if (command_memory[earlier][63:60] == 4'd1)
        pictures++;
    return pictures;
  endfunction

  function automatic int block_samples(input int engine, input int block);
    logic [127:0] descriptor;
    int size;
    descriptor = block_memory[engine*BLOCK_DEPTH + block];
    size = descriptor[79:72];
    return 2 * (size / 2) * (descriptor[70] ? size : size / 2);
  endfunction

  function automatic void advance_chr_block(input int engine);
    while (chr_block[engine] < block_total[engine] &&
           block_chr_end[engine*BLOCK_DEPTH + chr_block[engine]] <= chr_count[engine])
      chr_block[engine]++;
  endfunction

  // CTU CHANGE
  // Called when ref valid first rises for a block. At the first block of CTU c+1 in a row with r > 0, the
  // gap to the last rec beat of CTU c is checked when the row above had written back range c+2 at least
  // SWITCH_LEAD cycles before CTU c ended, and the block's command had reached the port by then. The
  // write-back is taken as done when the row above finished CTU c+2, or CTU c+3 where that row is the
  // first of its picture, whose write-backs can wait for the previous picture.
  task automatic check_ctu_switch(input int engine);
    logic [127:0] descriptor;
    int index;
    int gap;
    logic [15:0] row;
    logic [7:0] column;
    logic [7:0] anchor;
    index = engine*BLOCK_DEPTH + ref_block[engine];
    descriptor = block_memory[index];
    row = descriptor[127:112];
    column = descriptor[111:104];
    if (ref_block[engine] == 0 || descriptor[95:80] != 16'd0 || descriptor[103:96] == 8'd0 || column == 8'd0)
      return;
    anchor = descriptor[103:96] == 8'd1 ? column + 8'd2 : column + 8'd1;
    if (!ctu_finish.exists({row, column - 8'd1}) || !ctu_finish.exists({row - 16'd1, anchor}))
      return;
    if (ctu_finish[{row - 16'd1, anchor}] + SWITCH_LEAD > block_rec_cycle[engine])
      return;
    if (command_cycle[block_command[index]] < 0 || command_cycle[block_command[index]] + 16 > block_rec_cycle[engine])
      return;
    gap = cycle - block_rec_cycle[engine];
    switch_checks++;
    if (gap > switch_longest)
      switch_longest = gap;
    if (gap > SWITCH_LIMIT)
      error($sformatf("engine %0d: ref of %s valid %0d cycles after the last rec beat of the CTU before, limit %0d",
                      engine, block_text(engine, ref_block[engine]), gap, SWITCH_LIMIT));
  endtask

  // PORT ACTIVITY
  // Every stream input changes at the falling edge, and every handshake is decided there for the rising
  // edge that follows, so the bench never races the design's registers.
  always @(negedge clk) begin : ports
    bit quiet;
    bit held;
    bit core_window;
    bit register_window;
    bit luma;
    bit allowed;
    bit any_take;
    int index;
    int first;
    logic [63:0] word;
    logic [163:0] beat;
    logic [CHR_WIDTH+3:0] chroma;

    // RESETS
    if (core_reset_left > 0) begin
      rst_n = 1'b0;
      core_reset_left--;
    end else begin
      rst_n = 1'b1;
    end
    if (reg_reset_left > 0) begin
      reg_rst_n = 1'b0;
      reg_reset_left--;
    end else begin
      reg_rst_n = 1'b1;
    end

    if (restart) begin
      cmd_valid = 1'b0;
      rec_valid = 4'd0;
      cmd_take = 1'b0;
      rec_take = 4'd0;
      ref_take = 4'd0;
      chr_take = 4'd0;
      restart = 1'b0;
    end

    // COMMIT
    any_take = cmd_take || (rec_take != 0) || (ref_take != 0) || (chr_take != 0);
    if (cmd_take) begin
      if (!first_command_seen) begin
        first_command_seen = 1'b1;
        first_command_ns = posedge_ns;
      end
      command_cycle[cmd_next] = cycle;
      if (cmd_data[63:60] >= 4'd4)
        expected_error[0] = 1'b1;
      if (cmd_data[63:60] == 4'd1) begin
        if (bad_config(picture_memory[picture_next]))
          expected_error[1] = 1'b1;
        picture_next++;
        if (scramble_after_picture)
          scramble_request = 1'b1;
      end
      cmd_next++;
      cmd_valid = 1'b0;
      cmd_take = 1'b0;
    end

    for (int engine = 0; engine < ENGINES; engine++) begin
      if (ref_take[engine]) begin
        index = engine*BLOCK_DEPTH + ref_block[engine];
        first = ref_block[engine] == 0 ? 0 : block_ref_end[index - 1];
        if (ref_count[engine] == first)
          block_first_ref_cycle[index] = cycle;
        ref_count[engine]++;
        if (ref_count[engine] == block_ref_end[index]) begin
          if (block_memory[index][79:72] == 8'd64) begin
            ref_block_cycles_sum += cycle - block_first_ref_cycle[index] + 1;
            if (cycle - block_first_ref_cycle[index] + 1 > ref_block_cycles_max)
              ref_block_cycles_max = cycle - block_first_ref_cycle[index] + 1;
            ref_block_count++;
          end
          ref_block[engine]++;
          ref_seen[engine] = 1'b0;
        end
        ref_take[engine] = 1'b0;
      end

      if (chr_take[engine]) begin
        index = engine*BLOCK_DEPTH + chr_block[engine];
        first = chr_block[engine] == 0 ? 0 : block_chr_end[index - 1];
        if (chr_count[engine] == first)
          chr_first_cycle[engine] = cycle;
        chr_count[engine]++;
        if (chr_count[engine] == block_chr_end[index]) begin
          predict_cycles += cycle - chr_first_cycle[engine] + 1;
          predict_samples += block_samples(engine, chr_block[engine]);
        end
        advance_chr_block(engine);
        chr_take[engine] = 1'b0;
      end

      if (rec_take[engine]) begin
        index = engine*BLOCK_DEPTH + rec_block[engine];
        rec_next[engine]++;
        rec_valid[engine] = 1'b0;
        if (rec_next[engine] == block_rec_end[index]) begin
          if (block_memory[index][69]) begin
            unit_cycles += cycle - block_first_ref_cycle[index] + 1;
            unit_samples += block_samples(engine, rec_block[engine]);
          end
          block_rec_cycle[engine] = cycle;
          if (block_memory[index][95:88] + block_memory[index][79:72] == 128 &&
              block_memory[index][87:80] + block_memory[index][79:72] == 128)
            ctu_finish[{block_memory[index][127:112], block_memory[index][111:104]}] = cycle;
          rec_block[engine]++;
        end
        rec_take[engine] = 1'b0;
      end
    end

    // DRIVE
    quiet = !rst_n || core_high_edges <= 1;
    for (int engine = 0; engine < ENGINES; engine++) begin
      index = engine*BLOCK_DEPTH + hold_block[engine];
      if (streaming && hold_block[engine] >= 0 && rec_block[engine] == hold_block[engine] &&
          (hold_ref[engine] ? ref_block[engine] == hold_block[engine]
                            : ref_count[engine] >= block_ref_end[index])) begin
        hold_left[engine] = hold_length[engine];
        hold_block[engine] = -1;
        if (hold_ref[engine])
          $display("engine %0d held for %0d cycles before the ref of %s", engine, hold_length[engine],
                   block_text(engine, rec_block[engine]));
        else
          $display("engine %0d held for %0d cycles after the ref of %s", engine, hold_length[engine],
                   block_text(engine, rec_block[engine]));
      end
      held = hold_left[engine] > 0;
      if (held)
        hold_left[engine]--;
      ref_ready[engine] = !stall_step(REF_PORT + engine) && !quiet && !(held && hold_ref[engine]);
      chr_ready[engine] = !stall_step(CHR_PORT + engine) && !quiet && !held;
      if (!rec_valid[engine] && streaming && rec_next[engine] < rec_total[engine] && !held &&
          !stall_step(REC_PORT + engine)) begin
        index = engine*BLOCK_DEPTH + rec_block[engine];
        luma = rec_next[engine] < block_luma_end[index];
        if (eager[engine])
          allowed = 1'b1;
        else if (luma)
          allowed = ref_count[engine] >= block_ref_end[index];
        else
          allowed = chr_count[engine] >= block_chr_end[index];
        if (allowed) begin
          beat = rec_memory[engine*REC_DEPTH + rec_next[engine]];
          rec_valid[engine] = 1'b1;
          rec_data[engine] = beat[159:0];
          rec_last[engine] = beat[160];
        end
      end
    end

    if (!cmd_valid && streaming && cmd_next < command_total && cmd_next < cmd_pause && !stall_step(CMD_PORT)) begin
      word = command_memory[cmd_next];
      if (word[63:60] == 4'd1 && config_ready_for != picture_next) begin
        if (!config_request) begin
          if (picture_next >= picture_total)
            abort($sformatf("case %s: more PICTURE commands than entries in pictures.hex", case_name));
          config_picture = picture_next;
          config_value = picture_memory[picture_next];
          config_request = 1'b1;
        end
      end else begin
        cmd_valid = 1'b1;
        cmd_data = word;
      end
    end

    // DECIDE
    cmd_take = cmd_valid && cmd_ready === 1'b1;
    for (int engine = 0; engine < ENGINES; engine++) begin
      rec_take[engine] = rec_valid[engine] && rec_ready[engine] === 1'b1;
      if (rec_take[engine]) begin
        index = engine*BLOCK_DEPTH + rec_block[engine];
        if (rec_next[engine] >= block_luma_end[index] && chr_count[engine] < block_chr_end[index])
          error($sformatf("rec%0d took chroma beat %0d of %s before its chr output was sent (%0d of %0d chr beats)",
                          engine, rec_next[engine], block_text(engine, rec_block[engine]), chr_count[engine],
                          block_chr_end[index]));
      end

      if (ref_valid[engine] === 1'b1 && !ref_seen[engine] && streaming && ref_block[engine] < block_total[engine]) begin
        ref_seen[engine] = 1'b1;
        check_ctu_switch(engine);
      end

      ref_take[engine] = ref_valid[engine] === 1'b1 && ref_ready[engine];
      if (ref_take[engine]) begin
        if (ref_count[engine] >= ref_total[engine]) begin
          error($sformatf("ref%0d beat %0d beyond the %0d expected in case %s", engine, ref_count[engine],
                          ref_total[engine], case_name));
        end else begin
          beat = ref_memory[engine*REF_DEPTH + ref_count[engine]];
          if (ref_data[engine] !== beat[159:0] || ref_last[engine] !== beat[160])
            error($sformatf("ref%0d beat %0d of %s mismatch: %s, last expected %b got %b\n  expected %h\n  got      %h",
                            engine, ref_count[engine], block_text(engine, ref_block[engine]),
                            ref_difference(ref_data[engine], beat[159:0]), beat[160], ref_last[engine],
                            beat[159:0], ref_data[engine]));
        end
      end

      chr_take[engine] = chr_valid[engine] === 1'b1 && chr_ready[engine];
      if (chr_take[engine]) begin
        if (chr_count[engine] >= chr_total[engine]) begin
          error($sformatf("chr%0d beat %0d beyond the %0d expected in case %s", engine, chr_count[engine],
                          chr_total[engine], case_name));
        end else begin
          chroma = chr_memory[engine*CHR_DEPTH + chr_count[engine]];
          if (chr_data[engine] !== chroma[CHR_WIDTH-1:0] || chr_last[engine] !== chroma[CHR_WIDTH])
            error($sformatf("chr%0d beat %0d of %s mismatch: %s, last expected %b got %b\n  expected %h\n  got      %h",
                            engine, chr_count[engine], block_text(engine, chr_block[engine]),
                            chr_difference(chr_data[engine], chroma[CHR_WIDTH-1:0]), chroma[CHR_WIDTH],
                            chr_last[engine], chroma[CHR_WIDTH-1:0], chr_data[engine]));
        end
      end
    end

    // RESET RULES
    // The synchroniser output is asserted after the second rising edge that sees the port low, so nothing
    // may be taken from the third edge on until the second edge after the port rises.
    core_window = core_low_edges >= 2 || core_high_edges == 1;
    if (core_window) begin
      if (cmd_ready !== 1'b0)
        error($sformatf("cmd_ready is %b during core reset", cmd_ready));
      if (rec_ready !== 4'd0)
        error($sformatf("rec_ready is %b during core reset", rec_ready));
    end
    if (core_low_edges >= 4 || core_high_edges == 1) begin
      if (ref_valid !== 4'd0 || chr_valid !== 4'd0)
        error($sformatf("ref_valid %b chr_valid %b at the end of core reset", ref_valid, chr_valid));
    end
    if (core_high_edges == 2 && cmd_ready !== 1'b1)
      error($sformatf("cmd_ready is %b in the first cycle after core reset", cmd_ready));
    if (core_high_edges == 2 && !core_first_cycle_seen) begin
      core_first_cycle_seen = 1'b1;
      core_first_cycle_access = cmd_valid && rec_valid != 0;
    end

    // The register domain sees its synchronised reset at the first clk_reg edge from edge 3 on, and its
    // release at the first clk_reg edge from the third edge after the port rises. Its handshake outputs are
    // low at every clk_reg edge after the first and up to the second, and its readies high at the next one.
    if (s_axil_phase === 1'b1) begin
      case (reg_window)
        0: begin
          if (!reg_rst_n && reg_low_edges + 1 >= 3)
            reg_window = 1;
        end
        1: begin
          if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'd0)
            error($sformatf({"AXI4-Lite handshake output high during register reset ",
                             "(awready %b wready %b arready %b bvalid %b rvalid %b)"},
                            s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
          if (reg_rst_n && reg_high_edges + 1 >= 3)
            reg_window = 2;
        end
        default: begin
          if ({s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b111)
            error($sformatf("AXI4-Lite readies not high in the first register cycle after reset (aw %b w %b ar %b)",
                            s_axil_awready, s_axil_wready, s_axil_arready));
          if (!reg_first_cycle_seen) begin
            reg_first_cycle_seen = 1'b1;
            reg_first_cycle_access = s_axil_arvalid || s_axil_awvalid;
          end
          reg_window = 0;
        end
      endcase
    end

    // REGISTER CLOCK PHASE
    // s_axil_phase is high in every cycle that follows a cycle with both synchronised resets asserted, and
    // alternates otherwise, so a reset of one domain alone leaves the other its clk_reg edges.
    register_window = reg_low_edges >= 2 || reg_high_edges == 1;
    if (phase_known) begin
      if (joint_before && s_axil_phase !== 1'b1)
        error($sformatf("s_axil_phase is %b in a joint reset, expected 1", s_axil_phase));
      if (!joint_before && s_axil_phase !== ~phase_before)
        error($sformatf("s_axil_phase is %b after %b outside a joint reset, expected it to alternate",
                        s_axil_phase, phase_before));
    end
    phase_known = phase_known || joint_before;
    phase_before = s_axil_phase;
    joint_before = core_window && register_window;

    // UNKNOWN OUTPUTS
    if (started) begin
      if ($isunknown({cmd_ready, rec_ready, ref_valid, chr_valid, s_axil_phase}))
        error($sformatf("unknown control output: cmd_ready %b rec_ready %b ref_valid %b chr_valid %b phase %b",
                        cmd_ready, rec_ready, ref_valid, chr_valid, s_axil_phase));
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
        error("unknown AXI4-Lite control output");
    end

    // PROGRESS
    case_complete = cmd_next == command_total;
    for (int engine = 0; engine < ENGINES; engine++)
      case_complete &= rec_next[engine] == rec_total[engine] && ref_count[engine] == ref_total[engine] &&
                       chr_count[engine] == chr_total[engine];
    if (any_take || !streaming || case_complete) begin
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
      if (quiet_cycles == STALL_LIMIT) begin
        $display("ERROR at %0.3f ns: no beat on any port for %0d cycles in case %s", $realtime, STALL_LIMIT,
                 case_name);
        dump_progress();
        abort("watchdog: traffic stopped");
      end
    end
    if (cycle > cycle_limit) begin
      dump_progress();
      abort($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
    end
  end

  // AXI4-LITE
  // The register side is clocked by clk_reg. The bench sees its rising edges as the clk edges that follow
  // a cycle with s_axil_phase high, and decides every handshake at the falling edge before them.
  task automatic axil_lock();
    while (axil_busy)
      @(negedge clk);
    axil_busy = 1'b1;
  endtask

  task automatic axil_unlock();
    axil_busy = 1'b0;
  endtask

  // order 0 presents address and data together, 1 the address two register cycles ahead, 2 the data ahead
  task automatic axil_write(input logic [11:0] address, input logic [31:0] value, input int order,
                            output logic [1:0] response, input logic [3:0] strobe = 4'hf);
    bit address_done;
    bit data_done;
    bit response_done;
    bit address_take;
    bit data_take;
    bit response_take;
    int edges;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    response = 2'bxx;
    edges = 0;
    waited = 0;
    @(negedge clk);
    s_axil_bready = 1'b1;
    if (order != 2) begin
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = address;
    end
    if (order != 1) begin
      s_axil_wvalid = 1'b1;
      s_axil_wdata = value;
      s_axil_wstrb = strobe;
    end
    while (!response_done) begin
      address_take = 1'b0;
      data_take = 1'b0;
      response_take = 1'b0;
      if (s_axil_phase === 1'b1) begin
        address_take = s_axil_awvalid && s_axil_awready === 1'b1;
        data_take = s_axil_wvalid && s_axil_wready === 1'b1;
        response_take = s_axil_bvalid === 1'b1;
        if (response_take) begin
          response = s_axil_bresp;
          if (!(address_done && data_done))
            error($sformatf("write response to 0x%03h before its address and data were taken", address));
        end
        edges++;
      end
      @(negedge clk);
      waited++;
      if (waited > AXI_TIMEOUT)
        abort($sformatf("AXI4-Lite write to 0x%03h not answered in %0d cycles", address, AXI_TIMEOUT));
      if (address_take) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (data_take) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (response_take) begin
        response_done = 1'b1;
        s_axil_bready = 1'b0;
      end
      if (order == 1 && !data_done && !s_axil_wvalid && edges >= 2) begin
        s_axil_wvalid = 1'b1;
        s_axil_wdata = value;
        s_axil_wstrb = strobe;
      end
      if (order == 2 && !address_done && !s_axil_awvalid && edges >= 2) begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = address;
      end
    end
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    bit address_done;
    bit response_done;
    bit address_take;
    bit response_take;
    int waited;
    address_done = 1'b0;
    response_done = 1'b0;
    value = 32'hxxxx_xxxx;
    response = 2'bxx;
    waited = 0;
    @(negedge clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    while (!response_done) begin
      address_take = 1'b0;
      response_take = 1'b0;
      if (s_axil_phase === 1'b1) begin
        address_take = s_axil_arvalid && s_axil_arready === 1'b1;
        response_take = s_axil_rvalid === 1'b1;
        if (response_take) begin
          value = s_axil_rdata;
          response = s_axil_rresp;
          if (!address_done)
            error($sformatf("read data from 0x%03h before its address was taken", address));
        end
      end
      @(negedge clk);
      waited++;
      if (waited > AXI_TIMEOUT)
        abort($sformatf("AXI4-Lite read of 0x%03h not answered in %0d cycles", address, AXI_TIMEOUT));
      if (address_take) begin
        address_done = 1'b1;
        s_axil_arvalid = 1'b0;
      end
      if (response_take) begin
        response_done = 1'b1;
        s_axil_rready = 1'b0;
      end
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    axil_lock();
    axil_read(address, value, response);
    axil_unlock();
    if (response !== OKAY)
      error($sformatf("read of 0x%03h answered %b, expected OKAY", address, response));
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value, input int order = 0);
    logic [1:0] response;
    axil_lock();
    axil_write(address, value, order, response);
    axil_unlock();
    if (response !== OKAY)
      error($sformatf("write of 0x%08h to 0x%03h answered %b, expected OKAY", value, address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) !== (expected & mask))
      error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, value,
                      expected, mask));
  endtask

  // REGISTER RESET
  // Called with the register port locked. A read of CONFIG is presented once the readies are held low and
  // kept, so it is the access in the first register cycle after the reset ends.
  task automatic register_reset_with_access(input int length);
    logic [31:0] value;
    logic [1:0] response;
    axil_read(ADDR_ERROR, value, response);
    if (response !== OKAY || value[1:0] !== expected_error)
      error($sformatf("ERROR reads 0x%08h before register reset, expected %0d", value, expected_error));
    @(posedge clk);
    reg_reset_left = length;
    reg_first_cycle_seen = 1'b0;
    expected_error = 2'b00;
    do
      @(posedge clk);
    while (reg_window != 1);
    axil_read(ADDR_CONFIG, value, response);
    if (!reg_first_cycle_seen || !reg_first_cycle_access)
      error("bench: no register access was presented in the first register cycle after the register reset");
    if (response !== OKAY || value !== CONFIG_DEFAULT)
      error($sformatf("first read after register reset: CONFIG 0x%08h response %b, expected 0x%08h OKAY", value,
                      response, CONFIG_DEFAULT));
    axil_read(ADDR_CONTROL, value, response);
    if (response !== OKAY || value[0] !== 1'b0)
      error($sformatf("CONTROL reads 0x%08h after register reset, expected gate_override 0", value));
    axil_read(ADDR_ERROR, value, response);
    if (response !== OKAY || value[1:0] !== 2'b00)
      error($sformatf("ERROR reads 0x%08h after register reset, expected 0", value));
  endtask

  // CONFIGURATION SERVICE
  // CONFIG is written before each PICTURE command. A scramble write right after a PICTURE command puts
  // another valid configuration into CONFIG while that picture runs from its shadow copy.
  task automatic config_service();
    logic [1:0] response;
    logic [31:0] scrambled;
    forever begin
      wait (config_request || scramble_request);
      axil_lock();
      if (scramble_request) begin
        scrambled = {8'd1, 2'd0, 6'd3, 6'd0, ~picture_memory[picture_next - 1][1:0]};
        axil_write(ADDR_CONFIG, scrambled, 1, response);
        if (response !== OKAY)
          error($sformatf("CONFIG write during a picture answered %b", response));
        scramble_request = 1'b0;
      end else begin
        if (reg_reset_before_config && config_picture > 0)
          register_reset_with_access(8);
        axil_write(ADDR_CONFIG, config_value, config_picture % 3, response);
        if (response !== OKAY)
          error($sformatf("CONFIG write for picture %0d answered %b", config_picture, response));
        config_ready_for = config_picture;
        config_request = 1'b0;
      end
      axil_unlock();
    end
  endtask

  // CASE LOADING
  task automatic read_case_files(input string name, input int first_row);
    string folder;
    string file;
    int size;
    int luma_beats;
    int chroma_samples;
    int ref_end;
    int luma_end;
    int rec_end;
    int chr_end;
    int index;
    int picture;
    logic [1:0] case_error;
    logic [127:0] descriptor;

    folder = {case_root, "/", name};
    case_name = name;
    foreach (summary[i])
      summary[i] = 32'd0;
    $readmemh({folder, "/summary.hex"}, summary);
    if (summary[0] !== CASE_FORMAT)
      abort($sformatf("case %s: %s/summary.hex is missing or not of format %0d", name, folder, CASE_FORMAT));
    if (summary[1] != PORT_LANES)
      abort($sformatf("case %s was generated for %0d CCLM lanes, but chr0_data carries %0d lanes",
                      name, summary[1], PORT_LANES));
    if (summary[29] != first_row)
      abort($sformatf("case %s starts at global row %0d, but the design is at row %0d", name, summary[29],
                      first_row));

    picture_total = summary[2];
    command_total = summary[3];
    if (picture_total > PICTURE_DEPTH || command_total > COMMAND_DEPTH)
      abort($sformatf("case %s: %0d pictures and %0d commands exceed the bench's memories", name,
                      picture_total, command_total));
    for (int engine = 0; engine < ENGINES; engine++) begin
      block_total[engine] = summary[6 + engine];
      rec_total[engine] = summary[11 + engine];
      ref_total[engine] = summary[15 + engine];
      chr_total[engine] = summary[19 + engine];
      if (block_total[engine] > BLOCK_DEPTH || rec_total[engine] > REC_DEPTH ||
          ref_total[engine] > REF_DEPTH || chr_total[engine] > CHR_DEPTH)
        abort($sformatf("case %s, engine %0d: stream lengths exceed the bench's memories", name, engine));
    end

    $readmemh({folder, "/pictures.hex"}, picture_memory);
    $readmemh({folder, "/commands.hex"}, command_memory);
    for (int engine = 0; engine < ENGINES; engine++) begin
      file = $sformatf("%s/rec%0d.hex", folder, engine);
      $readmemh(file, rec_memory, engine*REC_DEPTH);
      file = $sformatf("%s/ref%0d.hex", folder, engine);
      $readmemh(file, ref_memory, engine*REF_DEPTH);
      file = $sformatf("%s/chr%0d.hex", folder, engine);
      $readmemh(file, chr_memory, engine*CHR_DEPTH);
      file = $sformatf("%s/blocks%0d.hex", folder, engine);
      $readmemh(file, block_memory, engine*BLOCK_DEPTH);
    end

    // ERROR from the commands themselves, as a check on the case
    case_error = 2'b00;
    picture = 0;
    for (int command = 0; command < command_total; command++) begin
      if (command_memory[command][63:60] >= 4'd4)
        case_error[0] = 1'b1;
      if (command_memory[command][63:60] == 4'd1) begin
        if (bad_config(picture_memory[picture]))
          case_error[1] = 1'b1;
        picture++;
      end
    end
    if (picture != picture_total || 32'(case_error) != summary[10])
      abort($sformatf("case %s: %0d PICTURE commands and ERROR %0d from its commands, summary.hex %0d and %0d",
                      name, picture, case_error, picture_total, summary[10]));

    // The command of every block, for the CTU change check
    begin
      int row_base;
      int height;
      int target;
      int next_block [ENGINES];
      row_base = first_row;
      height = 0;
      target = 0;
      picture = 0;
      foreach (next_block[engine])
        next_block[engine] = 0;
      for (int command = 0; command < command_total; command++) begin
        case (command_memory[command][63:60])
          4'd1: begin
            if (!bad_config(picture_memory[picture])) begin
              row_base = (row_base + height) % 65536;
              height = picture_memory[picture][23:16];
            end
            picture++;
          end
          4'd2: target = ((row_base + command_memory[command][7:0]) % 65536) % ENGINES;
          4'd3: begin
            if (next_block[target] < BLOCK_DEPTH)
              block_command[target*BLOCK_DEPTH + next_block[target]] = command;
            next_block[target]++;
          end
          default: ;
        endcase
      end
      for (int engine = 0; engine < ENGINES; engine++)
        if (next_block[engine] != block_total[engine])
          abort($sformatf("case %s: %0d BLOCK commands for engine %0d, blocks%0d.hex has %0d", name,
                          next_block[engine], engine, engine, block_total[engine]));
      case_rows = (row_base + height - first_row + 65536) % 65536;
    end

    // Block boundaries in each stream
    for (int engine = 0; engine < ENGINES; engine++) begin
      ref_end = 0;
      rec_end = 0;
      chr_end = 0;
      for (int block = 0; block < block_total[engine]; block++) begin
        index = engine*BLOCK_DEPTH + block;
        descriptor = block_memory[index];
        size = descriptor[79:72];
        luma_beats = size == 4 ? 1 : size * size / 16;
        chroma_samples = block_samples(engine, block);
        ref_end += (4 * size + 16) / 16;
        luma_end = rec_end + luma_beats;
        rec_end = luma_end + (chroma_samples + 15) / 16;
        if (descriptor[69])
          chr_end += (chroma_samples + CCLM_LANES - 1) / CCLM_LANES;
        block_ref_end[index] = ref_end;
        block_luma_end[index] = luma_end;
        block_rec_end[index] = rec_end;
        block_chr_end[index] = chr_end;
        block_first_ref_cycle[index] = 0;
        if (!(size inside {4, 8, 16, 32, 64}) || ref_end > ref_total[engine] || rec_end > rec_total[engine] ||
            chr_end > chr_total[engine])
          abort($sformatf("case %s, engine %0d: %s does not fit the stream lengths", name, engine,
                          block_text(engine, block)));
        if (ref_memory[engine*REF_DEPTH + ref_end - 1][160] !== 1'b1 ||
            rec_memory[engine*REC_DEPTH + luma_end - 1][160] !== 1'b1 ||
            rec_memory[engine*REC_DEPTH + rec_end - 1][160] !== 1'b1 ||
            (descriptor[69] && chr_memory[engine*CHR_DEPTH + chr_end - 1][CHR_WIDTH] !== 1'b1))
          abort($sformatf("case %s, engine %0d: last flags do not match %s", name, engine,
                          block_text(engine, block)));
      end
      if (ref_end != ref_total[engine] || rec_end != rec_total[engine] || chr_end != chr_total[engine])
        abort($sformatf({"case %s, engine %0d: blocks give %0d ref, %0d rec and %0d chr beats, ",
                         "summary.hex %0d, %0d and %0d"},
                        name, engine, ref_end, rec_end, chr_end, ref_total[engine], rec_total[engine],
                        chr_total[engine]));
    end
  endtask

  // Called at a rising edge, so the port process sees a whole new case at the next falling edge
  task automatic start_case(input string name, input int config_written = -1, input int first_row = 0);
    read_case_files(name, first_row);
    restart_case(config_written);
    $display("case %s: %0d commands, %0d pictures, blocks %0d %0d %0d %0d", name, command_total, picture_total,
             block_total[0], block_total[1], block_total[2], block_total[3]);
  endtask

  // Sends the loaded case from its first command, at a rising edge
  task automatic restart_case(input int config_written = -1);
    cmd_next = 0;
    picture_next = 0;
    config_ready_for = config_written;
    config_request = 1'b0;
    scramble_request = 1'b0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      rec_next[engine] = 0;
      rec_block[engine] = 0;
      ref_count[engine] = 0;
      ref_block[engine] = 0;
      chr_count[engine] = 0;
      chr_block[engine] = 0;
      advance_chr_block(engine);
      block_rec_cycle[engine] = 0;
      ref_seen[engine] = 1'b0;
    end
    for (int command = 0; command < command_total; command++)
      command_cycle[command] = -1;
    ctu_finish.delete();
    first_command_seen = 1'b0;
    quiet_cycles = 0;
    case_complete = 1'b0;
    restart = 1'b1;
    streaming = 1'b1;
  endtask

  // Sends the loaded case again without a core reset. Dispatch has moved on by the case's rows, so the
  // global row of every block descriptor moves on with it (modulo 2^16).
  task automatic replay_case();
    logic [15:0] row;
    for (int engine = 0; engine < ENGINES; engine++)
      for (int block = 0; block < block_total[engine]; block++) begin
        row = block_memory[engine*BLOCK_DEPTH + block][127:112] + 16'(case_rows);
        block_memory[engine*BLOCK_DEPTH + block][127:112] = row;
      end
    restart_case();
  endtask

  task automatic wait_case_done();
    do
      @(posedge clk);
    while (!case_complete);
    @(posedge clk);
    streaming = 1'b0;
  endtask

  // The counters move a few cycles after the last beat, so STATUS is polled until the engines are idle
  // and the command FIFOs are empty before they are read.
  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      repeat (8)
        @(posedge clk);
      register_read(ADDR_STATUS, status);
      polls++;
      if (polls > 400)
        abort($sformatf("engines not idle 400 polls after case %s ended: STATUS 0x%08h", case_name, status));
    end while (status[3:0] !== 4'd0 || status[9] !== 1'b1);
  endtask

  task automatic check_counters();
    expect_register(ADDR_PICTURES, 32'hffff_ffff, carried_pictures + summary[4], {"PICTURES after case ", case_name});
    expect_register(ADDR_COMMANDS, 32'hffff_ffff, carried_commands + summary[5], {"COMMANDS after case ", case_name});
    for (int engine = 0; engine < ENGINES; engine++)
      expect_register(ADDR_BLOCKS0 + 12'(4 * engine), 32'hffff_ffff, carried_blocks[engine] + summary[6 + engine],
                      $sformatf("BLOCKS%0d after case %s", engine, case_name));
    expect_register(ADDR_ERROR, 32'h0000_0003, 32'(expected_error), {"ERROR after case ", case_name});
  endtask

  // The next case follows without a core reset, so the counters go on from the counts of this one
  task automatic carry_counters();
    carried_pictures += summary[4];
    carried_commands += summary[5];
    for (int engine = 0; engine < ENGINES; engine++)
      carried_blocks[engine] += summary[6 + engine];
  endtask

  task automatic clear_carried_counters();
    carried_pictures = 32'd0;
    carried_commands = 32'd0;
    foreach (carried_blocks[engine])
      carried_blocks[engine] = 32'd0;
  endtask

  task automatic run_case(input string name);
    @(posedge clk);
    start_case(name);
    wait_case_done();
    wait_idle();
    check_counters();
  endtask

  task automatic wait_gates_closed(input int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      repeat (4)
        @(posedge clk);
      register_read(ADDR_STATUS, status);
      polls++;
      if (polls > limit) begin
        error($sformatf("partition gates still open with the engines idle: STATUS 0x%08h", status));
        break;
      end
    end while (status[8:4] !== 5'd0);
  endtask

  task automatic set_stalls(input int first, input int count, input int percent, input int longest);
    for (int port = first; port < first + count; port++) begin
      stall_percent[port] = percent;
      stall_max[port] = longest;
    end
  endtask

  // A core reset between two cases of one run returns dispatch to global row 0 and clears the counters, so
  // the next case starts as it would in a run of its own, with every port at full rate.
  task automatic core_reset_before_case();
    @(posedge clk);
    core_reset_left = 8;
    do
      @(posedge clk);
    while (rst_n !== 1'b1 || core_high_edges < 2);
    set_stalls(0, PORTS, 0, 1);
    clear_carried_counters();
  endtask

  // RUNS
  task automatic run_workload();
    real mean;
    realtime end_ns;
    eager = 4'b0000;
    run_case("workload");
    end_ns = $realtime;
    if (ref_block_count == 0)
      error("workload gave no 64x64 block to time");
    mean = ref_block_count == 0 ? 0.0 : real'(ref_block_cycles_sum) / ref_block_count;
    $display("FIGURE ref_block_cycles %0.2f", mean);
    $display("FIGURE ref_block_cycles_max %0d", ref_block_cycles_max);
    $display("FIGURE ref_blocks_timed %0d", ref_block_count);
    $display("FIGURE chroma_per_cycle_predicting %0.3f",
             predict_cycles == 0 ? 0.0 : real'(predict_samples) / predict_cycles);
    $display("FIGURE chroma_per_cycle_unit %0.3f", unit_cycles == 0 ? 0.0 : real'(unit_samples) / unit_cycles);
    $display("FIGURE workload_start_ns %0.3f", first_command_ns);
    $display("FIGURE workload_end_ns %0.3f", end_ns);
  endtask

  task automatic run_idle();
    logic [31:0] status;
    realtime start_ns;
    eager = 4'b1111;
    run_case("burst");
    wait_gates_closed(32);
    start_ns = $realtime;
    repeat (2000)
      @(posedge clk);
    $display("FIGURE idle_start_ns %0.3f", start_ns);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    register_read(ADDR_STATUS, status);
    if (status[9:0] !== 10'h200)
      error($sformatf("STATUS 0x%08h after the idle time, expected engines idle, gates closed, FIFOs empty", status));
  endtask

  task automatic run_formats();
    eager = 4'b1010;
    set_stalls(REF_PORT, 4, 10, 6);
    set_stalls(CHR_PORT, 4, 4, 60);
    set_stalls(REC_PORT, 4, 5, 4);
    set_stalls(CMD_PORT, 1, 10, 3);
    run_case("formats");

    // CCLM blocks at the left and top edges of blocks and CTUs
    core_reset_before_case();
    eager = 4'b0101;
    run_case("cclm_edges");
  endtask

  task automatic run_edges();
    eager = 4'b1010;
    set_stalls(REF_PORT, 4, 15, 3);
    set_stalls(CHR_PORT, 4, 15, 3);
    set_stalls(REC_PORT, 4, 10, 3);
    @(posedge clk);
    start_case("edges");

    // The second row of the 5-wide picture stops at the end of its CTU 1, the first point at which the
    // commands of the first row's last CTU can pass it. The first row then writes back every range, so
    // the second gathers ranges 3 and 4, and their shared word, after the tail-register merge of range 4.
    hold_at(2, 6, 1, 3, 9000, 1'b0);
    wait_case_done();
    wait_idle();
    check_counters();
  endtask

  function automatic int ctu_command(input int picture, input int row, input int column);
    for (int command = 0; command < command_total; command++)
      if (command_memory[command][63:60] == 4'd2 && command_memory[command][7:0] == row &&
          command_memory[command][13:8] == column && picture_count(command) == picture + 1)
        return command;
    return -1;
  endfunction

  task automatic run_boundary();
    int reader;
    eager = 4'b0000;
    set_stalls(CMD_PORT, 1, 10, 3);
    @(posedge clk);
    start_case("boundary");

    // Between A and B, and between B and C, the last row of the earlier picture stops at the last block of
    // its CTU 0, before it has gathered range 2, while the first row of the next picture runs ahead. That
    // row must keep its write-back of range 1, whose end word holds samples the held row still needs, and
    // the luma of its CTU 2 waits for that write-back.
    hold_at(1, 1, 0, 3, 6000, 1'b1);
    hold_at(0, 4, 0, 3, 6000, 1'b1);

    // Between C and D the middle row of C stops in its last CTU before writing back range 2, so the last
    // row of C waits for that range while the first row of D writes back range 0. Range 2's first word is
    // shared with range 1, so D's range 1 must wait for it. D's CTU 2 has 8x8 blocks, whose first chroma
    // waits for the write-back of range 1 as well. The first row of D then stops at the end of its CTU 2,
    // and the commands of D's second row wait until C's middle row has ended and written back range 2, so
    // that row gathers range 1 after C's write and before D's range 2 would put the shared word right.
    reader = ctu_command(3, 1, 0);
    if (reader < 0)
      abort("case boundary has no second row in its fourth picture");
    hold_at(2, 6, 2, 3, BOUNDARY_HOLD, 1'b0);
    cmd_pause = reader;

    // Arming a hold replaces the one in progress, so engine 0's second hold waits for the first to end.
    do
      @(posedge clk);
    while (hold_block[0] >= 0 || hold_left[0] > 0);
    hold_at(0, 8, 2, 255, BOUNDARY_HOLD, 1'b0);
    do
      @(posedge clk);
    while (rec_next[2] < rec_total[2]);
    repeat (500)
      @(posedge clk);
    cmd_pause = COMMAND_DEPTH;
    wait_case_done();
    wait_idle();
    check_counters();

    // A picture one CTU row high between two others. The ref of the first picture's second row is held for
    // 6,000 cycles, so the one-row picture and the first row of the next run ahead of it. That first row
    // must not write back before the held row has written back and the row below it has gathered.
    core_reset_before_case();
    eager = 4'b1101;
    @(posedge clk);
    start_case("one_row");
    hold_at(1, 1, 0, 0, 6000, 1'b1);
    wait_case_done();
    wait_idle();
    check_counters();
  endtask

  // The full-width case is longer than the default watchdog allows.
  task automatic run_wide();
    if (!$test$plusargs("cycles="))
      cycle_limit = 1200000;
    eager = 4'b1010;
    set_stalls(REF_PORT, 4, 5, 3);
    set_stalls(CHR_PORT, 4, 5, 3);
    set_stalls(REC_PORT, 4, 5, 3);
    set_stalls(CMD_PORT, 1, 5, 3);
    run_case("wide");
  endtask

  // Global rows wrap at 2^16. wrap_rows has four one-row pictures, one on each engine, which neither gather
  // nor write back. It is sent again and again without a core reset until the rows reach 65,532, and every
  // replay is checked against the same files.
  task automatic replay_to_wrap(output int first_row);
    int replays;
    if (!$test$plusargs("cycles="))
      cycle_limit = 45000000;
    eager = 4'b0000;
    @(posedge clk);
    start_case("wrap_rows");
    if (case_rows == 0 || WRAP_FIRST_ROW % case_rows != 0)
      abort($sformatf("case wrap_rows has %0d rows, which do not divide %0d", case_rows, WRAP_FIRST_ROW));
    replays = WRAP_FIRST_ROW / case_rows;
    first_row = 0;
    for (int replay = 1; replay <= replays; replay++) begin
      wait_case_done();
      wait_idle();
      check_counters();
      carry_counters();
      first_row += case_rows;
      if (replay % 4096 == 0 || replay == replays)
        $display("case wrap_rows: %0d of %0d replays done, next global row %0d", replay, replays, first_row);
      if (replay < replays) begin
        @(posedge clk);
        replay_case();
      end
    end
  endtask

  // wrap starts at row 65,532 with two more one-row pictures and a picture 3 CTUs wide on global rows
  // 65,534, 65,535, 0 and 1.
  task automatic run_wrap();
    int first_row;
    replay_to_wrap(first_row);

    // Row 65,535 is held before its first ref, so it holds back its write-backs, and row 0 must wait for
    // them before it gathers. Row 0 is then held at the end of its CTU 0 until row 65,535 has long finished
    // its row, so the CTU change check of row 0 looks up row 65,535.
    @(posedge clk);
    start_case("wrap", -1, first_row);
    hold_at(3, 65535, 0, 0, 6000, 1'b1);
    hold_at(0, 0, 0, 3, 6000, 1'b0);
    wait_case_done();
    wait_idle();
    check_counters();
    if (switch_checks == 0)
      error("wrap: no CTU change was checked");
  endtask

  // wrap_boundary starts at row 65,532 with a picture 3x4 whose last row is 65,535, and a picture 3x3 whose
  // first row is row 0. Row 65,535 stops at the last block of its CTU 0, before it has gathered range 2,
  // while row 0 runs ahead. Row 0 must keep its write-back of range 1, whose end word holds samples that
  // row 65,535 reads in its CTU 1. Row 0 gathers nothing, so only the gathered-count walk, which must look
  // past the wrap to row 65,535, holds that write-back.
  task automatic run_wrap_boundary();
    int first_row;
    replay_to_wrap(first_row);

    @(posedge clk);
    start_case("wrap_boundary", -1, first_row);
    hold_at(3, 65535, 0, 3, 6000, 1'b1);
    do
      @(posedge clk);
    while (hold_block[3] >= 0 || hold_left[3] > 0);

    // Row 0 must have been ready to write back range 1 while row 65,535 was held
    if (!ctu_finish.exists({16'd0, 8'd1}))
      error("wrap_boundary: row 0 had not finished its CTU 1 when row 65535 was let go");
    wait_case_done();
    wait_idle();
    check_counters();
  endtask

  task automatic run_small422();
    eager = 4'b0101;
    set_stalls(REF_PORT, 4, 10, 6);
    set_stalls(CHR_PORT, 4, 10, 20);
    set_stalls(REC_PORT, 4, 5, 4);
    set_stalls(CMD_PORT, 1, 10, 3);
    run_case("small422");
  endtask

  task automatic run_pictures();
    int trailing;
    eager = 4'b1111;
    @(posedge clk);
    start_case("pictures");
    trailing = (picture_memory[0][23:16] - 1) % ENGINES;
    set_stalls(REF_PORT + trailing, 1, 40, 20);
    set_stalls(CHR_PORT + trailing, 1, 40, 20);
    set_stalls(REC_PORT + trailing, 1, 20, 20);
    scramble_after_picture = 1'b1;
    reg_reset_before_config = 1'b1;
    wait_case_done();
    scramble_after_picture = 1'b0;
    reg_reset_before_config = 1'b0;
    wait_idle();
    check_counters();
  endtask

  task automatic run_core_reset();
    logic [31:0] next_pictures [PICTURE_DEPTH];
    logic [31:0] status;
    int polls;

    // First traffic until engine 0 has finished and its gate has closed while engine 1 still works
    eager = 4'b1111;
    @(posedge clk);
    start_case("burst");
    polls = 0;
    do begin
      repeat (8)
        @(posedge clk);
      register_read(ADDR_STATUS, status);
      polls++;
      if (polls > 2000 || case_complete)
        abort($sformatf("core_reset: engine 0 never gated while engine 1 worked (STATUS 0x%08h)", status));
    end while (!(status[4] === 1'b0 && status[1] === 1'b1 && rec_next[0] == rec_total[0]));

    // CONFIG for the next case goes in while the current picture runs
    foreach (next_pictures[i])
      next_pictures[i] = 32'd0;
    $readmemh({case_root, "/rows/pictures.hex"}, next_pictures);
    register_write(ADDR_CONFIG, next_pictures[0]);

    // The reset falls while engine 1 takes luma beats, so its rec ready is high when the reset arrives
    polls = 0;
    do begin
      @(posedge clk);
      polls++;
      if (polls > 20000)
        abort("core_reset: engine 1 never took luma beats after engine 0 gated");
    end while (!(rec_take[1] && rec_next[1] >= 8 && rec_next[1] < block_luma_end[BLOCK_DEPTH]));
    $display("core reset with STATUS 0x%08h, engine 1 taking rec beat %0d of %0d", status, rec_next[1], rec_total[1]);

    // Core reset alone in mid-traffic
    @(posedge clk);
    core_reset_left = 64;
    core_first_cycle_seen = 1'b0;
    do
      @(posedge clk);
    while (core_low_edges < 2);
    start_case("rows", 0);
    set_stalls(REF_PORT + 2, 1, 30, 10);
    do
      @(posedge clk);
    while (core_low_edges < 4);
    expect_register(ADDR_CONFIG, CONFIG_MASK, next_pictures[0], "CONFIG during core reset");
    expect_register(ADDR_PICTURES, 32'hffff_ffff, 32'd0, "PICTURES during core reset");
    expect_register(ADDR_COMMANDS, 32'hffff_ffff, 32'd0, "COMMANDS during core reset");
    for (int engine = 0; engine < ENGINES; engine++)
      expect_register(ADDR_BLOCKS0 + 12'(4 * engine), 32'hffff_ffff, 32'd0,
                      $sformatf("BLOCKS%0d during core reset", engine));
    expect_register(ADDR_STATUS, 32'h0000_03ff, 32'd0, "STATUS during core reset");
    if (rst_n !== 1'b0)
      error("bench: core reset ended before the counters were read");
    do
      @(posedge clk);
    while (core_high_edges < 3);
    if (!core_first_cycle_access)
      error("bench: command and rec valid were not presented in the first cycle after core reset");

    wait_case_done();
    wait_idle();
    check_counters();
  endtask

  task automatic run_reg_reset();
    eager = 4'b0011;
    set_stalls(REF_PORT, 4, 10, 4);
    set_stalls(CHR_PORT, 4, 10, 4);
    @(posedge clk);
    start_case("rows");
    register_write(ADDR_CONTROL, 32'd1);
    do
      @(posedge clk);
    while (ref_count[1] < ref_total[1] / 2);
    axil_lock();
    register_reset_with_access(4);
    axil_unlock();
    wait_case_done();
    wait_idle();
    check_counters();
    wait_gates_closed(32);
  endtask

  task automatic run_gating();
    logic [31:0] status;
    int polls;
    eager = 4'b1111;
    set_stalls(REC_PORT, 4, 2, 24);
    @(posedge clk);
    start_case("burst");
    while (!case_complete) begin
      register_read(ADDR_STATUS, status);
      for (int engine = 0; engine < ENGINES; engine++)
        if (status[engine] === 1'b1 && status[4 + engine] !== 1'b1)
          error($sformatf("STATUS 0x%08h: engine %0d busy with its gate closed", status, engine));
      if (status[7:4] !== 4'd0 && status[8] !== 1'b1)
        error($sformatf("STATUS 0x%08h: an engine gate open with the line buffer gate closed", status));
      repeat (6)
        @(posedge clk);
    end
    wait_case_done();
    wait_idle();
    check_counters();
    wait_gates_closed(32);

    // Gate override
    register_write(ADDR_CONTROL, 32'd1);
    expect_register(ADDR_CONTROL, 32'd1, 32'd1, "CONTROL after setting gate_override");
    polls = 0;
    do begin
      register_read(ADDR_STATUS, status);
      polls++;
    end while (status[8:4] !== 5'h1f && polls < 8);
    if (status[8:4] !== 5'h1f)
      error($sformatf("STATUS 0x%08h with gate_override set, expected every gate open", status));
    repeat (40)
      @(posedge clk);
    expect_register(ADDR_STATUS, 32'h0000_03ff, 32'h0000_03f0, "STATUS 40 cycles into gate_override");
    register_write(ADDR_CONTROL, 32'd0, 2);
    wait_gates_closed(16);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] written;
    logic [1:0] response;
    logic [11:0] unmapped [5];
    logic [31:0] read_value;
    logic [1:0] read_response;
    logic [1:0] write_response;

    // Reset values and read-only registers
    expect_register(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID");
    expect_register(ADDR_VERSION, 32'h00ff_ffff, {8'd0, 8'(CCLM_LANES), 16'h0100}, "VERSION");
    expect_register(ADDR_CONTROL, 32'h0000_0001, 32'd0, "CONTROL reset value");
    expect_register(ADDR_CONFIG, CONFIG_MASK, CONFIG_DEFAULT, "CONFIG reset value");
    expect_register(ADDR_ERROR, 32'h0000_0003, 32'd0, "ERROR reset value");
    expect_register(ADDR_PICTURES, 32'hffff_ffff, 32'd0, "PICTURES after reset");
    expect_register(ADDR_COMMANDS, 32'hffff_ffff, 32'd0, "COMMANDS after reset");
    for (int engine = 0; engine < ENGINES; engine++)
      expect_register(ADDR_BLOCKS0 + 12'(4 * engine), 32'hffff_ffff, 32'd0, $sformatf("BLOCKS%0d after reset", engine));
    wait_gates_closed(16);
    expect_register(ADDR_STATUS, 32'h0000_03ff, 32'h0000_0200, "STATUS when idle");

    // Writable fields in each address and data order
    register_write(ADDR_CONFIG, 32'h0015_0d03, 0);
    expect_register(ADDR_CONFIG, CONFIG_MASK, 32'h0015_0d03, "CONFIG after write with address and data together");
    register_write(ADDR_CONFIG, 32'h0001_3c00, 1);
    expect_register(ADDR_CONFIG, CONFIG_MASK, 32'h0001_3c00, "CONFIG after write with the address first");
    register_write(ADDR_CONFIG, 32'h0022_0102, 2);
    expect_register(ADDR_CONFIG, CONFIG_MASK, 32'h0022_0102, "CONFIG after write with the data first");
    register_write(ADDR_CONTROL, 32'd1, 2);
    expect_register(ADDR_CONTROL, 32'h0000_0001, 32'd1, "CONTROL after write");
    register_write(ADDR_CONTROL, 32'd0, 1);
    expect_register(ADDR_CONTROL, 32'h0000_0001, 32'd0, "CONTROL after clear");

    // Byte strobes select the fields written, and the two low address bits are ignored
    axil_lock();
    axil_write(ADDR_CONFIG, 32'h0007_1501, 0, response, 4'b0010);
    axil_unlock();
    expect_register(ADDR_CONFIG, CONFIG_MASK, 32'h0022_1502, "CONFIG after a write of byte 1 alone");
    axil_lock();
    axil_write(ADDR_CONFIG, 32'h0007_1501, 0, response, 4'b0101);
    axil_unlock();
    expect_register(ADDR_CONFIG, CONFIG_MASK, 32'h0007_1501, "CONFIG after a write of bytes 0 and 2");
    axil_lock();
    axil_write(ADDR_CONTROL | 12'h003, 32'd1, 0, response, 4'b1110);
    axil_unlock();
    expect_register(ADDR_CONTROL, 32'h0000_0001, 32'd0, "CONTROL after a write without byte 0");
    register_write(ADDR_CONFIG | 12'h002, 32'h0022_0102, 0);
    expect_register(ADDR_CONFIG | 12'h001, CONFIG_MASK, 32'h0022_0102, "CONFIG through an unaligned address");

    // Writes to read-only registers change nothing
    axil_lock();
    axil_write(ADDR_ID, 32'h0, 0, response);
    axil_write(ADDR_VERSION, 32'h0, 0, response);
    axil_write(ADDR_PICTURES, 32'h55, 0, response);
    axil_unlock();
    expect_register(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID after a write");
    expect_register(ADDR_VERSION, 32'h00ff_ffff, {8'd0, 8'(CCLM_LANES), 16'h0100}, "VERSION after a write");
    expect_register(ADDR_PICTURES, 32'hffff_ffff, 32'd0, "PICTURES after a write");

    // Unmapped addresses answer SLVERR, read 0 and keep every register as it was
    unmapped = '{12'h030, 12'h034, 12'h100, 12'h808, 12'hffc};
    foreach (unmapped[i]) begin
      axil_lock();
      axil_read(unmapped[i], value, response);
      axil_unlock();
      if (response !== SLVERR || value !== 32'd0)
        error($sformatf("read of unmapped 0x%03h gave 0x%08h %b, expected 0 with SLVERR", unmapped[i], value,
                        response));
      axil_lock();
      axil_write(unmapped[i], 32'hffff_ffff, i % 3, response);
      axil_unlock();
      if (response !== SLVERR)
        error($sformatf("write to unmapped 0x%03h answered %b, expected SLVERR", unmapped[i], response));
    end
    axil_lock();
    axil_write(12'h40c, 32'h0000_0101, 0, response);
    axil_unlock();
    if (response !== SLVERR)
      error($sformatf("write to unmapped 0x40c answered %b, expected SLVERR", response));
    expect_register(ADDR_CONTROL, 32'h0000_0001, 32'd0, "CONTROL after writes to unmapped addresses");
    expect_register(ADDR_CONFIG, CONFIG_MASK, 32'h0022_0102, "CONFIG after writes to unmapped addresses");

    // A read and a write outstanding together
    written = 32'h0003_0a01;
    axil_lock();
    fork
      axil_read(ADDR_ID, read_value, read_response);
      axil_write(ADDR_CONFIG, written, 0, write_response);
    join
    axil_unlock();
    if (read_response !== OKAY || read_value !== ID_VALUE || write_response !== OKAY)
      error($sformatf("read and write together: ID 0x%08h %b, write %b", read_value, read_response, write_response));
    expect_register(ADDR_CONFIG, CONFIG_MASK, written, "CONFIG after a write beside a read");

    // Command errors. The stream is held after each erroneous command, so every flag is seen alone and
    // cleared bit by bit before the next one.
    eager = 4'b1111;
    set_stalls(CMD_PORT, 1, 30, 3);
    @(posedge clk);
    start_case("errors");
    for (int command = 0; command < command_total; command++) begin
      if (command_memory[command][63:60] < 4'd4 && !(command_memory[command][63:60] == 4'd1 &&
          bad_config(picture_memory[picture_count(command)])))
        continue;
      cmd_pause = command + 1;
      do
        @(posedge clk);
      while (cmd_next < cmd_pause);
      repeat (16)
        @(posedge clk);
      expect_register(ADDR_ERROR, 32'h0000_0003, 32'(expected_error),
                      $sformatf("ERROR after command %0d of case errors", command));
      for (int flag = 0; flag < 2; flag++) begin
        if (expected_error[flag]) begin
          register_write(ADDR_ERROR, 32'd1 << flag);
          expected_error[flag] = 1'b0;
          expect_register(ADDR_ERROR, 32'h0000_0003, 32'(expected_error),
                          $sformatf("ERROR after writing 1 to bit %0d", flag));
        end
      end
      @(posedge clk);
    end
    cmd_pause = COMMAND_DEPTH;
    wait_case_done();
    wait_idle();
    check_counters();
  endtask

  // MAIN
  initial begin
    errors = 0;
    started = 1'b0;
    cycle = 0;
    posedge_ns = 0.0;
    streaming = 1'b0;
    restart = 1'b0;
    case_complete = 1'b1;
    cmd_take = 1'b0;
    rec_take = 4'd0;
    ref_take = 4'd0;
    chr_take = 4'd0;
    eager = 4'd0;
    cmd_next = 0;
    cmd_pause = COMMAND_DEPTH;
    command_total = 0;
    picture_total = 0;
    picture_next = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      rec_data[engine] = 160'd0;
      rec_next[engine] = 0;
      rec_block[engine] = 0;
      rec_total[engine] = 0;
      ref_count[engine] = 0;
      ref_block[engine] = 0;
      ref_total[engine] = 0;
      chr_count[engine] = 0;
      chr_block[engine] = 0;
      chr_total[engine] = 0;
      block_total[engine] = 0;
      chr_first_cycle[engine] = 0;
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      hold_block[engine] = -1;
      hold_ref[engine] = 1'b0;
      hold_length[engine] = 0;
      hold_left[engine] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      stall_left[port] = 0;
      stall_percent[port] = 0;
      stall_max[port] = 1;
    end
    quiet_cycles = 0;
    switch_checks = 0;
    switch_longest = 0;
    config_request = 1'b0;
    config_picture = 0;
    config_ready_for = -1;
    config_value = 32'd0;
    scramble_request = 1'b0;
    scramble_after_picture = 1'b0;
    reg_reset_before_config = 1'b0;
    axil_busy = 1'b0;
    core_low_edges = 0;
    core_high_edges = 0;
    reg_low_edges = 0;
    reg_high_edges = 0;
    core_first_cycle_seen = 1'b1;
    core_first_cycle_access = 1'b0;
    reg_first_cycle_seen = 1'b1;
    reg_first_cycle_access = 1'b0;
    reg_window = 0;
    joint_before = 1'b0;
    phase_known = 1'b0;
    phase_before = 1'b0;
    ref_block_cycles_sum = 0;
    ref_block_cycles_max = 0;
    ref_block_count = 0;
    predict_cycles = 0;
    predict_samples = 0;
    unit_cycles = 0;
    unit_samples = 0;
    first_command_ns = 0.0;
    first_command_seen = 1'b0;
    expected_error = 2'b00;
    case_rows = 0;
    clear_carried_counters();

    // Both resets together at power-up
    core_reset_left = 8;
    reg_reset_left = 8;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("cycles=%d", cycle_limit))
      cycle_limit = 400000;

    if (PORT_LANES != CCLM_LANES || PORT_LANES < 6 || PORT_LANES > 12 || PORT_LANES % 2 != 0)
      abort($sformatf("chr0_data carries %0d lanes, CCLM_LANES is %0d", PORT_LANES, CCLM_LANES));

    do
      @(posedge clk);
    while (core_high_edges < 2 || reg_high_edges < 2 || rst_n !== 1'b1 || reg_rst_n !== 1'b1);
    started = 1'b1;
    fork
      config_service();
    join_none

    expect_register(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID");
    expect_register(ADDR_VERSION, 32'h00ff_ffff, {8'd0, 8'(CCLM_LANES), 16'h0100},
                    "VERSION (lane count of the design)");

    case (test_name)
      "workload":   run_workload();
      "idle":       run_idle();
      "formats":    run_formats();
      "edges":      run_edges();
      "boundary":   run_boundary();
      "pictures":   run_pictures();
      "wide":       run_wide();
      "wrap":       run_wrap();
      "wrap_boundary": run_wrap_boundary();
      "small422":   run_small422();
      "core_reset": run_core_reset();
      "reg_reset":  run_reg_reset();
      "gating":     run_gating();
      "registers":  run_registers();
      default:      abort($sformatf("unknown test %s", test_name));
    endcase

    repeat (20)
      @(posedge clk);
    $display("CTU changes checked %0d, longest %0d cycles", switch_checks, switch_longest);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
