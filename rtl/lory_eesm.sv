// Effective-SINR mapping and sync decisions, one beam at a time.
// A beam runs a fixed schedule counted by step from the covariance hand-off.
// The 16 subbands enter every four cycles and share two product-sum units,
// then the exp terms are summed relative to the smallest exponent, the log
// of the mean is taken twice and the BLER tables give the two decisions.
// The step only stops at the decision while the previous result waits.
module lory_eesm (
  input  logic        clk,
  input  logic        reset,

  input  logic [31:0] eesm_offset,
  input  logic [15:0] bler_base,
  input  logic [27:0] qout,
  input  logic [27:0] qin,

  input  logic        cov_valid,
  output logic        cov_ready,
  input  logic [49:0] cov_r00,
  input  logic [49:0] cov_r11,
  input  logic [50:0] cov_re01,
  input  logic [50:0] cov_im01,
  input  logic [5:0]  cov_beam,
  input  logic        cov_kind,
  input  logic        cov_candidate,
  input  logic        cov_scratch,

  output logic        sc_rd_en,
  output logic        sc_rd_sel,
  output logic [4:0]  sc_rd_addr,
  input  logic [45:0] sc_rd_data,
  output logic [1:0]  eesm_scratch_busy,

  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [1:0]  tbl_sel,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata,

  output logic        meas_valid,
  input  logic        meas_ready,
  output logic [5:0]  meas_beam,
  output logic        meas_kind,
  output logic        meas_candidate,
  output logic [15:0] meas_sinr,
  output logic [5:0]  meas_bler_index,
  output logic        meas_in_sync,
  output logic        meas_out_of_sync,

  output logic        eesm_clock_request
);

  // Schedule, in steps after the hand-off
  localparam logic [6:0] STEP_SHIFT       = 7'd1;
  localparam logic [6:0] STEP_NORMALIZE   = 7'd2;
  localparam logic [6:0] STEP_DET_ISSUE   = 7'd3;
  localparam logic [6:0] STEP_DET         = 7'd5;
  localparam logic [6:0] STEP_DET_LOG     = 7'd6;
  localparam logic [6:0] STEP_DET_READ    = 7'd7;
  localparam logic [6:0] STEP_DET_CAPTURE = 7'd8;
  localparam logic [6:0] STEP_BIAS        = 7'd9;
  localparam logic [6:0] STEP_LAST_READ   = 7'd62;
  localparam logic [6:0] STEP_SCRATCH_END = 7'd64;
  localparam logic [6:0] STEP_TERMS       = 7'd79;
  localparam logic [6:0] STEP_SUM         = 7'd80;
  localparam logic [6:0] STEP_SUM_LOG     = 7'd81;
  localparam logic [6:0] STEP_SUM_READ    = 7'd82;
  localparam logic [6:0] STEP_SUM_CAPTURE = 7'd83;
  localparam logic [6:0] STEP_X           = 7'd84;
  localparam logic [6:0] STEP_X_LOG       = 7'd85;
  localparam logic [6:0] STEP_X_READ      = 7'd86;
  localparam logic [6:0] STEP_X_CAPTURE   = 7'd87;
  localparam logic [6:0] STEP_SINR        = 7'd88;
  localparam logic [6:0] STEP_BLER_INDEX  = 7'd89;
  localparam logic [6:0] STEP_BLER_READ   = 7'd90;
  localparam logic [6:0] STEP_BLER_CAPTURE = 7'd91;
  localparam logic [6:0] STEP_DECIDE      = 7'd92;

  // Subband k occupies stage offset d at step 1 + d + 4k
  localparam int OFFSET_CHAIN0   = 2;
  localparam int OFFSET_CHAIN1   = 3;
  localparam int OFFSET_ALIGN    = 4;
  localparam int OFFSET_POWER    = 5;
  localparam int OFFSET_CROSS    = 6;
  localparam int OFFSET_DIAGONAL = 7;
  localparam int OFFSET_OFFDIAG  = 8;
  localparam int OFFSET_SUM_A    = 9;
  localparam int OFFSET_SUM_N    = 10;
  localparam int OFFSET_LOG      = 11;
  localparam int OFFSET_LOG_READ = 12;
  localparam int OFFSET_LOG_DATA = 13;
  localparam int OFFSET_INDEX    = 14;
  localparam int OFFSET_EXP_READ = 15;
  localparam int OFFSET_EXP_DATA = 16;
  localparam int OFFSET_MINIMUM  = 17;

  // Step control
  logic       running;
  logic [6:0] step;
  logic       accept;
  logic       finish;
  logic       advance;
  logic       next_running;
  logic [6:0] next_step;

  assign cov_ready = ~running;
  assign accept    = cov_valid & ~running;
  assign finish    = running & (step == STEP_DECIDE) & (~meas_valid | meas_ready);
  assign advance   = running & (step != STEP_DECIDE);

  always_comb begin
    next_running = running;
    next_step    = step;
    if (accept) begin
      next_running = 1'b1;
      next_step    = 7'd1;
    end else if (finish) begin
      next_running = 1'b0;
      next_step    = 7'd0;
    end else if (advance) begin
      next_step = step + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      step    <= 7'd0;
    end else begin
      running <= next_running;
      step    <= next_step;
    end
  end

  // Step 0 matches no stage, so an idle unit decodes nothing
  logic [6:0] active_step;

  assign active_step = running ? step : 7'd0;

  function automatic logic subband_slot(input logic [6:0] at, input int offset);
    logic [6:0] first;
    first = 7'(1 + offset);
    return (at >= first) && (at <= first + 7'd60) && (at[1:0] == first[1:0]);
  endfunction

  // Stage enables are decoded one step ahead into flops, to keep the decode
  // off the product-sum operand paths
  logic [OFFSET_MINIMUM:OFFSET_CHAIN0] slot;
  logic                                det_issue;
  logic [6:0]                          next_active_step;

  assign next_active_step = next_running ? next_step : 7'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot      <= '0;
      det_issue <= 1'b0;
    end else begin
      for (int d = OFFSET_CHAIN0; d <= OFFSET_MINIMUM; d++) begin
        slot[d] <= subband_slot(next_active_step, d);
      end
      det_issue <= next_active_step == STEP_DET_ISSUE;
    end
  end

  function automatic logic [3:0] subband_index(input logic [6:0] at, input int offset);
    logic [6:0] distance;
    distance = at - 7'(1 + offset);
    return distance[5:2];
  endfunction

  // Covariance capture
  logic [49:0] r00_raw;
  logic [49:0] r11_raw;
  logic [50:0] re_raw;
  logic [50:0] im_raw;
  logic [5:0]  beam;
  logic        kind;
  logic        candidate;
  logic        scratch;

  always_ff @(posedge clk) begin
    if (accept) begin
      r00_raw   <= cov_r00;
      r11_raw   <= cov_r11;
      re_raw    <= cov_re01;
      im_raw    <= cov_im01;
      beam      <= cov_beam;
      kind      <= cov_kind;
      candidate <= cov_candidate;
      scratch   <= cov_scratch;
    end
  end

  // Scratch reads, two words per subband
  logic       read_slot;
  logic [6:0] read_distance;

  assign read_distance = next_step - 7'd1;
  assign read_slot = next_running && (next_step >= 7'd1) && (next_step <= STEP_LAST_READ) && !read_distance[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      sc_rd_en <= 1'b0;
    end else begin
      sc_rd_en <= read_slot;
    end
  end

  always_ff @(posedge clk) begin
    sc_rd_addr <= {read_distance[5:2], read_distance[0]};
  end

  assign sc_rd_sel = scratch;

  always_ff @(posedge clk) begin
    if (reset) begin
      eesm_scratch_busy <= 2'b00;
    end else if (accept) begin
      eesm_scratch_busy <= cov_scratch ? 2'b10 : 2'b01;
    end else if (active_step == STEP_SCRATCH_END) begin
      eesm_scratch_busy <= 2'b00;
    end
  end

  // Covariance normalization
  logic [5:0]  shift_r;
  logic [5:0]  cov_exponent;
  logic [7:0]  cov_fraction_unused;
  logic [15:0] r00;
  logic [15:0] r11;
  logic [16:0] re;
  logic [16:0] im;
  logic [49:0] r00_shifted;
  logic [49:0] r11_shifted;
  logic [50:0] re_shifted;
  logic [50:0] im_shifted;

  lory_log2 #(
    .WIDTH (50)
  ) u_cov_log2 (
    .value    (r00_raw | r11_raw),
    .exponent (cov_exponent),
    .fraction (cov_fraction_unused)
  );

  always_ff @(posedge clk) begin
    if (active_step == STEP_SHIFT) begin
      shift_r <= (cov_exponent > 6'd15) ? cov_exponent - 6'd15 : 6'd0;
    end
  end

  assign r00_shifted = r00_raw >> shift_r;
  assign r11_shifted = r11_raw >> shift_r;
  assign re_shifted  = $signed(re_raw) >>> shift_r;
  assign im_shifted  = $signed(im_raw) >>> shift_r;

  always_ff @(posedge clk) begin
    if (active_step == STEP_NORMALIZE) begin
      r00 <= r00_shifted[15:0];
      r11 <= r11_shifted[15:0];
      re  <= re_shifted[16:0];
      im  <= im_shifted[16:0];
    end
  end

  // Channel estimates
  logic [45:0] chain0;
  logic [45:0] chain1;

  always_ff @(posedge clk) begin
    if (slot[OFFSET_CHAIN0]) begin
      chain0 <= sc_rd_data;
    end
    if (slot[OFFSET_CHAIN1]) begin
      chain1 <= sc_rd_data;
    end
  end

  // Subband alignment to 16 bits
  logic signed [19:0] h0i;
  logic signed [19:0] h0q;
  logic signed [19:0] h1i;
  logic signed [19:0] h1q;
  logic [19:0]        magnitude;
  logic [2:0]         shift_h;

  assign h0i = chain0[19:0];
  assign h0q = chain0[42:23];
  assign h1i = chain1[19:0];
  assign h1q = chain1[42:23];

  function automatic logic [19:0] absolute(input logic signed [19:0] value);
    return value[19] ? 20'(-value) : 20'(value);
  endfunction

  assign magnitude = absolute(h0i) | absolute(h0q) | absolute(h1i) | absolute(h1q);

  always_comb begin
    if (magnitude[19]) begin
      shift_h = 3'd5;
    end else if (magnitude[18]) begin
      shift_h = 3'd4;
    end else if (magnitude[17]) begin
      shift_h = 3'd3;
    end else if (magnitude[16]) begin
      shift_h = 3'd2;
    end else if (magnitude[15]) begin
      shift_h = 3'd1;
    end else begin
      shift_h = 3'd0;
    end
  end

  logic signed [15:0] a0i;
  logic signed [15:0] a0q;
  logic signed [15:0] a1i;
  logic signed [15:0] a1q;
  logic signed [16:0] a1q_negated;
  logic [2:0]         shift_h_align;
  logic [2:0]         shift_h_log;
  logic signed [19:0] h0i_shifted;
  logic signed [19:0] h0q_shifted;
  logic signed [19:0] h1i_shifted;
  logic signed [19:0] h1q_shifted;

  assign h0i_shifted = h0i >>> shift_h;
  assign h0q_shifted = h0q >>> shift_h;
  assign h1i_shifted = h1i >>> shift_h;
  assign h1q_shifted = h1q >>> shift_h;

  always_ff @(posedge clk) begin
    if (slot[OFFSET_ALIGN]) begin
      a0i           <= h0i_shifted[15:0];
      a0q           <= h0q_shifted[15:0];
      a1i           <= h1i_shifted[15:0];
      a1q           <= h1q_shifted[15:0];
      shift_h_align <= shift_h;
    end
    if (slot[OFFSET_POWER]) begin
      a1q_negated <= -17'(a1q);
    end
    if (slot[OFFSET_DIAGONAL]) begin
      shift_h_log <= shift_h_align;
    end
  end

  // Product-sum units, shared by the determinant and every subband
  logic signed [16:0] left0;
  logic signed [16:0] right0;
  logic signed [16:0] left1;
  logic signed [16:0] right1;
  logic signed [16:0] left2;
  logic signed [16:0] right2;
  logic signed [16:0] left3;
  logic signed [16:0] right3;
  logic signed [34:0] product_sum0;
  logic signed [34:0] product_sum1;

  always_comb begin
    left0  = 17'(a0i);
    right0 = 17'(a0i);
    left1  = 17'(a0q);
    right1 = 17'(a0q);
    left2  = 17'(a1i);
    right2 = 17'(a1i);
    left3  = 17'(a1q);
    right3 = 17'(a1q);
    if (det_issue) begin
      left0  = 17'({1'b0, r00});
      right0 = 17'({1'b0, r11});
      left1  = 17'sd0;
      right1 = 17'sd0;
      left2  = re;
      right2 = re;
      left3  = im;
      right3 = im;
    end else if (slot[OFFSET_CROSS]) begin
      left0  = 17'(a0i);
      right0 = 17'(a1i);
      left1  = 17'(a0q);
      right1 = 17'(a1q);
      left2  = 17'(a0q);
      right2 = 17'(a1i);
      left3  = 17'(a0i);
      right3 = a1q_negated;
    end else if (slot[OFFSET_DIAGONAL]) begin
      left0  = 17'({1'b0, r11});
      right0 = 17'({1'b0, product_sum0[15:0]});
      left1  = 17'({1'b0, r00});
      right1 = 17'({1'b0, product_sum1[15:0]});
      left2  = 17'({1'b0, r11});
      right2 = product_sum0[32:16];
      left3  = 17'({1'b0, r00});
      right3 = product_sum1[32:16];
    end else if (slot[OFFSET_OFFDIAG]) begin
      left0  = re;
      right0 = 17'({1'b0, product_sum0[15:0]});
      left1  = im;
      right1 = 17'({1'b0, product_sum1[15:0]});
      left2  = re;
      right2 = product_sum0[32:16];
      left3  = im;
      right3 = product_sum1[32:16];
    end
  end

  lory_product_sum u_product_sum0 (
    .clk    (clk),
    .left0  (left0),
    .right0 (right0),
    .left1  (left1),
    .right1 (right1),
    .sum    (product_sum0)
  );

  lory_product_sum u_product_sum1 (
    .clk    (clk),
    .left0  (left2),
    .right0 (right2),
    .left1  (left3),
    .right1 (right3),
    .sum    (product_sum1)
  );

  // Determinant and its log, once per beam
  logic signed [35:0] determinant;
  logic [5:0]         det_exponent;
  logic [7:0]         det_fraction;
  logic [5:0]         det_exponent_q;
  logic [7:0]         det_fraction_q;
  logic [15:0]        det_log;
  logic signed [31:0] bias;
  logic [15:0]        log_read_data;

  always_ff @(posedge clk) begin
    if (active_step == STEP_DET) begin
      determinant <= 36'(product_sum0) - 36'(product_sum1);
    end
  end

  lory_log2 #(
    .WIDTH (35)
  ) u_det_log2 (
    .value    (determinant[35] ? 35'd0 : determinant[34:0]),
    .exponent (det_exponent),
    .fraction (det_fraction)
  );

  always_ff @(posedge clk) begin
    if (active_step == STEP_DET_LOG) begin
      det_exponent_q <= det_exponent;
      det_fraction_q <= det_fraction;
    end
    if (active_step == STEP_DET_CAPTURE) begin
      det_log <= log_read_data;
    end
  end

  // bias = ((8 - sR) << 16) - L(D) + (64 << 13), added to every subband
  always_ff @(posedge clk) begin
    if (active_step == STEP_BIAS) begin
      bias <= (32'(8) - 32'(shift_r)) * 32'sd65536 - $signed({10'd0, det_exponent_q, det_log}) + 32'sd524288;
    end
  end

  // Subband SINR numerator
  logic signed [50:0] diagonal;
  logic signed [52:0] numerator;
  logic signed [52:0] offdiagonal;

  assign offdiagonal = 53'(product_sum0) + (53'(product_sum1) <<< 16);

  always_ff @(posedge clk) begin
    if (slot[OFFSET_SUM_A]) begin
      diagonal <= 51'(product_sum0) + (51'(product_sum1) <<< 16);
    end
    if (slot[OFFSET_SUM_N]) begin
      numerator <= 53'(diagonal) - (offdiagonal <<< 1);
    end
  end

  // Subband log and exp index
  logic [5:0] numerator_exponent;
  logic [7:0] numerator_fraction;
  logic [6:0] subband_exponent;
  logic [7:0] numerator_fraction_q;
  logic [15:0] numerator_log;
  logic signed [31:0] subband_log;
  logic [7:0] exp_index;

  lory_log2 #(
    .WIDTH (52)
  ) u_numerator_log2 (
    .value    (numerator[52] ? 52'd0 : numerator[51:0]),
    .exponent (numerator_exponent),
    .fraction (numerator_fraction)
  );

  always_ff @(posedge clk) begin
    if (slot[OFFSET_LOG]) begin
      subband_exponent     <= 7'(numerator_exponent) + 7'({shift_h_log, 1'b0});
      numerator_fraction_q <= numerator_fraction;
    end
    if (slot[OFFSET_LOG_DATA]) begin
      numerator_log <= log_read_data;
    end
  end

  assign subband_log = $signed({9'd0, subband_exponent, numerator_log}) + bias;

  always_ff @(posedge clk) begin
    if (slot[OFFSET_INDEX]) begin
      if (subband_log[31]) begin
        exp_index <= 8'd0;
      end else if (subband_log[30:21] != 10'd0) begin
        exp_index <= 8'd255;
      end else begin
        exp_index <= subband_log[20:13];
      end
    end
  end

  // Exp entries and the running minimum exponent
  logic [31:0]        exp_read_data;
  logic [31:0]        exp_entry;
  logic [3:0]         exp_entry_index;
  logic [23:0]        exponent_min;
  logic [7:0]         mantissa [16];
  logic [4:0]         distance [16];
  logic signed [24:0] exponent_gap;
  logic [4:0]         gap_saturated;
  logic [4:0]         drop_saturated;

  always_ff @(posedge clk) begin
    if (slot[OFFSET_EXP_DATA]) begin
      exp_entry       <= exp_read_data;
      exp_entry_index <= subband_index(active_step, OFFSET_EXP_DATA);
    end
  end

  assign exponent_gap   = $signed({1'b0, exp_entry[31:8]}) - $signed({1'b0, exponent_min});
  assign gap_saturated  = (exponent_gap > 25'sd31) ? 5'd31 : exponent_gap[4:0];
  assign drop_saturated = (exponent_gap < -25'sd31) ? 5'd31 : 5'(-exponent_gap);

  function automatic logic [4:0] add_saturated(input logic [4:0] left, input logic [4:0] right);
    logic [5:0] total;
    total = 6'(left) + 6'(right);
    return total[5] ? 5'd31 : total[4:0];
  endfunction

  always_ff @(posedge clk) begin
    if (slot[OFFSET_MINIMUM]) begin
      mantissa[exp_entry_index] <= exp_entry[7:0];
      if (exp_entry_index == 4'd0) begin
        exponent_min <= exp_entry[31:8];
        distance[0]  <= 5'd0;
      end else if (exponent_gap < 0) begin
        exponent_min <= exp_entry[31:8];
        for (int k = 0; k < 16; k++) begin
          if (4'(k) == exp_entry_index) begin
            distance[k] <= 5'd0;
          end else begin
            distance[k] <= add_saturated(distance[k], drop_saturated);
          end
        end
      end else begin
        distance[exp_entry_index] <= gap_saturated;
      end
    end
  end

  // Sum of the 16 terms relative to the minimum exponent
  logic [24:0] term [16];
  logic [27:0] term_sum_low;
  logic [27:0] term_sum_high;
  logic [27:0] partial_low;
  logic [27:0] partial_high;
  logic [28:0] total;

  always_comb begin
    term_sum_low  = '0;
    term_sum_high = '0;
    for (int k = 0; k < 16; k++) begin
      term[k] = {1'b1, mantissa[k], 16'd0} >> distance[k];
      if (k < 8) begin
        term_sum_low = term_sum_low + 28'(term[k]);
      end else begin
        term_sum_high = term_sum_high + 28'(term[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active_step == STEP_TERMS) begin
      partial_low  <= term_sum_low;
      partial_high <= term_sum_high;
    end
    if (active_step == STEP_SUM) begin
      total <= 29'(partial_low) + 29'(partial_high);
    end
  end

  // X = ((Emin + 28) << 16) - L(S), then its log
  logic [5:0]         total_exponent;
  logic [7:0]         total_fraction;
  logic [5:0]         total_exponent_q;
  logic [7:0]         total_fraction_q;
  logic signed [25:0] x_octaves;
  logic [15:0]        total_log;
  logic signed [41:0] x_value;
  logic [40:0]        x_clamped;
  logic [5:0]         x_exponent;
  logic [7:0]         x_fraction;
  logic [5:0]         x_exponent_q;
  logic [7:0]         x_fraction_q;
  logic [15:0]        x_log;

  lory_log2 #(
    .WIDTH (29)
  ) u_total_log2 (
    .value    (total),
    .exponent (total_exponent),
    .fraction (total_fraction)
  );

  assign x_value = $signed({x_octaves, 16'd0}) - $signed({26'd0, total_log});

  always_ff @(posedge clk) begin
    if (active_step == STEP_SUM_LOG) begin
      total_exponent_q <= total_exponent;
      total_fraction_q <= total_fraction;
    end
    if (active_step == STEP_SUM_READ) begin
      x_octaves <= $signed({2'b00, exponent_min}) + 26'sd28 - $signed({20'd0, total_exponent_q});
    end
    if (active_step == STEP_SUM_CAPTURE) begin
      total_log <= log_read_data;
    end
    if (active_step == STEP_X) begin
      x_clamped <= (x_value < 42'sd1) ? 41'd0 : x_value[40:0];
    end
  end

  lory_log2 #(
    .WIDTH (41)
  ) u_x_log2 (
    .value    (x_clamped),
    .exponent (x_exponent),
    .fraction (x_fraction)
  );

  always_ff @(posedge clk) begin
    if (active_step == STEP_X_LOG) begin
      x_exponent_q <= x_exponent;
      x_fraction_q <= x_fraction;
    end
    if (active_step == STEP_X_CAPTURE) begin
      x_log <= log_read_data;
    end
  end

  // Effective SINR and BLER index
  logic signed [33:0] effective_log;
  logic signed [25:0] effective_scaled;
  logic signed [15:0] sinr;
  logic signed [16:0] bler_offset;
  logic [5:0]         bler_index;

  assign effective_log    = $signed({12'd0, x_exponent_q, x_log}) - 34'sd1048576 + 34'($signed(eesm_offset));
  assign effective_scaled = effective_log[33:8];
  assign bler_offset      = 17'(sinr >>> 5) - 17'($signed(bler_base));

  always_ff @(posedge clk) begin
    if (active_step == STEP_SINR) begin
      if (effective_scaled > 26'sd32767) begin
        sinr <= 16'sh7fff;
      end else if (effective_scaled < -26'sd32768) begin
        sinr <= 16'sh8000;
      end else begin
        sinr <= effective_scaled[15:0];
      end
    end
    if (active_step == STEP_BLER_INDEX) begin
      if (bler_offset < 0) begin
        bler_index <= 6'd0;
      end else if (bler_offset > 17'sd63) begin
        bler_index <= 6'd63;
      end else begin
        bler_index <= bler_offset[5:0];
      end
    end
  end

  // BLER curves and decisions
  logic [27:0] bler8_read_data;
  logic [27:0] bler4_read_data;
  logic [27:0] bler8;
  logic [27:0] bler4;

  always_ff @(posedge clk) begin
    if (active_step == STEP_BLER_CAPTURE) begin
      bler8 <= bler8_read_data;
      bler4 <= bler4_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      meas_valid <= 1'b0;
    end else if (finish) begin
      meas_valid <= 1'b1;
    end else if (meas_ready) begin
      meas_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      meas_beam        <= beam;
      meas_kind        <= kind;
      meas_candidate   <= candidate;
      meas_sinr        <= sinr;
      meas_bler_index  <= bler_index;
      meas_out_of_sync <= bler8 > qout;
      meas_in_sync     <= bler4 < qin;
    end
  end

  // Table port. Register access waits from the hand-off to the last BLER
  // read, so a beam sees the tables as they were when it started.
  logic        tables_held;
  logic        table_start;
  logic        table_pending;
  logic [1:0]  table_select;

  assign tables_held = (running && step <= STEP_BLER_READ) || cov_valid;
  assign table_start = tbl_req && !table_pending && !tbl_ack && !tables_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_pending <= 1'b0;
      tbl_ack       <= 1'b0;
    end else begin
      table_pending <= table_start;
      tbl_ack       <= table_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (table_start) begin
      table_select <= tbl_sel;
    end
  end

  // Table memories
  logic        exp_enable;
  logic        exp_write;
  logic [7:0]  exp_address;
  logic        log_enable;
  logic        log_write;
  logic [7:0]  log_address;
  logic        bler8_enable;
  logic        bler8_write;
  logic        bler4_enable;
  logic        bler4_write;
  logic [5:0]  bler_address;
  logic [31:0] log_read_word;

  always_comb begin
    exp_enable   = slot[OFFSET_EXP_READ];
    exp_write    = 1'b0;
    exp_address  = exp_index;
    log_enable   = 1'b0;
    log_write    = 1'b0;
    log_address  = det_fraction_q;
    bler8_enable = active_step == STEP_BLER_READ;
    bler8_write  = 1'b0;
    bler4_enable = active_step == STEP_BLER_READ;
    bler4_write  = 1'b0;
    bler_address = bler_index;
    if (active_step == STEP_DET_READ) begin
      log_enable  = 1'b1;
      log_address = det_fraction_q;
    end else if (slot[OFFSET_LOG_READ]) begin
      log_enable  = 1'b1;
      log_address = numerator_fraction_q;
    end else if (active_step == STEP_SUM_READ) begin
      log_enable  = 1'b1;
      log_address = total_fraction_q;
    end else if (active_step == STEP_X_READ) begin
      log_enable  = 1'b1;
      log_address = x_fraction_q;
    end
    if (table_start) begin
      exp_address  = tbl_addr;
      log_address  = tbl_addr;
      bler_address = tbl_addr[5:0];
      case (tbl_sel)
        2'd0: begin
          exp_enable = 1'b1;
          exp_write  = tbl_write;
        end
        2'd1: begin
          log_enable = 1'b1;
          log_write  = tbl_write;
        end
        2'd2: begin
          bler8_enable = 1'b1;
          bler8_write  = tbl_write;
        end
        default: begin
          bler4_enable = 1'b1;
          bler4_write  = tbl_write;
        end
      endcase
    end
  end

  lory_sram_256x32 u_exp_table (
    .clk        (clk),
    .enable     (exp_enable),
    .write      (exp_write),
    .address    (exp_address),
    .write_data (tbl_wdata),
    .read_data  (exp_read_data)
  );

  lory_sram_256x32 u_log_table (
    .clk        (clk),
    .enable     (log_enable),
    .write      (log_write),
    .address    (log_address),
    .write_data (tbl_wdata),
    .read_data  (log_read_word)
  );

  lory_sram_64x28 u_bler8_table (
    .clk        (clk),
    .enable     (bler8_enable),
    .write      (bler8_write),
    .address    (bler_address),
    .write_data (tbl_wdata[27:0]),
    .read_data  (bler8_read_data)
  );

  lory_sram_64x28 u_bler4_table (
    .clk        (clk),
    .enable     (bler4_enable),
    .write      (bler4_write),
    .address    (bler_address),
    .write_data (tbl_wdata[27:0]),
    .read_data  (bler4_read_data)
  );

  assign log_read_data = log_read_word[15:0];

  always_ff @(posedge clk) begin
    if (table_pending) begin
      case (table_select)
        2'd0:    tbl_rdata <= exp_read_data;
        2'd1:    tbl_rdata <= log_read_word;
        2'd2:    tbl_rdata <= {4'd0, bler8_read_data};
        default: tbl_rdata <= {4'd0, bler4_read_data};
      endcase
    end
  end

  assign eesm_clock_request = running | cov_valid | meas_valid | tbl_req | table_pending | tbl_ack;

endmodule
