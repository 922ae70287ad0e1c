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
  localparam logic [6:0] STEP_SHIFT        = 7'd1;
  localparam logic [6:0] STEP_NORMALIZE    = 7'd2;
  localparam logic [6:0] STEP_LOAD         = 7'd3;
  localparam logic [6:0] STEP_DET          = 7'd6;
  localparam logic [6:0] STEP_DET_INDEX    = 7'd7;
  localparam logic [6:0] STEP_DET_READ     = 7'd8;
  localparam logic [6:0] STEP_DET_CAPTURE  = 7'd9;
  localparam logic [6:0] STEP_BIAS         = 7'd10;
  localparam logic [6:0] STEP_LAST_READ    = 7'd62;
  localparam logic [6:0] STEP_SCRATCH_END  = 7'd64;
  localparam logic [6:0] STEP_TERMS        = 7'd80;
  localparam logic [6:0] STEP_SUM          = 7'd81;
  localparam logic [6:0] STEP_SUM_READ     = 7'd82;
  localparam logic [6:0] STEP_SUM_CAPTURE  = 7'd83;
  localparam logic [6:0] STEP_X            = 7'd84;
  localparam logic [6:0] STEP_X_INDEX      = 7'd85;
  localparam logic [6:0] STEP_X_READ       = 7'd86;
  localparam logic [6:0] STEP_X_CAPTURE    = 7'd87;
  localparam logic [6:0] STEP_SINR         = 7'd88;
  localparam logic [6:0] STEP_BLER_INDEX   = 7'd89;
  localparam logic [6:0] STEP_BLER_READ    = 7'd90;
  localparam logic [6:0] STEP_BLER_CAPTURE = 7'd91;
  localparam logic [6:0] STEP_DECIDE       = 7'd92;

  // Subband k occupies stage offset d at step 1 + d + 4k
  localparam int OFFSET_CHAIN0    = 2;
  localparam int OFFSET_CHAIN1    = 3;
  localparam int OFFSET_ALIGN     = 4;
  localparam int OFFSET_POWER     = 5;
  localparam int OFFSET_CROSS     = 6;
  localparam int OFFSET_DIAGONAL  = 7;
  localparam int OFFSET_OFFDIAG   = 8;
  localparam int OFFSET_SUM_A     = 9;
  localparam int OFFSET_SUM_N     = 10;
  localparam int OFFSET_LOG_INDEX = 11;
  localparam int OFFSET_LOG_READ  = 12;
  localparam int OFFSET_LOG_DATA  = 13;
  localparam int OFFSET_INDEX     = 14;
  localparam int OFFSET_EXP_READ  = 15;
  localparam int OFFSET_EXP_DATA  = 16;
  localparam int OFFSET_MINIMUM   = 17;
  localparam int OFFSET_UPDATE    = 18;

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

  // Stage enables are decoded one step ahead into flops, to keep the step
  // compare off the datapath
  logic [OFFSET_UPDATE:OFFSET_CHAIN0] slot;
  logic [6:0]                          next_active_step;

  assign next_active_step = next_running ? next_step : 7'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= '0;
    end else begin
      for (int d = OFFSET_CHAIN0; d <= OFFSET_UPDATE; d++) begin
        slot[d] <= subband_slot(next_active_step, d);
      end
    end
  end

  function automatic logic [3:0] subband_index(input logic [6:0] at, input int offset);
    return 4'((at - 7'(1 + offset)) >> 2);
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
  logic [5:0] read_distance;

  assign read_distance = 6'(next_step - 7'd1);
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

  logic [1:0] scratch_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      scratch_held <= 2'b00;
    end else if (accept) begin
      scratch_held <= cov_scratch ? 2'b10 : 2'b01;
    end else if (active_step == STEP_SCRATCH_END) begin
      scratch_held <= 2'b00;
    end
  end

  assign eesm_scratch_busy = scratch_held | (accept ? (cov_scratch ? 2'b10 : 2'b01) : 2'b00);

  // Covariance normalization and diagonal loading
  logic [5:0]  shift_r;
  logic [5:0]  cov_exponent;
  logic [7:0]  cov_fraction_unused;
  logic [15:0] r00;
  logic [15:0] r11;
  logic [16:0] re;
  logic [16:0] im;
  logic [15:0] r00_shifted;
  logic [15:0] r11_shifted;
  logic [16:0] re_shifted;
  logic [16:0] im_shifted;

  lory_log2 #(
    .WIDTH (50)
  ) u_cov_log2 (
    .value    (r00_raw | r11_raw),
    .exponent (cov_exponent),
    .fraction (cov_fraction_unused)
  );

  always_ff @(posedge clk) begin
    if (active_step == STEP_SHIFT) begin
      shift_r <= (cov_exponent > 6'd14) ? cov_exponent - 6'd14 : 6'd0;
    end
  end

  assign r00_shifted = 16'(r00_raw >> shift_r);
  assign r11_shifted = 16'(r11_raw >> shift_r);
  assign re_shifted  = 17'($signed(re_raw) >>> shift_r);
  assign im_shifted  = 17'($signed(im_raw) >>> shift_r);

  // The diagonal is normalized to 15 bits, so the loaded value still fits
  // the 17-bit signed operands. The load is a step of its own to keep the
  // increment off the shifter.
  logic [15:0] r00_loaded;
  logic [15:0] r11_loaded;

  assign r00_loaded = r00 + 16'd1;
  assign r11_loaded = r11 + 16'd1;

  always_ff @(posedge clk) begin
    if (active_step == STEP_NORMALIZE) begin
      r00 <= r00_shifted;
      r11 <= r11_shifted;
      re  <= re_shifted;
      im  <= im_shifted;
    end else if (active_step == STEP_LOAD) begin
      r00 <= r00_loaded;
      r11 <= r11_loaded;
    end
  end

  // Channel estimates, the 20 significant bits of each component
  logic signed [19:0] h0i;
  logic signed [19:0] h0q;
  logic signed [19:0] h1i;
  logic signed [19:0] h1q;

  always_ff @(posedge clk) begin
    if (slot[OFFSET_CHAIN0]) begin
      h0i <= sc_rd_data[19:0];
      h0q <= sc_rd_data[42:23];
    end
    if (slot[OFFSET_CHAIN1]) begin
      h1i <= sc_rd_data[19:0];
      h1q <= sc_rd_data[42:23];
    end
  end

  // Subband alignment to 16 bits. |x| >= 2^k is decided from x directly,
  // which keeps a negation off the path to the shift.
  function automatic logic reaches(input logic signed [19:0] value, input int k);
    logic [18:0] upper;
    logic [18:0] lower;
    upper = value[18:0] >> k;
    lower = value[18:0] & 19'((1 << k) - 1);
    if (value[19]) begin
      return !((upper == 19'((1 << (19 - k)) - 1)) && (lower != 19'd0));
    end
    return upper != 19'd0;
  endfunction

  function automatic logic component_reaches(input int k);
    return reaches(h0i, k) | reaches(h0q, k) | reaches(h1i, k) | reaches(h1q, k);
  endfunction

  logic [2:0] shift_h;

  always_comb begin
    if (component_reaches(19)) begin
      shift_h = 3'd5;
    end else if (component_reaches(18)) begin
      shift_h = 3'd4;
    end else if (component_reaches(17)) begin
      shift_h = 3'd3;
    end else if (component_reaches(16)) begin
      shift_h = 3'd2;
    end else if (component_reaches(15)) begin
      shift_h = 3'd1;
    end else begin
      shift_h = 3'd0;
    end
  end

  logic signed [15:0] a0i;
  logic signed [15:0] a0q;
  logic signed [15:0] a1i;
  logic signed [15:0] a1q;
  logic [2:0]         shift_h_align;
  logic [2:0]         shift_h_log;
  logic signed [15:0] h0i_shifted;
  logic signed [15:0] h0q_shifted;
  logic signed [15:0] h1i_shifted;
  logic signed [15:0] h1q_shifted;

  assign h0i_shifted = 16'(h0i >>> shift_h);
  assign h0q_shifted = 16'(h0q >>> shift_h);
  assign h1i_shifted = 16'(h1i >>> shift_h);
  assign h1q_shifted = 16'(h1q >>> shift_h);

  always_ff @(posedge clk) begin
    if (slot[OFFSET_ALIGN]) begin
      a0i           <= h0i_shifted;
      a0q           <= h0q_shifted;
      a1i           <= h1i_shifted;
      a1q           <= h1q_shifted;
      shift_h_align <= shift_h;
    end
    if (slot[OFFSET_DIAGONAL]) begin
      shift_h_log <= shift_h_align;
    end
  end

  // Product-sum operands are loaded one step ahead of each issue. The
  // diagonal and off-diagonal issues take their right operands straight from
  // the product-sum outputs, so only a two-way select sits before the units.
  logic signed [16:0] operand_left [4];
  logic signed [16:0] operand_right [4];
  logic               feedback;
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

  always_ff @(posedge clk) begin
    if (active_step == STEP_LOAD) begin
      operand_left[0]  <= 17'({1'b0, r00_loaded});
      operand_right[0] <= 17'({1'b0, r11_loaded});
      operand_left[1]  <= 17'sd0;
      operand_right[1] <= 17'sd0;
      operand_left[2]  <= re;
      operand_right[2] <= re;
      operand_left[3]  <= im;
      operand_right[3] <= im;
    end else if (slot[OFFSET_ALIGN]) begin
      operand_left[0]  <= 17'(h0i_shifted);
      operand_right[0] <= 17'(h0i_shifted);
      operand_left[1]  <= 17'(h0q_shifted);
      operand_right[1] <= 17'(h0q_shifted);
      operand_left[2]  <= 17'(h1i_shifted);
      operand_right[2] <= 17'(h1i_shifted);
      operand_left[3]  <= 17'(h1q_shifted);
      operand_right[3] <= 17'(h1q_shifted);
    end else if (slot[OFFSET_POWER]) begin
      operand_left[0]  <= 17'(a0i);
      operand_right[0] <= 17'(a1i);
      operand_left[1]  <= 17'(a0q);
      operand_right[1] <= 17'(a1q);
      operand_left[2]  <= 17'(a0q);
      operand_right[2] <= 17'(a1i);
      operand_left[3]  <= 17'(a0i);
      operand_right[3] <= -17'(a1q);
    end else if (slot[OFFSET_CROSS]) begin
      operand_left[0] <= 17'({1'b0, r11});
      operand_left[1] <= 17'({1'b0, r00});
      operand_left[2] <= 17'({1'b0, r11});
      operand_left[3] <= 17'({1'b0, r00});
    end else if (slot[OFFSET_DIAGONAL]) begin
      operand_left[0] <= re;
      operand_left[1] <= im;
      operand_left[2] <= re;
      operand_left[3] <= im;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      feedback <= 1'b0;
    end else begin
      feedback <= subband_slot(next_active_step, OFFSET_DIAGONAL) | subband_slot(next_active_step, OFFSET_OFFDIAG);
    end
  end

  assign left0  = operand_left[0];
  assign left1  = operand_left[1];
  assign left2  = operand_left[2];
  assign left3  = operand_left[3];
  assign right0 = feedback ? 17'({1'b0, product_sum0[15:0]}) : operand_right[0];
  assign right1 = feedback ? 17'({1'b0, product_sum1[15:0]}) : operand_right[1];
  assign right2 = feedback ? product_sum0[32:16] : operand_right[2];
  assign right3 = feedback ? product_sum1[32:16] : operand_right[3];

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
    if (active_step == STEP_DET_INDEX) begin
      det_exponent_q <= det_exponent;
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
  logic [5:0] numerator_exponent_q;
  logic       numerator_positive;
  logic [2:0] numerator_shift;
  logic [6:0] subband_exponent;
  logic [15:0] numerator_log;
  logic signed [31:13] subband_log;
  logic [7:0] exp_index;

  lory_log2 #(
    .WIDTH (52)
  ) u_numerator_log2 (
    .value    (numerator[52] ? 52'd0 : numerator[51:0]),
    .exponent (numerator_exponent),
    .fraction (numerator_fraction)
  );

  always_ff @(posedge clk) begin
    if (slot[OFFSET_LOG_INDEX]) begin
      numerator_exponent_q <= numerator_exponent;
      numerator_positive   <= !numerator[52] && (numerator[51:0] != 52'd0);
      numerator_shift      <= shift_h_log;
    end
    if (slot[OFFSET_LOG_READ]) begin
      subband_exponent <= 7'(numerator_exponent_q) + 7'({numerator_shift, 1'b0});
    end
    if (slot[OFFSET_LOG_DATA]) begin
      numerator_log <= log_read_data;
    end
  end

  // The upper half of the sum is prepared with and without the carry while
  // the log table is read
  logic [16:0] subband_low;
  logic [15:0] subband_high;
  logic [15:0] subband_high_carry;

  always_ff @(posedge clk) begin
    if (slot[OFFSET_LOG_DATA]) begin
      subband_high       <= 16'(subband_exponent) + bias[31:16];
      subband_high_carry <= 16'(subband_exponent) + bias[31:16] + 16'd1;
    end
  end

  assign subband_low = 17'(numerator_log) + 17'(bias[15:0]);
  assign subband_log = {subband_low[16] ? subband_high_carry : subband_high, subband_low[15:13]};

  // A numerator of 0 or less has no log, and the subband takes the lowest bin
  always_ff @(posedge clk) begin
    if (slot[OFFSET_INDEX]) begin
      if (subband_log[31] || !numerator_positive) begin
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

  always_ff @(posedge clk) begin
    if (slot[OFFSET_EXP_DATA]) begin
      exp_entry       <= exp_read_data;
      exp_entry_index <= subband_index(active_step, OFFSET_EXP_DATA);
    end
  end

  assign exponent_gap = $signed({1'b0, exp_entry[31:8]}) - $signed({1'b0, exponent_min});

  // The comparison with the running minimum is registered, and the distances
  // are updated in the next step
  logic       entry_first;
  logic       entry_lower;
  logic [3:0] entry_index;
  logic [4:0] entry_gap;
  logic [4:0] entry_drop;

  always_ff @(posedge clk) begin
    if (slot[OFFSET_MINIMUM]) begin
      entry_first <= exp_entry_index == 4'd0;
      entry_lower <= exponent_gap < 0;
      entry_index <= exp_entry_index;
      entry_gap   <= (exponent_gap > 25'sd31) ? 5'd31 : exponent_gap[4:0];
      entry_drop  <= (exponent_gap < -25'sd31) ? 5'd31 : 5'(-exponent_gap);
      mantissa[exp_entry_index] <= exp_entry[7:0];
    end
  end

  function automatic logic [4:0] add_saturated(input logic [4:0] left, input logic [4:0] right);
    logic [5:0] total;
    total = 6'(left) + 6'(right);
    return total[5] ? 5'd31 : total[4:0];
  endfunction

  always_ff @(posedge clk) begin
    if (slot[OFFSET_UPDATE]) begin
      if (entry_first) begin
        exponent_min <= exp_entry[31:8];
        distance[0]  <= 5'd0;
      end else if (entry_lower) begin
        exponent_min <= exp_entry[31:8];
        for (int k = 0; k < 16; k++) begin
          if (4'(k) == entry_index) begin
            distance[k] <= 5'd0;
          end else begin
            distance[k] <= add_saturated(distance[k], entry_drop);
          end
        end
      end else begin
        distance[entry_index] <= entry_gap;
      end
    end
  end

  // Sum of the 16 terms relative to the minimum exponent, reduced to a
  // carry-save pair in one step and added in the next
  typedef logic [28:0] term_t;

  function automatic term_t save_sum(input term_t a, input term_t b, input term_t c);
    return a ^ b ^ c;
  endfunction

  function automatic term_t save_carry(input term_t a, input term_t b, input term_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  term_t term [16];
  term_t level1 [11];
  term_t level2 [8];
  term_t level3 [6];
  term_t level4 [4];
  term_t level5 [3];
  term_t term_sum;
  term_t term_carry;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      term[k] = term_t'({1'b1, mantissa[k], 16'd0}) >> distance[k];
    end
    for (int g = 0; g < 5; g++) begin
      level1[2*g]     = save_sum(term[3*g], term[3*g+1], term[3*g+2]);
      level1[2*g + 1] = save_carry(term[3*g], term[3*g+1], term[3*g+2]);
    end
    level1[10] = term[15];
    for (int g = 0; g < 3; g++) begin
      level2[2*g]     = save_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g + 1] = save_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];
    for (int g = 0; g < 2; g++) begin
      level3[2*g]     = save_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g + 1] = save_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int g = 0; g < 2; g++) begin
      level4[2*g]     = save_sum(level3[3*g], level3[3*g+1], level3[3*g+2]);
      level4[2*g + 1] = save_carry(level3[3*g], level3[3*g+1], level3[3*g+2]);
    end
    level5[0] = save_sum(level4[0], level4[1], level4[2]);
    level5[1] = save_carry(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
  end

  always_ff @(posedge clk) begin
    if (active_step == STEP_TERMS) begin
      term_sum   <= save_sum(level5[0], level5[1], level5[2]);
      term_carry <= save_carry(level5[0], level5[1], level5[2]);
    end
  end

  logic [15:0] total_low;
  logic [13:0] total_high;
  logic [13:0] total_high_carry;

  assign total_low        = 16'(term_sum[14:0]) + 16'(term_carry[14:0]);
  assign total_high       = term_sum[28:15] + term_carry[28:15];
  assign total_high_carry = term_sum[28:15] + term_carry[28:15] + 14'd1;

  // The term of the smallest exponent is never shifted, so S is at least
  // 2^24 whatever the tables hold, and 16 terms keep it below 2^29. Its
  // leading one is then one of the top five bits, which leaves room to take
  // the log index in the same step as the sum.
  logic [12:0] total_top;
  logic [2:0]  total_lead;
  logic [5:0]  total_exponent;
  logic [7:0]  total_fraction;

  assign total_top = total_low[15] ? total_high_carry[13:1] : total_high[13:1];

  always_comb begin
    total_lead = 3'd0;
    for (int i = 1; i < 5; i++) begin
      if (total_top[8 + i]) begin
        total_lead = 3'(i);
      end
    end
  end

  assign total_fraction = 8'(total_top >> total_lead);

  always_ff @(posedge clk) begin
    if (active_step == STEP_SUM) begin
      total_exponent <= 6'd24 + 6'(total_lead);
    end
  end

  // X = ((Emin + 28) << 16) - L(S), then its log
  logic signed [25:0] x_octaves;
  logic [15:0]        total_log;
  logic signed [41:0] x_value;
  logic [40:0]        x_clamped;
  logic [5:0]         x_exponent;
  logic [7:0]         x_fraction;
  logic [5:0]         x_exponent_q;
  logic [15:0]        x_log;
  logic signed [33:0] offset_adjusted;

  assign x_value = $signed({x_octaves, 16'd0}) - $signed({26'd0, total_log});

  always_ff @(posedge clk) begin
    if (active_step == STEP_SUM_READ) begin
      x_octaves <= $signed({2'b00, exponent_min}) + 26'sd28 - $signed({20'd0, total_exponent});
    end
    if (active_step == STEP_SUM_CAPTURE) begin
      total_log <= log_read_data;
    end
    if (active_step == STEP_X) begin
      offset_adjusted <= 34'($signed(eesm_offset)) - 34'sd1048576;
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
    if (active_step == STEP_X_INDEX) begin
      x_exponent_q <= x_exponent;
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

  assign effective_log    = $signed({12'd0, x_exponent_q, x_log}) + offset_adjusted;
  assign effective_scaled = 26'(effective_log >>> 8);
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

  // Log table index. Every log source is registered here one step before
  // its read, so only the register-access select sits before the address.
  logic [7:0] log_index;
  logic       log_read;

  always_ff @(posedge clk) begin
    if (active_step == STEP_DET_INDEX) begin
      log_index <= det_fraction;
    end else if (slot[OFFSET_LOG_INDEX]) begin
      log_index <= numerator_fraction;
    end else if (active_step == STEP_SUM) begin
      log_index <= total_fraction;
    end else if (active_step == STEP_X_INDEX) begin
      log_index <= x_fraction;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      log_read <= 1'b0;
    end else begin
      log_read <= (next_active_step == STEP_DET_READ) || subband_slot(next_active_step, OFFSET_LOG_READ) ||
                  (next_active_step == STEP_SUM_READ) || (next_active_step == STEP_X_READ);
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
    log_enable   = log_read;
    log_write    = 1'b0;
    log_address  = log_index;
    bler8_enable = active_step == STEP_BLER_READ;
    bler8_write  = 1'b0;
    bler4_enable = active_step == STEP_BLER_READ;
    bler4_write  = 1'b0;
    bler_address = bler_index;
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
