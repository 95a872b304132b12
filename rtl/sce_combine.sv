// Average store combining

module sce_combine
  import sce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // hop decision, taken over at the hop's first group
  input  logic                     hop_keep,
  input  logic                     hop_fold,
  input  logic                     hop_aligned,
  input  logic [3:0]               hop_count,
  input  logic [3:0]               hop_count_next,
  input  logic [4:0]               hop_stream,
  input  logic [6:0]               hop_group_base,
  input  logic [2:0]               hop_symbol,
  input  logic [10:0]              hop_word_base,
  input  logic [2:0]               cfg_shift,

  // groups from the phase unit
  input  logic                     early_valid,
  input  logic [4:0]               early_group,
  input  logic                     e_valid,
  input  logic [EST_BITS-1:0]      e_i,
  input  logic [EST_BITS-1:0]      e_q,
  input  logic [4:0]               e_group,
  input  logic                     e_last,

  // average store
  output logic                     read_request,
  output logic [10:0]              read_word,
  input  logic [SRAM_BITS-1:0]     store_data,
  output logic                     write_request,
  output logic [10:0]              write_word,
  output logic [SRAM_BITS-1:0]     write_data,

  // last group of the hop as read, before its write
  output logic [SUM_BITS-1:0]      shadow_i,
  output logic [SUM_BITS-1:0]      shadow_q,

  // estimates, registered at the partition boundary
  output logic                     est_valid,
  output logic [EST_WIDTH-1:0]     est_data,
  output logic [EST_TAG_WIDTH-1:0] est_tag
);

  // stages of a group, in cycles after its read request (E arrives at SUM)
  localparam int LOAD        = 3;
  localparam int OLD_PRODUCT = 4;
  localparam int OLD_MEAN    = 5;
  localparam int FOLD_STEP   = 6;
  localparam int FOLD        = 7;
  localparam int SUM         = 8;
  localparam int NEW_PRODUCT = 9;
  localparam int NEW_MEAN    = 10;
  localparam int BLEND_STEP  = 11;
  localparam int OUTPUT      = 12;

  localparam int ENTRY_BITS   = 2 * AVG_BITS + 2 * SUM_BITS;
  localparam int PARTIAL_BITS = SUM_BITS + 10;
  localparam int PRODUCT_BITS = SUM_BITS + 18;
  localparam int STEP_BITS    = AVG_BITS + 2;
  localparam int OUT_BITS     = AVG_BITS + 3;

  // reciprocal table R(n) = round(2^17 / n)
  function automatic logic [17:0] reciprocal(input logic [3:0] count);
    case (count)
      4'd1:    return 18'd131072;
      4'd2:    return 18'd65536;
      4'd3:    return 18'd43691;
      4'd4:    return 18'd32768;
      4'd5:    return 18'd26214;
      4'd6:    return 18'd21845;
      4'd7:    return 18'd18725;
      4'd8:    return 18'd16384;
      default: return 18'd0;
    endcase
  endfunction

  function automatic logic [AVG_BITS-1:0] saturate_average(input logic signed [PRODUCT_BITS-1:0] value);
    logic [PRODUCT_BITS-AVG_BITS:0] top;
    top = value[PRODUCT_BITS-1:AVG_BITS-1];
    if (top == '0 || top == '1) begin
      return value[AVG_BITS-1:0];
    end else begin
      return {value[PRODUCT_BITS-1], {(AVG_BITS-1){~value[PRODUCT_BITS-1]}}};
    end
  endfunction

  function automatic logic [EST_BITS-1:0] saturate_estimate(input logic signed [OUT_BITS-1:0] value);
    logic [OUT_BITS-EST_BITS:0] top;
    top = value[OUT_BITS-1:EST_BITS-1];
    if (top == '0 || top == '1) begin
      return value[EST_BITS-1:0];
    end else begin
      return {value[OUT_BITS-1], {(EST_BITS-1){~value[OUT_BITS-1]}}};
    end
  endfunction

  // (target - average + 2^(m-1)) >> m
  function automatic logic [STEP_BITS-1:0] blend_step(
    input logic signed [AVG_BITS-1:0] target,
    input logic signed [AVG_BITS-1:0] average,
    input logic [2:0]                 shift
  );
    logic signed [STEP_BITS-1:0] difference;
    difference = STEP_BITS'(target) - STEP_BITS'(average) + STEP_BITS'((1 << shift) >> 1);
    return difference >>> shift;
  endfunction

  // (S x R + 2^15) >> 16, saturated to 15 bits
  function automatic logic [AVG_BITS-1:0] finish_mean(
    input logic signed [PARTIAL_BITS-1:0] high,
    input logic signed [PARTIAL_BITS-1:0] low
  );
    logic signed [PRODUCT_BITS-1:0] product;
    product = (PRODUCT_BITS'(high) <<< 9) + PRODUCT_BITS'(low) + PRODUCT_BITS'(1 << 15);
    return saturate_average(product >>> 16);
  endfunction

  logic                           hop_start;
  logic                           keep;
  logic [10:0]                    word_base;
  logic                           current_keep;
  logic                           current_fold;
  logic                           current_aligned;
  logic [3:0]                     current_count;
  logic [3:0]                     current_count_next;
  logic [4:0]                     current_stream;
  logic [6:0]                     current_group_base;
  logic [2:0]                     current_symbol;
  logic [10:0]                    current_word_base;

  logic [OUTPUT:1] stage_valid;
  logic [OUTPUT:1] stage_slot;
  logic [LOAD:1]   stage_edge;
  logic            shadow_clk;

  logic [1:0] load_slot;
  logic [1:0] fold_slot;
  logic [1:0] sum_slot;
  logic [1:0] mean_slot;
  logic [1:0] step_slot;

  // entries of the groups in flight, by the parity of the group
  // A group holds its entry for ten cycles, and groups of one parity are at
  // least 24 cycles apart, so two entries are enough.
  logic [ENTRY_BITS-1:0]       slot_mate      [2];
  logic signed [AVG_BITS-1:0]  slot_average_i [2];
  logic signed [AVG_BITS-1:0]  slot_average_q [2];
  logic signed [SUM_BITS-1:0]  slot_sum_i     [2];
  logic signed [SUM_BITS-1:0]  slot_sum_q     [2];
  logic signed [AVG_BITS-1:0]  slot_mean_i    [2];
  logic signed [AVG_BITS-1:0]  slot_mean_q    [2];
  logic signed [STEP_BITS-1:0] slot_step_i    [2];
  logic signed [STEP_BITS-1:0] slot_step_q    [2];
  logic [2:0]                  slot_shift     [2];
  logic [4:0]                  slot_group     [2];
  logic [1:0]                  slot_last;

  logic [ENTRY_BITS-1:0]          entry;
  logic [ENTRY_BITS-1:0]          mate;

  logic                           multiply_new;
  logic                           multiply_slot;
  logic signed [SUM_BITS-1:0]     factor_i;
  logic signed [SUM_BITS-1:0]     factor_q;
  logic [17:0]                    factor_reciprocal;
  logic signed [9:0]              reciprocal_high;
  logic signed [9:0]              reciprocal_low;
  logic signed [PARTIAL_BITS-1:0] partial_i_high;
  logic signed [PARTIAL_BITS-1:0] partial_i_low;
  logic signed [PARTIAL_BITS-1:0] partial_q_high;
  logic signed [PARTIAL_BITS-1:0] partial_q_low;
  logic [AVG_BITS-1:0]            mean_i;
  logic [AVG_BITS-1:0]            mean_q;

  logic                           step_parity;
  logic [2:0]                     step_shift;
  logic [STEP_BITS-1:0]           step_i;
  logic [STEP_BITS-1:0]           step_q;

  logic                           fold_parity;
  logic signed [AVG_BITS-1:0]     fold_i;
  logic signed [AVG_BITS-1:0]     fold_q;

  logic                           sum_parity;
  logic signed [SUM_BITS-1:0]     new_sum_i;
  logic signed [SUM_BITS-1:0]     new_sum_q;
  logic [ENTRY_BITS-1:0]          new_entry;

  logic                           output_parity;
  logic                           blend_on;
  logic signed [OUT_BITS-1:0]     combined_i;
  logic signed [OUT_BITS-1:0]     combined_q;

  // Track the stages of each group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[OUTPUT-1:1], read_request};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot <= {stage_slot[OUTPUT-1:1], early_group[0]};
    stage_edge <= {stage_edge[LOAD-1:1], early_group == 5'(GROUPS_PER_PART - 1)};
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      load_slot[k] = stage_valid[LOAD] && stage_slot[LOAD] == k[0];
      fold_slot[k] = stage_valid[FOLD] && stage_slot[FOLD] == k[0];
      sum_slot[k]  = stage_valid[SUM] && stage_slot[SUM] == k[0];
      mean_slot[k] = (stage_valid[OLD_MEAN] && stage_slot[OLD_MEAN] == k[0])
                  || (stage_valid[NEW_MEAN] && stage_slot[NEW_MEAN] == k[0]);
      step_slot[k] = (stage_valid[FOLD_STEP] && stage_slot[FOLD_STEP] == k[0])
                  || (stage_valid[BLEND_STEP] && stage_slot[BLEND_STEP] == k[0]);
    end
  end

  // Take the decision over at the hop's first group
  // The next hop may be decided while this hop's last groups are still in
  // the pipeline, so the stages use this copy and not the decision itself.
  assign hop_start = early_valid && early_group == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_keep <= 1'b0;
    end else if (hop_start) begin
      current_keep <= hop_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (hop_start) begin
      current_fold       <= hop_fold;
      current_aligned    <= hop_aligned;
      current_count      <= hop_count;
      current_count_next <= hop_count_next;
      current_stream     <= hop_stream;
      current_group_base <= hop_group_base;
      current_symbol     <= hop_symbol;
      current_word_base  <= hop_word_base;
    end
  end

  // Request the group's word
  assign keep         = hop_start ? hop_keep : current_keep;
  assign word_base    = hop_start ? hop_word_base : current_word_base;
  assign read_request = early_valid && keep;
  assign read_word    = word_base + 11'(early_group);

  // Load the entry and its word-mate
  assign entry = current_stream[4] ? store_data[2*ENTRY_BITS-1:ENTRY_BITS] : store_data[ENTRY_BITS-1:0];
  assign mate  = current_stream[4] ? store_data[ENTRY_BITS-1:0] : store_data[2*ENTRY_BITS-1:ENTRY_BITS];

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic                       mate_clk;
    logic                       average_clk;
    logic                       sum_clk;
    logic [ENTRY_BITS-1:0]      mate_hold;
    logic signed [AVG_BITS-1:0] average_i;
    logic signed [AVG_BITS-1:0] average_q;
    logic signed [SUM_BITS-1:0] sum_i;
    logic signed [SUM_BITS-1:0] sum_q;

    sce_clock_gate u_mate_gate (
      .clk       (clk),
      .enable    (load_slot[k]),
      .scan_en   (scan_en),
      .gated_clk (mate_clk)
    );

    sce_clock_gate u_average_gate (
      .clk       (clk),
      .enable    (load_slot[k] | fold_slot[k]),
      .scan_en   (scan_en),
      .gated_clk (average_clk)
    );

    sce_clock_gate u_sum_gate (
      .clk       (clk),
      .enable    (load_slot[k] | sum_slot[k]),
      .scan_en   (scan_en),
      .gated_clk (sum_clk)
    );

    always_ff @(posedge mate_clk) begin
      mate_hold <= mate;
    end

    always_ff @(posedge average_clk) begin
      if (load_slot[k]) begin
        average_i <= entry[63:49];
        average_q <= entry[48:34];
      end else begin
        average_i <= fold_i;
        average_q <= fold_q;
      end
    end

    always_ff @(posedge sum_clk) begin
      if (load_slot[k]) begin
        sum_i <= entry[33:17];
        sum_q <= entry[16:0];
      end else begin
        sum_i <= new_sum_i;
        sum_q <= new_sum_q;
      end
    end

    assign slot_mate[k]      = mate_hold;
    assign slot_average_i[k] = average_i;
    assign slot_average_q[k] = average_q;
    assign slot_sum_i[k]     = sum_i;
    assign slot_sum_q[k]     = sum_q;
  end

  // Keep the last group's reference value from before its write
  // The next hop may take its reference from here: the value the hop's own
  // flags point at, the running average if aligned, else the slot sum.
  sce_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (stage_valid[LOAD] & stage_edge[LOAD]),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_i <= current_aligned ? SUM_BITS'(signed'(entry[63:49])) : entry[33:17];
    shadow_q <= current_aligned ? SUM_BITS'(signed'(entry[48:34])) : entry[16:0];
  end

  // Share one multiplier between the old and the new mean
  // A group uses it four cycles before its E and one cycle after. Groups are
  // never five cycles apart, so the two uses never meet.
  assign multiply_new      = stage_valid[NEW_PRODUCT];
  assign multiply_slot     = multiply_new ? stage_slot[NEW_PRODUCT] : stage_slot[OLD_PRODUCT];
  assign factor_i          = slot_sum_i[multiply_slot];
  assign factor_q          = slot_sum_q[multiply_slot];
  assign factor_reciprocal = reciprocal(multiply_new ? current_count_next : current_count);
  assign reciprocal_high   = {1'b0, factor_reciprocal[17:9]};
  assign reciprocal_low    = {1'b0, factor_reciprocal[8:0]};

  always_ff @(posedge clk) begin
    partial_i_high <= factor_i * reciprocal_high;
    partial_i_low  <= factor_i * reciprocal_low;
    partial_q_high <= factor_q * reciprocal_high;
    partial_q_low  <= factor_q * reciprocal_low;
  end

  // Round the mean
  assign mean_i = finish_mean(partial_i_high, partial_i_low);
  assign mean_q = finish_mean(partial_q_high, partial_q_low);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (mean_slot[k]) begin
        slot_mean_i[k] <= mean_i;
        slot_mean_q[k] <= mean_q;
      end
    end
  end

  // Step from the average towards the mean
  // The shift is sampled once a group, at its first step, and kept for the
  // second, so that a CONTROL write applies to whole groups.
  assign step_parity = stage_valid[FOLD_STEP] ? stage_slot[FOLD_STEP] : stage_slot[BLEND_STEP];
  assign step_shift  = stage_valid[FOLD_STEP] ? cfg_shift : slot_shift[step_parity];
  assign step_i      = blend_step(slot_mean_i[step_parity], slot_average_i[step_parity], step_shift);
  assign step_q      = blend_step(slot_mean_q[step_parity], slot_average_q[step_parity], step_shift);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (stage_valid[FOLD_STEP] && stage_slot[FOLD_STEP] == k[0]) begin
        slot_shift[k] <= cfg_shift;
      end
      if (step_slot[k]) begin
        slot_step_i[k] <= step_i;
        slot_step_q[k] <= step_q;
      end
    end
  end

  // Fold the previous slot into the running average
  assign fold_parity = stage_slot[FOLD];

  always_comb begin
    if (!current_fold) begin
      fold_i = slot_average_i[fold_parity];
      fold_q = slot_average_q[fold_parity];
    end else if (!current_aligned || slot_shift[fold_parity] == 3'd0) begin
      fold_i = slot_mean_i[fold_parity];
      fold_q = slot_mean_q[fold_parity];
    end else begin
      fold_i = saturate_average(PRODUCT_BITS'(slot_average_i[fold_parity]) + PRODUCT_BITS'(slot_step_i[fold_parity]));
      fold_q = saturate_average(PRODUCT_BITS'(slot_average_q[fold_parity]) + PRODUCT_BITS'(slot_step_q[fold_parity]));
    end
  end

  // Add E into the slot sum and write the word back
  assign sum_parity = stage_slot[SUM];

  always_comb begin
    if (current_count_next == 4'd1) begin
      new_sum_i = SUM_BITS'(signed'(e_i));
      new_sum_q = SUM_BITS'(signed'(e_q));
    end else begin
      new_sum_i = slot_sum_i[sum_parity] + SUM_BITS'(signed'(e_i));
      new_sum_q = slot_sum_q[sum_parity] + SUM_BITS'(signed'(e_q));
    end
  end

  assign new_entry     = {slot_average_i[sum_parity], slot_average_q[sum_parity], new_sum_i, new_sum_q};
  assign write_request = stage_valid[SUM];
  assign write_word    = current_word_base + 11'(e_group);
  assign write_data    = current_stream[4] ? {new_entry, slot_mate[sum_parity]}
                                       : {slot_mate[sum_parity], new_entry};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (sum_slot[k]) begin
        slot_group[k] <= e_group;
        slot_last[k]  <= e_last;
      end
    end
  end

  // Blend the new mean and round the estimate
  // sat_14((C + 1) >> 1) gives the same result whether or not C was first
  // saturated to 15 bits, so the blend is not saturated here.
  assign output_parity = stage_slot[OUTPUT];
  assign blend_on      = (current_aligned || current_fold) && slot_shift[output_parity] != 3'd0;

  always_comb begin
    if (blend_on) begin
      combined_i = OUT_BITS'(slot_average_i[output_parity]) + OUT_BITS'(slot_step_i[output_parity]) + OUT_BITS'(1);
      combined_q = OUT_BITS'(slot_average_q[output_parity]) + OUT_BITS'(slot_step_q[output_parity]) + OUT_BITS'(1);
    end else begin
      combined_i = OUT_BITS'(slot_mean_i[output_parity]) + OUT_BITS'(1);
      combined_q = OUT_BITS'(slot_mean_q[output_parity]) + OUT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= stage_valid[OUTPUT];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[OUTPUT]) begin
      est_data <= {saturate_estimate(combined_i >>> 1), saturate_estimate(combined_q >>> 1)};
      est_tag  <= {current_stream, current_group_base + 7'(slot_group[output_parity]), current_symbol,
                   slot_last[output_parity]};
    end
  end

  // Check the schedule against the phase unit
  check_sum_meets_e: assert property (@(posedge clk) disable iff (!rst_n)
    !stage_valid[SUM] || (e_valid && e_group[0] == stage_slot[SUM]));
  check_multiplier: assert property (@(posedge clk) disable iff (!rst_n)
    !(stage_valid[OLD_PRODUCT] && stage_valid[NEW_PRODUCT]));
  check_step: assert property (@(posedge clk) disable iff (!rst_n)
    !(stage_valid[FOLD_STEP] && stage_valid[BLEND_STEP]));

  // Check that no two read-modify-writes in flight share a word
  logic [SUM:1][10:0] flight_word;

  always_ff @(posedge clk) begin
    flight_word[1] <= read_word;
    for (int k = 2; k <= SUM; k++) begin
      flight_word[k] <= flight_word[k-1];
    end
  end

  logic word_clash;

  always_comb begin
    word_clash = 1'b0;
    for (int k = 1; k <= SUM; k++) begin
      if (stage_valid[k] && flight_word[k] == read_word) begin
        word_clash = 1'b1;
      end
    end
  end

  check_word_in_flight: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_request && word_clash));
  check_write_word: assert property (@(posedge clk) disable iff (!rst_n)
    !write_request || flight_word[SUM] == write_word);

endmodule
