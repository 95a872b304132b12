// Register file, core side

module sce_top_regfile
  import sce_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             scan_en,

  // transfer from the port
  input  logic                             xfer_req,
  input  logic                             xfer_we,
  input  logic [13:0]                      xfer_addr,
  input  logic [31:0]                      xfer_wdata,
  output logic                             core_done,
  output logic [31:0]                      core_rdata,

  // bank state and events
  input  logic                             bank_valid,
  input  logic                             active_bank,
  input  logic                             commit_pending,
  input  logic                             late_event,
  input  logic [LANES-1:1]                 mismatch_event,
  input  logic [STAT_WIDTH-1:0]            malformed_count,
  output logic                             commit_write,

  // reference window
  output logic                             window_write,
  output logic [1:0]                       window_quarter,
  output logic [7:0]                       window_word,
  output logic [31:0]                      write_data,

  // taps
  output logic                             tap_write,
  output logic                             tap_class,
  output logic [7:0]                       tap_index,
  input  logic [TAP_BITS-1:0]              tap_read_data,
  input  logic                             tap_read_match,

  // partitions
  input  logic [PARTS-1:0][STAT_WIDTH-1:0] stat_lane_drops,
  input  logic [PARTS-1:0][STAT_WIDTH-1:0] stat_left_out,
  output logic [2:0]                       cfg_shift,
  output logic [PARTS-1:0][STREAMS-1:0]    cfg_snr_class
);

  localparam logic [31:0] ID_VALUE = 32'h5CE0_0001 + 32'(256 * WIENER_WINDOWS);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    ACCESS,
    DONE
  } state_t;

  state_t                  state;
  logic                    request;
  logic                    request_last;
  logic                    start;
  logic                    access_we;
  logic [13:0]             access_addr;
  logic                    strobe;
  logic                    finish;

  logic                    hit_id;
  logic                    hit_control;
  logic                    hit_status;
  logic                    hit_commit;
  logic                    hit_malformed;
  logic                    hit_snr;
  logic                    hit_stat;
  logic                    hit_window;
  logic                    hit_tap;
  logic [STAT_WIDTH-1:0]   stat_selected;
  logic [31:0]             status_value;
  logic [31:0]             read_value;

  logic                    late;
  logic                    window_dropped;
  logic [LANES-1:1]        lane_mismatch;
  logic [PARTS-1:0]        snr_write;
  logic [PARTS-1:0]        snr_clk;

  // synchronise the request level
  sce_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (xfer_req),
    .sync_out (request)
  );

  // Serve only a request that rises after the reset: a level still high
  // from a transfer that the reset cut must fall first.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_last <= 1'b1;
    end else begin
      request_last <= request;
    end
  end

  assign start = request && !request_last;

  // latch the qualified transfer
  always_ff @(posedge core_clk) begin
    if (state == IDLE && start) begin
      access_we   <= xfer_we;
      access_addr <= xfer_addr;
      write_data  <= xfer_wdata;
    end
  end

  // decode the address
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hit_id        <= 1'b0;
      hit_control   <= 1'b0;
      hit_status    <= 1'b0;
      hit_commit    <= 1'b0;
      hit_malformed <= 1'b0;
      hit_snr       <= 1'b0;
      hit_stat      <= 1'b0;
      hit_window    <= 1'b0;
      hit_tap       <= 1'b0;
    end else if (state == DECODE) begin
      hit_id        <= access_addr == 14'd0;
      hit_control   <= access_addr == 14'd1;
      hit_status    <= access_addr == 14'd2;
      hit_commit    <= access_addr == 14'd3;
      hit_malformed <= access_addr == 14'd4;
      hit_snr       <= access_addr[13:2] == 12'd2;
      hit_stat      <= access_addr[13:3] == 11'd2;
      hit_window    <= access_addr[13:10] == 4'd1 && access_addr[9:2] < 8'(REF_WORDS);
      hit_tap       <= access_addr[13:9] == 5'b00100 && access_addr[7:0] < 8'(TAPS_PER_CLASS);
    end
  end

  assign window_quarter = access_addr[1:0];
  assign window_word    = access_addr[9:2];
  assign tap_class      = access_addr[8];
  assign tap_index      = access_addr[7:0];

  // serve the transfer
  // A tap read waits until the tap store presents the tap's position, at
  // most two rounds of 24 cycles.
  assign finish = state == ACCESS && (access_we || !hit_tap || tap_read_match || !request);
  assign strobe = state == ACCESS && access_we;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state     <= IDLE;
      core_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= ACCESS;
        end
        ACCESS: begin
          if (finish) begin
            if (request) begin
              state <= DONE;
            end else begin
              state <= IDLE;
            end
            core_done <= request;
          end
        end
        default: begin
          if (!request) begin
            state     <= IDLE;
            core_done <= 1'b0;
          end
        end
      endcase
    end
  end

  // write strobes
  assign commit_write = strobe && hit_commit && write_data[0];
  assign window_write = strobe && hit_window && !commit_pending;
  assign tap_write    = strobe && hit_tap;

  // control register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_shift <= 3'd3;
    end else if (strobe && hit_control) begin
      cfg_shift <= write_data[2:0];
    end
  end

  // sticky status bits, set before clear
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      late           <= 1'b0;
      window_dropped <= 1'b0;
      lane_mismatch  <= '0;
    end else begin
      late           <= late_event || (late && !(strobe && hit_status && write_data[4]));
      window_dropped <= (strobe && hit_window && commit_pending)
                        || (window_dropped && !(strobe && hit_status && write_data[5]));
      lane_mismatch  <= mismatch_event
                        | (lane_mismatch & ~({3{strobe && hit_status}} & write_data[11:9]));
    end
  end

  // SNR classes, one clock gate a word
  for (genvar part = 0; part < PARTS; part++) begin : g_snr
    logic [STREAMS-1:0] snr_class;

    assign snr_write[part] = strobe && hit_snr && access_addr[1:0] == 2'(part);

    sce_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (snr_write[part]),
      .scan_en   (scan_en),
      .gated_clk (snr_clk[part])
    );

    always_ff @(posedge snr_clk[part]) begin
      snr_class <= write_data;
    end

    assign cfg_snr_class[part] = snr_class;
  end

  // Register the selected partition counter, because the partitions' pins
  // lie far from the register file.
  always_ff @(posedge core_clk) begin
    if (access_addr[2]) begin
      stat_selected <= stat_left_out[access_addr[1:0]];
    end else begin
      stat_selected <= stat_lane_drops[access_addr[1:0]];
    end
  end

  // read multiplexer
  assign status_value = {20'd0, lane_mismatch, 3'd0, window_dropped, late, 1'b0,
                         commit_pending, active_bank, bank_valid};

  always_comb begin
    read_value = '0;
    if (!access_we) begin
      if (hit_id) begin
        read_value = ID_VALUE;
      end
      if (hit_control) begin
        read_value = {29'd0, cfg_shift};
      end
      if (hit_status) begin
        read_value = status_value;
      end
      if (hit_malformed) begin
        read_value = {16'd0, malformed_count};
      end
      if (hit_snr) begin
        read_value = cfg_snr_class[access_addr[1:0]];
      end
      if (hit_stat) begin
        read_value = {16'd0, stat_selected};
      end
      if (hit_tap) begin
        read_value = {16'd0, tap_read_data};
      end
    end
  end

  // read holding register
  // It has no reset, so that a core reset cannot change the data while the
  // port captures it after seeing done.
  always_ff @(posedge core_clk) begin
    if (finish) begin
      core_rdata <= read_value;
    end
  end

endmodule
