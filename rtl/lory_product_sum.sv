// Sum of two signed 17x17 products in two register stages.
// Stage one forms radix-4 Booth partial products and reduces each product
// to a carry-save pair, stage two merges the two pairs and adds them. The
// adders are written out as carry-save rows so that no stage holds more than
// one carry chain.
module lory_product_sum (
  input  logic               clk,
  input  logic signed [16:0] left0,
  input  logic signed [16:0] right0,
  input  logic signed [16:0] left1,
  input  logic signed [16:0] right1,
  output logic signed [34:0] sum
);

  typedef logic [34:0] row_t;

  function automatic row_t save_sum(input row_t a, input row_t b, input row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t save_carry(input row_t a, input row_t b, input row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Booth rows: nine recoded multiples of the left operand and one row
  // holding the +1 of every negated multiple
  function automatic logic [9:0][34:0] booth_rows(input logic signed [16:0] left, input logic signed [16:0] right);
    logic [18:0]        digits;
    logic [2:0]         digit;
    logic signed [17:0] multiple;
    row_t               row;
    logic [9:0][34:0]   rows;
    digits  = {right[16], right, 1'b0};
    rows[9] = '0;
    for (int j = 0; j < 9; j++) begin
      digit = digits[2*j +: 3];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = 18'(left);
        3'b011, 3'b100:                 multiple = {left, 1'b0};
        default:                        multiple = 18'sd0;
      endcase
      row = row_t'(35'(multiple));
      if (digit[2] && !(digit[1] && digit[0])) begin
        rows[j]        = ~row << (2 * j);
        rows[9][2 * j] = 1'b1;
      end else begin
        rows[j] = row << (2 * j);
      end
    end
    return rows;
  endfunction

  // Ten rows to a carry-save pair in five levels
  function automatic logic [1:0][34:0] reduce_rows(input logic [9:0][34:0] rows);
    row_t s0, c0, s1, c1, s2, c2, s3, c3, s4, c4, s5, c5, s6, c6;
    s0 = save_sum(rows[0], rows[1], rows[2]);
    c0 = save_carry(rows[0], rows[1], rows[2]);
    s1 = save_sum(rows[3], rows[4], rows[5]);
    c1 = save_carry(rows[3], rows[4], rows[5]);
    s2 = save_sum(rows[6], rows[7], rows[8]);
    c2 = save_carry(rows[6], rows[7], rows[8]);
    s3 = save_sum(s0, c0, s1);
    c3 = save_carry(s0, c0, s1);
    s4 = save_sum(c1, s2, c2);
    c4 = save_carry(c1, s2, c2);
    s5 = save_sum(s3, c3, s4);
    c5 = save_carry(s3, c3, s4);
    s6 = save_sum(s5, c5, c4);
    c6 = save_carry(s5, c5, c4);
    return {save_carry(s6, c6, rows[9]), save_sum(s6, c6, rows[9])};
  endfunction

  // Partial products
  logic [1:0][34:0] pair0;
  logic [1:0][34:0] pair1;
  logic [1:0][34:0] pair0_q;
  logic [1:0][34:0] pair1_q;

  assign pair0 = reduce_rows(booth_rows(left0, right0));
  assign pair1 = reduce_rows(booth_rows(left1, right1));

  always_ff @(posedge clk) begin
    pair0_q <= pair0;
    pair1_q <= pair1;
  end

  // Four rows to two, then the final sum
  row_t merged_sum;
  row_t merged_carry;
  row_t final_sum;
  row_t final_carry;

  assign merged_sum   = save_sum(pair0_q[0], pair0_q[1], pair1_q[0]);
  assign merged_carry = save_carry(pair0_q[0], pair0_q[1], pair1_q[0]);
  assign final_sum    = save_sum(merged_sum, merged_carry, pair1_q[1]);
  assign final_carry  = save_carry(merged_sum, merged_carry, pair1_q[1]);

  // Carry-select split keeps each carry chain at 18 bits
  logic [18:0] low_sum;
  logic [16:0] high_sum;
  logic [16:0] high_sum_carry;

  assign low_sum        = 19'(final_sum[17:0]) + 19'(final_carry[17:0]);
  assign high_sum       = final_sum[34:18] + final_carry[34:18];
  assign high_sum_carry = final_sum[34:18] + final_carry[34:18] + 17'd1;

  always_ff @(posedge clk) begin
    sum <= {low_sum[18] ? high_sum_carry : high_sum, low_sum[17:0]};
  end

endmodule
