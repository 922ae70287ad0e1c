// Pilot buffer: eight single-port banks, slot states, write buffer and lane reads
//
// Every beat writes one bank pair (two REs, one word address). Beats wait in
// order in a write buffer, and up to two beats leave it each cycle when their
// pairs are not read. Estimator reads always win a bank. Every bank access,
// read or write, is registered in a port stage placed beside its bank, so a
// read and a write keep their order and the SRAM pins see only flops. Read
// data is registered beside each bank and the lane multiplexers follow that
// register. A slot is ready once the last beat of its beam has left the
// write buffer.
module lory_pilot_buffer #(
  parameter int LANES    = 2,
  parameter int WB_DEPTH = 8
) (
  input  logic               clk,
  input  logic               reset,

  input  logic               port_valid,
  input  logic               slot_take,
  input  logic               slot_abandon,
  input  logic [2:0]         slot_abandon_index,
  output logic               spare_valid,
  output logic [2:0]         spare_slot,
  output logic [4:0]         wb_count,

  input  logic               d_write,
  input  logic [2:0]         d_slot,
  input  logic [6:0]         d_beat,
  input  logic [127:0]       d_data,
  input  logic               d_last,

  input  logic [LANES-1:0]   rd_valid,
  input  logic [LANES*3-1:0] rd_slot,
  input  logic [LANES*8-1:0] rd_re,
  input  logic               release_valid,
  input  logic [2:0]         release_slot,
  input  logic               avoid_first_valid,
  input  logic [2:0]         avoid_first_slot,
  input  logic               avoid_second_valid,
  input  logic [2:0]         avoid_second_slot,

  output logic [7:0]         slot_ready,
  output logic [7:0]         retire_early,
  output logic [LANES*64-1:0] lane_data,

  output logic               banks_clock_request
);

  localparam bit GROUPS = (LANES >= 3);
  localparam int PTR_BITS = $clog2(WB_DEPTH);

  // Bank pair of a slot and beat
  function automatic logic [1:0] beat_pair(input logic [2:0] slot, input logic [6:0] beat);
    if (GROUPS) begin
      return {slot[0], beat[0]};
    end
    return slot[1:0];
  endfunction

  function automatic logic [7:0] beat_address(input logic [2:0] slot, input logic [6:0] beat);
    if (GROUPS) begin
      return {slot[2:1], beat[6:1]};
    end
    return {slot[2], beat};
  endfunction

  function automatic logic [2:0] re_bank(input logic [2:0] slot, input logic [7:0] re);
    if (GROUPS) begin
      return {slot[0], re[1:0]};
    end
    return {slot[1:0], re[0]};
  endfunction

  function automatic logic [7:0] re_address(input logic [2:0] slot, input logic [7:0] re);
    if (GROUPS) begin
      return {slot[2:1], re[7:2]};
    end
    return {slot[2], re[7:1]};
  endfunction

  // Slot states
  logic [7:0] slot_free;
  logic [7:0] retire_mask;
  logic [7:0] take_mask;
  logic [7:0] abort_mask;
  logic [7:0] release_mask;

  assign take_mask    = slot_take ? (8'd1 << spare_slot) : 8'd0;
  assign abort_mask   = slot_abandon ? (8'd1 << slot_abandon_index) : 8'd0;
  assign release_mask = release_valid ? (8'd1 << release_slot) : 8'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free  <= 8'hff;
      slot_ready <= 8'h00;
    end else begin
      slot_free  <= (slot_free & ~take_mask) | abort_mask | release_mask;
      slot_ready <= (slot_ready | retire_mask) & ~take_mask & ~abort_mask & ~release_mask;
    end
  end

  // Allocator, away from the banks of the next two beams to be read
  logic [7:0] avoid_first_mask;
  logic [7:0] avoid_second_mask;
  logic [7:0] tier_both;
  logic [7:0] tier_second;
  logic [7:0] tier_first;
  logic [7:0] tier_choice;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (GROUPS) begin
        avoid_first_mask[s]  = avoid_first_valid && (avoid_first_slot[0] == s[0]);
        avoid_second_mask[s] = avoid_second_valid && (avoid_second_slot[0] == s[0]);
      end else begin
        avoid_first_mask[s]  = avoid_first_valid && (avoid_first_slot[1:0] == s[1:0]);
        avoid_second_mask[s] = avoid_second_valid && (avoid_second_slot[1:0] == s[1:0]);
      end
    end
  end

  assign tier_both   = slot_free & ~avoid_first_mask & ~avoid_second_mask;
  assign tier_second = slot_free & ~avoid_second_mask;
  assign tier_first  = slot_free & ~avoid_first_mask;

  always_comb begin
    if (tier_both != 8'd0) begin
      tier_choice = tier_both;
    end else if (tier_second != 8'd0) begin
      tier_choice = tier_second;
    end else if (tier_first != 8'd0) begin
      tier_choice = tier_first;
    end else begin
      tier_choice = slot_free;
    end
  end

  always_comb begin
    spare_slot = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (tier_choice[s]) begin
        spare_slot = 3'(s);
      end
    end
  end

  assign spare_valid = slot_free != 8'd0;

  // Lane read requests
  logic [LANES-1:0][2:0] lane_bank;
  logic [LANES-1:0][7:0] lane_address;
  logic [7:0]            read_mask;
  logic [7:0][7:0]       read_address;

  always_comb begin
    read_mask    = 8'd0;
    read_address = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_bank[l]    = re_bank(rd_slot[3*l +: 3], rd_re[8*l +: 8]);
      lane_address[l] = re_address(rd_slot[3*l +: 3], rd_re[8*l +: 8]);
      if (rd_valid[l]) begin
        read_mask[lane_bank[l]]    = 1'b1;
        read_address[lane_bank[l]] = lane_address[l];
      end
    end
  end

  // Write buffer. The head pointer is one-hot, so an entry is picked by an
  // AND-OR of its own select bit, and the second entry is the head rotated.
  logic [WB_DEPTH-1:0][127:0] wb_data;
  logic [WB_DEPTH-1:0][2:0]   wb_slot;
  logic [WB_DEPTH-1:0][3:0]   wb_pair;
  logic [WB_DEPTH-1:0][7:0]   wb_address;
  logic [WB_DEPTH-1:0]        wb_last;
  logic [WB_DEPTH-1:0]        wb_head;
  logic [WB_DEPTH-1:0]        wb_second;
  logic [PTR_BITS-1:0]        wb_tail;
  logic                       wb_empty;
  logic                       wb_single;

  function automatic logic [PTR_BITS-1:0] wrap_next(input logic [PTR_BITS-1:0] pointer);
    if (pointer == PTR_BITS'(WB_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  function automatic logic [WB_DEPTH-1:0] rotate_one(input logic [WB_DEPTH-1:0] pointer);
    return {pointer[WB_DEPTH-2:0], pointer[WB_DEPTH-1]};
  endfunction

  assign wb_second = rotate_one(wb_head);

  // Bank pair (one-hot) and word address of the arriving beat
  logic [3:0] d_pair;
  logic [7:0] d_address;

  assign d_pair    = 4'd1 << beat_pair(d_slot, d_beat);
  assign d_address = beat_address(d_slot, d_beat);

  // Buffered entries at the head and second position
  logic [127:0] head_data;
  logic [2:0]   head_slot;
  logic [3:0]   head_pair;
  logic [7:0]   head_address;
  logic         head_last;
  logic [127:0] next_data;
  logic [2:0]   next_slot;
  logic [3:0]   next_pair;
  logic [7:0]   next_address;
  logic         next_last;

  always_comb begin
    head_data    = '0;
    head_slot    = '0;
    head_pair    = '0;
    head_address = '0;
    head_last    = 1'b0;
    next_data    = '0;
    next_slot    = '0;
    next_pair    = '0;
    next_address = '0;
    next_last    = 1'b0;
    for (int e = 0; e < WB_DEPTH; e++) begin
      head_data    = head_data | (wb_data[e] & {128{wb_head[e]}});
      head_slot    = head_slot | (wb_slot[e] & {3{wb_head[e]}});
      head_pair    = head_pair | (wb_pair[e] & {4{wb_head[e]}});
      head_address = head_address | (wb_address[e] & {8{wb_head[e]}});
      head_last    = head_last | (wb_last[e] & wb_head[e]);
      next_data    = next_data | (wb_data[e] & {128{wb_second[e]}});
      next_slot    = next_slot | (wb_slot[e] & {3{wb_second[e]}});
      next_pair    = next_pair | (wb_pair[e] & {4{wb_second[e]}});
      next_address = next_address | (wb_address[e] & {8{wb_second[e]}});
      next_last    = next_last | (wb_last[e] & wb_second[e]);
    end
  end

  // Drain candidates in order: buffered beats, then the beat arriving now
  logic         first_valid;
  logic [127:0] first_data;
  logic [2:0]   first_slot;
  logic [3:0]   first_pair;
  logic [7:0]   first_address;
  logic         first_last;
  logic         second_valid;
  logic [127:0] second_data;
  logic [2:0]   second_slot;
  logic [3:0]   second_pair;
  logic [7:0]   second_address;
  logic         second_last;

  always_comb begin
    if (!wb_empty) begin
      first_valid   = 1'b1;
      first_data    = head_data;
      first_slot    = head_slot;
      first_pair    = head_pair;
      first_address = head_address;
      first_last    = head_last;
    end else begin
      first_valid   = d_write;
      first_data    = d_data;
      first_slot    = d_slot;
      first_pair    = d_pair;
      first_address = d_address;
      first_last    = d_last;
    end
    if (!wb_empty && !wb_single) begin
      second_valid   = 1'b1;
      second_data    = next_data;
      second_slot    = next_slot;
      second_pair    = next_pair;
      second_address = next_address;
      second_last    = next_last;
    end else begin
      second_valid   = wb_single && d_write;
      second_data    = d_data;
      second_slot    = d_slot;
      second_pair    = d_pair;
      second_address = d_address;
      second_last    = d_last;
    end
  end

  // Pairs free of estimator reads this cycle
  logic [3:0] pair_open;
  logic       first_go;
  logic       second_go;
  logic       d_enqueue;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_open[p] = !read_mask[2*p] && !read_mask[2*p + 1];
    end
  end

  assign first_go  = first_valid && ((first_pair & pair_open) != 4'd0);
  assign second_go = first_go && second_valid && ((second_pair & first_pair) == 4'd0)
                  && ((second_pair & pair_open) != 4'd0);

  // The arriving beat is buffered unless it was written straight away
  assign d_enqueue = d_write && !(wb_empty && first_go) && !(wb_single && second_go);

  // A last beat written straight from the D stage is announced in the same
  // cycle, from the D-stage flops alone, so the estimator can start reading
  // the slot next cycle without waiting on the buffer's head multiplexer.
  // Reads and writes pass the same port stage, so that read still follows
  // the write at the bank.
  logic direct_go;

  assign direct_go = d_write && wb_empty && ((d_pair & pair_open) != 4'd0);

  always_comb begin
    retire_early = 8'd0;
    if (direct_go && d_last) begin
      retire_early[d_slot] = 1'b1;
    end
  end

  always_comb begin
    retire_mask = 8'd0;
    if (first_go && first_last) begin
      retire_mask[first_slot] = 1'b1;
    end
    if (second_go && second_last) begin
      retire_mask[second_slot] = 1'b1;
    end
  end

  logic [4:0] wb_popped;
  logic [4:0] wb_count_next;

  always_comb begin
    wb_popped = 5'd0;
    if (first_go && !wb_empty) begin
      wb_popped = 5'd1;
    end
    if (second_go && !wb_empty && !wb_single) begin
      wb_popped = 5'd2;
    end
  end

  assign wb_count_next = wb_count - wb_popped + 5'(d_enqueue);

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_head   <= WB_DEPTH'(1);
      wb_tail   <= '0;
      wb_count  <= '0;
      wb_empty  <= 1'b1;
      wb_single <= 1'b0;
    end else begin
      if (wb_popped == 5'd1) begin
        wb_head <= wb_second;
      end else if (wb_popped == 5'd2) begin
        wb_head <= rotate_one(wb_second);
      end
      if (d_enqueue) begin
        wb_tail <= wrap_next(wb_tail);
      end
      wb_count  <= wb_count_next;
      wb_empty  <= wb_count_next == 5'd0;
      wb_single <= wb_count_next == 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (d_enqueue) begin
      wb_data[wb_tail]    <= d_data;
      wb_slot[wb_tail]    <= d_slot;
      wb_pair[wb_tail]    <= d_pair;
      wb_address[wb_tail] <= d_address;
      wb_last[wb_tail]    <= d_last;
    end
  end

  // Bank accesses of this cycle. Write data needs no gating, because a
  // bank only takes it with its write enable.
  logic [7:0]            write_mask;
  logic [7:0][7:0]       write_address;
  logic [7:0][63:0]      write_data;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      write_mask[2*p]        = (first_go && first_pair[p]) || (second_go && second_pair[p]);
      write_mask[2*p + 1]    = write_mask[2*p];
      write_address[2*p]     = first_pair[p] ? first_address : second_address;
      write_address[2*p + 1] = write_address[2*p];
      write_data[2*p]        = first_pair[p] ? first_data[63:0] : second_data[63:0];
      write_data[2*p + 1]    = first_pair[p] ? first_data[127:64] : second_data[127:64];
    end
  end

  // Port stage beside each bank
  logic [7:0]            port_enable;
  logic [7:0]            port_write;
  logic [7:0]            port_read;
  logic [7:0][7:0]       port_address;
  logic [7:0][63:0]      port_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_enable <= 8'd0;
      port_write  <= 8'd0;
      port_read   <= 8'd0;
    end else begin
      port_enable <= read_mask | write_mask;
      port_write  <= write_mask;
      port_read   <= read_mask;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (read_mask[b]) begin
        port_address[b] <= read_address[b];
      end else if (write_mask[b]) begin
        port_address[b] <= write_address[b];
      end
      if (write_mask[b]) begin
        port_data[b] <= write_data[b];
      end
    end
  end

  // Banks
  logic [7:0][63:0]      bank_out;
  logic [7:0][63:0]      bank_held;
  logic [7:0]            bank_read_done;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    lory_sram_256x64 u_bank (
      .clk        (clk),
      .enable     (port_enable[b]),
      .write      (port_write[b]),
      .address    (port_address[b]),
      .write_data (port_data[b]),
      .read_data  (bank_out[b])
    );
  end

  // Read data registered beside each bank
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_read_done <= 8'd0;
    end else begin
      bank_read_done <= port_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (bank_read_done[b]) begin
        bank_held[b] <= bank_out[b];
      end
    end
  end

  // Lane multiplexers, select delayed to the held data
  logic [LANES-1:0][2:0] lane_bank_port;
  logic [LANES-1:0][2:0] lane_bank_read;
  logic [LANES-1:0][7:0] lane_bank_held;

  always_ff @(posedge clk) begin
    lane_bank_port <= lane_bank;
    lane_bank_read <= lane_bank_port;
    for (int l = 0; l < LANES; l++) begin
      lane_bank_held[l] <= 8'd1 << lane_bank_read[l];
    end
  end

  always_comb begin
    lane_data = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < 8; b++) begin
        lane_data[64*l +: 64] = lane_data[64*l +: 64] | (bank_held[b] & {64{lane_bank_held[l][b]}});
      end
    end
  end

  assign banks_clock_request = port_valid || d_write || !wb_empty || (|rd_valid)
                            || (|port_enable) || (|bank_read_done) || release_valid;

endmodule
