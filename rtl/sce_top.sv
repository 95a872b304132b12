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

  localparam int CHANNEL_IN_DATA  = LANES * (TONE_WIDTH + TAG_WIDTH) + REF_WIDTH + COEF_WIDTH;
  localparam int CHANNEL_OUT_DATA = LANES * (EST_WIDTH + EST_TAG_WIDTH);

  logic                              top_rst_n;
  logic [PARTS-1:0]                  part_rst_n;
  logic                              core_ready;

  logic                              xfer_req;
  logic                              xfer_we;
  logic [13:0]                       xfer_addr;
  logic [31:0]                       xfer_wdata;
  logic                              core_done;
  logic [31:0]                       core_rdata;

  logic                              bank_valid;
  logic                              active_bank;
  logic                              commit_pending;
  logic                              commit_write;
  logic                              late_event;
  logic [LANES-1:1]                  mismatch_event;
  logic [STAT_WIDTH-1:0]             malformed_count;
  logic                              window_write;
  logic [1:0]                        window_quarter;
  logic [7:0]                        window_word;
  logic [31:0]                       write_data;
  logic                              tap_write;
  logic                              tap_class;
  logic [7:0]                        tap_index;
  logic [TAP_BITS-1:0]               tap_read_data;
  logic                              tap_read_match;
  logic [2:0]                        cfg_shift;
  logic [PARTS-1:0][STREAMS-1:0]     cfg_snr_class;
  logic [PARTS-1:0][STAT_WIDTH-1:0]  stat_lane_drops;
  logic [PARTS-1:0][STAT_WIDTH-1:0]  stat_left_out;

  logic                              lane_valid;
  logic [TAG_WIDTH-1:0]              lane_tag;
  logic                              ref_read;
  logic                              ref_bank;
  logic [7:0]                        ref_address;
  logic [2:0]                        ref_entry;
  logic                              ref_valid;
  logic                              readback_valid;
  logic [4:0]                        readback_position;
  logic [4:0]                        readback_window;
  logic [1:0]                        readback_rotation;

  logic [LANES-1:0]                  aligned_valid;
  logic [LANES*TONE_WIDTH-1:0]       aligned_data;
  logic [LANES*TAG_WIDTH-1:0]        aligned_tag;
  logic                              aligned_ref_valid;
  logic [REF_WIDTH-1:0]              ref_data;
  logic [COEF_WIDTH-1:0]             coef_data;

  logic [LANES-1:0]                  channel_valid;
  logic [LANES*TONE_WIDTH-1:0]       channel_data;
  logic [LANES*TAG_WIDTH-1:0]        channel_tag;
  logic                              channel_ref_valid;
  logic [REF_WIDTH-1:0]              channel_ref;
  logic [COEF_WIDTH-1:0]             channel_coef;

  logic [LANES-1:0]                  part_est_valid;
  logic [LANES*EST_WIDTH-1:0]        part_est_data;
  logic [LANES*EST_TAG_WIDTH-1:0]    part_est_tag;
  logic [LANES-1:0]                  east_valid;
  logic [LANES*EST_WIDTH-1:0]        east_data;
  logic [LANES*EST_TAG_WIDTH-1:0]    east_tag;

  // resets
  sce_top_reset u_reset (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .top_rst_n  (top_rst_n),
    .part_rst_n (part_rst_n),
    .core_ready (core_ready)
  );

  // register port
  sce_top_reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .scan_mode  (scan_mode),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .xfer_req   (xfer_req),
    .xfer_we    (xfer_we),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .core_done  (core_done),
    .core_ready (core_ready),
    .core_rdata (core_rdata)
  );

  sce_top_regfile u_regfile (
    .core_clk        (core_clk),
    .core_rst_n      (top_rst_n),
    .scan_en         (scan_en),
    .xfer_req        (xfer_req),
    .xfer_we         (xfer_we),
    .xfer_addr       (xfer_addr),
    .xfer_wdata      (xfer_wdata),
    .core_done       (core_done),
    .core_rdata      (core_rdata),
    .bank_valid      (bank_valid),
    .active_bank     (active_bank),
    .commit_pending  (commit_pending),
    .late_event      (late_event),
    .mismatch_event  (mismatch_event),
    .malformed_count (malformed_count),
    .commit_write    (commit_write),
    .window_write    (window_write),
    .window_quarter  (window_quarter),
    .window_word     (window_word),
    .write_data      (write_data),
    .tap_write       (tap_write),
    .tap_class       (tap_class),
    .tap_index       (tap_index),
    .tap_read_data   (tap_read_data),
    .tap_read_match  (tap_read_match),
    .stat_lane_drops (stat_lane_drops),
    .stat_left_out   (stat_left_out),
    .cfg_shift       (cfg_shift),
    .cfg_snr_class   (cfg_snr_class)
  );

  // west lanes
  sce_top_lanes u_lanes (
    .core_clk          (core_clk),
    .core_rst_n        (top_rst_n),
    .tone_valid        (tone_valid),
    .tone_data         (tone_data),
    .tone_tag          (tone_tag),
    .lane_valid        (lane_valid),
    .lane_tag          (lane_tag),
    .mismatch_event    (mismatch_event),
    .ref_valid         (ref_valid),
    .aligned_valid     (aligned_valid),
    .aligned_data      (aligned_data),
    .aligned_tag       (aligned_tag),
    .aligned_ref_valid (aligned_ref_valid)
  );

  // hop and slot sequencer
  sce_top_sequencer u_sequencer (
    .core_clk          (core_clk),
    .core_rst_n        (top_rst_n),
    .lane_valid        (lane_valid),
    .lane_tag          (lane_tag),
    .commit_write      (commit_write),
    .bank_valid        (bank_valid),
    .active_bank       (active_bank),
    .commit_pending    (commit_pending),
    .late_event        (late_event),
    .malformed_count   (malformed_count),
    .ref_read          (ref_read),
    .ref_bank          (ref_bank),
    .ref_address       (ref_address),
    .ref_entry         (ref_entry),
    .ref_valid         (ref_valid),
    .readback_valid    (readback_valid),
    .readback_position (readback_position),
    .readback_window   (readback_window),
    .readback_rotation (readback_rotation)
  );

  // reference banks
  sce_top_ref_banks u_ref_banks (
    .core_clk       (core_clk),
    .core_rst_n     (top_rst_n),
    .scan_en        (scan_en),
    .ref_read       (ref_read),
    .ref_bank       (ref_bank),
    .ref_address    (ref_address),
    .ref_entry      (ref_entry),
    .window_write   (window_write),
    .window_quarter (window_quarter),
    .window_word    (window_word),
    .write_data     (write_data),
    .idle_bank      (!active_bank),
    .ref_data       (ref_data)
  );

  // Wiener taps
  sce_top_taps u_taps (
    .core_clk          (core_clk),
    .core_rst_n        (top_rst_n),
    .scan_en           (scan_en),
    .tap_write         (tap_write),
    .tap_class         (tap_class),
    .tap_index         (tap_index),
    .write_data        (write_data[TAP_BITS-1:0]),
    .read_data         (tap_read_data),
    .read_match        (tap_read_match),
    .readback_valid    (readback_valid),
    .readback_position (readback_position),
    .readback_window   (readback_window),
    .readback_rotation (readback_rotation),
    .coef_data         (coef_data)
  );

  // channel stage into the partitions
  sce_top_stage #(
    .CONTROL_WIDTH (LANES + 1),
    .DATA_WIDTH    (CHANNEL_IN_DATA)
  ) u_channel_in (
    .clk         (core_clk),
    .rst_n       (top_rst_n),
    .control_in  ({aligned_ref_valid, aligned_valid}),
    .data_in     ({coef_data, ref_data, aligned_tag, aligned_data}),
    .control_out ({channel_ref_valid, channel_valid}),
    .data_out    ({channel_coef, channel_ref, channel_tag, channel_data})
  );

  // partitions, lane i to partition i
  sce_part u_part0 (
    .core_clk        (core_clk),
    .core_rst_n      (part_rst_n[0]),
    .tone_valid      (channel_valid[0]),
    .tone_data       (channel_data[TONE_WIDTH*0 +: TONE_WIDTH]),
    .tone_tag        (channel_tag[TAG_WIDTH*0 +: TAG_WIDTH]),
    .hop_valid       (channel_valid[0]),
    .hop_first       (channel_tag[1]),
    .hop_last        (channel_tag[0]),
    .hop_stream      (channel_tag[11:7]),
    .hop_part        (channel_tag[6:5]),
    .hop_symbol      (channel_tag[4:2]),
    .hop_ref_valid   (channel_ref_valid),
    .ref_data        (channel_ref),
    .coef_data       (channel_coef),
    .cfg_shift       (cfg_shift),
    .cfg_snr_class   (cfg_snr_class[0]),
    .est_valid       (part_est_valid[0]),
    .est_data        (part_est_data[EST_WIDTH*0 +: EST_WIDTH]),
    .est_tag         (part_est_tag[EST_TAG_WIDTH*0 +: EST_TAG_WIDTH]),
    .stat_lane_drops (stat_lane_drops[0]),
    .stat_left_out   (stat_left_out[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  sce_part u_part1 (
    .core_clk        (core_clk),
    .core_rst_n      (part_rst_n[1]),
    .tone_valid      (channel_valid[1]),
    .tone_data       (channel_data[TONE_WIDTH*1 +: TONE_WIDTH]),
    .tone_tag        (channel_tag[TAG_WIDTH*1 +: TAG_WIDTH]),
    .hop_valid       (channel_valid[0]),
    .hop_first       (channel_tag[1]),
    .hop_last        (channel_tag[0]),
    .hop_stream      (channel_tag[11:7]),
    .hop_part        (channel_tag[6:5]),
    .hop_symbol      (channel_tag[4:2]),
    .hop_ref_valid   (channel_ref_valid),
    .ref_data        (channel_ref),
    .coef_data       (channel_coef),
    .cfg_shift       (cfg_shift),
    .cfg_snr_class   (cfg_snr_class[1]),
    .est_valid       (part_est_valid[1]),
    .est_data        (part_est_data[EST_WIDTH*1 +: EST_WIDTH]),
    .est_tag         (part_est_tag[EST_TAG_WIDTH*1 +: EST_TAG_WIDTH]),
    .stat_lane_drops (stat_lane_drops[1]),
    .stat_left_out   (stat_left_out[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  sce_part u_part2 (
    .core_clk        (core_clk),
    .core_rst_n      (part_rst_n[2]),
    .tone_valid      (channel_valid[2]),
    .tone_data       (channel_data[TONE_WIDTH*2 +: TONE_WIDTH]),
    .tone_tag        (channel_tag[TAG_WIDTH*2 +: TAG_WIDTH]),
    .hop_valid       (channel_valid[0]),
    .hop_first       (channel_tag[1]),
    .hop_last        (channel_tag[0]),
    .hop_stream      (channel_tag[11:7]),
    .hop_part        (channel_tag[6:5]),
    .hop_symbol      (channel_tag[4:2]),
    .hop_ref_valid   (channel_ref_valid),
    .ref_data        (channel_ref),
    .coef_data       (channel_coef),
    .cfg_shift       (cfg_shift),
    .cfg_snr_class   (cfg_snr_class[2]),
    .est_valid       (part_est_valid[2]),
    .est_data        (part_est_data[EST_WIDTH*2 +: EST_WIDTH]),
    .est_tag         (part_est_tag[EST_TAG_WIDTH*2 +: EST_TAG_WIDTH]),
    .stat_lane_drops (stat_lane_drops[2]),
    .stat_left_out   (stat_left_out[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  sce_part u_part3 (
    .core_clk        (core_clk),
    .core_rst_n      (part_rst_n[3]),
    .tone_valid      (channel_valid[3]),
    .tone_data       (channel_data[TONE_WIDTH*3 +: TONE_WIDTH]),
    .tone_tag        (channel_tag[TAG_WIDTH*3 +: TAG_WIDTH]),
    .hop_valid       (channel_valid[0]),
    .hop_first       (channel_tag[1]),
    .hop_last        (channel_tag[0]),
    .hop_stream      (channel_tag[11:7]),
    .hop_part        (channel_tag[6:5]),
    .hop_symbol      (channel_tag[4:2]),
    .hop_ref_valid   (channel_ref_valid),
    .ref_data        (channel_ref),
    .coef_data       (channel_coef),
    .cfg_shift       (cfg_shift),
    .cfg_snr_class   (cfg_snr_class[3]),
    .est_valid       (part_est_valid[3]),
    .est_data        (part_est_data[EST_WIDTH*3 +: EST_WIDTH]),
    .est_tag         (part_est_tag[EST_TAG_WIDTH*3 +: EST_TAG_WIDTH]),
    .stat_lane_drops (stat_lane_drops[3]),
    .stat_left_out   (stat_left_out[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // channel stage out of the partitions
  sce_top_stage #(
    .CONTROL_WIDTH (LANES),
    .DATA_WIDTH    (CHANNEL_OUT_DATA)
  ) u_channel_out (
    .clk         (core_clk),
    .rst_n       (top_rst_n),
    .control_in  (part_est_valid),
    .data_in     ({part_est_tag, part_est_data}),
    .control_out (east_valid),
    .data_out    ({east_tag, east_data})
  );

  // east output register
  sce_top_stage #(
    .CONTROL_WIDTH (LANES),
    .DATA_WIDTH    (CHANNEL_OUT_DATA)
  ) u_east (
    .clk         (core_clk),
    .rst_n       (top_rst_n),
    .control_in  (east_valid),
    .data_in     ({east_tag, east_data}),
    .control_out (est_valid),
    .data_out    ({est_tag, est_data})
  );

  // The flow stitches the top's own chains onto these outputs.
  assign scan_out[20:16] = '0;

endmodule
