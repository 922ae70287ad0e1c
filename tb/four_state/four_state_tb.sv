// Control outputs after reset from an all-unknown start, four-state
module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 0.94118;
  localparam realtime FAB_PERIOD = 2.5;
  localparam realtime FAB_OFFSET = 0.377;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int CORE_RESET_MIN = 17;
  localparam int FAB_RESET_MIN = 7;
  localparam int SETTLE_CYCLES = 10;
  localparam int QUIET_CYCLES = 400;
  localparam logic [31:0] ID_VALUE = 32'h4C42_4644;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fab_rst_n = 1'b1;
  logic        ahb_sel = 1'b0;
  logic [15:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = '0;
  wire         pil_ready;
  wire         rpt_valid;
  wire  [63:0] rpt_data;
  wire         rpt_irq;
  wire         ahb_readyout;
  wire         ahb_resp;
  wire  [31:0] ahb_rdata;
  wire  [7:0]  scan_out;
  int          errors = 0;
  int          checks = 0;
  bit          checking = 0;

  lory_bfd dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .pil_valid    (1'b0),
    .pil_ready    (pil_ready),
    .pil_data     (128'd0),
    .pil_beam     (6'd0),
    .pil_re       (8'd0),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (1'b0),
    .rpt_data     (rpt_data),
    .rpt_irq      (rpt_irq),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_wdata    (32'd0),
    .ahb_ready    (ahb_readyout),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(FAB_OFFSET);
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  // Control outputs on every edge of either clock
  task automatic check_flags(string clock);
    #(DRIVE_DELAY);
    if (checking) begin
      checks++;
      if ((^{pil_ready, rpt_valid, rpt_irq, ahb_readyout, ahb_resp}) === 1'bx) begin
        errors++;
        if (errors <= 10)
          $display("X at %0.3f ns after %s edge: pil_ready %b rpt_valid %b rpt_irq %b ahb_readyout %b ahb_resp %b",
                   $realtime, clock, pil_ready, rpt_valid, rpt_irq, ahb_readyout, ahb_resp);
      end
    end
  endtask

  always @(posedge core_clk) check_flags("core_clk");
  always @(posedge fab_clk) check_flags("fab_clk");

  initial begin
    // Both resets together, each at its minimum length
    repeat (4) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge core_clk);
        #(DRIVE_DELAY);
        core_rst_n = 1'b1;
      end
      begin
        repeat (FAB_RESET_MIN) @(posedge fab_clk);
        #(DRIVE_DELAY);
        fab_rst_n = 1'b1;
      end
    join
    $display("resets released at %0.3f ns", $realtime);

    // Quiet ports, no pilots, report port not ready
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1;
    repeat (QUIET_CYCLES) @(posedge core_clk);

    // One read of the ID register
    @(posedge fab_clk);
    #(DRIVE_DELAY);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = 16'h0000;
    @(posedge fab_clk);
    #(DRIVE_DELAY);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    for (int wait_cycles = 0; ahb_readyout !== 1'b1; wait_cycles++) begin
      if (wait_cycles == 200) begin
        $display("FOUR STATE FAIL: the ID read never completed");
        $finish;
      end
      @(posedge fab_clk);
      #(DRIVE_DELAY);
    end
    $display("ID read: ahb_rdata %h ahb_resp %b", ahb_rdata, ahb_resp);
    if ((^ahb_rdata) === 1'bx || ahb_rdata !== ID_VALUE || ahb_resp !== 1'b0) begin
      errors++;
      $display("ID read returned %h with response %b, expected %h OKAY", ahb_rdata, ahb_resp, ID_VALUE);
    end

    repeat (20) @(posedge core_clk);
    if (errors == 0)
      $display("FOUR STATE PASS: %0d edge checks, no unknown control output", checks);
    else
      $display("FOUR STATE FAIL: %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule
