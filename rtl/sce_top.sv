// Sounding channel estimator top

module sce_top
  import sce_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,

  // tone lanes
  input  logic [3:0]    tone_valid,
  input  logic [95:0]   tone_data,
  input  logic [47:0]   tone_tag,

  // estimate lanes
  output logic [3:0]    est_valid,
  output logic [111:0]  est_data,
  output logic [63:0]   est_tag,

  // register port
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // scan
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [20:0]   scan_in,
  output logic [20:0]   scan_out
);

endmodule
