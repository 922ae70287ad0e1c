// Sum of two signed 17x17 products in two register stages
module lory_product_sum (
  input  logic               clk,
  input  logic signed [16:0] left0,
  input  logic signed [16:0] right0,
  input  logic signed [16:0] left1,
  input  logic signed [16:0] right1,
  output logic signed [34:0] sum
);

  // The right operands are split into two six-bit unsigned parts and a
  // five-bit signed part, so the first stage holds only 17x6 arrays.
  logic signed [6:0] right0_low;
  logic signed [6:0] right0_middle;
  logic signed [4:0] right0_high;
  logic signed [6:0] right1_low;
  logic signed [6:0] right1_middle;
  logic signed [4:0] right1_high;

  assign right0_low    = {1'b0, right0[5:0]};
  assign right0_middle = {1'b0, right0[11:6]};
  assign right0_high   = right0[16:12];
  assign right1_low    = {1'b0, right1[5:0]};
  assign right1_middle = {1'b0, right1[11:6]};
  assign right1_high   = right1[16:12];

  // Partial products
  logic signed [23:0] partial0_low;
  logic signed [23:0] partial0_middle;
  logic signed [21:0] partial0_high;
  logic signed [23:0] partial1_low;
  logic signed [23:0] partial1_middle;
  logic signed [21:0] partial1_high;

  always_ff @(posedge clk) begin
    partial0_low    <= 24'(left0) * 24'(right0_low);
    partial0_middle <= 24'(left0) * 24'(right0_middle);
    partial0_high   <= 22'(left0) * 22'(right0_high);
    partial1_low    <= 24'(left1) * 24'(right1_low);
    partial1_middle <= 24'(left1) * 24'(right1_middle);
    partial1_high   <= 22'(left1) * 22'(right1_high);
  end

  // Final sum
  logic signed [34:0] sum_low;
  logic signed [34:0] sum_middle;
  logic signed [34:0] sum_high;

  assign sum_low    = 35'(partial0_low) + 35'(partial1_low);
  assign sum_middle = (35'(partial0_middle) + 35'(partial1_middle)) <<< 6;
  assign sum_high   = (35'(partial0_high) + 35'(partial1_high)) <<< 12;

  always_ff @(posedge clk) begin
    sum <= sum_low + sum_middle + sum_high;
  end

endmodule
