// Sum of two signed squares, left in carry-save form
//
// A square needs only half of a product's partial products, since the bit
// pairs (i, j) and (j, i) are equal and are added once at double weight. The
// sign bit's terms are inverted and their weight folded into one constant
// row. The terms are packed into as few rows as the tallest column needs and
// reduced to a sum row and a carry row, which the caller adds.
module lory_square_pair #(
  parameter int WIDTH = 17,
  parameter int OUT   = 35
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [OUT-1:0]   sum_row,
  output logic [OUT-1:0]   carry_row
);

  // Terms of one square: W-1 diagonal bits, the pairs i < j at double
  // weight, W-1 inverted sign pairs and the sign bit itself
  localparam int DIAGONALS = WIDTH - 1;
  localparam int PAIRS     = (WIDTH - 1) * (WIDTH - 2) / 2;
  localparam int TERMS     = 2 * DIAGONALS + PAIRS + 1;

  function automatic int pair_index(input int i, input int j);
    return DIAGONALS + i * (WIDTH - 2) - i * (i - 1) / 2 + (j - i - 1);
  endfunction

  function automatic int term_column(input int term);
    if (term < DIAGONALS) begin
      return 2 * term;
    end
    if (term < DIAGONALS + PAIRS) begin
      for (int i = 0; i < WIDTH - 1; i++) begin
        for (int j = i + 1; j < WIDTH - 1; j++) begin
          if (pair_index(i, j) == term) begin
            return i + j + 1;
          end
        end
      end
    end
    if (term < 2 * DIAGONALS + PAIRS) begin
      return WIDTH + term - DIAGONALS - PAIRS;
    end
    return 2 * WIDTH - 2;
  endfunction

  // Each term goes to the lowest free row of its column, both squares
  // sharing the columns, so the tree starts from the tallest column only
  typedef int placement_t [2*TERMS];

  function automatic placement_t place_terms();
    placement_t placement;
    int         height [OUT];
    for (int c = 0; c < OUT; c++) begin
      height[c] = 0;
    end
    for (int t = 0; t < 2 * TERMS; t++) begin
      int column;
      column       = term_column(t % TERMS);
      placement[t] = height[column];
      height[column] = height[column] + 1;
    end
    return placement;
  endfunction

  function automatic int tallest_column();
    placement_t placement;
    int         tallest;
    placement = place_terms();
    tallest   = 0;
    for (int t = 0; t < 2 * TERMS; t++) begin
      if (placement[t] + 1 > tallest) begin
        tallest = placement[t] + 1;
      end
    end
    return tallest;
  endfunction

  localparam placement_t PLACEMENT = place_terms();
  localparam int         ROWS      = tallest_column() + 1;

  // Each square carries 2^W - 2^(2W-1) for its inverted sign terms
  localparam logic [OUT-1:0] CONSTANT = OUT'(2 * ((64'd1 << WIDTH) - (64'd1 << (2 * WIDTH - 1))));

  logic [ROWS-1:0][OUT-1:0] rows;

  always_comb begin
    logic [1:0][WIDTH-1:0] x;
    x    = {second, first};
    rows = '0;
    for (int q = 0; q < 2; q++) begin
      for (int i = 0; i < WIDTH - 1; i++) begin
        rows[PLACEMENT[q*TERMS + i]][2*i] = x[q][i];
        for (int j = i + 1; j < WIDTH - 1; j++) begin
          rows[PLACEMENT[q*TERMS + pair_index(i, j)]][i + j + 1] = x[q][i] & x[q][j];
        end
        rows[PLACEMENT[q*TERMS + DIAGONALS + PAIRS + i]][WIDTH + i] = !(x[q][WIDTH-1] & x[q][i]);
      end
      rows[PLACEMENT[q*TERMS + TERMS - 1]][2*WIDTH - 2] = x[q][WIDTH-1];
    end
    rows[ROWS-1] = CONSTANT;
  end

  lory_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (OUT)
  ) u_tree (
    .operand   (rows),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

endmodule
