// Four-state reset check bench

`timescale 1ns/1ps

module sce_xcheck_tb;

  localparam real CORE_PERIOD_NS = 0.9042;
  localparam real REG_PERIOD_NS  = 16.276;
  localparam int  RESET_CYCLES   = 20;
  localparam int  ERROR_LIMIT    = 10;
  localparam int  LANE_LINES     = 1 << 17;
  localparam int  REG_LINES      = 1 << 13;

  // register operations of a case
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;
  localparam logic [3:0] OP_RESET = 4'd3;
  localparam logic [3:0] OP_START = 4'd4;
  localparam logic [3:0] OP_END   = 4'd15;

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
  logic [151:0] lane_lines [LANE_LINES];
  logic [127:0] reg_lines  [REG_LINES];
  int           lane_count;
  int           reg_count;

  // run options
  string case_folder;
  int    idle_cycles;
  real   init_reg_period_ns;

  // state
  int  errors;
  int  core_cycle;
  int  reg_cycle;
  bit  lanes_on;
  bit  lanes_done;
  bit  regs_done;
  int  lane_now;
  int  lanes_end_cycle;
  int  estimates;
  int  transfers;

  initial begin
    errors = 0;
    core_cycle = 0;
    reg_cycle = 0;
    lanes_on = 1'b0;
    lanes_done = 1'b0;
    regs_done = 1'b0;
    lane_now = 0;
    lanes_end_cycle = 0;
    estimates = 0;
    transfers = 0;
    lane_count = 0;
    reg_count = 0;

    // Hold every input idle, with both resets asserted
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

    // Read the options
    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = 2000;
    if (!$value$plusargs("init_reg_period_ns=%f", init_reg_period_ns))
      init_reg_period_ns = REG_PERIOD_NS;
    if (!$value$plusargs("case=%s", case_folder))
      case_folder = "";
    if (case_folder != "")
      load_case();
    if (case_folder == "")
      $display("xcheck: idle inputs, %0d core cycles after the core reset", idle_cycles);
    else
      $display("xcheck: case %s, %0d core cycles after its lanes end", case_folder, idle_cycles);

    fork
      core_clock();
      reg_clock();
      core_side();
      reg_side();
    join_none
  end

  // Read the lanes and register operations of a bench case
  task automatic load_case;
    for (int i = 0; i < LANE_LINES; i++)
      lane_lines[i] = '0;
    for (int i = 0; i < REG_LINES; i++)
      reg_lines[i] = '0;
    $readmemh({case_folder, "/lanes.hex"}, lane_lines);
    $readmemh({case_folder, "/regs.hex"}, reg_lines);
    lane_count = -1;
    for (int i = 0; i < LANE_LINES && lane_count < 0; i++)
      if (lane_lines[i][151:149] == 3'd7)
        lane_count = i;
    reg_count = -1;
    for (int i = 0; i < REG_LINES && reg_count < 0; i++)
      if (reg_lines[i][95:92] == OP_END)
        reg_count = i;
    if (lane_count < 0 || reg_count < 0) begin
      $display("XCHECK FAIL %s has no readable lanes.hex or regs.hex", case_folder);
      $finish;
    end

    // This bench drives the lanes only, so a case must not reset the core
    for (int i = 0; i < lane_count; i++)
      if (lane_lines[i][148] !== 1'b1) begin
        $display("XCHECK FAIL %s resets the core at lane cycle %0d", case_folder, i);
        $finish;
      end
    $display("xcheck: case with %0d lane cycles and %0d register operations", lane_count, reg_count);
  endtask

  task automatic core_clock;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  // Start reg_clk off the core edges, fast during the case's initialisation
  task automatic reg_clock;
    real half;
    #0.37;
    forever begin
      half = (lanes_on || case_folder == "" ? REG_PERIOD_NS : init_reg_period_ns) / 2.0;
      #(half);
      reg_clk = 1'b1;
      #(half);
      reg_clk = 1'b0;
    end
  endtask

  task automatic report(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %s", message);
    if (errors == ERROR_LIMIT) begin
      $display("XCHECK FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  // core side: reset, lanes and the core-clock outputs

  task automatic core_side;
    logic [151:0] line;

    repeat (RESET_CYCLES)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("xcheck: core reset released at %0.1f ns", $realtime);

    forever begin
      @(negedge core_clk);
      core_cycle++;
      check_core_outputs();

      // Drive the case's lane line, keeping the core out of reset
      if (lanes_on && !lanes_done) begin
        line = lane_lines[lane_now];
        tone_valid = line[147:144];
        tone_tag = line[143:96];
        tone_data = line[95:0];
        lane_now++;
        if (lane_now >= lane_count) begin
          lanes_done = 1'b1;
          lanes_end_cycle = core_cycle;
          tone_valid = '0;
          $display("xcheck: lanes end at core cycle %0d", core_cycle);
        end
      end

      if (case_folder == "" && core_cycle >= idle_cycles)
        finish_run();
      if (lanes_done && regs_done && core_cycle >= lanes_end_cycle + idle_cycles)
        finish_run();
    end
  endtask

  // Check the control outputs, and the data that est_valid qualifies
  task automatic check_core_outputs;
    if ($isunknown(est_valid))
      report($sformatf("est_valid is %b at core cycle %0d after the core reset", est_valid, core_cycle));
    if ($isunknown(scan_out[19:0]))
      report($sformatf("scan_out[19:0] is %b at core cycle %0d after the core reset", scan_out[19:0], core_cycle));
    for (int lane = 0; lane < 4; lane++) begin
      if (est_valid[lane] === 1'b1) begin
        estimates++;
        if ($isunknown(est_tag[16*lane +: 16]) || $isunknown(est_data[28*lane +: 28]))
          report($sformatf("lane %0d: est_tag %h or est_data %h unknown while est_valid is high at core cycle %0d",
                           lane, est_tag[16*lane +: 16], est_data[28*lane +: 28], core_cycle));
      end
    end
  endtask

  // register side: reset, the case's operations and the reg_clk outputs

  task automatic reg_side;
    logic [127:0] line;
    logic [31:0]  rdata;

    repeat (RESET_CYCLES)
      @(negedge reg_clk);
    reg_rst_n = 1'b1;
    $display("xcheck: port reset released at %0.1f ns", $realtime);
    fork
      reg_monitor();
    join_none

    for (int op = 0; op < reg_count; op++) begin
      line = reg_lines[op];
      while (lanes_on && lane_now < line[127:96])
        @(negedge reg_clk);
      case (line[95:92])
        OP_WRITE:
          access(1'b1, line[91:76], line[75:44], rdata);
        OP_READ:
          access(1'b0, line[91:76], 32'd0, rdata);
        OP_START: begin
          lanes_on = 1'b1;
          $display("xcheck: lanes start at core cycle %0d", core_cycle);
        end
        OP_RESET: begin
          $display("XCHECK FAIL %s resets the port, which this bench does not apply", case_folder);
          $finish;
        end
        default: begin
        end
      endcase
    end
    if (case_folder != "" && !lanes_on) begin
      $display("XCHECK FAIL the case never starts its lanes");
      $finish;
    end
    regs_done = 1'b1;
  endtask

  task automatic reg_monitor;
    forever begin
      @(negedge reg_clk);
      reg_cycle++;
      if ($isunknown(reg_ack))
        report($sformatf("reg_ack is %b at reg_clk cycle %0d after the port reset", reg_ack, reg_cycle));
      if ($isunknown(scan_out[20]))
        report($sformatf("scan_out[20] is %b at reg_clk cycle %0d after the port reset", scan_out[20], reg_cycle));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        report($sformatf("reg_rdata %h unknown while reg_ack is high at reg_clk cycle %0d", reg_rdata, reg_cycle));
    end
  endtask

  // Four-phase transfer
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;

    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 2000) begin
        $display("XCHECK FAIL no reg_ack for the transfer to %04h", addr);
        $finish;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_req = 1'b0;
    do
      @(negedge reg_clk);
    while (reg_ack !== 1'b0);
    transfers++;
  endtask

  task automatic finish_run;
    $display("xcheck: %0d core cycles and %0d reg_clk cycles watched, %0d transfers, %0d estimates",
             core_cycle, reg_cycle, transfers, estimates);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d errors", errors);
    $finish;
  endtask

endmodule
