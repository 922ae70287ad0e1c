// Lory-BFD beam-failure detection and candidate-beam recovery monitor
module lory_bfd #(
  parameter int LANES = 1
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic         pil_valid,
  output logic         pil_ready,
  input  logic [127:0] pil_data,
  input  logic [5:0]   pil_beam,
  input  logic [7:0]   pil_re,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,
  output logic         rpt_irq,

  input  logic         ahb_sel,
  input  logic [15:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = 8'b0;

  // Core reset
  logic core_rst_synced;
  logic core_reset;

  lory_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_synced)
  );

  always_ff @(posedge core_clk) begin
    core_reset <= scan_mode ? ~core_rst_n : ~core_rst_synced;
  end

  // Fabric reset
  logic fab_rst_synced;
  logic fab_reset;

  lory_sync u_fab_reset_sync (
    .clk (fab_clk),
    .d   (fab_rst_n),
    .q   (fab_rst_synced)
  );

  always_ff @(posedge fab_clk) begin
    fab_reset <= scan_mode ? ~fab_rst_n : ~fab_rst_synced;
  end

  // Root clock gates
  logic ingress_clock_request;
  logic banks_clock_request;
  logic estimator_clock_request;
  logic eesm_clock_request;
  logic control_clock_request;
  logic report_clock_request;

  logic ingress_clk;
  logic banks_clk;
  logic estimator_clk;
  logic eesm_clk;
  logic control_clk;
  logic report_clk;

  lory_clock_gate u_ingress_gate (
    .clk       (core_clk),
    .enable    (ingress_clock_request | core_reset),
    .scan_en   (scan_en),
    .gated_clk (ingress_clk)
  );

  lory_clock_gate u_banks_gate (
    .clk       (core_clk),
    .enable    (banks_clock_request | core_reset),
    .scan_en   (scan_en),
    .gated_clk (banks_clk)
  );

  lory_clock_gate u_estimator_gate (
    .clk       (core_clk),
    .enable    (estimator_clock_request | core_reset),
    .scan_en   (scan_en),
    .gated_clk (estimator_clk)
  );

  lory_clock_gate u_eesm_gate (
    .clk       (core_clk),
    .enable    (eesm_clock_request | core_reset),
    .scan_en   (scan_en),
    .gated_clk (eesm_clk)
  );

  lory_clock_gate u_control_gate (
    .clk       (core_clk),
    .enable    (control_clock_request | core_reset),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  lory_clock_gate u_report_gate (
    .clk       (core_clk),
    .enable    (report_clock_request | core_reset),
    .scan_en   (scan_en),
    .gated_clk (report_clk)
  );

  // Register settings
  logic        monitor_enable;
  logic        tick;
  logic [15:0] timer_load;
  logic [7:0]  bfi_max;
  logic [27:0] qout;
  logic [27:0] qin;
  logic [31:0] eesm_offset;
  logic [15:0] bler_base;
  logic [7:0]  rs_enable;
  logic [47:0] rs_beam;
  logic [7:0]  fail_clear;
  logic [7:0]  irq_mask;

  // Control status
  logic [7:0]  fail_status;
  logic [255:0] rs_state;
  logic [3:0]  top_valid;
  logic [23:0] top_beam;
  logic [63:0] top_sinr;
  logic [31:0] measured_count;
  logic        rescan_busy;

  // Ingress events
  logic        beat_dropped;
  logic        beam_aborted;
  logic [31:0] abort_info;
  logic        abort_report_lost;
  logic        abort_lost_clear;

  // Configuration reads
  logic        cfg_rd_en;
  logic [5:0]  cfg_rd_beam;
  logic [63:0] cfg_rd_data;
  logic [63:0] beam_configured;

  // Covariance hand-off
  logic        cov_valid;
  logic        cov_ready;
  logic [49:0] cov_r00;
  logic [49:0] cov_r11;
  logic [50:0] cov_re01;
  logic [50:0] cov_im01;
  logic [5:0]  cov_beam;
  logic        cov_kind;
  logic        cov_candidate;
  logic        cov_scratch;

  // Scratch reads
  logic        sc_rd_en;
  logic        sc_rd_sel;
  logic [4:0]  sc_rd_addr;
  logic [45:0] sc_rd_data;
  logic [1:0]  eesm_scratch_busy;

  // Table access
  logic        tbl_req;
  logic        tbl_write;
  logic [1:0]  tbl_sel;
  logic [7:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;

  // Results access
  logic        res_req;
  logic        res_write;
  logic [6:0]  res_addr;
  logic [63:0] res_wdata;
  logic        res_ack;
  logic [63:0] res_rdata;

  // Measurement hand-off
  logic        meas_valid;
  logic        meas_ready;
  logic [5:0]  meas_beam;
  logic        meas_kind;
  logic        meas_candidate;
  logic [15:0] meas_sinr;
  logic [5:0]  meas_bler_index;
  logic        meas_in_sync;
  logic        meas_out_of_sync;

  // Report writes
  logic        ctrl_rpt_valid;
  logic        ctrl_rpt_ready;
  logic [63:0] ctrl_rpt_data;
  logic        ctrl_rpt_group;

  // Bridge request, fabric to core
  logic        bridge_req;
  logic        bridge_write;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic        bridge_error;
  logic [31:0] bridge_rdata;
  logic        fab_in_reset_flag;
  logic        core_in_reset_flag;

  // Front end: ingress, pilot buffer and estimator
  lory_front #(
    .LANES (LANES)
  ) u_front (
    .clk_free                (core_clk),
    .ingress_clk             (ingress_clk),
    .banks_clk               (banks_clk),
    .estimator_clk           (estimator_clk),
    .reset                   (core_reset),
    .scan_en                 (scan_en),
    .pil_valid               (pil_valid),
    .pil_ready               (pil_ready),
    .pil_data                (pil_data),
    .pil_beam                (pil_beam),
    .pil_re                  (pil_re),
    .monitor_enable          (monitor_enable),
    .beam_configured         (beam_configured),
    .cfg_rd_en               (cfg_rd_en),
    .cfg_rd_beam             (cfg_rd_beam),
    .cfg_rd_data             (cfg_rd_data),
    .beat_dropped            (beat_dropped),
    .beam_aborted            (beam_aborted),
    .abort_info              (abort_info),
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
    .ingress_clock_request   (ingress_clock_request),
    .banks_clock_request     (banks_clock_request),
    .estimator_clock_request (estimator_clock_request)
  );

  // Effective-SINR mapping
  lory_eesm u_eesm (
    .clk                (eesm_clk),
    .reset              (core_reset),
    .eesm_offset        (eesm_offset),
    .bler_base          (bler_base),
    .qout               (qout),
    .qin                (qin),
    .cov_valid          (cov_valid),
    .cov_ready          (cov_ready),
    .cov_r00            (cov_r00),
    .cov_r11            (cov_r11),
    .cov_re01           (cov_re01),
    .cov_im01           (cov_im01),
    .cov_beam           (cov_beam),
    .cov_kind           (cov_kind),
    .cov_candidate      (cov_candidate),
    .cov_scratch        (cov_scratch),
    .sc_rd_en           (sc_rd_en),
    .sc_rd_sel          (sc_rd_sel),
    .sc_rd_addr         (sc_rd_addr),
    .sc_rd_data         (sc_rd_data),
    .eesm_scratch_busy  (eesm_scratch_busy),
    .tbl_req            (tbl_req),
    .tbl_write          (tbl_write),
    .tbl_sel            (tbl_sel),
    .tbl_addr           (tbl_addr),
    .tbl_wdata          (tbl_wdata),
    .tbl_ack            (tbl_ack),
    .tbl_rdata          (tbl_rdata),
    .meas_valid         (meas_valid),
    .meas_ready         (meas_ready),
    .meas_beam          (meas_beam),
    .meas_kind          (meas_kind),
    .meas_candidate     (meas_candidate),
    .meas_sinr          (meas_sinr),
    .meas_bler_index    (meas_bler_index),
    .meas_in_sync       (meas_in_sync),
    .meas_out_of_sync   (meas_out_of_sync),
    .eesm_clock_request (eesm_clock_request)
  );

  // Failure counting, ranking and results
  lory_ctrl u_ctrl (
    .clk                   (control_clk),
    .clk_free              (core_clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .tick                  (tick),
    .timer_load            (timer_load),
    .bfi_max               (bfi_max),
    .rs_enable             (rs_enable),
    .rs_beam               (rs_beam),
    .fail_clear            (fail_clear),
    .fail_status           (fail_status),
    .rs_state              (rs_state),
    .top_valid             (top_valid),
    .top_beam              (top_beam),
    .top_sinr              (top_sinr),
    .measured_count        (measured_count),
    .rescan_busy           (rescan_busy),
    .cfg_rd_en             (cfg_rd_en),
    .cfg_rd_beam           (cfg_rd_beam),
    .cfg_rd_data           (cfg_rd_data),
    .beam_configured       (beam_configured),
    .res_req               (res_req),
    .res_write             (res_write),
    .res_addr              (res_addr),
    .res_wdata             (res_wdata),
    .res_ack               (res_ack),
    .res_rdata             (res_rdata),
    .meas_valid            (meas_valid),
    .meas_ready            (meas_ready),
    .meas_beam             (meas_beam),
    .meas_kind             (meas_kind),
    .meas_candidate        (meas_candidate),
    .meas_sinr             (meas_sinr),
    .meas_bler_index       (meas_bler_index),
    .meas_in_sync          (meas_in_sync),
    .meas_out_of_sync      (meas_out_of_sync),
    .rpt_valid             (ctrl_rpt_valid),
    .rpt_ready             (ctrl_rpt_ready),
    .rpt_data              (ctrl_rpt_data),
    .rpt_group             (ctrl_rpt_group),
    .control_clock_request (control_clock_request)
  );

  // Report stream and interrupt
  lory_report u_report (
    .clk                  (report_clk),
    .clk_free             (core_clk),
    .reset                (core_reset),
    .ctrl_rpt_valid       (ctrl_rpt_valid),
    .ctrl_rpt_ready       (ctrl_rpt_ready),
    .ctrl_rpt_data        (ctrl_rpt_data),
    .ctrl_rpt_group       (ctrl_rpt_group),
    .beam_aborted         (beam_aborted),
    .abort_info           (abort_info),
    .abort_report_lost    (abort_report_lost),
    .abort_lost_clear     (abort_lost_clear),
    .fail_status          (fail_status),
    .irq_mask             (irq_mask),
    .rpt_valid            (rpt_valid),
    .rpt_ready            (rpt_ready),
    .rpt_data             (rpt_data),
    .rpt_irq              (rpt_irq),
    .report_clock_request (report_clock_request)
  );

  // AHB-Lite slave on the fabric clock
  lory_ahb_slave u_ahb_slave (
    .clk                (fab_clk),
    .reset              (fab_reset),
    .reset_released     (fab_rst_synced),
    .ahb_sel            (ahb_sel),
    .ahb_addr           (ahb_addr),
    .ahb_trans          (ahb_trans),
    .ahb_write          (ahb_write),
    .ahb_size           (ahb_size),
    .ahb_wdata          (ahb_wdata),
    .ahb_ready          (ahb_ready),
    .ahb_readyout       (ahb_readyout),
    .ahb_resp           (ahb_resp),
    .ahb_rdata          (ahb_rdata),
    .bridge_req         (bridge_req),
    .bridge_write       (bridge_write),
    .bridge_addr        (bridge_addr),
    .bridge_wdata       (bridge_wdata),
    .bridge_ack         (bridge_ack),
    .bridge_error       (bridge_error),
    .bridge_rdata       (bridge_rdata),
    .fab_in_reset_flag  (fab_in_reset_flag),
    .core_in_reset_flag (core_in_reset_flag)
  );

  // Registers, core side of the bridge
  lory_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                (core_clk),
    .reset              (core_reset),
    .bridge_req         (bridge_req),
    .bridge_write       (bridge_write),
    .bridge_addr        (bridge_addr),
    .bridge_wdata       (bridge_wdata),
    .bridge_ack         (bridge_ack),
    .bridge_error       (bridge_error),
    .bridge_rdata       (bridge_rdata),
    .fab_in_reset_flag  (fab_in_reset_flag),
    .core_in_reset_flag (core_in_reset_flag),
    .monitor_enable     (monitor_enable),
    .tick               (tick),
    .timer_load         (timer_load),
    .bfi_max            (bfi_max),
    .qout               (qout),
    .qin                (qin),
    .eesm_offset        (eesm_offset),
    .bler_base          (bler_base),
    .rs_enable          (rs_enable),
    .rs_beam            (rs_beam),
    .irq_mask           (irq_mask),
    .fail_clear         (fail_clear),
    .fail_status        (fail_status),
    .rs_state           (rs_state),
    .top_valid          (top_valid),
    .top_beam           (top_beam),
    .top_sinr           (top_sinr),
    .measured_count     (measured_count),
    .rescan_busy        (rescan_busy),
    .beat_dropped       (beat_dropped),
    .beam_aborted       (beam_aborted),
    .abort_report_lost  (abort_report_lost),
    .abort_lost_clear   (abort_lost_clear),
    .tbl_req            (tbl_req),
    .tbl_write          (tbl_write),
    .tbl_sel            (tbl_sel),
    .tbl_addr           (tbl_addr),
    .tbl_wdata          (tbl_wdata),
    .tbl_ack            (tbl_ack),
    .tbl_rdata          (tbl_rdata),
    .res_req            (res_req),
    .res_write          (res_write),
    .res_addr           (res_addr),
    .res_wdata          (res_wdata),
    .res_ack            (res_ack),
    .res_rdata          (res_rdata)
  );

endmodule
