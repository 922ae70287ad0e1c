// Gold sequence generator for pilot descrambling, four sequence bits a beat
//
// The state holds x1 and x2 at position 1600 + 4j for beat j of a beam. When
// the configuration word of a new beam arrives, the state is loaded from
// c_init through a fixed GF(2) matrix (x2 after 1600 steps) and a constant
// (x1 after 1600 steps), both worked out at elaboration, one cycle before
// the beam's first beat needs it. Each written beat then advances the state
// by four steps.
module lory_gold (
  input  logic        clk,
  input  logic        load,
  input  logic        advance,
  input  logic [30:0] c_init,
  output logic [3:0]  bits
);

  // x2 after 1600 steps, row i gives x2(1600 + i) as a mask of c_init bits
  function automatic logic [30:0][30:0] x2_jump_rows();
    logic [30:0][30:0] rows;
    logic [30:0]       feedback;
    for (int i = 0; i < 31; i++) begin
      rows[i] = 31'd1 << i;
    end
    for (int n = 0; n < 1600; n++) begin
      feedback = rows[0] ^ rows[1] ^ rows[2] ^ rows[3];
      for (int i = 0; i < 30; i++) begin
        rows[i] = rows[i + 1];
      end
      rows[30] = feedback;
    end
    return rows;
  endfunction

  // x1 after 1600 steps from x1(0) = 1
  function automatic logic [30:0] x1_jump_state();
    logic [30:0] state;
    logic        feedback;
    state = 31'd1;
    for (int n = 0; n < 1600; n++) begin
      feedback = state[0] ^ state[3];
      state = {feedback, state[30:1]};
    end
    return state;
  endfunction

  localparam logic [30:0][30:0] X2_JUMP = x2_jump_rows();
  localparam logic [30:0]       X1_JUMP = x1_jump_state();

  logic [30:0] x1_state;
  logic [30:0] x2_state;
  logic [30:0] x2_jump;
  logic [30:0] x1_next;
  logic [30:0] x2_next;

  // Jump by matrix
  always_comb begin
    for (int i = 0; i < 31; i++) begin
      x2_jump[i] = ^(X2_JUMP[i] & c_init);
    end
  end

  assign bits = x1_state[3:0] ^ x2_state[3:0];

  // Four steps of both recurrences
  always_comb begin
    x1_next = {4'b0, x1_state[30:4]};
    x2_next = {4'b0, x2_state[30:4]};
    for (int k = 0; k < 4; k++) begin
      x1_next[27 + k] = x1_state[3 + k] ^ x1_state[k];
      x2_next[27 + k] = x2_state[3 + k] ^ x2_state[2 + k] ^ x2_state[1 + k] ^ x2_state[k];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      x1_state <= X1_JUMP;
      x2_state <= x2_jump;
    end else if (advance) begin
      x1_state <= x1_next;
      x2_state <= x2_next;
    end
  end

endmodule
