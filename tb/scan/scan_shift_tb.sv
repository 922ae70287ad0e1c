// Scan shift of every chain at once on one tester clock
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 10.0;
  localparam int MAX_CYCLES = 65536;

  logic        tester_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic [7:0]  pattern [0:MAX_CYCLES-1];
  int          cycles;
  string       pattern_file;

  lory_bfd dut (
    .core_clk     (tester_clk),
    .core_rst_n   (1'b1),
    .fab_clk      (tester_clk),
    .fab_rst_n    (1'b1),
    .pil_valid    (1'b0),
    .pil_ready    (),
    .pil_data     (128'd0),
    .pil_beam     (6'd0),
    .pil_re       (8'd0),
    .rpt_valid    (),
    .rpt_ready    (1'b0),
    .rpt_data     (),
    .rpt_irq      (),
    .ahb_sel      (1'b0),
    .ahb_addr     (16'd0),
    .ahb_trans    (2'd0),
    .ahb_write    (1'b0),
    .ahb_size     (3'd0),
    .ahb_wdata    (32'd0),
    .ahb_ready    (1'b1),
    .ahb_readyout (),
    .ahb_resp     (),
    .ahb_rdata    (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(PERIOD / 2) tester_clk = ~tester_clk;

  // Scan inputs change on the falling edge and outputs are read just before it
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR: +pattern and +cycles are required");
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    #(PERIOD / 4);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      @(posedge tester_clk);
      #(PERIOD / 4);
      $display("SCAN %0d %b", cycle + 1, scan_out);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
