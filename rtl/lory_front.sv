// Front end: ingress, pilot buffer and estimator
module lory_front #(
  parameter int LANES = 2
) (
  input  logic         clk_free,
  input  logic         ingress_clk,
  input  logic         banks_clk,
  input  logic         estimator_clk,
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

  output logic         cov_valid,
  input  logic         cov_ready,
  output logic [49:0]  cov_r00,
  output logic [49:0]  cov_r11,
  output logic [50:0]  cov_re01,
  output logic [50:0]  cov_im01,
  output logic [5:0]   cov_beam,
  output logic         cov_kind,
  output logic         cov_candidate,
  output logic         cov_scratch,

  input  logic         sc_rd_en,
  input  logic         sc_rd_sel,
  input  logic [4:0]   sc_rd_addr,
  output logic [45:0]  sc_rd_data,
  input  logic [1:0]   eesm_scratch_busy,

  output logic         ingress_clock_request,
  output logic         banks_clock_request,
  output logic         estimator_clock_request
);

  localparam int WB_DEPTH = 8;

  // Slot claim and write buffer level
  logic       spare_valid;
  logic [2:0] spare_slot;
  logic       slot_take;
  logic       slot_abandon;
  logic [2:0] slot_abandon_index;
  logic [4:0] wb_count;
  logic       estimator_idle;
  logic       port_valid;

  // Beats and beam events from the ingress
  logic         d_write;
  logic [2:0]   d_slot;
  logic [6:0]   d_beat;
  logic [127:0] d_data;
  logic         d_last;
  logic         d_cut_through;
  logic         d_start;
  logic [5:0]   d_beam;
  logic         d_kind;
  logic         d_candidate;
  logic         d_abort;
  logic         d_abort_cut_through;

  // Estimator reads
  logic [LANES-1:0]    rd_valid;
  logic [LANES*3-1:0]  rd_slot;
  logic [LANES*8-1:0]  rd_re;
  logic                release_valid;
  logic [2:0]          release_slot;
  logic                avoid_first_valid;
  logic [2:0]          avoid_first_slot;
  logic                avoid_second_valid;
  logic [2:0]          avoid_second_slot;
  logic [7:0]          slot_ready;
  logic [7:0]          retire_early;
  logic [LANES*64-1:0] lane_data;

  lory_ingress #(
    .WB_DEPTH (WB_DEPTH)
  ) u_ingress (
    .clk_free              (clk_free),
    .clk                   (ingress_clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .pil_valid             (pil_valid),
    .pil_ready             (pil_ready),
    .pil_data              (pil_data),
    .pil_beam              (pil_beam),
    .pil_re                (pil_re),
    .monitor_enable        (monitor_enable),
    .beam_configured       (beam_configured),
    .cfg_rd_en             (cfg_rd_en),
    .cfg_rd_beam           (cfg_rd_beam),
    .cfg_rd_data           (cfg_rd_data),
    .beat_dropped          (beat_dropped),
    .beam_aborted          (beam_aborted),
    .abort_info            (abort_info),
    .spare_valid           (spare_valid),
    .spare_slot            (spare_slot),
    .slot_take             (slot_take),
    .slot_abandon          (slot_abandon),
    .slot_abandon_index    (slot_abandon_index),
    .wb_count              (wb_count),
    .estimator_idle        (estimator_idle),
    .port_valid            (port_valid),
    .d_write               (d_write),
    .d_slot                (d_slot),
    .d_beat                (d_beat),
    .d_data                (d_data),
    .d_last                (d_last),
    .d_cut_through         (d_cut_through),
    .d_start               (d_start),
    .d_beam                (d_beam),
    .d_kind                (d_kind),
    .d_candidate           (d_candidate),
    .d_abort               (d_abort),
    .d_abort_cut_through   (d_abort_cut_through),
    .ingress_clock_request (ingress_clock_request)
  );

  lory_pilot_buffer #(
    .LANES    (LANES),
    .WB_DEPTH (WB_DEPTH)
  ) u_pilot_buffer (
    .clk                 (banks_clk),
    .reset               (reset),
    .port_valid          (port_valid),
    .slot_take           (slot_take),
    .slot_abandon        (slot_abandon),
    .slot_abandon_index  (slot_abandon_index),
    .spare_valid         (spare_valid),
    .spare_slot          (spare_slot),
    .wb_count            (wb_count),
    .d_write             (d_write),
    .d_slot              (d_slot),
    .d_beat              (d_beat),
    .d_data              (d_data),
    .d_last              (d_last),
    .rd_valid            (rd_valid),
    .rd_slot             (rd_slot),
    .rd_re               (rd_re),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .avoid_first_valid   (avoid_first_valid),
    .avoid_first_slot    (avoid_first_slot),
    .avoid_second_valid  (avoid_second_valid),
    .avoid_second_slot   (avoid_second_slot),
    .slot_ready          (slot_ready),
    .retire_early         (retire_early),
    .lane_data           (lane_data),
    .banks_clock_request (banks_clock_request)
  );

  lory_estimator #(
    .LANES (LANES)
  ) u_estimator (
    .clk                     (estimator_clk),
    .reset                   (reset),
    .d_write                 (d_write),
    .d_beat                  (d_beat),
    .d_data                  (d_data),
    .d_cut_through           (d_cut_through),
    .d_start                 (d_start),
    .d_slot                  (d_slot),
    .d_beam                  (d_beam),
    .d_kind                  (d_kind),
    .d_candidate             (d_candidate),
    .d_abort                 (d_abort),
    .d_abort_cut_through     (d_abort_cut_through),
    .estimator_idle          (estimator_idle),
    .rd_valid                (rd_valid),
    .rd_slot                 (rd_slot),
    .rd_re                   (rd_re),
    .release_valid           (release_valid),
    .release_slot            (release_slot),
    .avoid_first_valid       (avoid_first_valid),
    .avoid_first_slot        (avoid_first_slot),
    .avoid_second_valid      (avoid_second_valid),
    .avoid_second_slot       (avoid_second_slot),
    .slot_ready              (slot_ready),
    .retire_early             (retire_early),
    .lane_data               (lane_data),
    .cov_valid               (cov_valid),
    .cov_ready               (cov_ready),
    .cov_r00                 (cov_r00),
    .cov_r11                 (cov_r11),
    .cov_re01                (cov_re01),
    .cov_im01                (cov_im01),
    .cov_beam                (cov_beam),
    .cov_kind                (cov_kind),
    .cov_candidate           (cov_candidate),
    .cov_scratch             (cov_scratch),
    .sc_rd_en                (sc_rd_en),
    .sc_rd_sel               (sc_rd_sel),
    .sc_rd_addr              (sc_rd_addr),
    .sc_rd_data              (sc_rd_data),
    .eesm_scratch_busy       (eesm_scratch_busy),
    .estimator_clock_request (estimator_clock_request)
  );

endmodule
