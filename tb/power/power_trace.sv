// Value change dump of the netlist under the top-level testbench, in one window
module power_trace;

  timeunit 1ns;
  timeprecision 1ps;

  lory_bfd_tb bench ();

  // Sweep window, from the eighth measurement report to the last beat offered
  int  measurements = 0;
  bit  sweep_done = 0;

  always @(posedge bench.core_clk) begin
    if (bench.rpt_valid && bench.rpt_ready && bench.rpt_data[63:60] == 4'd1) begin
      measurements++;
      if (measurements == 8)
        $display("WINDOW sweep_start_ns %0.1f", $realtime);
    end
    if (measurements >= 8 && !sweep_done && !bench.pil_valid) begin
      sweep_done = 1;
      $display("WINDOW sweep_end_ns %0.1f", $realtime);
    end
  end

  // Design only, from +from_ns to +to_ns. The run stops at the end of the
  // window because $dumpoff is not honoured; the same run without +vcd gives
  // the testbench's verdict.
  string   vcd_file;
  realtime from_ns;
  realtime to_ns;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns))
        $fatal(1, "+vcd needs +from_ns and +to_ns");
      #(from_ns);
      $dumpfile(vcd_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("WINDOW dumped %0.1f to %0.1f ns", from_ns, to_ns);
      $finish;
    end
  end

endmodule
