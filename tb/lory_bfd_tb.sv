// Lory-BFD top-level testbench, driven by the command files in tests/cases
module lory_bfd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Command opcodes and flags, as written by model/gen_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_BEAT = 8'h03;
  localparam logic [7:0] OP_EXPECT = 8'h04;
  localparam logic [7:0] OP_SYNC = 8'h05;
  localparam logic [7:0] OP_WAIT = 8'h06;
  localparam logic [7:0] OP_RPT_READY = 8'h07;
  localparam logic [7:0] OP_HOOK = 8'h08;
  localparam logic [7:0] OP_STEP = 8'h09;
  localparam logic [7:0] OP_PORTS = 8'h0A;
  localparam logic [7:0] OP_WAIT_LAST_BEAT = 8'h0B;
  localparam logic [7:0] OP_RESET = 8'h0C;
  localparam logic [7:0] OP_LANES = 8'h0D;
  localparam logic [7:0] OP_SCAN_MODE = 8'h0E;
  localparam logic [7:0] OP_BUS = 8'h0F;

  localparam logic [7:0] F_ERROR = 8'h01;
  localparam logic [7:0] F_COMPARE = 8'h02;
  localparam logic [7:0] F_ALTERNATIVES = 8'h04;
  localparam logic [7:0] F_RANGE = 8'h08;
  localparam logic [7:0] F_ANY_RESPONSE = 8'h10;
  localparam logic [7:0] F_AFTER_RESET = 8'h20;
  localparam logic [7:0] F_RESET_TRIGGER = 8'h40;
  localparam logic [7:0] F_IN_CORE_RESET = 8'h80;

  localparam logic [7:0] F_LAST = 8'h01;
  localparam logic [7:0] F_ABORT = 8'h02;
  localparam logic [7:0] F_OPTIONAL = 8'h04;
  localparam logic [7:0] F_WINDOW = 8'h08;
  localparam logic [7:0] F_LOWEST = 8'h10;

  localparam logic [7:0] F_DRAIN = 8'h01;
  localparam logic [7:0] F_AHB_ONLY = 8'h02;

  // Transfer kinds in aux[7:4] of an AHB command
  localparam int KIND_SEQ = 1;
  localparam int KIND_FOREIGN = 2;
  localparam int KIND_IDLE = 3;
  localparam int KIND_BUSY = 4;
  // NONSEQ presented in the cycle in which fab_rst_n rises, while the slave is
  // still in reset: OKAY without a wait state, and no effect
  localparam int KIND_EARLY = 5;
  // NONSEQ presented aux[15:8] cycles after the cycle in which fab_rst_n rises.
  // It must be performed with OKAY or refused with ERROR, and never lost
  localparam int KIND_AFTER_FABRIC = 6;
  // read whose value depends on the response of the last KIND_AFTER_FABRIC
  // transfer: data[31:0] after ERROR, data[63:32] after OKAY
  localparam int KIND_BY_OUTCOME = 7;

  localparam int HOOK_SWEEP_START = 1;
  localparam int HOOK_BEAM_CYCLES = 2;
  localparam int HOOK_LATENCY = 3;
  localparam int HOOK_IDLE = 4;
  localparam int HOOK_BACKPRESSURE = 5;
  localparam int HOOK_ABORT_LOST = 6;
  localparam int HOOK_TIMER_RATE = 7;
  localparam int HOOK_RESCAN_BUSY = 8;
  localparam int HOOK_NO_WAIT = 12;

  // Minimum reset lengths of the specification, in cycles of each reset's clock
  localparam int CORE_RESET_MIN = 17;
  localparam int FAB_RESET_MIN = 7;
  // The AHB slave leaves reset within 4 fab_clk edges after fab_rst_n rises
  localparam int FAB_RESET_EXIT = 4;
  // A transfer starting this many core cycles into a core reset must get ERROR
  localparam longint CORE_RESET_SETTLE = 12;

  // Inputs change shortly after the clock edge, so that flops behind gated
  // clocks never race the bench in zero-delay simulation
  localparam realtime DRIVE_DELAY = 0.1;

  localparam int MAX_LINES = 65536;
  localparam int WATCHDOG_CYCLES = 600000;
  localparam int SYNC_TIMEOUT = 20000;

  // Ports
  logic         core_clk;
  logic         core_rst_n;
  logic         fab_clk;
  logic         fab_rst_n;
  logic         pil_valid;
  wire          pil_ready;
  logic [127:0] pil_data;
  logic [5:0]   pil_beam;
  logic [7:0]   pil_re;
  wire          rpt_valid;
  logic         rpt_ready;
  wire  [63:0]  rpt_data;
  wire          rpt_irq;
  logic         ahb_sel;
  logic [15:0]  ahb_addr;
  logic [1:0]   ahb_trans;
  logic         ahb_write;
  logic [2:0]   ahb_size;
  logic [31:0]  ahb_wdata;
  wire          ahb_ready;
  wire          ahb_readyout;
  wire          ahb_resp;
  wire  [31:0]  ahb_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  // The bus multiplexer returns the ready of the slave in its data phase, here
  // this one or a second slave modelled by the bench
  logic         foreign_ready;

  // On a shared bus the ready outside this slave's data phases comes from
  // another slave, so it can be high while this slave is not ready
  logic         slave_owns_ready;
  bit           bus_shared;

  assign ahb_ready = slave_owns_ready ? ahb_readyout & foreign_ready : foreign_ready;

  lory_bfd dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .pil_valid    (pil_valid),
    .pil_ready    (pil_ready),
    .pil_data     (pil_data),
    .pil_beam     (pil_beam),
    .pil_re       (pil_re),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_data     (rpt_data),
    .rpt_irq      (rpt_irq),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run state
  string       test_name;
  bit          verbose;
  logic        pil_ready_seen;
  int          step;
  bit          failed;
  longint      cycle;
  longint      fab_cycle;
  logic [191:0] commands [0:MAX_LINES-1];

  // Queue entries carry the reset epoch in which they were issued
  // {step[15:0], epoch[31:0], command[191:0]}; plain vectors, so that the
  // queues also build in simulators without queues of structures
  typedef logic [239:0] entry_t;

  // {epoch[31:0], window[31:0], flags[7:0], word[63:0]}, with the SINR_EFF
  // window as {high[15:0], low[15:0]}
  typedef logic [135:0] expect_t;

  entry_t  beat_queue[$];
  entry_t  ahb_queue[$];
  expect_t ctrl_expect[$];
  expect_t abort_expect[$];

  // Reset control
  int  core_epoch;
  int  fab_epoch;
  int  core_reset_left;
  int  core_reset_delay;
  int  core_reset_epoch;
  bit  core_reset_requested;
  bit  core_in_reset;
  bit  core_release_pending;
  bit  core_release_edge;
  longint core_assert_cycle;
  int  core_releases;
  int  core_since_release;
  int  fab_reset_left;
  int  fab_reset_delay;
  int  fab_reset_epoch;
  bit  fab_reset_requested;
  bit  fab_in_reset;
  bit  fab_release_pending;
  int  fab_since_release;
  int  fab_releases;
  int  fab_seen_core_releases;
  int  last_reset_kind;
  bit  trigger_armed;
  int  trigger_kind;
  int  trigger_delay;
  int  trigger_length;
  int  trigger_core_delay;
  int  trigger_left;
  bit  trigger_counting;
  bit  initial_reset_done;

  // Output samples, taken at the falling edge before each rising edge
  logic        s_pil_ready;
  logic        s_rpt_valid;
  logic [63:0] s_rpt_data;
  logic        s_readyout;
  logic        s_ready;
  logic        s_resp;
  logic [31:0] s_rdata;

  // Pilot driver
  bit          beat_driving;
  bit          beat_head_loaded;
  int          beat_gap_left;
  longint      last_beat_cycle;
  longint      beats_accepted;

  // Report monitor
  int          rpt_ready_mode;
  int          rpt_ready_percent;
  logic [31:0] rpt_lfsr;
  bit          rpt_stalled;
  logic [63:0] rpt_stalled_word;
  longint      rpt_valid_since;
  bit          ctrl_in_group;
  longint      reports_received;
  longint      measurement_times[$];
  bit          sweep_active;
  longint      last_measurement_cycle;
  int          optional_aborts;
  int          optional_received;
  bit          sinr_seen;
  logic signed [15:0] sinr_lowest;
  logic signed [15:0] silent_sinrs[$];

  // AHB master
  int          foreign_wait;
  bit          addr_active;
  bit          data_active;
  entry_t      addr_op;
  entry_t      data_op;
  int          ahb_done;
  logic [31:0] captured;
  int          lanes;
  bit          outcome_error;
  logic        last_readyout;
  logic        last_resp;

  // Figures
  longint      latency_max;
  bit          latency_seen;
  real         beam_cycles;
  bit          beam_cycles_seen;

  function automatic logic [191:0] command_of(entry_t e);
    return e[191:0];
  endfunction

  function automatic int epoch_of(entry_t e);
    return int'(e[223:192]);
  endfunction

  function automatic int step_of(entry_t e);
    return int'(e[239:224]);
  endfunction

  function automatic int expect_epoch(expect_t e);
    return int'(e[135:104]);
  endfunction

  function automatic logic [31:0] expect_window(expect_t e);
    return e[103:72];
  endfunction

  function automatic logic [7:0] expect_flags(expect_t e);
    return e[71:64];
  endfunction

  function automatic logic [63:0] expect_word(expect_t e);
    return e[63:0];
  endfunction

  function automatic logic [7:0] op_of(logic [191:0] c);
    return c[191:184];
  endfunction

  function automatic logic [7:0] flags_of(logic [191:0] c);
    return c[183:176];
  endfunction

  function automatic logic [15:0] aux_of(logic [191:0] c);
    return c[175:160];
  endfunction

  function automatic logic [31:0] arg_of(logic [191:0] c);
    return c[159:128];
  endfunction

  function automatic logic [5:0] beam_of(logic [191:0] c);
    return c[165:160];
  endfunction

  function automatic logic [7:0] re_of(logic [191:0] c);
    return c[175:168];
  endfunction

  function automatic logic [7:0] count_of(logic [191:0] c);
    return c[175:168];
  endfunction

  function automatic logic [2:0] size_of(logic [191:0] c);
    return c[162:160];
  endfunction

  function automatic logic [15:0] addr_of(logic [191:0] c);
    return c[143:128];
  endfunction

  function automatic logic [31:0] wdata_of(logic [191:0] c);
    return c[31:0];
  endfunction

  function automatic int kind_of(logic [191:0] c);
    return int'(c[167:164]);
  endfunction

  function automatic logic [127:0] data_of(logic [191:0] c);
    return c[127:0];
  endfunction

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL: %s: step %0d, cycle %0d: %s", test_name, step, cycle, message);
      $finish;
    end
  endfunction

  // Clocks
  real core_period;

  initial begin
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.94118;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock starts at an odd offset so that no edges line up
  initial begin
    fab_clk = 0;
    #0.377;
    forever #1.25 fab_clk = ~fab_clk;
  end

  // Samples
  always @(negedge core_clk) begin
    s_pil_ready = pil_ready;
    s_rpt_valid = rpt_valid;
    s_rpt_data = rpt_data;
    if (initial_reset_done && !core_in_reset) begin
      if ($isunknown({pil_ready, rpt_valid, rpt_irq}))
        fail("unknown value on pil_ready, rpt_valid or rpt_irq");
      if (rpt_valid && $isunknown(rpt_data))
        fail("unknown bits in rpt_data while rpt_valid");
    end
  end

  always @(negedge fab_clk) begin
    s_readyout = ahb_readyout;
    s_ready = ahb_ready;
    s_resp = ahb_resp;
    s_rdata = ahb_rdata;
    if (initial_reset_done && !fab_in_reset && $isunknown({ahb_readyout, ahb_resp}))
      fail("unknown value on ahb_readyout or ahb_resp");
  end

  // Initial values
  initial begin
    failed = 0;
    verbose = $test$plusargs("verbose");
    pil_ready_seen = 1;
    step = 0;
    cycle = 0;
    fab_cycle = 0;
    core_rst_n = 0;
    fab_rst_n = 0;
    pil_valid = 0;
    pil_data = '0;
    pil_beam = '0;
    pil_re = '0;
    rpt_ready = 1;
    ahb_sel = 0;
    ahb_addr = '0;
    ahb_trans = '0;
    ahb_write = 0;
    ahb_size = 3'd2;
    ahb_wdata = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    core_epoch = 0;
    fab_epoch = 0;
    core_reset_left = 0;
    core_reset_delay = 0;
    core_reset_epoch = 0;
    core_reset_requested = 0;
    core_in_reset = 0;
    core_release_pending = 0;
    core_release_edge = 0;
    core_assert_cycle = 0;
    core_releases = 0;
    core_since_release = 1000;
    fab_reset_left = 0;
    fab_reset_delay = 0;
    fab_reset_epoch = 0;
    fab_reset_requested = 0;
    fab_in_reset = 0;
    fab_release_pending = 0;
    fab_since_release = 1000;
    fab_releases = 0;
    fab_seen_core_releases = 0;
    last_reset_kind = 0;
    trigger_armed = 0;
    trigger_kind = 0;
    trigger_delay = 0;
    trigger_length = 0;
    trigger_core_delay = 0;
    trigger_left = 0;
    trigger_counting = 0;
    initial_reset_done = 0;
    s_pil_ready = 0;
    s_rpt_valid = 0;
    s_rpt_data = '0;
    s_readyout = 1;
    s_ready = 1;
    foreign_ready = 1;
    foreign_wait = 0;
    slave_owns_ready = 1;
    bus_shared = 0;
    outcome_error = 0;
    last_readyout = 1;
    last_resp = 0;
    sinr_seen = 0;
    sinr_lowest = '0;
    s_resp = 0;
    s_rdata = '0;
    beat_driving = 0;
    beat_head_loaded = 0;
    beat_gap_left = 0;
    last_beat_cycle = 0;
    beats_accepted = 0;
    rpt_ready_mode = 1;
    rpt_ready_percent = 50;
    rpt_lfsr = 32'h1D87_2B41;
    rpt_stalled = 0;
    rpt_stalled_word = '0;
    rpt_valid_since = 0;
    ctrl_in_group = 0;
    reports_received = 0;
    sweep_active = 0;
    last_measurement_cycle = 0;
    optional_aborts = 0;
    optional_received = 0;
    addr_active = 0;
    data_active = 0;
    addr_op = '0;
    data_op = '0;
    ahb_done = 0;
    captured = '0;
    lanes = 0;
    latency_max = 0;
    latency_seen = 0;
    beam_cycles = 0.0;
    beam_cycles_seen = 0;
  end

  // Watchdog
  initial begin
    #1;
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    fail("watchdog expired");
  end

  // Core domain: reset pin, pilot stream, report stream
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    core_release_edge = 0;

    // reset pin
    if (core_reset_requested && core_reset_delay > 0) begin
      core_reset_delay = core_reset_delay - 1;
    end else if (core_reset_requested) begin
      core_reset_requested = 0;
      core_in_reset = 1;
      core_rst_n <= #DRIVE_DELAY 0;
      core_assert_cycle = cycle;
      pil_valid <= #DRIVE_DELAY 0;
      beat_driving = 0;
      beat_head_loaded = 0;
      while (beat_queue.size() > 0 && epoch_of(beat_queue[0]) < core_reset_epoch)
        void'(beat_queue.pop_front());
    end else if (core_reset_left > 0) begin
      core_reset_left = core_reset_left - 1;
      if (core_reset_left == 0)
        core_release_pending = 1;
    end else if (core_release_pending) begin
      core_release_pending = 0;
      core_in_reset = 0;
      core_rst_n <= #DRIVE_DELAY 1;
      core_release_edge = 1;
      core_releases = core_releases + 1;
      while (ctrl_expect.size() > 0 && expect_epoch(ctrl_expect[0]) < core_reset_epoch)
        void'(ctrl_expect.pop_front());
      while (abort_expect.size() > 0 && expect_epoch(abort_expect[0]) < core_reset_epoch)
        void'(abort_expect.pop_front());
      ctrl_in_group = 0;
      rpt_stalled = 0;
    end

    // pil_ready rises within 5 edges after the reset ends
    if (core_since_release < 1000)
      core_since_release = core_since_release + 1;
    if (core_release_edge)
      core_since_release = 0;
    if (core_since_release == 6 && initial_reset_done && !core_in_reset
        && (s_pil_ready !== 1'b1 || s_rpt_valid !== 1'b0 || rpt_irq !== 1'b0))
      fail($sformatf("5 edges after core reset: pil_ready %b rpt_valid %b rpt_irq %b", s_pil_ready, s_rpt_valid,
                     rpt_irq));

    // ports held by the reset
    if (core_in_reset && !core_release_edge && cycle >= core_assert_cycle + 6) begin
      if (s_pil_ready !== 1'b0 || s_rpt_valid !== 1'b0 || rpt_irq !== 1'b0)
        fail($sformatf("core in reset but pil_ready %b rpt_valid %b rpt_irq %b",
                       s_pil_ready, s_rpt_valid, rpt_irq));
    end

    // report handshake of the cycle that ends here
    if (initial_reset_done)
      report_monitor();

    // pilot handshake of the cycle that ends here
    if (verbose && pil_valid && beat_driving && s_pil_ready !== pil_ready_seen) begin
      $display("cycle %0d: pil_ready %b with beam %0d pil_re %0d offered", cycle, s_pil_ready, pil_beam, pil_re);
      pil_ready_seen = s_pil_ready;
    end
    if (pil_valid && s_pil_ready === 1'b1 && beat_driving) begin
      if (pil_re == 8'd254)
        last_beat_cycle = cycle;
      beats_accepted = beats_accepted + 1;
      void'(beat_queue.pop_front());
      beat_driving = 0;
      beat_head_loaded = 0;
    end

    if (!core_in_reset || core_release_edge)
      drive_beat();

    drive_rpt_ready();
  end

  task automatic drive_beat();
    entry_t head;
    if (beat_driving)
      return;
    if (beat_queue.size() == 0) begin
      pil_valid <= #DRIVE_DELAY 0;
      return;
    end
    head = beat_queue[0];
    if ((flags_of(command_of(head)) & F_AFTER_RESET) != 0) begin
      if (!core_release_edge) begin
        if (!core_in_reset && !core_reset_requested && !core_release_pending && !trigger_armed
            && !trigger_counting)
          fail("a beat meant for the first cycle after a core reset found no reset");
        pil_valid <= #DRIVE_DELAY 0;
        return;
      end
    end
    if (!beat_head_loaded) begin
      beat_head_loaded = 1;
      beat_gap_left = int'(arg_of(command_of(head)));
    end
    if (beat_gap_left > 0) begin
      beat_gap_left = beat_gap_left - 1;
      pil_valid <= #DRIVE_DELAY 0;
      return;
    end
    pil_valid <= #DRIVE_DELAY 1;
    pil_data <= #DRIVE_DELAY data_of(command_of(head));
    pil_beam <= #DRIVE_DELAY beam_of(command_of(head));
    pil_re <= #DRIVE_DELAY re_of(command_of(head));
    beat_driving = 1;
  endtask

  task automatic drive_rpt_ready();
    rpt_lfsr = {rpt_lfsr[30:0], rpt_lfsr[31] ^ rpt_lfsr[21] ^ rpt_lfsr[1] ^ rpt_lfsr[0]};
    case (rpt_ready_mode)
      0: rpt_ready <= #DRIVE_DELAY 0;
      1: rpt_ready <= #DRIVE_DELAY 1;
      default: rpt_ready <= #DRIVE_DELAY (int'(rpt_lfsr[6:0]) % 100) < rpt_ready_percent;
    endcase
  endtask

  task automatic report_monitor();
    logic [63:0] word;
    expect_t     front;

    // valid must hold with its data until taken
    if (rpt_stalled && !core_in_reset) begin
      if (s_rpt_valid !== 1'b1)
        fail("rpt_valid withdrawn before rpt_ready");
      else if (s_rpt_data !== rpt_stalled_word)
        fail($sformatf("rpt_data changed while stalled: %016h then %016h", rpt_stalled_word, s_rpt_data));
    end
    if (s_rpt_valid !== 1'b1) begin
      rpt_stalled = 0;
      return;
    end
    if (!rpt_stalled)
      rpt_valid_since = cycle - 1;
    if (!rpt_ready) begin
      rpt_stalled = 1;
      rpt_stalled_word = s_rpt_data;
      return;
    end
    rpt_stalled = 0;

    word = s_rpt_data;
    reports_received = reports_received + 1;
    if (verbose)
      $display("cycle %0d: report %016h", rpt_valid_since, word);
    if (word[63:60] == 4'd4) begin
      if (ctrl_in_group)
        fail($sformatf("abort report %016h inside a beam's report group", word));
      if (abort_expect.size() == 0)
        fail($sformatf("unexpected abort report %016h", word));
      front = abort_expect.pop_front();
      if (expect_word(front) !== word)
        fail($sformatf("abort report: expected %016h, got %016h", expect_word(front), word));
      if ((expect_flags(front) & F_OPTIONAL) != 0)
        optional_received = optional_received + 1;
    end else begin
      if (ctrl_expect.size() == 0)
        fail($sformatf("unexpected report %016h", word));
      front = ctrl_expect.pop_front();
      physical_checks(front, word);
      if (expect_word(front) !== word)
        fail($sformatf("report %0d: expected %016h, got %016h (%s)", reports_received, expect_word(front), word,
                       describe(expect_word(front), word)));
      ctrl_in_group = (expect_flags(front) & F_LAST) == 0;
      if (word[63:60] == 4'd1) begin
        last_measurement_cycle = rpt_valid_since;
        if (sweep_active)
          measurement_times.push_back(rpt_valid_since);
      end
    end
  endtask

  // Checks against the physical SINR, made before the comparison with the
  // model so that both outcomes are seen
  function automatic void physical_checks(expect_t front, logic [63:0] word);
    logic signed [15:0] sinr;
    logic signed [15:0] low;
    logic signed [15:0] high;
    string model_note;
    if (word[63:60] != 4'd1)
      return;
    sinr = word[39:24];
    if (!sinr_seen || sinr < sinr_lowest)
      sinr_lowest = sinr;
    sinr_seen = 1;
    model_note = expect_word(front) === word ? "matches the model" : "differs from the model too";
    if ((expect_flags(front) & F_WINDOW) != 0) begin
      low = expect_window(front)[15:0];
      high = expect_window(front)[31:16];
      $display("beam %0d: SINR_EFF %0d, physical window %0d to %0d", word[59:54], sinr, low, high);
      if (sinr < low || sinr > high)
        fail($sformatf("beam %0d: SINR_EFF %0d outside the physical window %0d to %0d (report %016h %s)",
                       word[59:54], sinr, low, high, word, model_note));
    end
    if ((expect_flags(front) & F_LOWEST) != 0) begin
      $display("beam %0d without signal: SINR_EFF %0d, in_sync %b, out_of_sync %b", word[59:54], sinr, word[51],
               word[50]);
      if (word[50] !== 1'b1)
        fail($sformatf("beam %0d without signal is not out_of_sync: SINR_EFF %0d (report %016h %s)", word[59:54],
                       sinr, word, model_note));
      silent_sinrs.push_back(sinr);
    end
  endfunction

  function automatic string describe(logic [63:0] expected, logic [63:0] got);
    if (expected[63:60] != got[63:60])
      return $sformatf("type %0d instead of %0d", got[63:60], expected[63:60]);
    if (expected[63:60] == 4'd1)
      return $sformatf("beam %0d/%0d, sinr %0d/%0d, bidx %0d/%0d, in %b/%b, out %b/%b, seq %0d/%0d",
                       expected[59:54], got[59:54], $signed(expected[39:24]), $signed(got[39:24]),
                       expected[49:44], got[49:44], expected[51], got[51], expected[50], got[50],
                       expected[23:0], got[23:0]);
    return "fields differ";
  endfunction

  // Fabric domain: reset pin and AHB master
  always @(posedge fab_clk) begin
    bit core_release_seen;
    fab_cycle = fab_cycle + 1;
    core_release_seen = 0;
    if (fab_seen_core_releases != core_releases) begin
      fab_seen_core_releases = core_releases;
      core_release_seen = 1;
    end
    if (fab_since_release < 1000)
      fab_since_release = fab_since_release + 1;

    // reset trigger inside a transfer
    if (trigger_counting) begin
      if (trigger_left == 0) begin
        trigger_counting = 0;
        request_reset(trigger_kind, trigger_core_delay, 0, trigger_length);
      end else begin
        trigger_left = trigger_left - 1;
      end
    end

    // reset pin
    if (fab_reset_requested && fab_reset_delay > 0) begin
      fab_reset_delay = fab_reset_delay - 1;
    end else if (fab_reset_requested) begin
      fab_reset_requested = 0;
      fab_in_reset = 1;
      fab_rst_n <= #DRIVE_DELAY 0;
      // The slave sees the reset only after its synchronizer, so an address
      // phase taken on this edge still gets its write data
      if (addr_active && s_ready === 1'b1)
        ahb_wdata <= #DRIVE_DELAY wdata_of(command_of(addr_op));
      ahb_sel <= #DRIVE_DELAY 0;
      ahb_trans <= #DRIVE_DELAY 2'b00;
      addr_active = 0;
      data_active = 0;
      foreign_wait = 0;
      foreign_ready <= #DRIVE_DELAY 1;
      slave_owns_ready <= #DRIVE_DELAY !bus_shared;
      last_readyout = 1;
      last_resp = 0;
      while (ahb_queue.size() > 0 && epoch_of(ahb_queue[0]) < fab_reset_epoch)
        void'(ahb_queue.pop_front());
    end else if (fab_reset_left > 0) begin
      fab_reset_left = fab_reset_left - 1;
      if (fab_reset_left == 0)
        fab_release_pending = 1;
    end else if (fab_release_pending) begin
      fab_release_pending = 0;
      fab_in_reset = 0;
      fab_rst_n <= #DRIVE_DELAY 1;
      fab_since_release = 0;
      fab_releases = fab_releases + 1;
    end

    if (fab_in_reset && fab_reset_left < FAB_RESET_MIN - 4) begin
      if (s_readyout !== 1'b1 || s_resp !== 1'b0)
        fail($sformatf("fabric in reset but ahb_readyout %b ahb_resp %b", s_readyout, s_resp));
    end

    if (!fab_in_reset)
      ahb_master(core_release_seen);
  end

  task automatic ahb_master(bit core_release_seen);
    entry_t head;
    logic [7:0] flags;
    bit ready_to_issue;

    // the slave inserts wait states only in the data phase of its own transfer
    if (initial_reset_done && s_readyout !== 1'b1
        && !(data_active && waits_allowed(kind_of(command_of(data_op)))))
      fail("ahb_readyout low outside a data phase of the slave's own transfer");

    // second slave's wait states
    if (data_active && kind_of(command_of(data_op)) == KIND_FOREIGN && foreign_wait > 0) begin
      foreign_wait = foreign_wait - 1;
      if (foreign_wait == 0)
        foreign_ready <= #DRIVE_DELAY 1;
    end

    // data phase, with ERROR in its two-cycle form
    if (data_active && s_ready === 1'b1) begin
      if (kind_of(command_of(data_op)) != KIND_FOREIGN && s_resp === 1'b1
          && !(last_readyout === 1'b0 && last_resp === 1'b1))
        fail($sformatf("ERROR response to 0x%04h without its first cycle (ahb_readyout low, ahb_resp high)",
                       addr_of(command_of(data_op))));
      complete(data_op, s_resp, s_rdata);
      data_active = 0;
    end
    last_readyout = s_readyout;
    last_resp = s_resp;

    // address phase taken when ready is high
    if (addr_active && s_ready === 1'b1) begin
      data_active = 1;
      data_op = addr_op;
      addr_active = 0;
      ahb_wdata <= #DRIVE_DELAY wdata_of(command_of(addr_op));
      ahb_sel <= #DRIVE_DELAY 0;
      ahb_trans <= #DRIVE_DELAY 2'b00;
      if (kind_of(command_of(addr_op)) == KIND_FOREIGN) begin
        foreign_wait = int'(re_of(command_of(addr_op)));
        if (foreign_wait > 0)
          foreign_ready <= #DRIVE_DELAY 0;
      end
    end
    slave_owns_ready <= #DRIVE_DELAY !bus_shared || (data_active && kind_of(command_of(data_op)) != KIND_FOREIGN);

    if (addr_active || ahb_queue.size() == 0)
      return;

    head = ahb_queue[0];
    flags = flags_of(command_of(head));
    ready_to_issue = 1;
    if (kind_of(command_of(head)) == KIND_EARLY) begin
      ready_to_issue = fab_since_release == 0 && last_reset_kind != 1;
      if (!ready_to_issue && !fab_reset_requested && !fab_release_pending && !trigger_armed && !trigger_counting)
        fail("an AHB access meant for the cycle in which fab_rst_n rises found no fabric reset");
    end else if (kind_of(command_of(head)) == KIND_AFTER_FABRIC) begin
      ready_to_issue = fab_since_release == int'(re_of(command_of(head))) && last_reset_kind != 1;
      if (!ready_to_issue && !fab_reset_requested && !fab_release_pending && !trigger_armed && !trigger_counting
          && !(fab_in_reset || fab_since_release < int'(re_of(command_of(head)))))
        fail("an AHB access meant for a cycle after fab_rst_n rises found no fabric reset");
    end else if ((flags & F_AFTER_RESET) != 0) begin
      if (last_reset_kind == 1)
        ready_to_issue = core_release_seen;
      else
        ready_to_issue = fab_since_release == FAB_RESET_EXIT;
      if (!ready_to_issue && !core_in_reset && !fab_in_reset && !core_reset_requested
          && !fab_reset_requested && !core_release_pending && !fab_release_pending && !trigger_armed
          && !trigger_counting && !(last_reset_kind != 1 && fab_since_release < FAB_RESET_EXIT))
        fail("an AHB access meant for the first cycle after a reset found no reset");
    end else if ((flags & F_IN_CORE_RESET) != 0) begin
      ready_to_issue = core_in_reset && cycle >= core_assert_cycle + CORE_RESET_SETTLE;
      if (!core_in_reset && !core_reset_requested && !trigger_counting)
        fail("an AHB access meant for the core reset found none");
    end else if (data_active) begin
      // pipeline only between ordinary transfers
      ready_to_issue = ((flags & (F_ERROR | F_ANY_RESPONSE)) == 0)
                       && ((flags_of(command_of(data_op)) & (F_ERROR | F_ANY_RESPONSE)) == 0);
    end
    if (!ready_to_issue)
      return;

    void'(ahb_queue.pop_front());
    ahb_sel <= #DRIVE_DELAY kind_of(command_of(head)) != KIND_FOREIGN;
    case (kind_of(command_of(head)))
      KIND_SEQ: ahb_trans <= #DRIVE_DELAY 2'b11;
      KIND_IDLE: ahb_trans <= #DRIVE_DELAY 2'b00;
      KIND_BUSY: ahb_trans <= #DRIVE_DELAY 2'b01;
      default: ahb_trans <= #DRIVE_DELAY 2'b10;
    endcase
    ahb_addr <= #DRIVE_DELAY addr_of(command_of(head));
    ahb_write <= #DRIVE_DELAY op_of(command_of(head)) == OP_WRITE;
    ahb_size <= #DRIVE_DELAY size_of(command_of(head));
    addr_op = head;
    addr_active = 1;
    if ((flags & F_RESET_TRIGGER) != 0 && trigger_armed) begin
      trigger_armed = 0;
      trigger_counting = 1;
      trigger_left = trigger_delay;
    end
  endtask

  function automatic bit waits_allowed(int kind);
    return kind <= KIND_SEQ || kind == KIND_EARLY || kind == KIND_AFTER_FABRIC || kind == KIND_BY_OUTCOME;
  endfunction

  function automatic void complete(entry_t op, logic resp, logic [31:0] rdata);
    logic [7:0]   flags;
    logic [127:0] data;
    logic [31:0]  mask;
    logic [31:0]  value;
    bit           matched;
    string        name;
    flags = flags_of(command_of(op));
    data = data_of(command_of(op));
    name = $sformatf("AHB %s 0x%04h of step %0d", op_of(command_of(op)) == OP_WRITE ? "write" : "read",
                     addr_of(command_of(op)), step_of(op));
    ahb_done = ahb_done + 1;
    if (kind_of(command_of(op)) == KIND_FOREIGN)
      return;
    if (resp === 1'bx)
      fail({name, ": unknown response"});
    if ((flags & F_ANY_RESPONSE) == 0 && resp != ((flags & F_ERROR) != 0))
      fail($sformatf("%s: expected %s, got %s", name, (flags & F_ERROR) != 0 ? "ERROR" : "OKAY",
                     resp ? "ERROR" : "OKAY"));
    if (kind_of(command_of(op)) == KIND_AFTER_FABRIC) begin
      outcome_error = resp;
      $display("%s, %0d cycles after the cycle in which fab_rst_n rose: %s", name, re_of(command_of(op)),
               resp ? "ERROR" : "OKAY");
    end
    if ((flags & F_RESET_TRIGGER) != 0)
      $display("%s, cut by a reset: %s%s", name, resp ? "ERROR" : "OKAY",
               op_of(command_of(op)) == OP_READ && !resp ? $sformatf(" %08h", rdata) : "");
    if (op_of(command_of(op)) != OP_READ || resp || (flags & F_COMPARE) == 0) begin
      captured = rdata;
      return;
    end
    captured = rdata;
    if (kind_of(command_of(op)) == KIND_BY_OUTCOME) begin
      value = outcome_error ? data[31:0] : data[63:32];
      if (rdata !== value)
        fail($sformatf("%s: got %08h, expected %08h after %s (a transfer answered OKAY must take effect)", name,
                       rdata, value, outcome_error ? "ERROR" : "OKAY"));
    end else if ((flags & F_ALTERNATIVES) != 0) begin
      matched = 0;
      for (int i = 0; i < int'(re_of(command_of(op))); i++)
        if (rdata === data[32 * i +: 32])
          matched = 1;
      if (!matched)
        fail($sformatf("%s: got %08h, none of %0d allowed values (first %08h, second %08h)", name, rdata,
                       re_of(command_of(op)), data[31:0], data[63:32]));
    end else if ((flags & F_RANGE) != 0) begin
      mask = data[63:32];
      value = rdata & mask;
      if ($isunknown(rdata) || value < data[31:0] || value > data[95:64])
        fail($sformatf("%s: got %08h, field %08h outside %08h to %08h", name, rdata, value, data[31:0],
                       data[95:64]));
    end else begin
      mask = data[63:32];
      if ((rdata & mask) !== (data[31:0] & mask))
        fail($sformatf("%s: expected %08h (mask %08h), got %08h", name, data[31:0], mask, rdata));
    end
  endfunction

  // Resets: kind 1 core, 2 fabric, 3 both, each starting after its own delay
  // in cycles of its clock; length 0 gives the minimum
  function automatic void request_reset(int kind, int core_delay, int fab_delay, int length);
    if ((kind & 1) != 0) begin
      core_reset_requested = 1;
      core_reset_delay = core_delay;
      core_reset_left = length > 0 ? length : CORE_RESET_MIN;
    end
    if ((kind & 2) != 0) begin
      fab_reset_requested = 1;
      fab_reset_delay = fab_delay;
      fab_reset_left = length > 0 && kind == 2 ? length : FAB_RESET_MIN;
    end
  endfunction

  function automatic bit ahb_idle();
    return ahb_queue.size() == 0 && !addr_active && !data_active;
  endfunction

  function automatic bit pilots_idle();
    return beat_queue.size() == 0 && !beat_driving;
  endfunction

  function automatic bit resets_idle();
    return !core_in_reset && !core_reset_requested && !core_release_pending && !fab_in_reset
           && !fab_reset_requested && !fab_release_pending && !trigger_armed && !trigger_counting;
  endfunction

  function automatic bit expectations_done();
    if (ctrl_expect.size() != 0)
      return 0;
    foreach (abort_expect[i])
      if ((expect_flags(abort_expect[i]) & F_OPTIONAL) == 0)
        return 0;
    return 1;
  endfunction

  // Progress on any interface restarts the wait timeouts
  function automatic longint progress();
    return longint'(ahb_done) + beats_accepted + reports_received;
  endfunction

  task automatic wait_ahb();
    int waited;
    longint seen;
    waited = 0;
    seen = progress();
    while (!ahb_idle()) begin
      @(posedge core_clk);
      waited++;
      if (progress() != seen) begin
        seen = progress();
        waited = 0;
      end
      if (waited > SYNC_TIMEOUT)
        fail({"AHB transfers did not complete: ", ahb_state()});
    end
  endtask

  task automatic ahb_now(logic [7:0] op, logic [7:0] flags, logic [15:0] addr, logic [31:0] data,
                         logic [31:0] mask);
    entry_t entry;
    entry = {16'(step), 32'(fab_epoch), {op, flags, 16'd2, 16'd0, addr, 64'd0, mask, data}};
    ahb_queue.push_back(entry);
    wait_ahb();
  endtask

  // Command interpreter
  initial begin
    int     pc;
    logic [191:0] command;
    logic [7:0]   op;
    logic [7:0]   flags;
    logic [15:0]  aux;
    logic [31:0]  arg;
    logic [127:0] data;
    entry_t       entry;
    expect_t      expectation;
    int           waited;
    longint       seen;

    #0.1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end
    commands[0] = {8'hFF, 184'd0};
    $readmemh({"tests/cases/", test_name, ".hex"}, commands);
    if (op_of(commands[0]) == 8'hFF || $isunknown(commands[0]))
      fail({"no command file tests/cases/", test_name, ".hex"});

    // both resets at their minimum length from the start
    request_reset(3, 0, 0, 0);
    last_reset_kind = 3;
    while (!resets_idle())
      @(posedge core_clk);
    repeat (64) @(posedge core_clk);
    if (pil_ready !== 1'b1 || rpt_valid !== 1'b0 || rpt_irq !== 1'b0 || ahb_readyout !== 1'b1
        || ahb_resp !== 1'b0)
      fail($sformatf("after reset: pil_ready %b rpt_valid %b rpt_irq %b ahb_readyout %b ahb_resp %b",
                     pil_ready, rpt_valid, rpt_irq, ahb_readyout, ahb_resp));
    initial_reset_done = 1;

    pc = 0;
    forever begin
      if (pc >= MAX_LINES)
        fail("command file has no end");
      command = commands[pc];
      pc++;
      op = op_of(command);
      flags = flags_of(command);
      aux = aux_of(command);
      arg = arg_of(command);
      data = data_of(command);
      if ($isunknown(command))
        fail($sformatf("command %0d is unknown", pc - 1));
      case (op)
        // $finish ends the run only after this time step, so the loop stops here
        // rather than read past the script's end.
        OP_END: begin
          finish_run();
          break;
        end
        OP_WRITE, OP_READ: begin
          entry = {16'(step), 32'(fab_epoch), command};
          ahb_queue.push_back(entry);
        end
        OP_BEAT: begin
          entry = {16'(step), 32'(core_epoch), command};
          beat_queue.push_back(entry);
        end
        OP_EXPECT: begin
          expectation = {32'(core_epoch), data[95:64], flags, data[63:0]};
          if ((flags & F_OPTIONAL) != 0)
            optional_aborts++;
          if ((flags & F_ABORT) != 0)
            abort_expect.push_back(expectation);
          else
            ctrl_expect.push_back(expectation);
        end
        OP_SYNC: begin
          waited = 0;
          seen = progress();
          while (!(ahb_idle() && ((flags & F_AHB_ONLY) != 0 || (pilots_idle() && resets_idle()))
                   && ((flags & F_DRAIN) == 0 || expectations_done()))) begin
            @(posedge core_clk);
            waited++;
            if (progress() != seen) begin
              seen = progress();
              waited = 0;
            end
            if (waited > SYNC_TIMEOUT)
              fail(sync_message());
          end
          repeat (int'(arg)) @(posedge core_clk);
        end
        OP_WAIT: begin
          repeat (int'(arg)) @(posedge core_clk);
        end
        OP_RPT_READY: begin
          rpt_ready_mode = int'(aux);
          rpt_ready_percent = int'(arg);
        end
        OP_HOOK: begin
          hook(int'(aux), int'(arg), data);
        end
        OP_STEP: begin
          step = int'(arg);
        end
        OP_PORTS: begin
          wait_ahb();
          repeat (30) @(posedge core_clk);
          if (rpt_irq !== flags[0])
            fail($sformatf("rpt_irq is %b, expected %b", rpt_irq, flags[0]));
        end
        OP_WAIT_LAST_BEAT: begin
          while (!pilots_idle())
            @(posedge core_clk);
          while (cycle < last_beat_cycle + longint'(arg) + (flags[0] ? longint'(256 / lanes) : 0))
            @(posedge core_clk);
        end
        OP_RESET: begin
          if ((aux & 1) != 0)
            core_epoch++;
          if ((aux & 2) != 0)
            fab_epoch++;
          core_reset_epoch = core_epoch;
          fab_reset_epoch = fab_epoch;
          last_reset_kind = int'(aux);
          if (flags[0]) begin
            trigger_armed = 1;
            trigger_kind = int'(aux);
            trigger_delay = int'(arg);
            trigger_length = int'(data[15:0]);
            trigger_core_delay = int'(data[23:16]);
          end else begin
            repeat (int'(arg)) @(posedge core_clk);
            request_reset(int'(aux), int'(data[23:16]), int'(data[31:24]), int'(data[15:0]));
          end
        end
        OP_LANES: begin
          wait_ahb();
          ahb_now(OP_READ, 8'd0, arg[15:0], 32'd0, 32'd0);
          lanes = int'(captured);
          if (lanes < 1 || lanes > 4)
            fail($sformatf("LANES register reads %0d", lanes));
          $display("FIGURE lanes %0d", lanes);
        end
        OP_SCAN_MODE: begin
          scan_mode <= #DRIVE_DELAY flags[0];
        end
        OP_BUS: begin
          wait_ahb();
          bus_shared = flags[0];
        end
        default: begin
          fail($sformatf("unknown command %02h at line %0d", op, pc - 1));
        end
      endcase
    end
  end

  function automatic string ahb_state();
    string text;
    text = $sformatf("%0d AHB queued", ahb_queue.size());
    if (data_active)
      text = {text, $sformatf(", data phase of %s 0x%04h (step %0d)",
                              op_of(command_of(data_op)) == OP_WRITE ? "write" : "read", addr_of(command_of(data_op)),
                              step_of(data_op))};
    if (addr_active)
      text = {text, $sformatf(", address phase of 0x%04h", addr_of(command_of(addr_op)))};
    return text;
  endfunction

  function automatic string sync_message();
    string text;
    text = $sformatf("timeout waiting: %s, %0d beats queued, pil_ready %b, %0d reports expected", ahb_state(),
                     beat_queue.size(), s_pil_ready, ctrl_expect.size() + abort_expect.size());
    if (ctrl_expect.size() > 0)
      text = {text, $sformatf(", next %016h", expect_word(ctrl_expect[0]))};
    else if (abort_expect.size() > 0)
      text = {text, $sformatf(", next abort %016h", expect_word(abort_expect[0]))};
    return text;
  endfunction

  task automatic hook(int code, int arg, logic [127:0] data);
    int     count;
    longint start;
    logic [4:0] outputs;
    logic [63:0] report_word;
    logic [31:0] read_word;
    logic [7:0]  scan_word;
    int     lost;
    logic [31:0] first_read;
    int     ticks;
    int     expected_ticks;
    case (code)
      HOOK_SWEEP_START: begin
        measurement_times.delete();
        sweep_active = 1;
      end
      HOOK_BEAM_CYCLES: begin
        sweep_active = 0;
        count = measurement_times.size();
        if (count < 9)
          fail($sformatf("only %0d measurement reports in the sweep", count));
        beam_cycles = real'(measurement_times[count - 1] - measurement_times[7]) / real'(count - 8);
        beam_cycles_seen = 1;
        if (beam_cycles * real'(lanes) > 512.5)
          fail($sformatf("%0.2f cycles a beam at %0d lanes, the specification allows %0d", beam_cycles, lanes,
                         512 / lanes));
      end
      HOOK_LATENCY: begin
        if (last_measurement_cycle <= last_beat_cycle)
          fail("no measurement report after the last beat");
        $display("latency %0d cycles (last beat at %0d, report at %0d)", last_measurement_cycle - last_beat_cycle,
                 last_beat_cycle, last_measurement_cycle);
        if (lanes == 0)
          fail("latency measured before LANES was read");
        if (real'(last_measurement_cycle - last_beat_cycle) - 256.0 / real'(lanes) > 112.0)
          fail($sformatf("latency %0d cycles at %0d lanes exceeds 256/LANES + 112",
                         last_measurement_cycle - last_beat_cycle, lanes));
        if (!latency_seen || last_measurement_cycle - last_beat_cycle > latency_max)
          latency_max = last_measurement_cycle - last_beat_cycle;
        latency_seen = 1;
      end
      HOOK_IDLE: begin
        wait_ahb();
        outputs = {pil_ready, rpt_valid, rpt_irq, ahb_readyout, ahb_resp};
        report_word = rpt_data;
        read_word = ahb_rdata;
        scan_word = scan_out;
        $display("FIGURE idle_start_ns %0.1f", $realtime);
        repeat (arg) begin
          @(posedge core_clk);
          if ({pil_ready, rpt_valid, rpt_irq, ahb_readyout, ahb_resp} !== outputs || rpt_data !== report_word
              || ahb_rdata !== read_word || scan_out !== scan_word)
            fail("an output moved while idle");
        end
        $display("FIGURE idle_end_ns %0.1f", $realtime);
      end
      HOOK_BACKPRESSURE: begin
        // returns once pil_ready has been low under a waiting beat for arg cycles
        count = 0;
        start = cycle;
        while (count < arg) begin
          @(posedge core_clk);
          if (pil_valid && s_pil_ready === 1'b0)
            count++;
          else
            count = 0;
          if (pilots_idle())
            fail("every beat was accepted while rpt_ready was low");
          if (cycle - start > SYNC_TIMEOUT)
            fail("pil_ready never fell while rpt_ready was low");
        end
        $display("pil_ready held low for %0d cycles after %0d beats", arg, beats_accepted);
      end
      HOOK_ABORT_LOST: begin
        repeat (400) @(posedge core_clk);
        lost = 0;
        while (abort_expect.size() > 0 && (expect_flags(abort_expect[0]) & F_OPTIONAL) != 0) begin
          void'(abort_expect.pop_front());
          lost++;
        end
        $display("%0d abort reports delivered, %0d lost", optional_received, lost);
        if (optional_received < arg)
          fail($sformatf("only %0d abort reports delivered, expected at least %0d", optional_received, arg));
        ahb_now(OP_READ, 8'(F_COMPARE), 16'h0008, lost > 0 ? 32'h100 : 32'h0, 32'h100);
      end
      HOOK_TIMER_RATE: begin
        // Two RS_STATE reads a known time apart give the tick rate. The reads
        // are performed about one transfer time apart more than the wait.
        ahb_now(OP_READ, 8'd0, arg[15:0], 32'd0, 32'd0);
        first_read = captured;
        repeat (int'(data[31:0])) @(posedge core_clk);
        start = cycle;
        ahb_now(OP_READ, 8'd0, arg[15:0], 32'd0, 32'd0);
        ticks = int'(first_read[31:16]) - int'(captured[31:16]);
        expected_ticks = (int'(data[31:0]) + int'(cycle - start)) / int'(data[63:32]);
        $display("timer at 0x%04h: %0d then %0d, %0d ticks, %0d expected", arg[15:0], first_read[31:16],
                 captured[31:16], ticks, expected_ticks);
        if (ticks < expected_ticks - 2 || ticks > expected_ticks + 2)
          fail($sformatf("timer at 0x%04h moved %0d ticks, expected %0d at one tick in %0d cycles", arg[15:0],
                         ticks, expected_ticks, data[63:32]));
      end
      HOOK_RESCAN_BUSY: begin
        // STATUS polled across a rescan must show the busy bit at least once
        count = 0;
        for (int i = 0; i < arg; i++) begin
          ahb_now(OP_READ, 8'd0, 16'h0008, 32'd0, 32'd0);
          if ((captured & ~32'h200) !== data[31:0])
            fail($sformatf("STATUS reads %08h during a rescan, expected %08h apart from bit 9", captured,
                           data[31:0]));
          if (captured[9])
            count++;
        end
        $display("rescan busy in %0d of %0d STATUS reads", count, arg);
        if (count == 0)
          fail("STATUS never showed the rescan busy bit during a rescan");
      end
      HOOK_NO_WAIT: begin
        // every beat still queued must be taken in the cycle it is offered
        while (!pilots_idle()) begin
          @(posedge core_clk);
          if (pil_valid && s_pil_ready === 1'b0)
            fail($sformatf("beam %0d pil_re %0d waited for pil_ready", pil_beam, pil_re));
        end
      end
      default: begin
        fail($sformatf("unknown hook %0d", code));
      end
    endcase
  endtask

  task automatic finish_run();
    int waited;
    waited = 0;
    while (!(ahb_idle() && pilots_idle() && expectations_done() && resets_idle())) begin
      @(posedge core_clk);
      waited++;
      if (waited > SYNC_TIMEOUT)
        fail(sync_message());
    end
    repeat (200) @(posedge core_clk);
    if (ctrl_expect.size() != 0 || abort_expect.size() != 0)
      fail("reports still expected at the end");
    foreach (silent_sinrs[i])
      if (silent_sinrs[i] > sinr_lowest)
        fail($sformatf("a beam without signal gave SINR_EFF %0d, above the lowest of the run, %0d", silent_sinrs[i],
                       sinr_lowest));
    if (failed)
      return;
    if (beam_cycles_seen) begin
      if (beam_cycles == real'(longint'(beam_cycles)))
        $display("FIGURE beam_cycles %0d", longint'(beam_cycles));
      else
        $display("FIGURE beam_cycles %0.2f", beam_cycles);
    end
    if (latency_seen)
      $display("FIGURE latency_cycles %0d", latency_max);
    $display("%0d reports checked, %0d beats sent, %0d AHB transfers", reports_received, beats_accepted, ahb_done);
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
