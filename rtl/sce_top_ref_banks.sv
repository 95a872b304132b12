// Reference banks

module sce_top_ref_banks
  import sce_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  // read for the tone at the input register
  input  logic                 ref_read,
  input  logic                 ref_bank,
  input  logic [7:0]           ref_address,
  input  logic [2:0]           ref_entry,

  // window writes into the idle bank
  input  logic                 window_write,
  input  logic [1:0]           window_quarter,
  input  logic [7:0]           window_word,
  input  logic [31:0]          write_data,
  input  logic                 idle_bank,

  // reference of the tone three cycles later
  output logic [REF_WIDTH-1:0] ref_data
);

  localparam int ENTRIES = SRAM_BITS / REF_WIDTH;

  logic [2:0][31:0]          staging;
  logic [2:0]                staging_write;
  logic [2:0]                staging_clk;
  logic [SRAM_BITS-1:0]      bank_wdata;

  logic [1:0]                bank_enable;
  logic [1:0]                bank_we;
  logic [1:0][7:0]           bank_address;
  logic [1:0]                bank_read_done;
  logic [1:0][SRAM_BITS-1:0] bank_rdata;
  logic [1:0]                word_clk;
  logic [1:0][SRAM_BITS-1:0] word;

  logic [1:0][2:0]           entry_pipe;
  logic [1:0]                bank_pipe;
  logic [2:0]                tone_entry;
  logic                      tone_bank;
  logic [ENTRIES-1:0][REF_WIDTH-1:0] tone_word;

  // stage the first three quarters of a window word
  for (genvar quarter = 0; quarter < 3; quarter++) begin : g_staging
    assign staging_write[quarter] = window_write && window_quarter == 2'(quarter);

    sce_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (staging_write[quarter]),
      .scan_en   (scan_en),
      .gated_clk (staging_clk[quarter])
    );

    logic [31:0] value;

    always_ff @(posedge staging_clk[quarter]) begin
      value <= write_data;
    end

    assign staging[quarter] = value;
  end

  assign bank_wdata = {write_data, staging[2], staging[1], staging[0]};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write_request;
    logic read_request;

    assign write_request = window_write && window_quarter == 2'd3 && idle_bank == 1'(bank);
    assign read_request  = ref_read && ref_bank == 1'(bank);

    // drive the macro from registers
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        bank_enable[bank] <= 1'b0;
        bank_we[bank]     <= 1'b0;
      end else begin
        bank_enable[bank] <= write_request || read_request;
        bank_we[bank]     <= write_request;
      end
    end

    always_ff @(posedge core_clk) begin
      if (write_request) begin
        bank_address[bank] <= window_word;
      end else if (read_request) begin
        bank_address[bank] <= ref_address;
      end
    end

    sce_sram_256x128 u_ram (
      .clk     (core_clk),
      .scan_en (scan_en),
      .enable  (bank_enable[bank]),
      .write   (bank_we[bank]),
      .addr    (bank_address[bank]),
      .wdata   (bank_wdata),
      .rdata   (bank_rdata[bank])
    );

    // Register the read data with nothing in front, and only in the cycle
    // after a read, because the macro drives X when it is idle.
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        bank_read_done[bank] <= 1'b0;
      end else begin
        bank_read_done[bank] <= bank_enable[bank] && !bank_we[bank];
      end
    end

    sce_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (bank_read_done[bank]),
      .scan_en   (scan_en),
      .gated_clk (word_clk[bank])
    );

    logic [SRAM_BITS-1:0] value;

    always_ff @(posedge word_clk[bank]) begin
      value <= bank_rdata[bank];
    end

    assign word[bank] = value;
  end

  // carry the entry and bank along with the read
  always_ff @(posedge core_clk) begin
    entry_pipe <= {entry_pipe[0], ref_entry};
    bank_pipe  <= {bank_pipe[0], ref_bank};
    tone_entry <= entry_pipe[1];
    tone_bank  <= bank_pipe[1];
  end

  // select the tone's reference
  assign tone_word = word[tone_bank];
  assign ref_data  = tone_word[tone_entry];

endmodule
