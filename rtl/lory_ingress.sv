// Pilot port, sideband check, slot claim, configuration read and descrambling
//
// Beats enter the port register, are checked against the beam in progress in
// the first cycle and then move through a fixed pipeline of four stages that
// never holds a beat. The configuration word of a new beam returns while its
// first beat is in stage two, where the Gold state is derived from it. Every
// beat is descrambled in stage three, and stage four (the D stage) hands beats
// and beam events to the pilot buffer and the estimator in arrival order.
module lory_ingress #(
  parameter int WB_DEPTH = 8
) (
  input  logic         clk_free,
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         pil_valid,
  output logic         pil_ready,
  input  logic [127:0] pil_data,
  input  logic [5:0]   pil_beam,
  input  logic [7:0]   pil_re,

  input  logic         monitor_enable,
  input  logic [63:0]  beam_configured,
  output logic         cfg_rd_en,
  output logic [5:0]   cfg_rd_beam,
  input  logic [63:0]  cfg_rd_data,

  output logic         beat_dropped,
  output logic         beam_aborted,
  output logic [31:0]  abort_info,

  input  logic         spare_valid,
  input  logic [2:0]   spare_slot,
  output logic         slot_take,
  output logic         slot_abandon,
  output logic [2:0]   slot_abandon_index,
  input  logic [4:0]   wb_count,
  input  logic         estimator_idle,

  output logic         port_valid,
  output logic         d_write,
  output logic [2:0]   d_slot,
  output logic [6:0]   d_beat,
  output logic [127:0] d_data,
  output logic         d_last,
  output logic         d_cut_through,
  output logic         d_start,
  output logic [5:0]   d_beam,
  output logic         d_kind,
  output logic         d_candidate,
  output logic         d_abort,
  output logic         d_abort_cut_through,

  output logic         ingress_clock_request
);

  // Port register
  logic         port_clk;
  logic [127:0] port_data;
  logic [5:0]   port_beam;
  logic [7:0]   port_re;

  lory_clock_gate u_port_gate (
    .clk       (clk_free),
    .enable    (pil_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= pil_data;
    if (reset) begin
      port_beam <= '0;
      port_re   <= '0;
    end else begin
      port_beam <= pil_beam;
      port_re   <= pil_re;
    end
  end

  always_ff @(posedge clk_free) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= pil_valid & pil_ready;
    end
  end

  // Beam in progress
  logic       busy;
  logic       busy_has_slot;
  logic       busy_cut_through;
  logic [5:0] busy_beam;
  logic [7:0] busy_expected;
  logic [2:0] busy_slot;

  // Sideband check
  logic       check_match;
  logic       check_interrupt;
  logic       check_abort;
  logic       check_new;
  logic       check_start;
  logic       check_drop_beam;
  logic       check_slot_beam;
  logic [2:0] check_slot;
  logic       check_continue;
  logic       check_write;
  logic       check_last;
  logic       check_cut_through;
  logic       check_beat_cut_through;
  logic       start_in_flight;

  assign check_match     = busy && (port_beam == busy_beam) && (port_re == busy_expected);
  assign check_interrupt = port_valid && busy && !check_match;
  assign check_abort     = check_interrupt && busy_has_slot;
  assign check_new       = !busy || !check_match;
  assign check_start     = port_valid && check_new && (port_re == 8'd0);
  assign check_drop_beam = !monitor_enable || !beam_configured[port_beam];
  assign check_slot_beam = check_start && !check_drop_beam && (check_abort || spare_valid);
  assign check_slot      = check_abort ? busy_slot : spare_slot;
  assign check_continue  = port_valid && check_match;
  assign check_write     = (check_continue && busy_has_slot) || check_slot_beam;
  assign check_last      = check_continue && (port_re == 8'd254);

  // An aborted slot is handed straight to the beam that aborted it, or freed at once
  assign slot_take          = check_slot_beam && !check_abort;
  assign slot_abandon       = check_abort && !check_slot_beam;
  assign slot_abandon_index = busy_slot;

  // Cut-through only when the estimator has nothing else, or keeps its cut-through beam
  assign check_cut_through = check_abort ? busy_cut_through : (estimator_idle && !start_in_flight);
  assign check_beat_cut_through = check_continue ? busy_cut_through : check_cut_through;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy             <= 1'b0;
      busy_has_slot    <= 1'b0;
      busy_cut_through <= 1'b0;
    end else if (port_valid) begin
      if (check_continue) begin
        busy <= !check_last;
      end else if (check_start) begin
        busy             <= 1'b1;
        busy_has_slot    <= check_slot_beam;
        busy_cut_through <= check_slot_beam && check_cut_through;
      end else begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      busy_expected <= port_re + 8'd2;
      if (check_start) begin
        busy_beam <= port_beam;
        busy_slot <= check_slot;
      end
    end
  end

  // Configuration read for every possible first beat
  assign cfg_rd_en   = port_valid && (port_re == 8'd0);
  assign cfg_rd_beam = port_beam;

  // Port ready for the next cycle
  logic       next_has_slot;
  logic [3:0] in_flight;
  logic [5:0] buffer_need;
  logic       buffer_ok;
  logic       slot_ok;

  logic         s1_write;
  logic         s2_write;
  logic         s3_write;

  // The flag set now governs the beat after the next one, so the beam in
  // progress must still have two beats to come for that beat to need no slot.
  assign next_has_slot = port_valid ? ((check_continue && busy_has_slot && (port_re <= 8'd250)) || check_slot_beam)
                                    : (busy && busy_has_slot && (busy_expected <= 8'd252));
  assign in_flight     = 4'(check_write) + 4'(s1_write) + 4'(s2_write) + 4'(s3_write) + 4'(d_write);
  assign buffer_need   = 6'(wb_count) + 6'(in_flight) + 6'd2;
  assign buffer_ok     = buffer_need <= 6'(WB_DEPTH);
  assign slot_ok       = (spare_valid && !slot_take) || next_has_slot;

  always_ff @(posedge clk_free) begin
    if (reset) begin
      pil_ready <= 1'b0;
    end else begin
      pil_ready <= buffer_ok && slot_ok;
    end
  end

  // Events to registers and report
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_dropped <= 1'b0;
      beam_aborted <= 1'b0;
      abort_info   <= '0;
    end else begin
      beat_dropped <= port_valid && !check_write;
      beam_aborted <= check_abort;
      if (check_abort) begin
        abort_info <= {busy_beam, busy_expected, port_re, port_beam, 4'b0};
      end
    end
  end

  // Stage one
  logic         s1_start;
  logic         s1_last;
  logic         s1_cut_through;
  logic         s1_abort;
  logic         s1_abort_cut_through;
  logic [2:0]   s1_slot;
  logic [6:0]   s1_beat;
  logic [5:0]   s1_beam;
  logic [127:0] s1_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_write <= 1'b0;
      s1_start <= 1'b0;
      s1_abort <= 1'b0;
    end else begin
      s1_write <= check_write;
      s1_start <= check_slot_beam;
      s1_abort <= check_abort;
    end
  end

  always_ff @(posedge clk) begin
    s1_last              <= check_last;
    s1_cut_through       <= check_beat_cut_through;
    s1_abort_cut_through <= busy_cut_through;
    s1_slot              <= check_continue ? busy_slot : check_slot;
    s1_beat              <= port_re[7:1];
    s1_beam              <= port_beam;
    s1_data              <= port_data;
  end

  // Stage two
  logic         s2_start;
  logic         s2_last;
  logic         s2_cut_through;
  logic         s2_abort;
  logic         s2_abort_cut_through;
  logic [2:0]   s2_slot;
  logic [6:0]   s2_beat;
  logic [5:0]   s2_beam;
  logic [127:0] s2_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_write <= 1'b0;
      s2_start <= 1'b0;
      s2_abort <= 1'b0;
    end else begin
      s2_write <= s1_write;
      s2_start <= s1_start;
      s2_abort <= s1_abort;
    end
  end

  always_ff @(posedge clk) begin
    s2_last              <= s1_last;
    s2_cut_through       <= s1_cut_through;
    s2_abort_cut_through <= s1_abort_cut_through;
    s2_slot              <= s1_slot;
    s2_beat              <= s1_beat;
    s2_beam              <= s1_beam;
    s2_data              <= s1_data;
  end

  // Stage three, configuration word captured beside the first beat
  logic         s3_start;
  logic         s3_last;
  logic         s3_cut_through;
  logic         s3_abort;
  logic         s3_abort_cut_through;
  logic [2:0]   s3_slot;
  logic [6:0]   s3_beat;
  logic [5:0]   s3_beam;
  logic [127:0] s3_data;
  logic         s3_kind;
  logic         s3_candidate;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_write <= 1'b0;
      s3_start <= 1'b0;
      s3_abort <= 1'b0;
    end else begin
      s3_write <= s2_write;
      s3_start <= s2_start;
      s3_abort <= s2_abort;
    end
  end

  always_ff @(posedge clk) begin
    s3_last              <= s2_last;
    s3_cut_through       <= s2_cut_through;
    s3_abort_cut_through <= s2_abort_cut_through;
    s3_slot              <= s2_slot;
    s3_beat              <= s2_beat;
    s3_beam              <= s2_beam;
    s3_data              <= s2_data;
    if (s2_start) begin
      s3_kind      <= cfg_rd_data[32];
      s3_candidate <= cfg_rd_data[33];
    end
  end

  // Descrambling. The Gold state is loaded as the first beat enters stage
  // three, so the sequence bits of every beat come straight from flops.
  logic [3:0]   gold_bits;
  logic [127:0] s3_descrambled;

  lory_gold u_gold (
    .clk     (clk),
    .load    (s2_start),
    .advance (s3_write),
    .c_init  (cfg_rd_data[30:0]),
    .bits    (gold_bits)
  );

  function automatic logic [15:0] negate(input logic [15:0] value);
    if (value == 16'h8000) begin
      return 16'h7fff;
    end
    return -value;
  endfunction

  function automatic logic [31:0] rotate(input logic [31:0] sample, input logic [1:0] code);
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    in_phase   = sample[15:0];
    quadrature = sample[31:16];
    case (code)
      2'b00:   return {quadrature, in_phase};
      2'b01:   return {in_phase, negate(quadrature)};
      2'b10:   return {negate(in_phase), quadrature};
      default: return {negate(quadrature), negate(in_phase)};
    endcase
  endfunction

  // Sequence bit c(2r) is the high bit of the code, c(2r+1) the low bit
  always_comb begin
    s3_descrambled[31:0]   = rotate(s3_data[31:0],   {gold_bits[0], gold_bits[1]});
    s3_descrambled[63:32]  = rotate(s3_data[63:32],  {gold_bits[0], gold_bits[1]});
    s3_descrambled[95:64]  = rotate(s3_data[95:64],  {gold_bits[2], gold_bits[3]});
    s3_descrambled[127:96] = rotate(s3_data[127:96], {gold_bits[2], gold_bits[3]});
  end

  // D stage
  always_ff @(posedge clk) begin
    if (reset) begin
      d_write <= 1'b0;
      d_start <= 1'b0;
      d_abort <= 1'b0;
    end else begin
      d_write <= s3_write;
      d_start <= s3_start;
      d_abort <= s3_abort;
    end
  end

  always_ff @(posedge clk) begin
    d_last              <= s3_last;
    d_cut_through       <= s3_cut_through;
    d_abort_cut_through <= s3_abort_cut_through;
    d_slot              <= s3_slot;
    d_beat              <= s3_beat;
    d_beam              <= s3_beam;
    d_data              <= s3_descrambled;
    d_kind              <= s3_kind;
    d_candidate         <= s3_candidate;
  end

  assign start_in_flight = s1_start || s2_start || s3_start || d_start;

  assign ingress_clock_request = port_valid || s1_write || s1_start || s1_abort || s2_write || s2_start || s2_abort
                              || s3_write || s3_start || s3_abort || d_write || d_start || d_abort
                              || beat_dropped || beam_aborted;

endmodule
