// Channel estimator partition

module sce_part
  import sce_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // own lane
  input  logic                   tone_valid,
  input  logic [TONE_WIDTH-1:0]  tone_data,
  input  logic [TAG_WIDTH-1:0]   tone_tag,

  // hop control from lane 0
  input  logic                   hop_valid,
  input  logic                   hop_first,
  input  logic                   hop_last,
  input  logic [4:0]             hop_stream,
  input  logic [1:0]             hop_part,
  input  logic [2:0]             hop_symbol,
  input  logic                   hop_ref_valid,

  // broadcast tables
  input  logic [REF_WIDTH-1:0]   ref_data,
  input  logic [COEF_WIDTH-1:0]  coef_data,

  // static configuration
  input  logic [2:0]             cfg_shift,
  input  logic [STREAMS-1:0]     cfg_snr_class,

  // estimates
  output logic                   est_valid,
  output logic [EST_WIDTH-1:0]   est_data,
  output logic [EST_TAG_WIDTH-1:0] est_tag,

  // counters
  output logic [STAT_WIDTH-1:0]  stat_lane_drops,
  output logic [STAT_WIDTH-1:0]  stat_left_out,

  // scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

endmodule
