// Logic of the candidate-threshold change, added to the routed database
//
// Inputs are taken from the QN pins of existing and new scan flops, so each
// register arrives inverted (name_n). The old D nets of the registers whose
// function changes come in as *_old, and the outputs replace them at the D
// pins. The rest of the block is untouched, and the equivalence check proves
// the result against a synthesis of the patched RTL.
module cand_min_delta (
  // Register bridge, core side
  input  wire        reset_n,
  input  wire        execute_n,
  input  wire        abandoned_n,
  input  wire        request_n,
  input  wire        fabric_in_reset_n,
  input  wire        write_n,
  input  wire [15:0] address_n,
  input  wire [15:0] write_data_n,
  input  wire        table_select_n,
  input  wire        result_select_n,
  input  wire        select_n,
  input  wire [15:0] cand_min_n,
  input  wire [15:0] rdata_old,
  input  wire        error_old,

  // Ranking and rescan
  input  wire [15:0] sinr_n,
  input  wire        in_sync_n,
  input  wire        sinr_eligible_n,
  input  wire [15:0] memory_data,
  input  wire        scan_valid_old,

  output wire        select_d,
  output wire        gate_enable,
  output wire [15:0] cand_min_d,
  output wire [15:0] rdata_d,
  output wire        error_d,
  output wire        sinr_eligible_d,
  output wire        eligible_n,
  output wire        scan_valid_d
);

  wire        reset = ~reset_n;
  wire [15:0] address = ~address_n;
  wire [15:0] cand_min = ~cand_min_n;
  wire [15:0] sinr = ~sinr_n;
  wire        select = ~select_n;
  wire        write = ~write_n;

  // Decode of word 15, loaded by the control_select clock gate in DECODE
  assign select_d = (address[1:0] == 2'd0) & (address[15:8] == 8'h00) & (address[7:2] == 6'd15);

  // Register write and the bridge's local completion, as in lory_regs
  wire perform = ~execute_n & abandoned_n & ~request_n & fabric_in_reset_n;
  wire register_write = perform & write;
  wire result_start_term = ~result_select_n & (address[2] | ~write);
  wire local_done = perform & table_select_n & ~result_start_term;
  wire threshold_read = local_done & select;

  // CAND_MIN flops behind their own clock gate
  assign gate_enable = reset | (register_write & select);
  assign cand_min_d = reset ? 16'h8000 : ~write_data_n;

  // Read data and error, under the bridge_rdata clock gate
  assign rdata_d = rdata_old | ({16{threshold_read}} & cand_min);
  assign error_d = error_old & ~threshold_read;

  // Eligibility for the top four
  assign sinr_eligible_d = $signed(sinr) >= $signed(cand_min);
  assign eligible_n = in_sync_n | sinr_eligible_n;

  // Rescan entry valid, under the scan_entry clock gate
  assign scan_valid_d = scan_valid_old & ($signed(memory_data) >= $signed(cand_min));

endmodule
