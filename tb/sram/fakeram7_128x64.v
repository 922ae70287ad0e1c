// Behavioural model of fakeram7_128x64 for simulation: one read or write a cycle,
// read data registered, unknown after a cycle without enable
module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input  wire [6:0] addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:127];

  // Power-up contents on request (+results_fill=HEX), so that a run can show
  // that the block never uses a word that was not written since reset
  reg [63:0] fill;
  integer    word;

  initial begin
    if ($value$plusargs("results_fill=%h", fill))
      for (word = 0; word < 128; word = word + 1)
        mem[word] = fill;
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
