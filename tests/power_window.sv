`timescale 1ns / 1ps

module power_window;

  string file;
  real   from_ns;
  real   to_ns;

  initial begin
    if ($value$plusargs("vcd=%s", file)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns) || to_ns <= from_ns) begin
        $fatal(1, "power_window: +vcd needs +from_ns and a later +to_ns");
      end
      $dumpfile(file);
      #(from_ns);
      $dumpvars(0, pitaya_tb.dut);
      // The run ends with the window, because the power tool averages over
      // the whole dump.
      #(to_ns - from_ns);
      $display("POWER WINDOW %0.3f %0.3f", from_ns, to_ns);
      $finish;
    end
  end

endmodule
