// Sounding channel estimator testbench

`timescale 1ns/1ps

module sce_tb;

  // case file sizes
  localparam int LANE_LINES   = 1 << 18;
  localparam int REG_LINES    = 1 << 13;
  localparam int EXPECT_LINES = 1 << 16;

  // register operations
  localparam logic [3:0] OP_WRITE      = 4'd1;
  localparam logic [3:0] OP_READ       = 4'd2;
  localparam logic [3:0] OP_PORT_RESET = 4'd3;
  localparam logic [3:0] OP_START      = 4'd4;
  localparam logic [3:0] OP_WAIT       = 4'd5;
  localparam logic [3:0] OP_END        = 4'd15;

  // register map
  localparam logic [15:0] ADDR_ID     = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_TAP    = 16'h2400 + 16'd4 * (16'd48 * sce_pkg::WIENER_WINDOWS + 16'd23);
  localparam logic [31:0] ID_VALUE    = 32'h5CE0_0001 + 32'd256 * sce_pkg::WIENER_WINDOWS;
  localparam logic [31:0] BANK_STATE  = 32'h0000_0007;

  // run limits
  localparam int  RESET_CYCLES       = 20;
  localparam int  DRAIN_LIMIT        = 4000;
  localparam int  DRAIN_GUARD        = 600;
  localparam int  LATENCY_LIMIT      = 128;
  localparam int  LOCKSTEP_WINDOW    = 400;
  localparam int  ACK_TIMEOUT        = 2000;
  // reg_ack must be low after the two synchroniser stages of reg_rst_n and its own register
  localparam int  PORT_RESET_EDGES   = 3;
  localparam int  HELD_CYCLES        = 20;
  localparam int  SWEEP_RESET_CYCLES = 4;
  // scan_mode stays high this long after the release of a reset through the scan path
  localparam int  SCAN_CORE_CYCLES   = 100;
  localparam int  SCAN_REG_CYCLES    = 4;
  localparam int  ERROR_LIMIT        = 10;
  localparam real MIN_TONE_LOAD_PCT  = 76.0;

  // Tone driven in the first cycle after a core reset when the case leaves the lanes idle
  localparam logic [23:0] FILL_TONE = 24'h123_456;

  // ports
  logic         core_clk;
  logic         core_rst_n;
  logic [3:0]   tone_valid;
  logic [95:0]  tone_data;
  logic [47:0]  tone_tag;
  logic [3:0]   est_valid;
  logic [111:0] est_data;
  logic [63:0]  est_tag;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [20:0]  scan_in;
  logic [20:0]  scan_out;

  sce_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tone_valid (tone_valid),
    .tone_data  (tone_data),
    .tone_tag   (tone_tag),
    .est_valid  (est_valid),
    .est_data   (est_data),
    .est_tag    (est_tag),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // case data
  logic [151:0] lane_lines   [LANE_LINES];
  logic [127:0] reg_lines    [REG_LINES];
  logic [47:0]  expect_lines [EXPECT_LINES];
  int           lane_count;
  int           reg_count;
  int           expect_count;
  int           last_at_cycle;

  // run options
  string test_name;
  string cases_folder;
  real   core_period_ns;
  real   reg_period_ns;
  real   init_reg_period_ns;
  real   watchdog_ns;
  bit    scan_reset;

  // verdict
  int    errors;
  string first_error;
  bit    finished;

  // core side
  int  core_cycle;
  int  lane_now;
  bit  lanes_start_request;
  bit  lanes_started;
  bit  lanes_ended;
  int  bench_reset_cycles;
  bit  core_reset_level;
  bit  est_checks_on;
  int  core_resets;
  int  fill_tones;
  int  fill_cycles;
  bit  core_release_pending;

  // estimate checks
  int  expect_next  [4];
  int  expect_total [4];
  int  expect_done  [4];
  int  tag_cycle    [65536];
  int  hop_close    [1024];
  bit  hop_open;
  int  hop_key;
  int  hop_tones;
  int  hops_measured;
  int  latency_min;
  int  latency_max;

  // lane load
  int  load_valid;
  int  load_first;
  int  load_last;
  real load_first_ns;
  real load_last_ns;

  // register side
  bit  reg_busy;
  bit  case_busy;
  bit  ack_checks_on;
  bit  ack_previous;
  bit  port_reset_seen;
  int  access_raise_cycle;
  int  access_ack_cycle;
  bit  regs_done;
  int  port_resets;
  int  accesses;

  // acknowledge window sweep
  bit  sweep_request;
  bit  sweep_done;
  bit  sweep_active;
  bit  sweep_armed;
  int  sweep_reset_cycle;
  bit  sweep_released;

  initial begin
    setup();
    fork
      core_clock();
      reg_clock();
      core_process();
      reg_process();
      ack_monitor();
      control();
      watchdog();
      scan_path();
    join_none
  end

  // verdict

  task automatic report_error(input string message);
    if (finished)
      return;
    errors++;
    if (errors == 1)
      first_error = message;
    $display("ERROR %s", message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic finish_run;
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s (%0d errors)", first_error, errors);
      end
      $finish;
    end
  endtask

  function automatic string tag_text(input logic [15:0] tag);
    return $sformatf("stream %0d group %0d symbol %0d last %0d", tag[15:11], tag[10:4], tag[3:1], tag[0]);
  endfunction

  // setup

  task automatic setup;
    real value;

    errors = 0;
    first_error = "";
    finished = 1'b0;

    // Pins start idle with both resets asserted
    core_clk = 1'b0;
    reg_clk = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tone_valid = '0;
    tone_data = '0;
    tone_tag = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Read the run options
    test_name = "";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    cases_folder = "tests/cases";
    if (!$value$plusargs("cases=%s", cases_folder))
      cases_folder = "tests/cases";
    core_period_ns = 0.9042;
    if ($value$plusargs("period_ns=%f", value))
      core_period_ns = value;
    reg_period_ns = 16.276;
    if ($value$plusargs("reg_period_ns=%f", value))
      reg_period_ns = value;
    init_reg_period_ns = reg_period_ns;
    if ($value$plusargs("init_reg_period_ns=%f", value))
      init_reg_period_ns = value;
    scan_reset = $test$plusargs("scan_reset");
    scan_mode = scan_reset;
    $display("sce_tb: test %s, core_clk %0.4f ns, reg_clk %0.4f ns (%0.4f ns before the lanes start)",
             test_name, core_period_ns, reg_period_ns, init_reg_period_ns);

    // Clear the state of every process
    core_cycle = 0;
    lane_now = -1;
    lanes_start_request = 1'b0;
    lanes_started = 1'b0;
    lanes_ended = 1'b0;
    bench_reset_cycles = RESET_CYCLES;
    core_reset_level = 1'b0;
    est_checks_on = 1'b0;
    core_resets = 0;
    fill_tones = 0;
    fill_cycles = 0;
    core_release_pending = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      expect_next[lane] = 0;
      expect_total[lane] = 0;
      expect_done[lane] = 0;
    end
    for (int i = 0; i < 65536; i++)
      tag_cycle[i] = -1000000;
    for (int i = 0; i < 1024; i++)
      hop_close[i] = -1;
    hop_open = 1'b0;
    hop_key = 0;
    hop_tones = 0;
    hops_measured = 0;
    latency_min = 0;
    latency_max = 0;
    load_valid = 0;
    load_first = -1;
    load_last = -1;
    load_first_ns = 0.0;
    load_last_ns = 0.0;
    reg_busy = 1'b0;
    case_busy = 1'b0;
    ack_checks_on = 1'b0;
    ack_previous = 1'b0;
    port_reset_seen = 1'b0;
    access_raise_cycle = 0;
    access_ack_cycle = 0;
    regs_done = 1'b0;
    port_resets = 0;
    accesses = 0;
    sweep_request = 1'b0;
    sweep_done = 1'b0;
    sweep_active = 1'b0;
    sweep_armed = 1'b0;
    sweep_reset_cycle = 0;
    sweep_released = 1'b0;

    if (test_name == "")
      report_error("no +test=NAME given");
    if (core_period_ns <= 0.0 || reg_period_ns <= 0.0 || init_reg_period_ns <= 0.0)
      report_error("clock period not positive");
    load_case();
    if (errors > 0)
      finish_run();

    // Allow every lane cycle and register operation a generous time
    watchdog_ns = (lane_count + last_at_cycle + 50000) * core_period_ns
                + (reg_count + 10) * 400.0 * (reg_period_ns > init_reg_period_ns ? reg_period_ns : init_reg_period_ns);
    if (test_name == "ack_window")
      watchdog_ns = watchdog_ns + 40000.0 * reg_period_ns;
    if ($value$plusargs("watchdog_ns=%f", value))
      watchdog_ns = value;
  endtask

  task automatic load_case;
    string   folder;
    logic [2:0] marker;
    logic [3:0] kind;

    folder = {cases_folder, "/", test_name, "/"};

    // Fill with values that no well-formed file ends on, so a missing file shows
    for (int i = 0; i < LANE_LINES; i++)
      lane_lines[i] = '0;
    for (int i = 0; i < REG_LINES; i++)
      reg_lines[i] = '0;
    for (int i = 0; i < EXPECT_LINES; i++)
      expect_lines[i] = '0;
    $readmemh({folder, "lanes.hex"}, lane_lines);
    $readmemh({folder, "regs.hex"}, reg_lines);
    $readmemh({folder, "expect.hex"}, expect_lines);

    // Find the end of the lanes
    lane_count = -1;
    for (int i = 0; i < LANE_LINES && lane_count < 0 && !finished; i++) begin
      marker = lane_lines[i][151:149];
      if (marker == 3'd7)
        lane_count = i;
      else if (marker != 3'd0)
        report_error($sformatf("lanes.hex line %0d: unknown marker %0d", i, marker));
    end
    if (lane_count < 0) begin
      report_error({folder, "lanes.hex is missing or has no end marker"});
      lane_count = 0;
    end

    // Find the end of the register operations
    reg_count = -1;
    last_at_cycle = 0;
    for (int i = 0; i < REG_LINES && reg_count < 0 && !finished; i++) begin
      kind = reg_lines[i][95:92];
      if (kind == OP_END) begin
        reg_count = i;
      end else if (kind < OP_WRITE || kind > OP_WAIT || reg_lines[i][11:0] != 12'd0) begin
        report_error($sformatf("regs.hex line %0d: bad operation %032h", i, reg_lines[i]));
      end else if (reg_lines[i][127:96] > last_at_cycle) begin
        last_at_cycle = reg_lines[i][127:96];
      end
    end
    if (reg_count < 0) begin
      report_error({folder, "regs.hex is missing or has no end operation"});
      reg_count = 0;
    end

    // Count the expected estimates of each lane
    expect_count = -1;
    for (int i = 0; i < EXPECT_LINES && expect_count < 0 && !finished; i++) begin
      if (expect_lines[i] == 48'hFFFF_FFFF_FFFF)
        expect_count = i;
      else if (expect_lines[i][45:44] != 2'd0)
        report_error($sformatf("expect.hex line %0d: bad estimate %012h", i, expect_lines[i]));
      else
        expect_total[expect_lines[i][47:46]]++;
    end
    if (expect_count < 0) begin
      report_error({folder, "expect.hex is missing or has no end line"});
      expect_count = 0;
    end
    for (int lane = 0; lane < 4; lane++)
      expect_next[lane] = next_expect(lane, 0);

    $display("sce_tb: %0d lane cycles, %0d register operations, %0d estimates (lanes %0d %0d %0d %0d)",
             lane_count, reg_count, expect_count,
             expect_total[0], expect_total[1], expect_total[2], expect_total[3]);
  endtask

  function automatic int next_expect(input int lane, input int from);
    int index;
    index = from;
    while (index < expect_count && expect_lines[index][47:46] != lane)
      index++;
    return index;
  endfunction

  // clocks

  task automatic core_clock;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  // Offset reg_clk so that its edges do not line up with core_clk at the start
  task automatic reg_clock;
    real half;
    #0.37;
    forever begin
      half = (lanes_started ? reg_period_ns : init_reg_period_ns) / 2.0;
      #(half);
      reg_clk = 1'b1;
      #(half);
      reg_clk = 1'b0;
    end
  endtask

  // Reset through the scan path: scan_mode routes both reset pins past their
  // synchronisers and the core's reset stretch, so the tester alone resets
  // the block. Functional mode returns once both resets have ended.
  task automatic scan_path;
    if (scan_reset) begin
      $display("sce_tb: first resets through the scan path");
      wait (core_rst_n === 1'b1 && reg_rst_n === 1'b1);
      repeat (SCAN_REG_CYCLES)
        @(negedge reg_clk);
      repeat (SCAN_CORE_CYCLES)
        @(negedge core_clk);
      scan_mode <= 1'b0;
      $display("sce_tb: scan_mode low at core cycle %0d", core_cycle);
    end
  endtask

  task automatic watchdog;
    #(watchdog_ns);
    report_error($sformatf("watchdog: run not finished after %0.0f ns (lane cycle %0d, register operations done %0d)",
                           watchdog_ns, lane_now, regs_done));
    finish_run();
  endtask

  // core side: lanes, core reset and estimates
  //
  // Inputs change and outputs are sampled at the falling edge of core_clk. Cycle
  // core_cycle is the rising edge that follows, so a tone driven and an estimate
  // seen at the same falling edge are at the pins in the same cycle.

  task automatic core_process;
    forever begin
      @(negedge core_clk);
      core_cycle++;
      if (est_checks_on)
        check_estimates();
      drive_lanes();
    end
  endtask

  task automatic drive_lanes;
    logic [151:0] line;
    bit           from_case;
    bit           level;
    logic [3:0]   valid;
    logic [47:0]  tag;
    logic [95:0]  data;

    // Start the lanes when the register side asks
    if (lanes_start_request && !lanes_started) begin
      lanes_started = 1'b1;
      $display("sce_tb: lanes start at core cycle %0d", core_cycle);
    end

    // Pick this cycle's lane line
    line = '0;
    line[148] = 1'b1;
    from_case = 1'b0;
    if (lanes_started) begin
      lane_now++;
      if (!lanes_ended && lane_now < lane_count) begin
        line = lane_lines[lane_now];
        from_case = 1'b1;
      end else if (!lanes_ended) begin
        lanes_ended = 1'b1;
        $display("sce_tb: lanes end at lane cycle %0d, %0d of %0d estimates checked",
                 lane_now, expect_done[0] + expect_done[1] + expect_done[2] + expect_done[3], expect_count);
      end
      if (lane_now > 0 && lane_now % 50000 == 0)
        $display("sce_tb: lane cycle %0d, %0d estimates checked",
                 lane_now, expect_done[0] + expect_done[1] + expect_done[2] + expect_done[3]);
    end

    // Apply the bench's own resets on top of the case's
    if (sweep_armed && core_cycle >= sweep_reset_cycle) begin
      sweep_armed = 1'b0;
      bench_reset_cycles = SWEEP_RESET_CYCLES;
    end
    level = line[148];
    if (bench_reset_cycles > 0) begin
      level = 1'b0;
      bench_reset_cycles--;
    end
    valid = line[147:144];
    tag = line[143:96];
    data = line[95:0];

    // Follow each reset edge at the pin
    if (!level && core_reset_level) begin
      core_resets++;
      if (!sweep_active)
        $display("sce_tb: core reset asserted at core cycle %0d (lane cycle %0d)", core_cycle, lane_now);
    end
    if (level && !core_reset_level) begin
      if (est_checks_on && !sweep_active)
        $display("sce_tb: core reset released at core cycle %0d (lane cycle %0d)", core_cycle, lane_now);
      est_checks_on = 1'b1;
      if (sweep_active)
        sweep_released = 1'b1;

      fill_cycles = 2;

      // Ask for a register access in the first reg_clk cycle after the reset
      if (reg_rst_n && ack_checks_on) begin
        if (!reg_busy)
          core_release_pending = 1'b1;
        else if (case_busy)
          report_error($sformatf("core reset released at lane cycle %0d during a register transfer of the case, so no access can start in the first cycle after it",
                                 lane_now));
      end
    end
    core_reset_level = level;

    // Drive a tone in the first cycles after a reset where the case has none
    if (fill_cycles > 0) begin
      fill_cycles--;
      if (level && valid == 4'd0) begin
        valid = 4'hF;
        tag = '0;
        data = {4{FILL_TONE}};
        fill_tones++;
      end
    end

    // Track lane 0's hops and load
    track_hop(level, valid[0], tag[11:0]);
    if (from_case && valid[0]) begin
      load_valid++;
      if (load_first < 0) begin
        load_first = lane_now;
        load_first_ns = $realtime;
      end
      load_last = lane_now;
      load_last_ns = $realtime;
    end

    core_rst_n <= level;
    tone_valid <= valid;
    tone_tag <= tag;
    tone_data <= data;
  endtask

  // Note the cycle of each well-formed hop's last tone, by lane 0's hop rules
  task automatic track_hop(input bit level, input bit valid, input logic [11:0] tag);
    if (!level) begin
      hop_open = 1'b0;
    end else if (valid) begin
      if (tag[1]) begin
        hop_open = 1'b1;
        hop_key = tag[11:2];
        hop_tones = 0;
      end
      if (hop_open) begin
        hop_tones++;
        if (tag[0]) begin
          if (hop_tones == 408)
            hop_close[hop_key] = core_cycle;
          hop_open = 1'b0;
        end
      end
    end
  endtask

  task automatic check_estimates;
    if ($isunknown(est_valid))
      report_error($sformatf("est_valid unknown at cycle %0d", core_cycle));
    for (int lane = 0; lane < 4; lane++)
      if (est_valid[lane] === 1'b1)
        check_estimate(lane, est_tag[16*lane +: 16], est_data[28*lane +: 28]);
  endtask

  task automatic check_estimate(input int lane, input logic [15:0] tag, input logic [27:0] data);
    logic [47:0] expected;
    int          index;
    int          key;
    int          latency;

    // Compare with the lane's next expected estimate
    index = expect_next[lane];
    if (index >= expect_count) begin
      report_error($sformatf("lane %0d: extra estimate %s data %07h at cycle %0d (lane cycle %0d)",
                             lane, tag_text(tag), data, core_cycle, lane_now));
    end else begin
      expected = expect_lines[index];
      if (expected[43:28] !== tag || expected[27:0] !== data)
        report_error($sformatf("lane %0d estimate %0d (expect line %0d): expected %s data %07h, got %s data %07h at cycle %0d (lane cycle %0d)",
                               lane, expect_done[lane], index, tag_text(expected[43:28]), expected[27:0],
                               tag_text(tag), data, core_cycle, lane_now));
      expect_done[lane]++;
      expect_next[lane] = next_expect(lane, index + 1);
    end

    // Lanes that carry one hop leave together
    if (core_cycle - tag_cycle[tag] < LOCKSTEP_WINDOW) begin
      if (tag_cycle[tag] != core_cycle)
        report_error($sformatf("lane %0d: %s at cycle %0d, %0d cycles after another lane",
                               lane, tag_text(tag), core_cycle, core_cycle - tag_cycle[tag]));
    end else begin
      tag_cycle[tag] = core_cycle;
    end

    // Measure the latency on each hop's first group
    if (tag[10:4] < 7'd68 && tag[10:4] % 17 == 0) begin
      key = 32 * tag[15:11] + 8 * (tag[10:4] / 17) + tag[3:1];
      if (hop_close[key] < 0) begin
        report_error($sformatf("lane %0d: %s at cycle %0d has no well-formed hop on lane 0",
                               lane, tag_text(tag), core_cycle));
      end else begin
        latency = core_cycle - hop_close[key];
        if (hops_measured == 0 || latency < latency_min)
          latency_min = latency;
        if (hops_measured == 0 || latency > latency_max)
          latency_max = latency;
        hops_measured++;
        if (latency > LATENCY_LIMIT || latency <= 0)
          report_error($sformatf("lane %0d: %s leaves %0d cycles after its last tone, limit %0d",
                                 lane, tag_text(tag), latency, LATENCY_LIMIT));
      end
    end
  endtask

  function automatic bit all_arrived;
    return expect_next[0] >= expect_count && expect_next[1] >= expect_count
        && expect_next[2] >= expect_count && expect_next[3] >= expect_count;
  endfunction

  // register side

  task automatic reg_process;
    // Release the port reset and access the port in the first cycle after it
    repeat (RESET_CYCLES)
      @(negedge reg_clk);
    reg_rst_n <= 1'b1;
    ack_checks_on = 1'b1;
    @(negedge reg_clk);
    read_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first cycle after the port reset");

    for (int op = 0; op < reg_count; op++)
      run_operation(op);
    regs_done = 1'b1;
    $display("sce_tb: %0d register operations done at lane cycle %0d", reg_count, lane_now);

    forever begin
      idle_cycle();
      if (sweep_request && !sweep_done) begin
        ack_window_sweep();
        sweep_done = 1'b1;
      end
    end
  endtask

  // Wait one reg_clk cycle, serving an access owed to a core reset
  task automatic idle_cycle;
    @(negedge reg_clk);
    serve_core_release();
  endtask

  task automatic serve_core_release;
    if (core_release_pending) begin
      core_release_pending = 1'b0;
      if (!sweep_active)
        $display("sce_tb: STATUS read in the first reg_clk cycle after the core reset");
      read_check(ADDR_STATUS, 32'd0, BANK_STATE, "STATUS bank state in the first cycle after a core reset");
    end
  endtask

  task automatic run_operation(input int op);
    logic [127:0] line;
    int           at_cycle;
    logic [3:0]   kind;
    logic [15:0]  addr;
    logic [31:0]  data;
    logic [31:0]  mask;
    logic [31:0]  rdata;

    line = reg_lines[op];
    at_cycle = line[127:96];
    kind = line[95:92];
    addr = line[91:76];
    data = line[75:44];
    mask = line[43:12];

    // Hold the operation until its lane cycle
    while (lanes_started && lane_now < at_cycle)
      idle_cycle();
    serve_core_release();

    case_busy = 1'b1;
    case (kind)
      OP_WRITE: begin
        access(1'b1, addr, data, rdata);
      end
      OP_READ: begin
        access(1'b0, addr, 32'd0, rdata);
        if ((rdata & mask) !== (data & mask))
          report_error($sformatf("regs.hex line %0d: read %04h gave %08h, expected %08h under mask %08h at lane cycle %0d",
                                 op, addr, rdata, data, mask, lane_now));
      end
      OP_PORT_RESET: begin
        port_reset(data);
      end
      OP_START: begin
        lanes_start_request = 1'b1;
        while (!lanes_started)
          idle_cycle();
      end
      default: begin
      end
    endcase
    case_busy = 1'b0;
  endtask

  // Four-phase transfer, starting and ending at a falling edge of reg_clk
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;

    reg_busy = 1'b1;
    reg_we <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    access_raise_cycle = core_cycle;

    // Wait for the acknowledge; a core reset holds the transfer legally
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (core_rst_n && reg_rst_n)
        waited++;
      if (waited > ACK_TIMEOUT) begin
        report_error($sformatf("no reg_ack within %0d reg_clk cycles for a %s of %04h at lane cycle %0d",
                               ACK_TIMEOUT, write ? "write" : "read", addr, lane_now));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    access_ack_cycle = core_cycle;

    // Keep the request up for up to two more cycles; the acknowledge must hold
    accesses++;
    repeat (accesses % 3) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b1 || reg_rdata !== rdata)
        report_error($sformatf("reg_ack or reg_rdata of %04h did not hold while reg_req stayed high", addr));
    end

    // Lower the request; address and data are free once acknowledged
    reg_req <= 1'b0;
    reg_we <= ~write;
    reg_addr <= ~addr;
    reg_wdata <= ~wdata;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (reg_ack === 1'b1 && reg_rdata !== rdata)
        report_error($sformatf("reg_rdata of %04h changed from %08h to %08h while reg_ack was high",
                               addr, rdata, reg_rdata));
      if (waited > ACK_TIMEOUT) begin
        report_error($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", ACK_TIMEOUT));
        finish_run();
      end
    end while (reg_ack !== 1'b0);
    reg_busy = 1'b0;
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, rdata);
    if ((rdata & mask) !== (value & mask))
      report_error($sformatf("%s: read %04h gave %08h, expected %08h under mask %08h at lane cycle %0d",
                             what, addr, rdata, value, mask, lane_now));
  endtask

  // Watch the acknowledge in every reg_clk cycle. The request is taken at the
  // rising edge, where the bench never changes it, and compared with the
  // acknowledge that this edge produced.
  task automatic ack_monitor;
    bit request;
    forever begin
      @(posedge reg_clk);
      request = (reg_req === 1'b1);
      if (reg_rst_n !== 1'b1)
        port_reset_seen = 1'b1;
      @(negedge reg_clk);
      if (ack_checks_on) begin
        if ($isunknown(reg_ack))
          report_error("reg_ack unknown");
        if (reg_ack === 1'b1 && !ack_previous) begin
          if (!request)
            report_error($sformatf("reg_ack rose without reg_req at lane cycle %0d", lane_now));
          port_reset_seen = 1'b0;
        end
        if (reg_ack === 1'b0 && ack_previous && request && !port_reset_seen)
          report_error($sformatf("reg_ack fell while reg_req was high at lane cycle %0d", lane_now));
      end
      ack_previous = (reg_ack === 1'b1);
    end
  endtask

  // Port reset: a transfer acknowledged and one in flight are each held through
  // a reset, then the idle port is reset and accessed in the first cycle after
  task automatic port_reset(input int cycles);
    int edges;

    port_resets++;
    $display("sce_tb: port resets of %0d reg_clk cycles at lane cycle %0d", cycles, lane_now);
    reg_busy = 1'b1;

    // Acknowledged read held through the reset
    reg_we <= 1'b0;
    reg_addr <= ADDR_ID;
    reg_req <= 1'b1;
    edges = 0;
    do begin
      @(negedge reg_clk);
      edges++;
      if (edges > ACK_TIMEOUT) begin
        report_error("no reg_ack before a port reset");
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    if (reg_rdata !== ID_VALUE)
      report_error($sformatf("ID read gave %08h before a port reset, expected %08h", reg_rdata, ID_VALUE));
    held_reset(cycles, "an acknowledged request");

    // Tap read in flight held through the reset; the core may be waiting for
    // the tap when the request falls
    reg_addr <= ADDR_TAP;
    reg_req <= 1'b1;
    @(negedge reg_clk);
    held_reset(cycles, "a request in flight");
    reg_busy = 1'b0;

    // Idle port reset, then an access in the first cycle after it
    reg_rst_n <= 1'b0;
    edges = 0;
    repeat (cycles) begin
      @(negedge reg_clk);
      edges++;
      if (edges >= PORT_RESET_EDGES && reg_ack !== 1'b0)
        report_error("reg_ack high during a port reset");
    end
    reg_rst_n <= 1'b1;
    @(negedge reg_clk);
    read_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first cycle after a port reset");
  endtask

  // Reset the port under a high reg_req and check it is neither acknowledged nor served
  task automatic held_reset(input int cycles, input string what);
    int edges;

    reg_rst_n <= 1'b0;
    edges = 0;
    repeat (cycles + HELD_CYCLES) begin
      @(negedge reg_clk);
      edges++;
      if (edges == cycles)
        reg_rst_n <= 1'b1;
      if (edges >= PORT_RESET_EDGES && reg_ack !== 1'b0)
        report_error($sformatf("reg_ack high %0d reg_clk cycles after a port reset under %s", edges, what));
    end
    reg_req <= 1'b0;
    repeat (2) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0)
        report_error($sformatf("reg_ack high after the request held through a port reset fell (%s)", what));
    end
  endtask

  // Core reset at each core cycle of a read's acknowledge window
  task automatic ack_window_sweep;
    logic [31:0] rdata;
    int          window;
    int          last;
    int          cut;

    // Measure the window of a plain read
    access(1'b0, ADDR_ID, 32'd0, rdata);
    if (rdata !== ID_VALUE)
      report_error($sformatf("ID read gave %08h, expected %08h", rdata, ID_VALUE));
    window = access_ack_cycle - access_raise_cycle;
    last = window + 2 * $rtoi(reg_period_ns / core_period_ns) + 4;
    $display("sce_tb: read acknowledged after %0d core cycles; sweeping a core reset over offsets 0 to %0d",
             window, last);

    cut = 0;
    sweep_active = 1'b1;
    for (int offset = 0; offset <= last; offset++) begin
      sweep_released = 1'b0;
      sweep_reset_cycle = core_cycle + offset;
      sweep_armed = 1'b1;
      access(1'b0, ADDR_ID, 32'd0, rdata);
      if (rdata === 32'd0)
        cut++;
      else if (rdata !== ID_VALUE)
        report_error($sformatf("ID read with a core reset %0d cycles after the request gave %08h, expected %08h or 0",
                               offset, rdata, ID_VALUE));

      // The next access after the reset is served normally
      while (sweep_armed || !sweep_released)
        idle_cycle();
      serve_core_release();
      read_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF,
                 $sformatf("ID read after a core reset %0d cycles into the previous read", offset));
    end
    sweep_active = 1'b0;
    $display("sce_tb: acknowledge window swept, %0d of %0d reads cut by the core reset, %0d fill tones in all",
             cut, last + 1, fill_tones);
  endtask

  // end of run

  task automatic control;
    int drain_start;
    real load_pct;

    // Drain once both the lanes and the register operations are done
    do
      @(negedge core_clk);
    while (!(regs_done && (!lanes_started || lanes_ended)));
    drain_start = core_cycle;
    do
      @(negedge core_clk);
    while (!(all_arrived() && core_cycle >= drain_start + DRAIN_GUARD) && core_cycle < drain_start + DRAIN_LIMIT);

    // Missing estimates
    for (int lane = 0; lane < 4; lane++)
      if (expect_next[lane] < expect_count)
        report_error($sformatf("lane %0d: %0d of %0d estimates missing, first %s data %07h",
                               lane, expect_total[lane] - expect_done[lane], expect_total[lane],
                               tag_text(expect_lines[expect_next[lane]][43:28]),
                               expect_lines[expect_next[lane]][27:0]));
    $display("sce_tb: drained at core cycle %0d, %0d estimates checked, %0d core resets, %0d port resets, %0d fill tones",
             core_cycle, expect_done[0] + expect_done[1] + expect_done[2] + expect_done[3], core_resets, port_resets,
             fill_tones);

    if (test_name == "ack_window") begin
      sweep_request = 1'b1;
      while (!sweep_done)
        @(negedge core_clk);
      repeat (DRAIN_GUARD)
        @(negedge core_clk);
    end

    // Figures
    if (expect_count > 0) begin
      if (hops_measured == 0) begin
        report_error("no hop latency measured");
      end else begin
        $display("FIGURE hop_latency_cycles %0d", latency_max);
        $display("FIGURE hop_latency_spread_cycles %0d", latency_max - latency_min);
        if (latency_max != latency_min)
          report_error($sformatf("hop latency spread %0d cycles (%0d to %0d)",
                                 latency_max - latency_min, latency_min, latency_max));
      end
    end
    if (test_name == "workload") begin
      if (load_first < 0) begin
        report_error("no traffic on lane 0");
      end else begin
        load_pct = 100.0 * load_valid / (load_last - load_first + 1);
        $display("FIGURE tone_load_pct %0.2f", load_pct);
        $display("FIGURE traffic_start_ns %0.1f", load_first_ns);
        $display("FIGURE traffic_end_ns %0.1f", load_last_ns);
        if (load_pct < MIN_TONE_LOAD_PCT)
          report_error($sformatf("tone load %0.2f%% below %0.1f%%", load_pct, MIN_TONE_LOAD_PCT));
      end
    end
    finish_run();
  endtask

endmodule
