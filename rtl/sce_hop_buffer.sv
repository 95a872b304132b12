// Ping-pong hop buffer

module sce_hop_buffer
  import sce_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // estimates of the arriving hop
  input  logic                wr_valid,
  input  logic [8:0]          wr_index,
  input  logic                wr_half,
  input  logic [2*H_BITS-1:0] wr_data,

  // readback
  input  logic                rd_start,
  input  logic                rd_half,
  output logic                rd_valid,
  output logic [2*H_BITS-1:0] rd_data,
  output logic [8:0]          rd_index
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

  localparam int TONE_BITS = 2 * H_BITS;
  localparam int LAST_TONE = TONES_PER_HOP - 1;

  // write side
  logic                      word_complete;
  logic [TONE_BITS-1:0]      first_tone;
  logic [SRAM_BITS-1:0]      write_word;
  logic [SRAM_ADDR_BITS-1:0] write_address;
  logic                      write_waiting;
  logic                      write_due;

  // read side
  logic                      reading;
  logic                      read_half;
  logic [8:0]                read_tone;
  logic                      read_due;
  logic [SRAM_ADDR_BITS-1:0] read_address;
  logic                      read_returned;
  logic                      read_clk;
  logic [SRAM_BITS-1:0]      read_word;
  logic                      tone_valid_d1;
  logic                      tone_valid_d2;
  logic [8:0]                tone_index_d1;
  logic [8:0]                tone_index_d2;

  // port
  logic                      ram_enable;
  logic                      ram_write;
  logic [SRAM_ADDR_BITS-1:0] ram_address;
  logic [SRAM_BITS-1:0]      ram_rdata;

  // gather four tones a word
  // Tone 0 of the next word can arrive while a completed word still waits for
  // the port, so it is staged apart. Tones 1 and 2 arrive no earlier than the
  // edge that writes the waiting word.
  assign word_complete = wr_valid && wr_index[1:0] == 2'd3;

  for (genvar k = 0; k < 4; k++) begin : g_gather
    logic tone_clk;

    sce_clock_gate u_tone_gate (
      .clk       (clk),
      .enable    (wr_valid && wr_index[1:0] == 2'(k)),
      .scan_en   (scan_en),
      .gated_clk (tone_clk)
    );

    if (k == 0) begin : g_first
      always_ff @(posedge tone_clk) begin
        first_tone <= wr_data;
      end
    end else if (k < 3) begin : g_middle
      always_ff @(posedge tone_clk) begin
        write_word[k*TONE_BITS +: TONE_BITS] <= wr_data;
      end
    end else begin : g_last
      always_ff @(posedge tone_clk) begin
        write_word[0 +: TONE_BITS]           <= first_tone;
        write_word[3*TONE_BITS +: TONE_BITS] <= wr_data;
        write_address                        <= {wr_half, wr_index[8:2]};
      end
    end
  end

  // sequence the readback
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      read_tone <= '0;
    end else if (rd_start) begin
      reading   <= 1'b1;
      read_tone <= '0;
    end else if (reading) begin
      reading   <= read_tone != 9'(LAST_TONE);
      read_tone <= read_tone + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_start) begin
      read_half <= rd_half;
    end
  end

  // read a word ahead of its first tone
  assign read_due     = rd_start || (reading && read_tone[1:0] == 2'd3 && read_tone != 9'(LAST_TONE));
  assign read_address = rd_start ? {rd_half, 7'd0} : {read_half, read_tone[8:2] + 7'd1};

  // give the port to the read, the write waits one cycle at most
  assign write_due = word_complete || write_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_waiting <= 1'b0;
      ram_enable    <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      write_waiting <= write_due && read_due;
      ram_enable    <= read_due || write_due;
      read_returned <= ram_enable && !ram_write;
    end
  end

  always_ff @(posedge clk) begin
    ram_write <= !read_due;
    if (read_due) begin
      ram_address <= read_address;
    end else if (word_complete) begin
      ram_address <= {wr_half, wr_index[8:2]};
    end else begin
      ram_address <= write_address;
    end
  end

  sce_sram_256x128 u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (ram_enable),
    .write   (ram_write),
    .addr    (ram_address),
    .wdata   (write_word),
    .rdata   (ram_rdata)
  );

  // register the read word
  sce_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_returned),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= ram_rdata;
  end

  // pick each tone of the word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_valid_d1 <= 1'b0;
      tone_valid_d2 <= 1'b0;
      rd_valid      <= 1'b0;
    end else begin
      tone_valid_d1 <= reading;
      tone_valid_d2 <= tone_valid_d1;
      rd_valid      <= tone_valid_d2;
    end
  end

  always_ff @(posedge clk) begin
    tone_index_d1 <= read_tone;
    tone_index_d2 <= tone_index_d1;
    rd_index      <= tone_index_d2;
    rd_data       <= read_word[TONE_BITS*tone_index_d2[1:0] +: TONE_BITS];
  end

  // check that no write is lost or lands ahead of the readback
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      write_not_lost: assert (!(write_waiting && wr_valid && wr_index[1:0] != 2'd0));
      write_behind_read: assert (!(ram_enable && ram_write && reading && ram_address[7] == read_half
                                   && ram_address[6:0] > read_tone[8:2]));
    end
  end

endmodule
