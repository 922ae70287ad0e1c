// Failure detection, candidate ranking and per-beam results.
// Each measurement is taken in one step and then worked through a short
// sequence: result word, failure reports, ranking (with a rescan of the
// results memory when a top-four member worsens) and the top-four report.
// Ranking compares are registered while the result word and failure reports
// go out, so the sequence only ever decides on registered flags.
// The results memory serves the ingress configuration read first, then this
// sequence, then register access. Timers only move on prescaler ticks.
module lory_ctrl (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         tick,
  input  logic [15:0]  timer_load,
  input  logic [7:0]   bfi_max,
  input  logic [7:0]   rs_enable,
  input  logic [47:0]  rs_beam,
  input  logic [7:0]   fail_clear,
  output logic [7:0]   fail_status,
  output logic [255:0] rs_state,
  output logic [3:0]   top_valid,
  output logic [23:0]  top_beam,
  output logic [63:0]  top_sinr,
  output logic [31:0]  measured_count,
  output logic         rescan_busy,

  input  logic         cfg_rd_en,
  input  logic [5:0]   cfg_rd_beam,
  output logic [63:0]  cfg_rd_data,
  output logic [63:0]  beam_configured,

  input  logic         res_req,
  input  logic         res_write,
  input  logic [6:0]   res_addr,
  input  logic [63:0]  res_wdata,
  output logic         res_ack,
  output logic [63:0]  res_rdata,

  input  logic         meas_valid,
  output logic         meas_ready,
  input  logic [5:0]   meas_beam,
  input  logic         meas_kind,
  input  logic         meas_candidate,
  input  logic [15:0]  meas_sinr,
  input  logic [5:0]   meas_bler_index,
  input  logic         meas_in_sync,
  input  logic         meas_out_of_sync,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,
  output logic         rpt_group,

  output logic         control_clock_request
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    FAIL_REPORT,
    RANK,
    RESCAN,
    TOP_REPORT
  } state_t;

  state_t state;

  // Report output register
  logic        report_free;
  logic        report_load;
  logic [63:0] report_word;

  assign report_free = ~rpt_valid | rpt_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      rpt_valid <= 1'b0;
    end else if (report_load) begin
      rpt_valid <= 1'b1;
    end else if (rpt_ready) begin
      rpt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (report_load) begin
      rpt_data <= report_word;
    end
  end

  assign rpt_group = (state != IDLE) | rpt_valid;

  // Measurement capture
  logic        accept;
  logic [5:0]  beam;
  logic        candidate;
  logic [15:0] sinr;
  logic [5:0]  bler_index;
  logic        in_sync;
  logic        out_of_sync;
  logic [31:0] sequence_number;

  assign meas_ready = (state == IDLE) & report_free;
  assign accept     = meas_valid & meas_ready;
  assign sequence_number   = measured_count;

  always_ff @(posedge clk) begin
    if (accept) begin
      beam        <= meas_beam;
      candidate   <= meas_candidate;
      sinr        <= meas_sinr;
      bler_index  <= meas_bler_index;
      in_sync     <= meas_in_sync;
      out_of_sync <= meas_out_of_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      measured_count <= 32'd0;
    end else if (accept) begin
      measured_count <= measured_count + 32'd1;
    end
  end

  // Failure-instance counters. A tick in the same cycle as a measurement
  // is applied first, so an expiry clears the counter before the increment.
  logic [7:0]  counter [8];
  logic [7:0]  restart_pending;
  logic [15:0] timer [8];
  logic [7:0]  expire;
  logic [7:0]  instance_hit;
  logic [7:0]  failure;
  logic [7:0]  fail_pending;
  logic [8:0]  counter_limit;

  assign counter_limit = (bfi_max == 8'd0) ? 9'd1 : 9'(bfi_max);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      expire[i]       = tick & ~restart_pending[i] & (timer[i] == 16'd1);
      instance_hit[i] = accept & meas_out_of_sync & rs_enable[i] & (rs_beam[6*i +: 6] == meas_beam);
    end
  end

  logic [8:0] counted [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      counted[i] = (expire[i] ? 9'd0 : 9'(counter[i])) + 9'd1;
      failure[i] = instance_hit[i] & (counted[i] >= counter_limit);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (reset) begin
        counter[i]         <= 8'd0;
        restart_pending[i] <= 1'b0;
      end else if (instance_hit[i]) begin
        restart_pending[i] <= 1'b1;
        counter[i]         <= failure[i] ? 8'd0 : counted[i][7:0];
      end else begin
        if (expire[i]) begin
          counter[i] <= 8'd0;
        end
        if (tick) begin
          restart_pending[i] <= 1'b0;
        end
      end
    end
  end

  // FAIL is sticky, and a new failure wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      fail_status <= 8'd0;
    end else begin
      fail_status <= failure | (fail_status & ~fail_clear);
    end
  end

  // Detection timers, clocked only around ticks
  logic timer_clk;

  lory_clock_gate u_timer_gate (
    .clk       (clk_free),
    .enable    (tick | reset | (|restart_pending)),
    .scan_en   (scan_en),
    .gated_clk (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (reset) begin
        timer[i] <= 16'd0;
      end else if (tick) begin
        if (restart_pending[i]) begin
          timer[i] <= timer_load;
        end else if (timer[i] != 16'd0) begin
          timer[i] <= timer[i] - 16'd1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rs_state[32*i +: 32] = {timer[i], restart_pending[i], 7'd0, counter[i]};
    end
  end

  // Results memory port
  logic        memory_enable;
  logic        memory_write;
  logic [6:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;
  logic        control_write;
  logic        scan_issue;
  logic        access_start;
  logic        access_pending;
  logic        read_pending;
  logic        scan_pending;
  logic [5:0]  scan_pending_beam;
  logic        scan_entry_valid;
  logic [5:0]  scan_pointer;
  logic        scan_issued_all;
  logic [63:0] result_word;

  assign result_word = {sequence_number, 1'b1, 4'd0, candidate, out_of_sync, in_sync, 2'd0, bler_index, sinr};

  assign control_write = (state == WRITE) & ~cfg_rd_en;
  assign scan_issue    = (state == RESCAN) & ~scan_issued_all & ~cfg_rd_en;
  assign access_start  = res_req & ~access_pending & ~res_ack & ~cfg_rd_en & ~control_write & (state != RESCAN);

  always_comb begin
    memory_enable     = 1'b1;
    memory_write      = 1'b0;
    memory_address    = {cfg_rd_beam, 1'b0};
    memory_write_data = result_word;
    if (cfg_rd_en) begin
      memory_address = {cfg_rd_beam, 1'b0};
    end else if (control_write) begin
      memory_write   = 1'b1;
      memory_address = {beam, 1'b1};
    end else if (scan_issue) begin
      memory_address = {scan_pointer, 1'b1};
    end else if (access_start) begin
      memory_write      = res_write;
      memory_address    = res_addr;
      memory_write_data = res_wdata;
    end else begin
      memory_enable = 1'b0;
    end
  end

  lory_sram_128x64 u_results (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending     <= 1'b0;
      access_pending   <= 1'b0;
      res_ack          <= 1'b0;
      scan_pending     <= 1'b0;
      scan_entry_valid <= 1'b0;
    end else begin
      read_pending     <= memory_enable & ~memory_write;
      access_pending   <= access_start;
      res_ack          <= access_pending;
      scan_pending     <= scan_issue;
      scan_entry_valid <= scan_pending;
    end
  end

  // Read data is registered once and serves all three readers
  always_ff @(posedge clk) begin
    if (read_pending) begin
      cfg_rd_data <= memory_read_data;
    end
  end

  assign res_rdata = cfg_rd_data;

  // Configured flags, set when software commits a configuration word
  always_ff @(posedge clk) begin
    if (reset) begin
      beam_configured <= 64'd0;
    end else if (access_start && res_write && !res_addr[0]) begin
      beam_configured[res_addr[6:1]] <= 1'b1;
    end
  end

  // Written flags keep a rescan away from result words not written since reset
  // or since the beam was last configured, because such a word belongs to no
  // measurement of the beam as it is now set up.
  logic [63:0] result_written;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_written <= 64'd0;
    end else if (control_write) begin
      result_written[beam] <= 1'b1;
    end else if (access_start && res_write) begin
      result_written[res_addr[6:1]] <= res_addr[0];
    end
  end

  // Ranking
  // The top four and the new entry stay fixed from accept to RANK. Their compares
  // are registered in the first WRITE cycle and the new list in the next cycle,
  // so both are settled when RANK reads them (WRITE and FAIL_REPORT each take at
  // least one cycle). The registers below have no enable and simply follow.
  typedef struct packed {
    logic        valid;
    logic [5:0]  beam;
    logic [15:0] sinr;
  } entry_t;

  typedef entry_t [3:0] list_t;

  function automatic logic ahead_of(input entry_t listed, input entry_t entry);
    if ($signed(listed.sinr) != $signed(entry.sinr)) begin
      return $signed(listed.sinr) > $signed(entry.sinr);
    end
    return listed.beam < entry.beam;
  endfunction

  // Insert into a sorted list whose valid entries come first. An entry ahead of
  // the new one keeps its place, the new one takes the first other place, and
  // the rest move down by one.
  function automatic list_t insert(input list_t list, input logic [3:0] ahead, input entry_t entry);
    logic [3:0] keep;
    list_t      result;
    for (int k = 0; k < 4; k++) begin
      keep[k] = list[k].valid & ahead[k];
    end
    result = list;
    if (entry.valid) begin
      if (!keep[0]) begin
        result[0] = entry;
      end
      for (int k = 1; k < 4; k++) begin
        if (!keep[k]) begin
          result[k] = keep[k-1] ? entry : list[k-1];
        end
      end
    end
    return result;
  endfunction

  function automatic logic differs(input list_t list, input list_t reference);
    logic result;
    result = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (list[k].valid != reference[k].valid) begin
        result = 1'b1;
      end
      if (list[k].valid && list[k].beam != reference[k].beam) begin
        result = 1'b1;
      end
    end
    return result;
  endfunction

  list_t  top;
  list_t  next_top;
  entry_t new_entry;
  logic   worsened;
  logic   top_changed;
  logic   top_update;
  logic   scan_final;
  logic   scan_done;

  assign new_entry = '{valid: in_sync, beam: beam, sinr: sinr};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      top_valid[j]         = top[j].valid;
      top_beam[6*j +: 6]   = top[j].beam;
      top_sinr[16*j +: 16] = top[j].sinr;
    end
  end

  // Compare stage
  logic [3:0] member;
  logic [3:0] top_ahead;
  logic [3:0] top_above;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      member[j]    <= top[j].valid & (top[j].beam == beam);
      top_ahead[j] <= ahead_of(top[j], new_entry);
      top_above[j] <= $signed(top[j].sinr) > $signed(sinr);
    end
  end

  // List stage: the top four without this beam, closed up, then the insertion
  logic [3:0] past_member;
  list_t      base;
  logic [3:0] base_ahead;
  list_t      ranked;

  assign past_member = {|member[3:0], |member[2:0], |member[1:0], member[0]};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      base[k]       = past_member[k] ? top[k+1] : top[k];
      base_ahead[k] = past_member[k] ? top_ahead[k+1] : top_ahead[k];
    end
    base[3]       = past_member[3] ? entry_t'(0) : top[3];
    base_ahead[3] = top_ahead[3];
  end

  assign ranked = insert(base, base_ahead, new_entry);

  // Rescan entry, captured from the memory output beside the read register
  logic   scan_entry_last;
  logic   scan_pending_written;
  entry_t scan_entry;
  logic [3:0] scan_ahead;
  list_t  scanned;

  always_ff @(posedge clk) begin
    if (scan_issue) begin
      scan_pending_beam    <= scan_pointer;
      scan_pending_written <= result_written[scan_pointer];
    end
    if (scan_pending) begin
      scan_entry.valid <= scan_pending_written & memory_read_data[31] & memory_read_data[24] & memory_read_data[26];
      scan_entry.beam  <= scan_pending_beam;
      scan_entry.sinr  <= memory_read_data[15:0];
      scan_entry_last  <= scan_pending_beam == 6'd63;
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      scan_ahead[j] = ahead_of(next_top[j], scan_entry);
    end
  end

  assign scanned = insert(next_top, scan_ahead, scan_entry);

  // Next top four: the ranked list outside a rescan, rebuilt from empty during one
  always_ff @(posedge clk) begin
    if (state == RANK) begin
      next_top <= '0;
    end else if (state == RESCAN) begin
      if (scan_entry_valid) begin
        next_top <= scanned;
      end
    end else begin
      next_top <= ranked;
    end
  end

  always_ff @(posedge clk) begin
    worsened <= (|member) & (~in_sync | (|(member & top_above)));
    if (state == RESCAN) begin
      top_changed <= differs(next_top, top);
    end else begin
      top_changed <= differs(ranked, top);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_final <= 1'b0;
      scan_done  <= 1'b0;
    end else begin
      scan_final <= scan_entry_valid & scan_entry_last;
      scan_done  <= scan_final;
    end
  end

  assign top_update = ((state == RANK) & candidate & ~worsened)
                    | ((state == RESCAN) & scan_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      top <= '0;
    end else if (top_update) begin
      top <= next_top;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RANK) begin
      scan_pointer    <= 6'd0;
      scan_issued_all <= 1'b0;
    end else if (scan_issue) begin
      scan_pointer    <= scan_pointer + 6'd1;
      scan_issued_all <= scan_pointer == 6'd63;
    end
  end

  assign rescan_busy = state == RESCAN;

  // Report words
  logic [7:0] fail_lowest;
  logic [2:0] fail_index;

  always_comb begin
    fail_index  = 3'd0;
    fail_lowest = 8'd0;
    for (int i = 7; i >= 0; i--) begin
      if (fail_pending[i]) begin
        fail_index  = 3'(i);
        fail_lowest = 8'(1) << i;
      end
    end
  end

  always_comb begin
    report_load = 1'b0;
    report_word = {4'd1, meas_beam, meas_kind, meas_candidate, meas_in_sync, meas_out_of_sync,
                   meas_bler_index, 4'd0, meas_sinr, measured_count[23:0] + 24'd1};
    if (accept) begin
      report_load = 1'b1;
    end else if (state == FAIL_REPORT && fail_pending != 8'd0 && report_free) begin
      report_load = 1'b1;
      report_word = {4'd2, beam, fail_index, 27'd0, sequence_number[23:0]};
    end else if (state == TOP_REPORT && report_free) begin
      report_load = 1'b1;
      report_word = {4'd3, top_valid, top_beam, top_sinr[15:0], 16'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fail_pending <= 8'd0;
    end else if (accept) begin
      fail_pending <= failure;
    end else if (report_load && state == FAIL_REPORT) begin
      fail_pending <= fail_pending & ~fail_lowest;
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (control_write) begin
            state <= FAIL_REPORT;
          end
        end
        FAIL_REPORT: begin
          if (fail_pending == 8'd0 || (report_load && (fail_pending & ~fail_lowest) == 8'd0)) begin
            state <= RANK;
          end
        end
        RANK: begin
          if (!candidate) begin
            state <= IDLE;
          end else if (worsened) begin
            state <= RESCAN;
          end else if (top_changed) begin
            state <= TOP_REPORT;
          end else begin
            state <= IDLE;
          end
        end
        RESCAN: begin
          if (scan_done) begin
            state <= top_changed ? TOP_REPORT : IDLE;
          end
        end
        TOP_REPORT: begin
          if (report_load) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign control_clock_request = (state != IDLE) | rpt_valid | meas_valid | cfg_rd_en | read_pending
                               | res_req | access_pending | res_ack | tick | (|fail_clear);

endmodule
