// Average store

module sce_part_store
  import sce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // clear sweep
  output logic                 cleared,

  // accesses, performed in the next cycle, where a reference read waits for
  // a cycle with no combining access
  input  logic                 ref_request,
  input  logic [10:0]          ref_word,
  output logic                 ref_issued,
  input  logic                 read_request,
  input  logic [10:0]          read_word,
  input  logic                 write_request,
  input  logic [10:0]          write_word,
  input  logic [SRAM_BITS-1:0] write_data,

  // word of the read issued three cycles earlier
  output logic [SRAM_BITS-1:0] store_data
);

  // Hold the checks off until rst_n has been low at two edges in a row. Gate
  // simulation starts every register at random, so rst_n can read low at one
  // edge at time zero before any reset has acted, while a check's own
  // registers still hold their random start. The pin reset takes five
  // core_clk edges to reach rst_n in functional mode.
  logic reset_low  = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= !rst_n;
    if (!rst_n && reset_low) begin
      reset_seen <= 1'b1;
    end
  end

  logic                      sweeping;
  logic [SRAM_ADDR_BITS-1:0] sweep_address;

  logic                      ref_waiting;
  logic                      access;
  logic [10:0]               access_word;
  logic [AVG_SRAMS-1:0]      access_select;

  logic [AVG_SRAMS-1:0]      port_enable;
  logic                      port_write;
  logic [SRAM_ADDR_BITS-1:0] port_address;
  logic [SRAM_BITS-1:0]      port_data;
  logic                      data_clk;

  logic [AVG_SRAMS-1:0]      capture;
  logic [AVG_SRAMS-1:0]      captured;
  logic [SRAM_BITS-1:0]      read_data   [AVG_SRAMS];
  logic [SRAM_BITS-1:0]      read_holding [AVG_SRAMS];

  // Clear every word after reset, all banks at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping      <= 1'b1;
      sweep_address <= '0;
      cleared       <= 1'b0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == '1) begin
        sweeping <= 1'b0;
        cleared  <= 1'b1;
      end
    end
  end

  // Let a reference read wait for a free cycle
  // Reads and writes of one hop come at least eight cycles apart, and those
  // of the next hop start later still, so the wait is one cycle at most.
  assign ref_issued = (ref_request | ref_waiting) & !read_request & !write_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_waiting <= 1'b0;
    end else begin
      ref_waiting <= (ref_request | ref_waiting) & !ref_issued;
    end
  end

  // Select the access of this cycle
  assign access      = ref_issued | read_request | write_request;
  assign access_word = write_request ? write_word : (read_request ? read_word : ref_word);

  always_comb begin
    for (int k = 0; k < AVG_SRAMS; k++) begin
      access_select[k] = access && access_word[10:8] == 3'(k);
    end
  end

  // Register the port of every bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= '0;
    end else begin
      port_enable <= sweeping ? '1 : access_select;
    end
  end

  always_ff @(posedge clk) begin
    port_write   <= sweeping | write_request;
    port_address <= sweeping ? sweep_address : access_word[7:0];
  end

  sce_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (sweeping | write_request),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    port_data <= sweeping ? '0 : write_data;
  end

  // Keep the banks
  for (genvar k = 0; k < AVG_SRAMS; k++) begin : g_bank
    logic                 holding_clk;
    logic [SRAM_BITS-1:0] holding;

    sce_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (port_enable[k]),
      .write   (port_write),
      .addr    (port_address),
      .wdata   (port_data),
      .rdata   (read_data[k])
    );

    sce_clock_gate u_holding_gate (
      .clk       (clk),
      .enable    (capture[k]),
      .scan_en   (scan_en),
      .gated_clk (holding_clk)
    );

    always_ff @(posedge holding_clk) begin
      holding <= read_data[k];
    end

    assign read_holding[k] = holding;
  end

  // Register the read data of the bank that was read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture  <= '0;
      captured <= '0;
    end else begin
      capture  <= port_write ? '0 : port_enable;
      captured <= capture;
    end
  end

  always_comb begin
    store_data = '0;
    for (int k = 0; k < AVG_SRAMS; k++) begin
      store_data = store_data | (read_holding[k] & {SRAM_BITS{captured[k]}});
    end
  end

  // Check for one combining access a cycle, a short wait and no access during the sweep
  check_one_access: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(read_request && write_request));
  check_short_wait: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(ref_waiting && (ref_request || !ref_issued)));
  check_no_access_in_sweep: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(sweeping && access));

endmodule
