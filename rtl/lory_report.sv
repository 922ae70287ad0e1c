// Report stream: eight-entry FIFO, output register and failure interrupt.
// Control words and abort words share the FIFO. A held abort word enters
// only between beams' report groups, while the control has no group open.
// The stream valid and the interrupt are ungated flops cleared in reset.
module lory_report (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        reset,

  input  logic        ctrl_rpt_valid,
  output logic        ctrl_rpt_ready,
  input  logic [63:0] ctrl_rpt_data,
  input  logic        ctrl_rpt_group,

  input  logic        beam_aborted,
  input  logic [31:0] abort_info,
  output logic        abort_report_lost,
  input  logic        abort_lost_clear,

  input  logic [7:0]  fail_status,
  input  logic [7:0]  irq_mask,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  output logic        rpt_irq,

  output logic        report_clock_request
);

  logic [63:0] fifo_word [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  fifo_count;
  logic        fifo_full;
  logic        fifo_push;
  logic        fifo_pop;
  logic [63:0] push_word;

  // Abort holding register
  logic        abort_held;
  logic [27:0] abort_field;
  logic        abort_push;
  logic        abort_capture;

  assign abort_push    = abort_held & ~ctrl_rpt_group & ~fifo_full;
  assign abort_capture = beam_aborted & (~abort_held | abort_push);

  always_ff @(posedge clk) begin
    if (reset) begin
      abort_held <= 1'b0;
    end else if (abort_capture) begin
      abort_held <= 1'b1;
    end else if (abort_push) begin
      abort_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (abort_capture) begin
      abort_field <= abort_info[31:4];
    end
  end

  // A second abort while one is held is lost, and a loss wins over a clear
  always_ff @(posedge clk) begin
    if (reset) begin
      abort_report_lost <= 1'b0;
    end else if (beam_aborted && !abort_capture) begin
      abort_report_lost <= 1'b1;
    end else if (abort_lost_clear) begin
      abort_report_lost <= 1'b0;
    end
  end

  // Report FIFO

  assign fifo_full      = fifo_count[3];
  assign ctrl_rpt_ready = ~fifo_full;
  assign fifo_push      = (ctrl_rpt_valid & ~fifo_full) | abort_push;
  assign push_word      = (ctrl_rpt_valid & ~fifo_full) ? ctrl_rpt_data : {4'd4, abort_field, 32'd0};
  assign fifo_pop       = (fifo_count != 4'd0) & (~rpt_valid | rpt_ready);

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_word[write_pointer] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      fifo_count    <= 4'd0;
    end else begin
      if (fifo_push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      rpt_data <= fifo_word[read_pointer];
    end
  end

  always_ff @(posedge clk_free) begin
    if (reset) begin
      rpt_valid <= 1'b0;
    end else if (fifo_pop) begin
      rpt_valid <= 1'b1;
    end else if (rpt_ready) begin
      rpt_valid <= 1'b0;
    end
  end

  // Failure interrupt
  always_ff @(posedge clk_free) begin
    if (reset) begin
      rpt_irq <= 1'b0;
    end else begin
      rpt_irq <= |(fail_status & irq_mask);
    end
  end

  assign report_clock_request = ctrl_rpt_valid | abort_held | beam_aborted | abort_lost_clear | (fifo_count != 4'd0);

endmodule
