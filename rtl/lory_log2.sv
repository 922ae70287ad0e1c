// Leading-one position and the eight bits that follow it
module lory_log2 #(
  parameter int WIDTH = 52
) (
  input  logic [WIDTH-1:0] value,
  output logic [5:0]       exponent,
  output logic [7:0]       fraction
);

  // A value of 0 gives exponent 0 and fraction 0, the same as a value of 1
  always_comb begin
    exponent = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        exponent = 6'(i);
      end
    end
  end

  assign fraction = 8'({value, 8'b0} >> exponent);

endmodule
