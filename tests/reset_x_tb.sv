`timescale 1ns / 1ps

module reset_x_tb;

  `include "pitaya_params.vh"

  localparam int RESET_CYCLES = 8;
  localparam int ACTED = 6;           // edges of a reset before its domain must be known
  localparam int SETTLE_CYCLES = 64;
  localparam int ACCESS_LIMIT = 200;  // clk cycles for one register access
  localparam int CHR_WIDTH = 10 * CCLM_LANES;

  // DESIGN PORTS
  // Data inputs are unknown whenever their valid is low, so that a control
  // output that follows data shows up here.
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [11:0]  scan_in = '0;
  wire  [11:0]  scan_out;

  logic         cmd_valid = 1'b0;
  wire          cmd_ready;
  logic [63:0]  cmd_data = 'x;

  logic [3:0]   rec_valid = '0;
  wire  [3:0]   rec_ready;
  wire  [3:0]   ref_valid;
  wire  [3:0]   ref_last;
  wire  [3:0]   chr_valid;
  wire  [3:0]   chr_last;

  logic         awvalid = 1'b0;
  wire          awready;
  logic [11:0]  awaddr = 'x;
  logic         wvalid = 1'b0;
  wire          wready;
  logic [31:0]  wdata = 'x;
  logic [3:0]   wstrb = 'x;
  wire          bvalid;
  wire  [1:0]   bresp;
  logic         arvalid = 1'b0;
  wire          arready;
  logic [11:0]  araddr = 'x;
  wire          rvalid;
  wire  [31:0]  rdata;
  wire  [1:0]   rresp;
  wire          phase;

  wire  [159:0] ref_data [4];
  wire  [CHR_WIDTH-1:0] chr_data [4];

  pitaya_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .rec0_valid     (rec_valid[0]),
    .rec0_ready     (rec_ready[0]),
    .rec0_data      (160'bx),
    .rec0_last      (1'bx),
    .rec1_valid     (rec_valid[1]),
    .rec1_ready     (rec_ready[1]),
    .rec1_data      (160'bx),
    .rec1_last      (1'bx),
    .rec2_valid     (rec_valid[2]),
    .rec2_ready     (rec_ready[2]),
    .rec2_data      (160'bx),
    .rec2_last      (1'bx),
    .rec3_valid     (rec_valid[3]),
    .rec3_ready     (rec_ready[3]),
    .rec3_data      (160'bx),
    .rec3_last      (1'bx),
    .ref0_valid     (ref_valid[0]),
    .ref0_ready     (1'b1),
    .ref0_data      (ref_data[0]),
    .ref0_last      (ref_last[0]),
    .ref1_valid     (ref_valid[1]),
    .ref1_ready     (1'b1),
    .ref1_data      (ref_data[1]),
    .ref1_last      (ref_last[1]),
    .ref2_valid     (ref_valid[2]),
    .ref2_ready     (1'b1),
    .ref2_data      (ref_data[2]),
    .ref2_last      (ref_last[2]),
    .ref3_valid     (ref_valid[3]),
    .ref3_ready     (1'b1),
    .ref3_data      (ref_data[3]),
    .ref3_last      (ref_last[3]),
    .chr0_valid     (chr_valid[0]),
    .chr0_ready     (1'b1),
    .chr0_data      (chr_data[0]),
    .chr0_last      (chr_last[0]),
    .chr1_valid     (chr_valid[1]),
    .chr1_ready     (1'b1),
    .chr1_data      (chr_data[1]),
    .chr1_last      (chr_last[1]),
    .chr2_valid     (chr_valid[2]),
    .chr2_ready     (1'b1),
    .chr2_data      (chr_data[2]),
    .chr2_last      (chr_last[2]),
    .chr3_valid     (chr_valid[3]),
    .chr3_ready     (1'b1),
    .chr3_data      (chr_data[3]),
    .chr3_last      (chr_last[3]),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_awprot  (3'bx),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_araddr  (araddr),
    .s_axil_arprot  (3'bx),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_phase   (phase)
  );

  // CLOCK
  // 909 ps, as close as the 1 ps step allows
  always begin
    #0.454 clk = 1'b1;
    #0.455 clk = 1'b0;
  end

  // CONTROL OUTPUTS
  // Every clk edge from the moment the power-up reset has acted, both
  // edges, because clk_reg is a pulse inside the clk high phase.
  logic checking = 1'b0;
  int   edges = 0;
  int   unknowns = 0;
  int   timeouts = 0;

  int   unknown_edges [string];
  real  first_unknown [string];

  function automatic void check(string name, logic [11:0] value);
    if ($isunknown(value)) begin
      if (!unknown_edges.exists(name)) begin
        unknown_edges[name] = 0;
        first_unknown[name] = $realtime;
        $display("ERROR %0.3f ns: %s is %b", $realtime, name, value);
      end
      unknown_edges[name]++;
      unknowns++;
    end
  endfunction

  always @(clk) begin
    if (checking) begin
      edges++;
      check("cmd_ready", cmd_ready);
      check("rec*_ready", rec_ready);
      check("ref*_valid", ref_valid);
      check("ref*_last", ref_last);
      check("chr*_valid", chr_valid);
      check("chr*_last", chr_last);
      check("s_axil_awready", awready);
      check("s_axil_wready", wready);
      check("s_axil_arready", arready);
      check("s_axil_bvalid", bvalid);
      check("s_axil_rvalid", rvalid);
      check("s_axil_phase", phase);
      check("scan_out", scan_out);
    end
  end

  // REGISTER EDGES
  // A clk rising edge is a clk_reg edge when s_axil_phase was high in the
  // cycle before it.
  task automatic register_edge();
    int waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (phase !== 1'b1 && waited < 4);
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] value);
    bit address_taken = 0;
    bit data_taken = 0;
    int waited = 0;
    @(negedge clk);
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = value;
    wstrb = 4'hf;
    while (!(address_taken && data_taken) && waited < ACCESS_LIMIT) begin
      register_edge();
      address_taken |= awvalid && awready === 1'b1;
      data_taken |= wvalid && wready === 1'b1;
      @(negedge clk);
      if (address_taken) begin
        awvalid = 1'b0;
        awaddr = 'x;
      end
      if (data_taken) begin
        wvalid = 1'b0;
        wdata = 'x;
        wstrb = 'x;
      end
      waited++;
    end
    do begin
      register_edge();
      waited++;
    end while (bvalid !== 1'b1 && waited < ACCESS_LIMIT);
    if (waited >= ACCESS_LIMIT) begin
      $display("ERROR the write to %h got no response", address);
      timeouts++;
    end
  endtask

  task automatic register_read(logic [11:0] address);
    int waited = 0;
    @(negedge clk);
    arvalid = 1'b1;
    araddr = address;
    do begin
      register_edge();
      waited++;
    end while (arready !== 1'b1 && waited < ACCESS_LIMIT);
    @(negedge clk);
    arvalid = 1'b0;
    araddr = 'x;
    do begin
      register_edge();
      waited++;
    end while (rvalid !== 1'b1 && waited < ACCESS_LIMIT);
    if (waited >= ACCESS_LIMIT) begin
      $display("ERROR the read of %h got no response", address);
      timeouts++;
    end
  endtask

  // A NOP command, which dispatch takes and drops
  task automatic command_nop();
    int waited = 0;
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_data = 64'd0;
    do begin
      @(posedge clk);
      waited++;
    end while (cmd_ready !== 1'b1 && waited < ACCESS_LIMIT);
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_data = 'x;
    if (waited >= ACCESS_LIMIT) begin
      $display("ERROR the command was not taken");
      timeouts++;
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // SEQUENCE
  initial begin
    $display("joint reset from power-up");
    repeat (ACTED) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    cycles(RESET_CYCLES - ACTED);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    cycles(SETTLE_CYCLES);
    register_write(12'h008, 32'd0);
    register_read(12'h000);
    command_nop();
    cycles(SETTLE_CYCLES);

    $display("core reset alone");
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    cycles(SETTLE_CYCLES);
    command_nop();
    register_read(12'h010);
    cycles(SETTLE_CYCLES);

    $display("register reset alone");
    reg_rst_n = 1'b0;
    cycles(RESET_CYCLES);
    reg_rst_n = 1'b1;
    cycles(SETTLE_CYCLES);
    register_read(12'h00c);
    command_nop();
    cycles(SETTLE_CYCLES);

    foreach (unknown_edges[name]) begin
      $display("ERROR %s unknown at %0d edges from %0.3f ns", name, unknown_edges[name], first_unknown[name]);
    end
    $display("checked %0d clk edges, %0d unknown control outputs", edges, unknowns);
    if (unknowns == 0 && timeouts == 0 && edges > 0) begin
      $display("RESET-X PASS");
    end else begin
      $error("unknown control outputs after reset");
      $display("RESET-X FAIL");
    end
    $finish;
  end

endmodule
