// Register port, reg_clk side

module sce_top_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_mode,

  // pins
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // transfer into the core
  output logic        xfer_req,
  output logic        xfer_we,
  output logic [13:0] xfer_addr,
  output logic [31:0] xfer_wdata,

  // from the core
  input  logic        core_done,
  input  logic        core_ready,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    ARM,
    IDLE,
    WAIT,
    ACK
  } state_t;

  state_t state;
  logic   sync_rst_n;
  logic   port_rst_n;
  logic   request_pin;
  logic   request;
  logic   done_seen;
  logic   ready_seen;
  logic   accept;

  // synchronise the port reset
  sce_sync u_reset_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .async_in (reg_rst_n),
    .sync_out (sync_rst_n)
  );

  assign port_rst_n = scan_mode ? reg_rst_n : sync_rst_n;

  // Delay the request pin as far as the reset synchroniser, so that the
  // last reset cycle sees the request that was present while the reset pin
  // was still low.
  always_ff @(posedge reg_clk) begin
    request_pin <= reg_req;
    request     <= request_pin;
  end

  // done and reset status from the core
  sce_sync #(
    .RESET_VALUE (1'b1)
  ) u_done_sync (
    .clk      (reg_clk),
    .rst_n    (port_rst_n),
    .async_in (core_done),
    .sync_out (done_seen)
  );

  sce_sync #(
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk      (reg_clk),
    .rst_n    (port_rst_n),
    .async_in (core_ready),
    .sync_out (ready_seen)
  );

  // accept only a core seen out of reset and a finished previous transfer
  assign accept = port_rst_n && state == IDLE && request && ready_seen && !done_seen;

  // handshake
  // A request held through the port reset waits in ARM until it falls, so
  // that it is not served twice.
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      if (request) begin
        state <= ARM;
      end else begin
        state <= IDLE;
      end
      xfer_req  <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        ARM: begin
          if (!request) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (accept) begin
            state    <= WAIT;
            xfer_req <= 1'b1;
          end
        end
        WAIT: begin
          if (done_seen) begin
            state     <= ACK;
            xfer_req  <= 1'b0;
            reg_ack   <= 1'b1;
            reg_rdata <= core_rdata;
          end else if (!ready_seen) begin
            state     <= ACK;
            xfer_req  <= 1'b0;
            reg_ack   <= 1'b1;
            reg_rdata <= '0;
          end
        end
        default: begin
          if (!request) begin
            state   <= IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // capture the transfer at acceptance
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      xfer_we    <= reg_we;
      xfer_addr  <= reg_addr[15:2];
      xfer_wdata <= reg_wdata;
    end
  end

endmodule
