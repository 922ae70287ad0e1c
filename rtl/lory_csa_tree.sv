// Carry-save adder tree: reduces ROWS operands to a sum row and a carry row
module lory_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0]           sum_row,
  output logic [WIDTH-1:0]           carry_row
);

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int k = 0; k < level; k++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar k = 0; k <= LEVELS; k++) begin : g_level
    localparam int COUNT = rows_at(k);
    logic [COUNT-1:0][WIDTH-1:0] row;

    if (k == 0) begin : g_first
      assign row = operand;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_at(k - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;
        assign a            = g_level[k-1].row[3*g];
        assign b            = g_level[k-1].row[3*g + 1];
        assign c            = g_level[k-1].row[3*g + 2];
        assign majority     = (a & b) | (a & c) | (b & c);
        assign row[2*g]     = a ^ b ^ c;
        assign row[2*g + 1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : g_pass
        assign row[2*GROUPS + r] = g_level[k-1].row[3*GROUPS + r];
      end
    end
  end

  if (ROWS == 1) begin : g_single
    assign sum_row   = operand[0];
    assign carry_row = '0;
  end else begin : g_result
    assign sum_row   = g_level[LEVELS].row[0];
    assign carry_row = g_level[LEVELS].row[1];
  end

endmodule
