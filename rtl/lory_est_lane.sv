// One pass-two lane: power and cross terms of an RE from four sums of squares
//
// With e0 = a + jb and e1 = c + jd, the lane forms |e0|^2, |e1|^2,
// |e0 + e1|^2 and |e0 - j e1|^2. Then Re(e0 e1*) = ac + bd and
// Im(e0 e1*) = bc - ad are half of |e0 + e1|^2 - |e0|^2 - |e1|^2 and of
// |e0|^2 + |e1|^2 - |e0 - j e1|^2, and squares cost half of a product.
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

  // Operands: chain 0 I and Q, chain 1 I and Q, and the four pre-sums
  logic               operand_valid;
  logic signed [15:0] chain0_i;
  logic signed [15:0] chain0_q;
  logic signed [15:0] chain1_i;
  logic signed [15:0] chain1_q;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] turn_i;
  logic signed [16:0] turn_q;

  always_ff @(posedge clk) begin
    if (valid) begin
      chain0_i <= sample[15:0];
      chain0_q <= sample[31:16];
      chain1_i <= sample[47:32];
      chain1_q <= sample[63:48];
      sum_i    <= 17'($signed(sample[15:0])) + 17'($signed(sample[47:32]));
      sum_q    <= 17'($signed(sample[31:16])) + 17'($signed(sample[63:48]));
      turn_i   <= 17'($signed(sample[15:0])) + 17'($signed(sample[63:48]));
      turn_q   <= 17'($signed(sample[31:16])) - 17'($signed(sample[47:32]));
    end
  end

  // Sums of squares in carry-save form
  logic [3:0][34:0] square_sum;
  logic [3:0][34:0] square_carry;

  lory_square_pair #(
    .WIDTH (16),
    .OUT   (35)
  ) u_power0 (
    .first     (chain0_i),
    .second    (chain0_q),
    .sum_row   (square_sum[0]),
    .carry_row (square_carry[0])
  );

  lory_square_pair #(
    .WIDTH (16),
    .OUT   (35)
  ) u_power1 (
    .first     (chain1_i),
    .second    (chain1_q),
    .sum_row   (square_sum[1]),
    .carry_row (square_carry[1])
  );

  lory_square_pair #(
    .WIDTH (17),
    .OUT   (35)
  ) u_power_sum (
    .first     (sum_i),
    .second    (sum_q),
    .sum_row   (square_sum[2]),
    .carry_row (square_carry[2])
  );

  lory_square_pair #(
    .WIDTH (17),
    .OUT   (35)
  ) u_power_turn (
    .first     (turn_i),
    .second    (turn_q),
    .sum_row   (square_sum[3]),
    .carry_row (square_carry[3])
  );

  logic             square_valid;
  logic [3:0][34:0] held_sum;
  logic [3:0][34:0] held_carry;

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      held_sum   <= square_sum;
      held_carry <= square_carry;
    end
  end

  // Power and cross terms. The cross terms subtract rows as inverted rows
  // plus a constant, each in its own tree, so no adder result is shared.
  // The trees and the power adders take one cycle, the cross-term carry
  // adders the next.
  logic [6:0][34:0] real_rows;
  logic [6:0][34:0] imaginary_rows;
  logic [34:0]      real_sum;
  logic [34:0]      real_carry;
  logic [34:0]      imaginary_sum;
  logic [34:0]      imaginary_carry;

  assign real_rows = {35'd4, ~held_carry[1], ~held_sum[1], ~held_carry[0], ~held_sum[0],
                      held_carry[2], held_sum[2]};
  assign imaginary_rows = {35'd2, ~held_carry[3], ~held_sum[3], held_carry[1], held_sum[1],
                           held_carry[0], held_sum[0]};

  lory_csa_tree #(
    .ROWS  (7),
    .WIDTH (35)
  ) u_real_tree (
    .operand   (real_rows),
    .sum_row   (real_sum),
    .carry_row (real_carry)
  );

  lory_csa_tree #(
    .ROWS  (7),
    .WIDTH (35)
  ) u_imaginary_tree (
    .operand   (imaginary_rows),
    .sum_row   (imaginary_sum),
    .carry_row (imaginary_carry)
  );

  logic        reduced_valid;
  logic [32:0] power0;
  logic [32:0] power1;
  logic [34:0] reduced_real_sum;
  logic [34:0] reduced_real_carry;
  logic [34:0] reduced_imaginary_sum;
  logic [34:0] reduced_imaginary_carry;
  logic [34:0] cross_real;
  logic [34:0] cross_imaginary;

  always_ff @(posedge clk) begin
    if (square_valid) begin
      power0                  <= 33'(held_sum[0] + held_carry[0]);
      power1                  <= 33'(held_sum[1] + held_carry[1]);
      reduced_real_sum        <= real_sum;
      reduced_real_carry      <= real_carry;
      reduced_imaginary_sum   <= imaginary_sum;
      reduced_imaginary_carry <= imaginary_carry;
    end
  end

  assign cross_real      = reduced_real_sum + reduced_real_carry;
  assign cross_imaginary = reduced_imaginary_sum + reduced_imaginary_carry;

  // An idle lane hands zeros to the accumulators
  always_ff @(posedge clk) begin
    if (reduced_valid) begin
      sum_r00  <= power0;
      sum_r11  <= power1;
      sum_re01 <= cross_real[33:1];
      sum_im01 <= cross_imaginary[33:1];
    end else begin
      sum_r00  <= '0;
      sum_r11  <= '0;
      sum_re01 <= '0;
      sum_im01 <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      square_valid  <= 1'b0;
      reduced_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      operand_valid <= valid;
      square_valid  <= operand_valid;
      reduced_valid <= square_valid;
      sum_valid     <= reduced_valid;
    end
  end

endmodule
