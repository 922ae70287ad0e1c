// Register file and core side of the register bridge, on the ungated core clock.
// A synchronized request is captured, decoded and performed, then acknowledged
// with read data and an error flag held until the request falls. Table and
// results accesses go through request and acknowledge ports and wait for the
// datapath. The prescaler and the event counters live here too.
module lory_regs #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         bridge_req,
  input  logic         bridge_write,
  input  logic [15:0]  bridge_addr,
  input  logic [31:0]  bridge_wdata,
  output logic         bridge_ack,
  output logic         bridge_error,
  output logic [31:0]  bridge_rdata,
  input  logic         fab_in_reset_flag,
  output logic         core_in_reset_flag,

  output logic         monitor_enable,
  output logic         tick,
  output logic [15:0]  timer_load,
  output logic [7:0]   bfi_max,
  output logic [27:0]  qout,
  output logic [27:0]  qin,
  output logic [31:0]  eesm_offset,
  output logic [15:0]  bler_base,
  output logic [7:0]   rs_enable,
  output logic [47:0]  rs_beam,
  output logic [7:0]   irq_mask,
  output logic [7:0]   fail_clear,

  input  logic [7:0]   fail_status,
  input  logic [255:0] rs_state,
  input  logic [3:0]   top_valid,
  input  logic [23:0]  top_beam,
  input  logic [63:0]  top_sinr,
  input  logic [31:0]  measured_count,
  input  logic         rescan_busy,

  input  logic         beat_dropped,
  input  logic         beam_aborted,
  input  logic         abort_report_lost,
  output logic         abort_lost_clear,

  output logic         tbl_req,
  output logic         tbl_write,
  output logic [1:0]   tbl_sel,
  output logic [7:0]   tbl_addr,
  output logic [31:0]  tbl_wdata,
  input  logic         tbl_ack,
  input  logic [31:0]  tbl_rdata,

  output logic         res_req,
  output logic         res_write,
  output logic [6:0]   res_addr,
  output logic [63:0]  res_wdata,
  input  logic         res_ack,
  input  logic [63:0]  res_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4C42_4644;
  localparam logic [2:0]  LANES_VALUE = 3'(LANES);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    TABLE,
    RESULT,
    ACK
  } state_t;

  state_t state;

  // Synchronizers from the fabric
  logic request;
  logic fabric_in_reset;

  lory_sync u_req_sync (
    .clk (clk),
    .d   (bridge_req),
    .q   (request)
  );

  lory_sync u_fab_reset_sync (
    .clk (clk),
    .d   (fab_in_reset_flag),
    .q   (fabric_in_reset)
  );

  // In-reset flag for the fabric
  always_ff @(posedge clk) begin
    core_in_reset_flag <= reset;
  end

  // Request capture
  logic        start;
  logic        withdrawn;
  logic [15:0] address;
  logic        write;
  logic [31:0] write_data;

  assign start = (state == IDLE) & request & ~fabric_in_reset;
  assign withdrawn = ~request | fabric_in_reset;

  always_ff @(posedge clk) begin
    if (start) begin
      address <= bridge_addr;
      write <= bridge_write;
      write_data <= bridge_wdata;
    end
  end

  // Address decode
  // The decode is registered in its own cycle, so that the write enables and
  // the read multiplexer start from flops and not from the captured address.
  logic        aligned;
  logic [5:0]  word;
  logic        result_high;
  logic        register_space;
  logic [14:0] control_select;
  logic [7:0]  rs_config_select;
  logic [7:0]  rs_state_select;
  logic [3:0]  top_select;
  logic        table_select;
  logic        result_select;
  logic        register_hit;

  // A misaligned address names no register, so it is treated as unmapped.
  assign aligned = address[1:0] == 2'd0;
  assign word = address[7:2];
  assign result_high = address[2];
  assign register_space = aligned & (address[15:8] == 8'h00);

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      for (int i = 0; i < 15; i++) begin
        control_select[i] <= register_space & (word == 6'(i));
      end
      for (int i = 0; i < 8; i++) begin
        rs_config_select[i] <= register_space & (word == 6'(16 + i));
        rs_state_select[i] <= register_space & (word == 6'(24 + i));
      end
      for (int j = 0; j < 4; j++) begin
        top_select[j] <= register_space & (word == 6'(32 + j));
      end
      table_select <= aligned & ((address[15:11] == 5'b00010) | (address[15:9] == 7'b0001100));
      result_select <= aligned & (address[15:10] == 6'b001000);
    end
  end

  assign register_hit = (|control_select) | (|rs_config_select) | (|rs_state_select) | (|top_select);

  // Register writes
  logic perform;
  logic register_write;
  logic abandoned;
  logic cancel;

  assign cancel = abandoned | withdrawn;
  assign perform = (state == EXECUTE) & ~cancel;
  assign register_write = perform & write;

  logic [31:0] dropped_count;
  logic [31:0] aborted_count;
  logic [15:0] prescale;
  logic [15:0] prescale_count;
  logic [31:0] result_staging;
  logic [5:0]  rs_beam_word [8];

  always_ff @(posedge clk) begin
    if (reset) begin
      monitor_enable <= 1'b0;
      irq_mask <= 8'd0;
      prescale <= 16'd0;
      timer_load <= 16'd0;
      bfi_max <= 8'd0;
      qout <= 28'd0;
      qin <= 28'd0;
      eesm_offset <= 32'd0;
      bler_base <= 16'd0;
      result_staging <= 32'd0;
    end else if (register_write) begin
      if (control_select[1]) begin
        monitor_enable <= write_data[0];
      end
      if (control_select[3]) begin
        irq_mask <= write_data[7:0];
      end
      if (control_select[4]) begin
        prescale <= write_data[15:0];
      end
      if (control_select[5]) begin
        timer_load <= write_data[15:0];
      end
      if (control_select[6]) begin
        bfi_max <= write_data[7:0];
      end
      if (control_select[7]) begin
        qout <= write_data[27:0];
      end
      if (control_select[8]) begin
        qin <= write_data[27:0];
      end
      if (control_select[9]) begin
        eesm_offset <= write_data;
      end
      if (control_select[10]) begin
        bler_base <= write_data[15:0];
      end
      if (result_select && !result_high) begin
        result_staging <= write_data;
      end
    end
  end

  // Monitored reference signals
  for (genvar i = 0; i < 8; i++) begin : g_rs
    always_ff @(posedge clk) begin
      if (reset) begin
        rs_enable[i] <= 1'b0;
        rs_beam_word[i] <= 6'd0;
      end else if (register_write && rs_config_select[i]) begin
        rs_enable[i] <= write_data[31];
        rs_beam_word[i] <= write_data[5:0];
      end
    end

    assign rs_beam[6*i +: 6] = rs_beam_word[i];
  end

  // Status clear pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      fail_clear <= 8'd0;
      abort_lost_clear <= 1'b0;
    end else if (register_write && control_select[2]) begin
      fail_clear <= write_data[7:0];
      abort_lost_clear <= write_data[8];
    end else begin
      fail_clear <= 8'd0;
      abort_lost_clear <= 1'b0;
    end
  end

  // Event counters
  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_count <= 32'd0;
      aborted_count <= 32'd0;
    end else begin
      if (beat_dropped) begin
        dropped_count <= dropped_count + 32'd1;
      end
      if (beam_aborted) begin
        aborted_count <= aborted_count + 32'd1;
      end
    end
  end

  // Timer prescaler
  always_ff @(posedge clk) begin
    if (reset) begin
      prescale_count <= 16'd0;
      tick <= 1'b0;
    end else if (prescale_count >= prescale) begin
      prescale_count <= 16'd0;
      tick <= 1'b1;
    end else begin
      prescale_count <= prescale_count + 16'd1;
      tick <= 1'b0;
    end
  end

  // Register read
  logic [31:0] control_word [15];
  logic [31:0] register_data;

  assign control_word[0] = ID_VALUE;
  assign control_word[1] = {31'd0, monitor_enable};
  assign control_word[2] = {21'd0, monitor_enable, rescan_busy, abort_report_lost, fail_status};
  assign control_word[3] = {24'd0, irq_mask};
  assign control_word[4] = {16'd0, prescale};
  assign control_word[5] = {16'd0, timer_load};
  assign control_word[6] = {24'd0, bfi_max};
  assign control_word[7] = {4'd0, qout};
  assign control_word[8] = {4'd0, qin};
  assign control_word[9] = eesm_offset;
  assign control_word[10] = {16'd0, bler_base};
  assign control_word[11] = {29'd0, LANES_VALUE};
  assign control_word[12] = measured_count;
  assign control_word[13] = dropped_count;
  assign control_word[14] = aborted_count;

  always_comb begin
    register_data = 32'd0;
    for (int i = 0; i < 15; i++) begin
      register_data = register_data | ({32{control_select[i]}} & control_word[i]);
    end
    for (int i = 0; i < 8; i++) begin
      register_data = register_data | ({32{rs_config_select[i]}} & {rs_enable[i], 25'd0, rs_beam_word[i]});
      register_data = register_data | ({32{rs_state_select[i]}} & rs_state[32*i +: 32]);
    end
    for (int j = 0; j < 4; j++) begin
      register_data = register_data | ({32{top_select[j]}} & {top_valid[j], 9'd0, top_beam[6*j +: 6], top_sinr[16*j +: 16]});
    end
  end

  // Table and results ports
  logic table_start;
  logic result_start;
  logic local_done;

  assign table_start = perform & table_select;
  assign result_start = perform & result_select & (result_high | ~write);
  assign local_done = perform & ~table_start & ~result_start;

  assign tbl_write = write;
  assign tbl_sel = {address[11], address[11] ? address[8] : address[10]};
  assign tbl_addr = address[11] ? {2'd0, address[7:2]} : address[9:2];
  assign tbl_wdata = write_data;

  assign res_write = write;
  assign res_addr = address[9:3];
  assign res_wdata = {write_data, result_staging};

  // Bridge control
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      bridge_ack <= 1'b0;
      tbl_req <= 1'b0;
      res_req <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      if (state == IDLE) begin
        abandoned <= 1'b0;
      end else if (withdrawn) begin
        abandoned <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          state <= EXECUTE;
        end

        EXECUTE: begin
          if (cancel) begin
            state <= IDLE;
          end else if (table_start) begin
            state <= TABLE;
            tbl_req <= 1'b1;
          end else if (result_start) begin
            state <= RESULT;
            res_req <= 1'b1;
          end else begin
            state <= ACK;
            bridge_ack <= 1'b1;
          end
        end

        TABLE: begin
          if (tbl_ack && cancel) begin
            state <= IDLE;
            tbl_req <= 1'b0;
          end else if (tbl_ack) begin
            state <= ACK;
            tbl_req <= 1'b0;
            bridge_ack <= 1'b1;
          end
        end

        RESULT: begin
          if (res_ack && cancel) begin
            state <= IDLE;
            res_req <= 1'b0;
          end else if (res_ack) begin
            state <= ACK;
            res_req <= 1'b0;
            bridge_ack <= 1'b1;
          end
        end

        ACK: begin
          if (withdrawn) begin
            state <= IDLE;
            bridge_ack <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          bridge_ack <= 1'b0;
          tbl_req <= 1'b0;
          res_req <= 1'b0;
        end
      endcase
    end
  end

  // Response data
  // These flops have no reset and do not load in reset, so a core reset cannot
  // change the data under an acknowledge that the fabric side is still
  // synchronizing.
  logic [31:0] table_data;
  logic [31:0] result_data;

  assign table_data = address[11] ? {4'd0, tbl_rdata[27:0]} : tbl_rdata;
  assign result_data = result_high ? res_rdata[63:32] : res_rdata[31:0];

  always_ff @(posedge clk) begin
    if (!reset) begin
      if (local_done) begin
        bridge_rdata <= register_data;
        bridge_error <= ~register_hit & ~result_select;
      end else if (state == TABLE && tbl_ack) begin
        bridge_rdata <= table_data;
        bridge_error <= 1'b0;
      end else if (state == RESULT && res_ack) begin
        bridge_rdata <= result_data;
        bridge_error <= 1'b0;
      end
    end
  end

endmodule
