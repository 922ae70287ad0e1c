// One pass-two lane: the eight products of an RE's descrambled samples
module lory_est_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        valid,
  input  logic [63:0] sample,
  output logic        sum_valid,
  output logic [32:0] sum_r00,
  output logic [32:0] sum_r11,
  output logic [32:0] sum_re01,
  output logic [32:0] sum_im01
);

  // Samples, order: chain 0 I, chain 0 Q, chain 1 I, chain 1 Q
  logic               sample_valid;
  logic signed [15:0] value [4];

  always_ff @(posedge clk) begin
    if (valid) begin
      for (int i = 0; i < 4; i++) begin
        value[i] <= sample[16*i +: 16];
      end
    end
  end

  // Operand pairs of the four sums, second product subtracted for the imaginary part
  localparam int LEFT_A [4]  = '{0, 2, 0, 1};
  localparam int RIGHT_A [4] = '{0, 2, 2, 2};
  localparam int LEFT_B [4]  = '{1, 3, 1, 0};
  localparam int RIGHT_B [4] = '{1, 3, 3, 3};

  // Partial sums over the low multiplier byte (unsigned) and the high byte (signed)
  logic               partial_valid;
  logic signed [25:0] partial_low [4];
  logic signed [24:0] partial_high [4];

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      for (int q = 0; q < 3; q++) begin
        partial_low[q]  <= value[LEFT_A[q]] * $signed({1'b0, value[RIGHT_A[q]][7:0]})
                         + value[LEFT_B[q]] * $signed({1'b0, value[RIGHT_B[q]][7:0]});
        partial_high[q] <= value[LEFT_A[q]] * $signed(value[RIGHT_A[q]][15:8])
                         + value[LEFT_B[q]] * $signed(value[RIGHT_B[q]][15:8]);
      end
      partial_low[3]  <= value[LEFT_A[3]] * $signed({1'b0, value[RIGHT_A[3]][7:0]})
                       - value[LEFT_B[3]] * $signed({1'b0, value[RIGHT_B[3]][7:0]});
      partial_high[3] <= value[LEFT_A[3]] * $signed(value[RIGHT_A[3]][15:8])
                       - value[LEFT_B[3]] * $signed(value[RIGHT_B[3]][15:8]);
    end
  end

  // Sums of the two halves
  logic signed [32:0] sum [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      sum[q] = 33'(partial_low[q]) + (33'(partial_high[q]) <<< 8);
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      sum_r00  <= sum[0];
      sum_r11  <= sum[1];
      sum_re01 <= sum[2];
      sum_im01 <= sum[3];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid  <= 1'b0;
      partial_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      sample_valid  <= valid;
      partial_valid <= sample_valid;
      sum_valid     <= partial_valid;
    end
  end

endmodule
