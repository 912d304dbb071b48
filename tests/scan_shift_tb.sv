`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 2;
`endif
  localparam int COMPARED = 128;     // bits checked after a chain has filled
  localparam real HALF_PERIOD = 5.0;  // shift clock of 100 MHz

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Every other input floats. With scan_en high a scan flop takes SI alone,
  // so an unknown that reaches scan_out points at a broken chain.
`ifdef SCAN_TOP
  pitaya_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .reg_rst_n (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  `SCAN_LEVEL dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // PATTERN
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] mix;
    mix = cycle * 32'h9e37_79b1 ^ (chain + 1) * 32'h85eb_ca77;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2c1b_3c6d;
    mix = mix ^ (mix >> 12);
    return mix[7];
  endfunction

  // SHIFT AND COMPARE
  // The flops start unknown, so a chain's length is the number of shifts
  // until its output first shows a known value. From then on the output
  // must repeat the input that many shifts later, inverted when the length
  // is odd.
  int cycles;
  int length [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failures;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1) begin
      $display("ERROR +cycles=N is missing");
      $display("SCAN FAIL");
      $finish;
    end
    cycles += COMPARED;
    foreach (length[chain]) begin
      length[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #(HALF_PERIOD);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && !$isunknown(scan_out[chain])) begin
          length[chain] = cycle;
        end
        if (length[chain] >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern(chain, cycle - length[chain]) ^ length[chain][0])) begin
            if (mismatches[chain] < 4) begin
              $display("ERROR chain %0d: shift %0d gives %b", chain, cycle, scan_out[chain]);
            end
            mismatches[chain]++;
          end
        end
      end

      clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
    end

    // VERDICT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("ERROR chain %0d: no known value at scan_out after %0d shifts", chain, cycles);
        failures++;
      end else if (length[chain] == 0) begin
        $display("ERROR chain %0d: scan_out is known before the first shift, so no flop drives it", chain);
        failures++;
      end else if (compared[chain] < COMPARED || mismatches[chain] > 0) begin
        $display("ERROR chain %0d: %0d of %0d bits differ", chain, mismatches[chain], compared[chain]);
        failures++;
      end
      $display("chain %0d length %0d %s compared %0d mismatches %0d", chain, length[chain],
               length[chain] % 2 ? "inverting" : "non-inverting", compared[chain], mismatches[chain]);
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
