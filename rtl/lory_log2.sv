// Leading-one position and the eight bits that follow it.
// The position comes from a binary tree over 64 leaves, so its depth grows
// with the log of the width. Each node knows whether its span holds a one and
// where the highest one sits, and a parent takes the upper child when it has
// one. The fraction is then a barrel shift by the position.
module lory_log2 #(
  parameter int WIDTH = 52
) (
  input  logic [WIDTH-1:0] value,
  output logic [5:0]       exponent,
  output logic [7:0]       fraction
);

  localparam int LEVELS = 6;
  localparam int LEAVES = 1 << LEVELS;

  // Leading-one tree, level l has LEAVES >> l nodes
  logic [LEAVES-1:0] padded;
  logic [LEAVES-1:0] found [LEVELS + 1];
  logic [5:0]        position [LEVELS + 1][LEAVES];

  assign padded = LEAVES'(value);

  always_comb begin
    for (int l = 0; l <= LEVELS; l++) begin
      found[l] = '0;
      for (int n = 0; n < LEAVES; n++) begin
        position[l][n] = '0;
      end
    end

    found[0] = padded;

    for (int l = 1; l <= LEVELS; l++) begin
      for (int n = 0; n < (LEAVES >> l); n++) begin
        found[l][n] = found[l-1][2*n + 1] | found[l-1][2*n];
        if (found[l-1][2*n + 1]) begin
          position[l][n] = position[l-1][2*n + 1] | 6'(1 << (l - 1));
        end else begin
          position[l][n] = position[l-1][2*n];
        end
      end
    end
  end

  // A value of 0 gives exponent 0 and fraction 0, the same as a value of 1
  assign exponent = position[LEVELS][0];

  // Normalized fraction
  assign fraction = 8'({value, 8'b0} >> exponent);

endmodule
