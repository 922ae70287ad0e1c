// Shared channel and covariance estimator
//
// Beams are queued at their first beat and measured in arrival order. A read
// sequencer issues one stream of LANES RE reads a cycle, pass one then pass
// two of each beam, and packs the next pass into the lanes left over at a
// pass boundary. A beam whose first beat finds the estimator idle is summed
// for pass one straight from the ingress, so only its pass two reads the
// banks. Pass one writes the subband sums to the scratch memory of the beam
// and forms their subband correction terms. Pass two accumulates the sample
// products of all lanes in one cycle, takes the correction off, and hands the
// covariance over through the holding register.
module lory_estimator #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                reset,

  input  logic                d_write,
  input  logic [6:0]          d_beat,
  input  logic [127:0]        d_data,
  input  logic                d_cut_through,
  input  logic                d_start,
  input  logic [2:0]          d_slot,
  input  logic [5:0]          d_beam,
  input  logic                d_kind,
  input  logic                d_candidate,
  input  logic                d_abort,
  input  logic                d_abort_cut_through,
  output logic                estimator_idle,

  output logic [LANES-1:0]    rd_valid,
  output logic [LANES*3-1:0]  rd_slot,
  output logic [LANES*8-1:0]  rd_re,
  output logic                release_valid,
  output logic [2:0]          release_slot,
  output logic                avoid_first_valid,
  output logic [2:0]          avoid_first_slot,
  output logic                avoid_second_valid,
  output logic [2:0]          avoid_second_slot,
  input  logic [7:0]          slot_ready,
  input  logic [7:0]          retire_early,
  input  logic [LANES*64-1:0] lane_data,

  output logic                cov_valid,
  input  logic                cov_ready,
  output logic [49:0]         cov_r00,
  output logic [49:0]         cov_r11,
  output logic [50:0]         cov_re01,
  output logic [50:0]         cov_im01,
  output logic [5:0]          cov_beam,
  output logic                cov_kind,
  output logic                cov_candidate,
  output logic                cov_scratch,

  input  logic                sc_rd_en,
  input  logic                sc_rd_sel,
  input  logic [4:0]          sc_rd_addr,
  output logic [45:0]         sc_rd_data,
  input  logic [1:0]          eesm_scratch_busy,

  output logic                estimator_clock_request
);

  localparam int SUM_LANES = (LANES > 2) ? LANES : 2;

  typedef struct packed {
    logic [2:0] slot;
    logic [5:0] beam;
    logic       kind;
    logic       candidate;
    logic       cut_through;
    logic       scratch;
  } beam_entry_t;

  // Beam queue in arrival order, the beam being filled is the tail
  beam_entry_t [7:0] queue;
  logic [2:0]        queue_head;
  logic [3:0]        queue_count;
  logic [2:0]        queue_push_index;
  logic [2:0]        queue_second_index;
  beam_entry_t       head;
  logic              head_valid;
  logic              head_ready;
  logic              queue_pop;

  assign queue_push_index   = queue_head + queue_count[2:0] - 3'(d_abort);
  assign queue_second_index = queue_head + 3'd1;
  assign head               = queue[queue_head];
  assign head_valid         = queue_count != 4'd0;
  assign head_ready         = slot_ready[head.slot] || retire_early[head.slot];

  // Scratch assignment
  logic scratch_next;
  logic scratch_base;
  logic scratch_claim_job;
  logic scratch_claim_cut;
  logic scratch_next_free;
  logic hold_scratch;
  logic accumulating;
  logic pass_two_scratch;

  function automatic logic scratch_free(input logic index, input logic [1:0] busy, input logic held,
                                        input logic held_index, input logic active, input logic active_index);
    return !busy[index] && !(held && (held_index == index)) && !(active && (active_index == index));
  endfunction

  // An aborted cut-through beam hands its scratch back
  assign scratch_base      = (d_abort && d_abort_cut_through) ? !scratch_next : scratch_next;
  assign scratch_claim_cut = d_start && d_cut_through;
  assign scratch_next_free = scratch_free(scratch_next, eesm_scratch_busy, cov_valid, hold_scratch,
                                          accumulating, pass_two_scratch);

  // Read sequencer state
  logic        job_active;
  logic        pass_two_pending;
  logic        job_pass;
  logic [8:0]  job_re;
  logic [2:0]  job_slot;
  logic [5:0]  job_beam;
  logic        job_kind;
  logic        job_candidate;
  logic        job_scratch;

  logic        beam_held;
  logic        next_from_head;
  logic        next_pass;
  logic        next_ok;
  logic        job_ending;
  logic        take_next;
  logic [2:0]  current_lanes;
  logic [2:0]  next_slot;
  logic [5:0]  next_beam;
  logic        next_kind;
  logic        next_candidate;
  logic        next_scratch;

  assign beam_held      = job_active || pass_two_pending;
  assign next_from_head = !(job_active ? !job_pass : pass_two_pending);
  assign next_pass      = next_from_head ? head.cut_through : 1'b1;
  assign next_slot      = next_from_head ? head.slot : job_slot;
  assign next_beam      = next_from_head ? head.beam : job_beam;
  assign next_kind      = next_from_head ? head.kind : job_kind;
  assign next_candidate = next_from_head ? head.candidate : job_candidate;
  assign next_scratch   = next_from_head ? (head.cut_through ? head.scratch : scratch_base) : job_scratch;

  always_comb begin
    if (!next_from_head) begin
      next_ok = !accumulating;
    end else if (head_valid && head_ready) begin
      next_ok = head.cut_through ? !accumulating : scratch_next_free;
    end else begin
      next_ok = 1'b0;
    end
  end

  assign job_ending    = job_active && (job_re >= 9'(256 - LANES));
  assign take_next     = next_ok && (!job_active || job_ending);
  assign current_lanes = !job_active ? 3'd0 : (job_ending ? 3'(9'd256 - job_re) : 3'(LANES));
  assign queue_pop     = take_next && next_from_head;
  assign scratch_claim_job = queue_pop && !head.cut_through;

  // Lane assignment for the next cycle
  logic [LANES-1:0]      issue_valid;
  logic [LANES-1:0]      issue_pass;
  logic [LANES-1:0][7:0] issue_re;
  logic [LANES-1:0][2:0] issue_slot;
  logic                  issue_scratch;

  logic [LANES-1:0]      lane_valid_next;
  logic [LANES-1:0]      lane_pass_next;
  logic [LANES-1:0][7:0] lane_re_next;
  logic [LANES-1:0][2:0] lane_slot_next;
  logic                  lane_scratch_next;

  always_comb begin
    lane_scratch_next = job_scratch;
    for (int l = 0; l < LANES; l++) begin
      if (3'(l) < current_lanes) begin
        lane_valid_next[l] = 1'b1;
        lane_pass_next[l]  = job_pass;
        lane_re_next[l]    = 8'(job_re + 9'(l));
        lane_slot_next[l]  = job_slot;
      end else begin
        lane_valid_next[l] = take_next;
        lane_pass_next[l]  = next_pass;
        lane_re_next[l]    = 8'(3'(l) - current_lanes);
        lane_slot_next[l]  = next_slot;
      end
    end
    // Pass-one lanes of one cycle always belong to one beam
    if (!(job_active && !job_pass && (current_lanes != 3'd0))) begin
      lane_scratch_next = (take_next && !next_pass) ? next_scratch : job_scratch;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      job_active       <= 1'b0;
      pass_two_pending <= 1'b0;
      issue_valid      <= '0;
    end else begin
      issue_valid <= lane_valid_next;
      if (take_next) begin
        job_active       <= 1'b1;
        pass_two_pending <= 1'b0;
      end else if (job_ending) begin
        job_active       <= 1'b0;
        pass_two_pending <= !job_pass;
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_pass    <= lane_pass_next;
    issue_re      <= lane_re_next;
    issue_slot    <= lane_slot_next;
    issue_scratch <= lane_scratch_next;
    if (take_next) begin
      job_pass      <= next_pass;
      job_re        <= 9'(LANES) - 9'(current_lanes);
      job_slot      <= next_slot;
      job_beam      <= next_beam;
      job_kind      <= next_kind;
      job_candidate <= next_candidate;
      job_scratch   <= next_scratch;
    end else if (job_active) begin
      job_re <= job_re + 9'(LANES);
    end
  end

  // Queue and scratch pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head   <= '0;
      queue_count  <= '0;
      scratch_next <= 1'b0;
    end else begin
      queue_count <= queue_count - 4'(d_abort) + 4'(d_start) - 4'(queue_pop);
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      if (scratch_claim_cut || scratch_claim_job) begin
        scratch_next <= !scratch_base;
      end else begin
        scratch_next <= scratch_base;
      end
    end
  end

  // Scratch of the beam summed from the ingress
  logic cut_scratch;

  always_ff @(posedge clk) begin
    if (scratch_claim_cut) begin
      cut_scratch <= scratch_base;
    end
  end

  always_ff @(posedge clk) begin
    if (d_start) begin
      queue[queue_push_index] <= '{slot:        d_slot,
                                   beam:        d_beam,
                                   kind:        d_kind,
                                   candidate:   d_candidate,
                                   cut_through: d_cut_through,
                                   scratch:     scratch_base};
    end
  end

  assign estimator_idle = !beam_held && (queue_count == 4'd0) && !accumulating && scratch_next_free;

  // Read requests and slot release
  always_comb begin
    release_valid = 1'b0;
    release_slot  = issue_slot[0];
    for (int l = 0; l < LANES; l++) begin
      rd_slot[3*l +: 3] = issue_slot[l];
      rd_re[8*l +: 8]   = issue_re[l];
      if (issue_valid[l] && issue_pass[l] && (issue_re[l] == 8'd255)) begin
        release_valid = 1'b1;
        release_slot  = issue_slot[l];
      end
    end
  end

  assign rd_valid = issue_valid;

  // Bank pressure hints for the allocator
  assign avoid_first_valid  = beam_held || head_valid;
  assign avoid_first_slot   = beam_held ? job_slot : head.slot;
  assign avoid_second_valid = beam_held ? head_valid : (queue_count >= 4'd2);
  assign avoid_second_slot  = beam_held ? head.slot : queue[queue_second_index].slot;

  // Tags follow the reads through the bank port stage to the held bank data
  logic [LANES-1:0]      access_valid;
  logic [LANES-1:0]      access_pass;
  logic [LANES-1:0][7:0] access_re;
  logic                  access_scratch;
  logic [LANES-1:0]      read_valid;
  logic [LANES-1:0]      read_pass;
  logic [LANES-1:0][7:0] read_re;
  logic                  read_scratch;
  logic [LANES-1:0]      held_valid;
  logic [LANES-1:0]      held_pass;
  logic [LANES-1:0][7:0] held_re;
  logic                  held_scratch;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= '0;
      read_valid   <= '0;
      held_valid   <= '0;
    end else begin
      access_valid <= issue_valid;
      read_valid   <= access_valid;
      held_valid   <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_pass    <= issue_pass;
    access_re      <= issue_re;
    access_scratch <= issue_scratch;
    read_pass      <= access_pass;
    read_re        <= access_re;
    read_scratch   <= access_scratch;
    held_pass    <= read_pass;
    held_re      <= read_re;
    held_scratch <= read_scratch;
  end

  // Pass-one input, from the banks or cut through from the ingress. The
  // subband split of the lanes is worked out before the input register.
  logic [SUM_LANES-1:0]       load_valid;
  logic [SUM_LANES-1:0][7:0]  load_re;
  logic                       bank_pass_one;
  logic                       cut_pass_one;

  assign bank_pass_one = |(held_valid & ~held_pass);
  assign cut_pass_one  = d_write && d_cut_through;

  always_comb begin
    load_valid = '0;
    load_re    = '0;
    if (bank_pass_one) begin
      for (int l = 0; l < LANES; l++) begin
        load_valid[l] = held_valid[l] && !held_pass[l];
        load_re[l]    = held_re[l];
      end
    end else if (cut_pass_one) begin
      load_valid[1:0] = 2'b11;
      load_re[0]      = {d_beat, 1'b0};
      load_re[1]      = {d_beat, 1'b1};
    end
  end

  logic [SUM_LANES-1:0] load_first_part;
  logic [SUM_LANES-1:0] load_second_part;
  logic                 load_end;
  logic [3:0]           load_end_index;
  logic                 load_fresh;

  always_comb begin
    logic seen_end;
    logic seen_valid;
    seen_end       = 1'b0;
    seen_valid     = 1'b0;
    load_fresh     = 1'b0;
    load_end       = 1'b0;
    load_end_index = load_re[0][7:4];
    for (int l = 0; l < SUM_LANES; l++) begin
      load_first_part[l]  = load_valid[l] && !seen_end;
      load_second_part[l] = load_valid[l] && seen_end;
      if (load_valid[l] && !seen_valid) begin
        load_fresh = load_re[l][3:0] == 4'd0;
      end
      if (load_valid[l] && (load_re[l][3:0] == 4'd15) && !seen_end) begin
        load_end       = 1'b1;
        load_end_index = load_re[l][7:4];
      end
      seen_valid = seen_valid || load_valid[l];
      seen_end   = seen_end || (load_valid[l] && (load_re[l][3:0] == 4'd15));
    end
  end

  logic [SUM_LANES-1:0]       sum_in_valid;
  logic [SUM_LANES-1:0]       sum_in_first_part;
  logic [SUM_LANES-1:0]       sum_in_second_part;
  logic [SUM_LANES-1:0][63:0] sum_in_sample;
  logic                       sum_in_scratch;
  logic                       subband_end;
  logic [3:0]                 subband_end_index;
  logic                       fresh_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_in_valid       <= '0;
      sum_in_first_part  <= '0;
      sum_in_second_part <= '0;
      subband_end        <= 1'b0;
    end else begin
      sum_in_valid       <= load_valid;
      sum_in_first_part  <= load_first_part;
      sum_in_second_part <= load_second_part;
      subband_end        <= load_end;
    end
  end

  always_ff @(posedge clk) begin
    fresh_start       <= load_fresh;
    subband_end_index <= load_end_index;
    if (bank_pass_one) begin
      sum_in_scratch <= held_scratch;
      for (int l = 0; l < LANES; l++) begin
        sum_in_sample[l] <= lane_data[64*l +: 64];
      end
    end else if (cut_pass_one) begin
      sum_in_scratch   <= scratch_claim_cut ? scratch_base : cut_scratch;
      sum_in_sample[0] <= d_data[63:0];
      sum_in_sample[1] <= d_data[127:64];
    end
  end

  // Subband sums
  logic [79:0] running_sum;
  logic [79:0] first_total;
  logic [79:0] second_total;
  logic        sum_any;

  logic [3:0][SUM_LANES-1:0][19:0] first_operand;
  logic [3:0][SUM_LANES-1:0][19:0] second_operand;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int l = 0; l < SUM_LANES; l++) begin
        first_operand[c][l]  = sum_in_first_part[l] ? 20'($signed(sum_in_sample[l][16*c +: 16])) : 20'd0;
        second_operand[c][l] = sum_in_second_part[l] ? 20'($signed(sum_in_sample[l][16*c +: 16])) : 20'd0;
      end
      first_total[20*c +: 20]  = fresh_start ? 20'd0 : running_sum[20*c +: 20];
      second_total[20*c +: 20] = 20'd0;
      for (int l = 0; l < SUM_LANES; l++) begin
        first_total[20*c +: 20]  = first_total[20*c +: 20] + first_operand[c][l];
        second_total[20*c +: 20] = second_total[20*c +: 20] + second_operand[c][l];
      end
    end
  end

  assign sum_any = |sum_in_valid;

  always_ff @(posedge clk) begin
    if (sum_any) begin
      running_sum <= subband_end ? second_total : first_total;
    end
  end

  // Scratch writes, chain 0 then chain 1 of each finished subband
  logic        store_pending;
  logic        store_phase;
  logic        store_memory;
  logic [3:0]  store_subband;
  logic [79:0] store_value;
  logic [45:0] store_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      store_pending <= 1'b0;
      store_phase   <= 1'b0;
    end else if (subband_end) begin
      store_pending <= 1'b1;
      store_phase   <= 1'b0;
    end else if (store_pending) begin
      store_pending <= !store_phase;
      store_phase   <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (subband_end) begin
      store_memory  <= sum_in_scratch;
      store_subband <= subband_end_index;
      store_value   <= first_total;
    end
  end

  always_comb begin
    if (store_phase) begin
      store_word = {{3{store_value[79]}}, store_value[79:60], {3{store_value[59]}}, store_value[59:40]};
    end else begin
      store_word = {{3{store_value[39]}}, store_value[39:20], {3{store_value[19]}}, store_value[19:0]};
    end
  end

  // Scratch memories, shared with the EESM read port
  logic [1:0]       scratch_read;
  logic [1:0]       scratch_write;
  logic [1:0][45:0] scratch_out;
  logic             scratch_read_done;
  logic             scratch_read_sel;

  for (genvar m = 0; m < 2; m++) begin : g_scratch
    assign scratch_read[m]  = sc_rd_en && (sc_rd_sel == 1'(m));
    assign scratch_write[m] = store_pending && (store_memory == 1'(m)) && !scratch_read[m];

    lory_sram_32x46 u_scratch (
      .clk        (clk),
      .enable     (scratch_read[m] | scratch_write[m]),
      .write      (scratch_write[m]),
      .address    (scratch_read[m] ? sc_rd_addr : {store_subband, store_phase}),
      .write_data (store_word),
      .read_data  (scratch_out[m])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scratch_read_done <= 1'b0;
    end else begin
      scratch_read_done <= sc_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    scratch_read_sel <= sc_rd_sel;
    if (scratch_read_done) begin
      sc_rd_data <= scratch_out[scratch_read_sel];
    end
  end

  // Subband correction terms, as sums of squares in four steps after each
  // subband sum: |H0|^2, |H1|^2, |H0 + H1|^2 and |H0 - j H1|^2
  logic              correct_active;
  logic [1:0]        correct_step;
  logic signed [19:0] estimate_value [4];
  logic signed [20:0] correct_first;
  logic signed [20:0] correct_second;
  logic signed [20:0] presum_real_i;
  logic signed [20:0] presum_real_q;
  logic signed [20:0] presum_turn_i;
  logic signed [20:0] presum_turn_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      correct_active <= 1'b0;
      correct_step   <= 2'd0;
    end else if (subband_end) begin
      correct_active <= 1'b1;
      correct_step   <= 2'd0;
    end else if (correct_active) begin
      correct_active <= correct_step != 2'd3;
      correct_step   <= correct_step + 2'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      estimate_value[i] = store_value[20*i +: 20];
    end
    case (correct_step)
      2'd0: begin
        correct_first  = 21'(estimate_value[0]);
        correct_second = 21'(estimate_value[1]);
      end
      2'd1: begin
        correct_first  = 21'(estimate_value[2]);
        correct_second = 21'(estimate_value[3]);
      end
      2'd2: begin
        correct_first  = presum_real_i;
        correct_second = presum_real_q;
      end
      default: begin
        correct_first  = presum_turn_i;
        correct_second = presum_turn_q;
      end
    endcase
  end

  // Sums for the cross-term squares, ready by the third step
  always_ff @(posedge clk) begin
    if (correct_active && (correct_step == 2'd0)) begin
      presum_real_i <= 21'(estimate_value[0]) + 21'(estimate_value[2]);
      presum_real_q <= 21'(estimate_value[1]) + 21'(estimate_value[3]);
      presum_turn_i <= 21'(estimate_value[0]) + 21'(estimate_value[3]);
      presum_turn_q <= 21'(estimate_value[1]) - 21'(estimate_value[2]);
    end
  end

  // Operands, squares in carry-save form, then the square sums themselves
  logic              square_operand_valid;
  logic [1:0]        square_operand_step;
  logic [3:0]        square_operand_subband;
  logic [20:0]       square_first;
  logic [20:0]       square_second;
  logic [42:0]       square_sum_row;
  logic [42:0]       square_carry_row;
  logic              square_rows_valid;
  logic [1:0]        square_rows_step;
  logic [3:0]        square_rows_subband;
  logic [42:0]       square_rows_sum;
  logic [42:0]       square_rows_carry;
  logic              square_total_valid;
  logic              square_total_final;
  logic [3:0][45:0]  square_operand;
  logic [3:0]        square_negate;
  logic [42:0]       square_rows_total;
  logic [3:0]        correct_use;
  logic [3:0]        correct_negate;

  always_ff @(posedge clk) begin
    if (reset) begin
      square_operand_valid <= 1'b0;
      square_rows_valid    <= 1'b0;
      square_total_valid   <= 1'b0;
    end else begin
      square_operand_valid <= correct_active;
      square_rows_valid    <= square_operand_valid;
      square_total_valid   <= square_rows_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (correct_active) begin
      square_operand_step    <= correct_step;
      square_operand_subband <= store_subband;
      square_first           <= correct_first;
      square_second          <= correct_second;
    end
    if (square_operand_valid) begin
      square_rows_step    <= square_operand_step;
      square_rows_subband <= square_operand_subband;
      square_rows_sum     <= square_sum_row;
      square_rows_carry   <= square_carry_row;
    end
    if (square_rows_valid) begin
      square_total_final <= (square_rows_subband == 4'd15) && (square_rows_step == 2'd3);
      square_negate      <= correct_use & correct_negate;
      for (int q = 0; q < 4; q++) begin
        square_operand[q] <= correct_use[q] ? (46'(square_rows_total) ^ {46{correct_negate[q]}}) : 46'd0;
      end
    end
  end

  // Where each square sum goes, by step: |H0|^2 and |H1|^2 to their power
  // and to both cross terms, |H0 + H1|^2 to the real and |H0 - j H1|^2 to
  // the imaginary cross term. The sums are kept negated.
  assign square_rows_total = square_rows_sum + square_rows_carry;

  always_comb begin
    case (square_rows_step)
      2'd0: begin
        correct_use    = 4'b1101;
        correct_negate = 4'b1001;
      end
      2'd1: begin
        correct_use    = 4'b1110;
        correct_negate = 4'b1010;
      end
      2'd2: begin
        correct_use    = 4'b0100;
        correct_negate = 4'b0100;
      end
      default: begin
        correct_use    = 4'b1000;
        correct_negate = 4'b0000;
      end
    endcase
  end

  lory_square_pair #(
    .WIDTH (21),
    .OUT   (43)
  ) u_correct_square (
    .first     (square_first),
    .second    (square_second),
    .sum_row   (square_sum_row),
    .carry_row (square_carry_row)
  );

  // Correction sums of the beam in pass one and of the last complete beam:
  // entries 0 and 1 hold the powers, entries 2 and 3 twice the cross terms
  logic [3:0][45:0] correct_sum;
  logic [3:0][46:0] correct_wide;
  logic [3:0][45:0] correct_next;
  logic [3:0][45:0] correct_beam;

  // The +1 of a negated square enters as the carry in, so each update is a
  // single carry-propagate add
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      correct_wide[q] = {correct_sum[q], 1'b1} + {square_operand[q], square_negate[q]};
      correct_next[q] = correct_wide[q][46:1];
    end
  end

  // A beam's sums are cleared when its first subband is summed. That comes
  // at least eight cycles after the previous beam's last subband, whose
  // updates take seven.
  always_ff @(posedge clk) begin
    if (subband_end && (subband_end_index == 4'd0)) begin
      correct_sum <= '0;
    end else if (square_total_valid) begin
      correct_sum <= correct_next;
    end
    if (square_total_valid) begin
      if (square_total_final) begin
        correct_beam <= correct_next;
      end
    end
  end

  // Pass-two lanes
  logic [LANES-1:0]       lane_sum_valid;
  logic [LANES-1:0][32:0] lane_r00;
  logic [LANES-1:0][32:0] lane_r11;
  logic [LANES-1:0][32:0] lane_re01;
  logic [LANES-1:0][32:0] lane_im01;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lory_est_lane u_lane (
      .clk       (clk),
      .reset     (reset),
      .valid     (held_valid[l] && held_pass[l]),
      .sample    (lane_data[64*l +: 64]),
      .sum_valid (lane_sum_valid[l]),
      .sum_r00   (lane_r00[l]),
      .sum_r11   (lane_r11[l]),
      .sum_re01  (lane_re01[l]),
      .sum_im01  (lane_im01[l])
    );
  end

  // Pass-two boundary marks, aligned with the lane sums
  logic [6:0] first_mark;
  logic [5:0] middle_mark;
  logic [6:0] last_mark;
  logic       issue_first;
  logic       issue_middle;
  logic       issue_last;

  always_comb begin
    issue_first  = 1'b0;
    issue_middle = 1'b0;
    issue_last   = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      issue_first  = issue_first || (issue_valid[l] && issue_pass[l] && (issue_re[l] == 8'd0));
      issue_middle = issue_middle || (issue_valid[l] && issue_pass[l] && (issue_re[l] == 8'd128));
      issue_last   = issue_last || (issue_valid[l] && issue_pass[l] && (issue_re[l] == 8'd255));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_mark  <= '0;
      middle_mark <= '0;
      last_mark   <= '0;
    end else begin
      first_mark  <= {first_mark[5:0], issue_first};
      middle_mark <= {middle_mark[4:0], issue_middle};
      last_mark   <= {last_mark[5:0], issue_last};
    end
  end

  // Covariance accumulators, all lanes in one cycle. With H the subband sum
  // of d, the sum of (16 d - H)(16 d' - H') over a subband equals
  // 256 sum(d d') - 16 H H', so the lanes multiply samples only and the
  // subband terms of pass one are taken off once, half way through pass two.
  // The accumulators stay in carry-save form, so the update from all lanes
  // is a few full-adder levels; the carry is resolved into the holding
  // register in the following cycle.
  logic       acc_any;
  logic       acc_first;
  logic       acc_last;
  logic       acc_done;
  logic       hold_free;

  assign acc_first = first_mark[6];
  assign acc_last  = last_mark[6];
  assign acc_any   = |lane_sum_valid;
  assign hold_free = !cov_valid || cov_ready;

  // The correction enters as a prepared operand, idle lanes add zero
  logic [3:0][50:0]              acc_correction;
  logic [3:0][50:0]              acc_sum;
  logic [3:0][50:0]              acc_carry;
  logic [3:0][LANES+2:0][50:0]   acc_operand;
  logic [3:0][50:0]              acc_next_sum;
  logic [3:0][50:0]              acc_next_carry;
  logic [3:0][LANES-1:0][32:0]   lane_term;

  always_ff @(posedge clk) begin
    if (middle_mark[5]) begin
      acc_correction[0] <= {correct_beam[0][45], correct_beam[0], 4'b0};
      acc_correction[1] <= {correct_beam[1][45], correct_beam[1], 4'b0};
      acc_correction[2] <= {{2{correct_beam[2][45]}}, correct_beam[2], 3'b0};
      acc_correction[3] <= {{2{correct_beam[3][45]}}, correct_beam[3], 3'b0};
    end else begin
      acc_correction <= '0;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_term[0][l] = lane_r00[l];
      lane_term[1][l] = lane_r11[l];
      lane_term[2][l] = lane_re01[l];
      lane_term[3][l] = lane_im01[l];
    end
    for (int q = 0; q < 4; q++) begin
      acc_operand[q][0] = acc_first ? 51'd0 : acc_sum[q];
      acc_operand[q][1] = acc_first ? 51'd0 : acc_carry[q];
      acc_operand[q][2] = acc_correction[q];
      for (int l = 0; l < LANES; l++) begin
        acc_operand[q][3 + l] = {{10{lane_term[q][l][32]}}, lane_term[q][l], 8'b0};
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_accumulator
    lory_csa_tree #(
      .ROWS  (LANES + 3),
      .WIDTH (51)
    ) u_tree (
      .operand   (acc_operand[q]),
      .sum_row   (acc_next_sum[q]),
      .carry_row (acc_next_carry[q])
    );
  end

  always_ff @(posedge clk) begin
    if (acc_any) begin
      acc_sum   <= acc_next_sum;
      acc_carry <= acc_next_carry;
    end
  end

  // Pass-two beam, from its first read to the hand-off
  logic [5:0] pass_two_beam;
  logic       pass_two_kind;
  logic       pass_two_candidate;
  logic       pass_two_start;

  assign pass_two_start = take_next && next_pass;

  always_ff @(posedge clk) begin
    if (pass_two_start) begin
      pass_two_beam      <= next_beam;
      pass_two_kind      <= next_kind;
      pass_two_candidate <= next_candidate;
      pass_two_scratch   <= next_scratch;
    end
  end

  // Holding register
  logic hold_load;

  assign hold_load = acc_done && hold_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulating <= 1'b0;
      acc_done     <= 1'b0;
      cov_valid    <= 1'b0;
    end else begin
      if (pass_two_start) begin
        accumulating <= 1'b1;
      end else if (hold_load) begin
        accumulating <= 1'b0;
      end
      if (acc_any && acc_last) begin
        acc_done <= 1'b1;
      end else if (hold_load) begin
        acc_done <= 1'b0;
      end
      if (hold_load) begin
        cov_valid <= 1'b1;
      end else if (cov_ready) begin
        cov_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cov_beam      <= '0;
      cov_kind      <= 1'b0;
      cov_candidate <= 1'b0;
      hold_scratch  <= 1'b0;
    end else if (hold_load) begin
      cov_beam      <= pass_two_beam;
      cov_kind      <= pass_two_kind;
      cov_candidate <= pass_two_candidate;
      hold_scratch  <= pass_two_scratch;
    end
  end

  logic [3:0][50:0] acc_total;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      acc_total[q] = acc_sum[q] + acc_carry[q];
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      cov_r00  <= acc_total[0][49:0];
      cov_r11  <= acc_total[1][49:0];
      cov_re01 <= acc_total[2];
      cov_im01 <= acc_total[3];
    end
  end

  assign cov_scratch = hold_scratch;

  assign estimator_clock_request = d_write || d_start || d_abort || (queue_count != 4'd0) || beam_held
                                || accumulating || cov_valid || (|issue_valid) || (|access_valid) || (|read_valid)
                                || (|held_valid) || (|sum_in_valid) || store_pending || correct_active || square_operand_valid || square_rows_valid
                                || square_total_valid || (|first_mark)
                                || sc_rd_en || scratch_read_done || (eesm_scratch_busy != 2'b00);

endmodule
