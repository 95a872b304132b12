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

  // P and the hop's correlation share one vectoring CORDIC
  localparam int VECTOR_WIDTH = 32;

  // The phase unit announces each group this many cycles before it leaves,
  // so that the combine unit has the stored entry and the old mean ready.
  localparam int STORE_LEAD = 9;

  logic rst_n;

  // Hold the checks off until rst_n has been low at two edges in a row. Gate
  // simulation starts every register at random, so rst_n can read low at one
  // edge at time zero before any reset has acted, while a check's own
  // registers still hold their random start. The pin reset takes five
  // core_clk edges to reach rst_n in functional mode.
  logic reset_low  = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_low <= !rst_n;
    if (!rst_n && reset_low) begin
      reset_seen <= 1'b1;
    end
  end
  logic reset_hold;

  logic                     tone_valid_q;
  logic [TONE_WIDTH-1:0]    tone_data_q;
  logic [TAG_WIDTH-1:0]     tone_tag_q;
  logic                     hop_valid_q;
  logic                     hop_first_q;
  logic                     hop_last_q;
  logic [4:0]               hop_stream_q;
  logic [1:0]               hop_part_q;
  logic [2:0]               hop_symbol_q;
  logic                     hop_ref_valid_q;
  logic [REF_WIDTH-1:0]     ref_data_q;
  logic [COEF_WIDTH-1:0]    coef_data_q;
  logic [2:0]               cfg_shift_q;
  logic [STREAMS-1:0]       cfg_snr_class_q;

  logic                     cleared;
  logic                     ls_valid;
  logic                     buffer_write;
  logic [8:0]               buffer_index;
  logic                     buffer_half;
  logic                     slope_first;
  logic                     slope_last;
  logic                     read_start;
  logic                     read_half;
  logic                     rotate_start;
  logic                     wiener_first;
  logic                     wiener_class;

  logic                     ref_request;
  logic [10:0]              ref_word;
  logic                     ref_issued;
  logic [2:0]               ref_arriving;
  logic                     ref_load;
  logic                     edge_written;
  logic                     decided_use_sum;
  logic                     decided_hidden;
  logic                     decided_shadow;
  logic                     decided_anchor;
  logic                     decided_keep;
  logic                     decided_fold;
  logic                     decided_aligned;
  logic [3:0]               decided_count;
  logic [3:0]               decided_count_next;
  logic [4:0]               decided_stream;
  logic [6:0]               decided_group_base;
  logic [2:0]               decided_symbol;
  logic [10:0]              decided_word_base;

  logic                     sum_valid;
  logic [29:0]              sum_i;
  logic [29:0]              sum_q;
  logic                     product_valid;
  logic [VECTOR_WIDTH-1:0]  product_i;
  logic [VECTOR_WIDTH-1:0]  product_q;
  logic                     vector_start;
  logic [VECTOR_WIDTH-1:0]  vector_x;
  logic [VECTOR_WIDTH-1:0]  vector_y;
  logic                     vector_busy;
  logic                     vector_done;
  logic                     vector_for_phase;
  logic [ANGLE_BITS-1:0]    vector_angle;
  logic                     step_done;

  logic                     ls_out_valid;
  logic [H_BITS-1:0]        h_i;
  logic [H_BITS-1:0]        h_q;
  logic                     slope_valid;
  logic [ANGLE_BITS-1:0]    slope;
  logic                     buffer_valid;
  logic [2*H_BITS-1:0]      buffer_data;
  logic [8:0]               buffer_read_index;
  logic                     rotated_valid;
  logic [H_BITS-1:0]        rotated_i;
  logic [H_BITS-1:0]        rotated_q;
  logic                     v_valid;
  logic [EST_BITS-1:0]      v_i;
  logic [EST_BITS-1:0]      v_q;
  logic [4:0]               v_group;
  logic                     v_last;

  logic [SRAM_BITS-1:0]     store_data;
  logic [SRAM_BITS/2-1:0]   ref_entry;
  logic [SUM_BITS-1:0]      ref_i;
  logic [SUM_BITS-1:0]      ref_q;
  logic [SUM_BITS-1:0]      shadow_i;
  logic [SUM_BITS-1:0]      shadow_q;
  logic                     early_valid;
  logic [4:0]               early_group;
  logic                     e_valid;
  logic [EST_BITS-1:0]      e_i;
  logic [EST_BITS-1:0]      e_q;
  logic [4:0]               e_group;
  logic                     e_last;
  logic                     read_request;
  logic [10:0]              read_word;
  logic                     write_request;
  logic [10:0]              write_word;
  logic [SRAM_BITS-1:0]     write_data;

  // Register the reset; scan mode hands it to the tester
  always_ff @(posedge core_clk) begin
    reset_hold <= core_rst_n;
  end

  assign rst_n = scan_mode ? core_rst_n : reset_hold;

  // Register the inputs
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tone_valid_q <= 1'b0;
      hop_valid_q  <= 1'b0;
    end else begin
      tone_valid_q <= tone_valid;
      hop_valid_q  <= hop_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    tone_data_q     <= tone_data;
    tone_tag_q      <= tone_tag;
    hop_first_q     <= hop_first;
    hop_last_q      <= hop_last;
    hop_stream_q    <= hop_stream;
    hop_part_q      <= hop_part;
    hop_symbol_q    <= hop_symbol;
    hop_ref_valid_q <= hop_ref_valid;
    ref_data_q      <= ref_data;
    coef_data_q     <= coef_data;
    cfg_shift_q     <= cfg_shift;
    cfg_snr_class_q <= cfg_snr_class;
  end

  // Schedule hops, keep the flags and decide
  sce_part_ctrl u_ctrl (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .hop_valid          (hop_valid_q),
    .hop_first          (hop_first_q),
    .hop_last           (hop_last_q),
    .hop_stream         (hop_stream_q),
    .hop_part           (hop_part_q),
    .hop_symbol         (hop_symbol_q),
    .hop_ref_valid      (hop_ref_valid_q),
    .tone_valid         (tone_valid_q),
    .tone_tag           (tone_tag_q),
    .cfg_snr_class      (cfg_snr_class_q),
    .cleared            (cleared),
    .edge_written       (edge_written),
    .ref_issued         (ref_issued),
    .ls_valid           (ls_valid),
    .buffer_write       (buffer_write),
    .buffer_index       (buffer_index),
    .buffer_half        (buffer_half),
    .slope_first        (slope_first),
    .slope_last         (slope_last),
    .read_start         (read_start),
    .read_half          (read_half),
    .rotate_start       (rotate_start),
    .wiener_first       (wiener_first),
    .wiener_class       (wiener_class),
    .ref_request        (ref_request),
    .ref_word           (ref_word),
    .decided_use_sum    (decided_use_sum),
    .decided_hidden     (decided_hidden),
    .decided_shadow     (decided_shadow),
    .decided_anchor     (decided_anchor),
    .decided_keep       (decided_keep),
    .decided_fold       (decided_fold),
    .decided_aligned    (decided_aligned),
    .decided_count      (decided_count),
    .decided_count_next (decided_count_next),
    .decided_stream     (decided_stream),
    .decided_group_base (decided_group_base),
    .decided_symbol     (decided_symbol),
    .decided_word_base  (decided_word_base),
    .stat_lane_drops    (stat_lane_drops),
    .stat_left_out      (stat_left_out)
  );

  // Estimate each tone
  sce_ls u_ls (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_valid  (ls_valid),
    .tone      (tone_data_q),
    .ref_value (ref_data_q),
    .out_valid (ls_out_valid),
    .h_i       (h_i),
    .h_q       (h_q)
  );

  // Correlate adjacent tones over the hop
  sce_slope u_slope (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (buffer_write),
    .h_i       (h_i),
    .h_q       (h_q),
    .first     (slope_first),
    .last      (slope_last),
    .sum_valid (sum_valid),
    .sum_i     (sum_i),
    .sum_q     (sum_q)
  );

  // Find the slope and the phase step on one vectoring CORDIC
  // The slope is found a few cycles after a hop's last tone and the phase
  // step 60 to 90 cycles later, and hops end at least 408 cycles apart, so the
  // two never meet.
  assign vector_start = sum_valid | product_valid;
  assign vector_x     = product_valid ? product_i : VECTOR_WIDTH'(signed'(sum_i));
  assign vector_y     = product_valid ? product_q : VECTOR_WIDTH'(signed'(sum_q));

  sce_cordic_vector #(
    .WIDTH (VECTOR_WIDTH)
  ) u_vector (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (vector_start),
    .negate  (product_valid),
    .x       (vector_x),
    .y       (vector_y),
    .busy    (vector_busy),
    .done    (vector_done),
    .angle   (vector_angle)
  );

  always_ff @(posedge core_clk) begin
    if (vector_start) begin
      vector_for_phase <= product_valid;
    end
  end

  assign slope_valid = vector_done && !vector_for_phase;
  assign slope       = vector_angle;
  assign step_done   = vector_done && vector_for_phase;

  // Buffer the hop until its slope is known
  sce_hop_buffer u_hop_buffer (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_valid (buffer_write),
    .wr_index (buffer_index),
    .wr_half  (buffer_half),
    .wr_data  ({h_i, h_q}),
    .rd_start (read_start),
    .rd_half  (read_half),
    .rd_valid (buffer_valid),
    .rd_data  (buffer_data),
    .rd_index (buffer_read_index)
  );

  // Remove the slope
  sce_derotate u_derotate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .start     (rotate_start),
    .slope     (slope),
    .in_valid  (buffer_valid),
    .in_i      (buffer_data[2*H_BITS-1:H_BITS]),
    .in_q      (buffer_data[H_BITS-1:0]),
    .out_valid (rotated_valid),
    .d_i       (rotated_i),
    .d_q       (rotated_q)
  );

  // Interpolate onto the group grid
  sce_wiener u_wiener (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rotated_valid),
    .in_i      (rotated_i),
    .in_q      (rotated_q),
    .in_first  (wiener_first),
    .coef      (coef_data_q),
    .snr_class (wiener_class),
    .out_valid (v_valid),
    .v_i       (v_i),
    .v_q       (v_q),
    .v_group   (v_group),
    .v_last    (v_last)
  );

  // Load the reference three cycles after its read is issued
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ref_arriving <= '0;
    end else begin
      ref_arriving <= {ref_arriving[1:0], ref_issued};
    end
  end

  assign ref_load = ref_arriving[2];

  // Pick the phase reference from the stored entry or the shadow
  assign ref_entry = decided_stream[4] ? store_data[SRAM_BITS-1:SRAM_BITS/2] : store_data[SRAM_BITS/2-1:0];

  always_comb begin
    if (decided_shadow) begin
      ref_i = shadow_i;
      ref_q = shadow_q;
    end else if (decided_use_sum) begin
      ref_i = ref_entry[33:17];
      ref_q = ref_entry[16:0];
    end else begin
      ref_i = SUM_BITS'(signed'(ref_entry[63:49]));
      ref_q = SUM_BITS'(signed'(ref_entry[48:34]));
    end
  end

  // Remove the phase step of the hop
  sce_phase #(
    .EARLY_LEAD   (STORE_LEAD),
    .PRODUCT_BITS (VECTOR_WIDTH)
  ) u_phase (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ref_load      (ref_load),
    .ref_anchor    (decided_anchor),
    .ref_i         (ref_i),
    .ref_q         (ref_q),
    .v_valid       (v_valid),
    .v_i           (v_i),
    .v_q           (v_q),
    .v_group       (v_group),
    .v_last        (v_last),
    .product_valid (product_valid),
    .product_i     (product_i),
    .product_q     (product_q),
    .step_done     (step_done),
    .step_angle    (vector_angle),
    .early_valid   (early_valid),
    .early_group   (early_group),
    .e_valid       (e_valid),
    .e_i           (e_i),
    .e_q           (e_q),
    .e_group       (e_group),
    .e_last        (e_last)
  );

  // Count the last write of each hop for the reference choice
  assign edge_written = write_request && e_last;

  // Combine into the average store
  sce_combine #(
    .LEAD (STORE_LEAD)
  ) u_combine (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .hop_keep       (decided_keep),
    .hop_fold       (decided_fold),
    .hop_aligned    (decided_aligned),
    .hop_count      (decided_count),
    .hop_count_next (decided_count_next),
    .hop_stream     (decided_stream),
    .hop_group_base (decided_group_base),
    .hop_symbol     (decided_symbol),
    .hop_word_base  (decided_word_base),
    .cfg_shift      (cfg_shift_q),
    .early_valid    (early_valid),
    .early_group    (early_group),
    .e_valid        (e_valid),
    .e_i            (e_i),
    .e_q            (e_q),
    .e_group        (e_group),
    .e_last         (e_last),
    .read_request   (read_request),
    .read_word      (read_word),
    .store_data     (store_data),
    .write_request  (write_request),
    .write_word     (write_word),
    .write_data     (write_data),
    .shadow_i       (shadow_i),
    .shadow_q       (shadow_q),
    .est_valid      (est_valid),
    .est_data       (est_data),
    .est_tag        (est_tag)
  );

  // Keep the running averages and slot sums
  sce_part_store u_store (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cleared       (cleared),
    .ref_request   (ref_request),
    .ref_word      (ref_word),
    .ref_issued    (ref_issued),
    .read_request  (read_request),
    .read_word     (read_word),
    .write_request (write_request),
    .write_word    (write_word),
    .write_data    (write_data),
    .store_data    (store_data)
  );

  // Leave the scan chains to the flow
  assign scan_out = '0;

  // Check the readback schedule against the datapath
  logic rotate_start_last;

  always_ff @(posedge core_clk) begin
    rotate_start_last <= rotate_start;
  end

  check_least_squares: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    ls_out_valid == buffer_write);
  check_slope_ready: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    !rotate_start || slope_valid);
  check_readback_start: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    !rotate_start_last || (buffer_valid && buffer_read_index == 9'd0));
  check_first_tap: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    !wiener_first || rotated_valid);
  check_vector_free: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    !(vector_start && (vector_busy || (sum_valid && product_valid))));

  // Check the reference choice against the store's own accesses
  // From the last combined hop's first group on, follow the read and then the
  // write of its last group's word. A hidden hop must take the shadow exactly
  // when that write was issued before its reference read.
  logic        hop_start;
  logic        edge_read_seen;
  logic        edge_write_seen;
  logic [10:0] edge_word;
  logic        written_at_issue;
  logic        ref_issued_last;

  assign hop_start = early_valid && early_group == 5'd0 && decided_keep;

  always_ff @(posedge core_clk) begin
    if (!rst_n || hop_start) begin
      edge_read_seen  <= 1'b0;
      edge_write_seen <= 1'b0;
    end else begin
      if (read_request && read_word == edge_word) begin
        edge_read_seen <= 1'b1;
      end
      if (write_request && write_word == edge_word && edge_read_seen) begin
        edge_write_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (hop_start) begin
      edge_word <= decided_word_base + 11'(GROUPS_PER_PART - 1);
    end
    if (ref_issued) begin
      written_at_issue <= edge_write_seen;
    end
    ref_issued_last <= ref_issued;
  end

  check_reference_source: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    !ref_issued_last || decided_shadow == (decided_hidden && written_at_issue));

endmodule
