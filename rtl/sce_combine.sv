// Average store combining

module sce_combine
  import sce_pkg::*;
#(
  // at least SUM_DONE + 1, so that S x R(n') is formed before E arrives
  parameter int LEAD = 9
) (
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

  // groups from the phase unit, announced LEAD cycles ahead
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

  // stages of a group, in cycles after its read request
  // The multiplier forms one 17 x 18 product a cycle: the old mean's S x R(n)
  // for I and Q, then S x R(n'), then E x R(n') once E is there, because
  // M = ((S + E) x R(n') + 2^15) >> 16 splits into the two. A blend takes two
  // cycles, the step and then the sum, and the axes follow one another.
  // Groups come 24 cycles apart and one takes 15, so a single set of
  // registers serves. The operand and the base of each product are chosen a
  // cycle ahead and registered, so that no select sits in front of the
  // multiplier or the adder.
  localparam int LOAD     = 3;
  localparam int OLD_I    = 4;
  localparam int OLD_Q    = 5;
  localparam int SUM_I    = 6;
  localparam int SUM_Q    = 7;
  localparam int SUM_DONE = 8;
  localparam int ARRIVE   = LEAD;
  localparam int E_I      = LEAD + 1;
  localparam int E_Q      = LEAD + 2;
  localparam int MEAN_I   = LEAD + 3;
  localparam int STEP_Q   = LEAD + 4;
  localparam int OUTPUT   = LEAD + 5;

  localparam int ENTRY_BITS   = 2 * AVG_BITS + 2 * SUM_BITS;
  localparam int PIECE_BITS   = 6;
  localparam int PARTIAL_BITS = SUM_BITS + PIECE_BITS + 1;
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

  logic                           hop_start;
  logic                           keep;
  logic [10:0]                    word_base;
  logic                           current_keep;
  logic                           current_fold;
  logic                           current_aligned;
  logic                           current_restart;
  logic [17:0]                    old_reciprocal;
  logic [17:0]                    new_reciprocal;
  logic [4:0]                     current_stream;
  logic [6:0]                     current_group_base;
  logic [2:0]                     current_symbol;
  logic [10:0]                    current_word_base;

  logic [OUTPUT:1]                stage;
  logic [LOAD:1]                  stage_edge;
  logic                           hop_clk;
  logic                           entry_clk;
  logic                           shadow_clk;
  logic                           scaled_i_clk;
  logic                           scaled_q_clk;
  logic                           mean_i_clk;
  logic                           mean_q_clk;
  logic                           output_clk;
  logic [ENTRY_BITS-1:0]          entry;
  logic [ENTRY_BITS-1:0]          mate;
  logic [ENTRY_BITS-1:0]          mate_hold;
  logic signed [AVG_BITS-1:0]     average_i;
  logic signed [AVG_BITS-1:0]     average_q;
  logic signed [SUM_BITS-1:0]     sum_i;
  logic signed [SUM_BITS-1:0]     sum_q;

  logic signed [SUM_BITS-1:0]     factor_next;
  logic [17:0]                    reciprocal_next;
  logic signed [SUM_BITS-1:0]     factor;
  logic signed [SUM_BITS-1:0]     factor_low;
  logic [17:0]                    factor_reciprocal;
  logic signed [PARTIAL_BITS-1:0] partial [3];
  logic signed [PRODUCT_BITS-1:0] base_next;
  logic signed [PRODUCT_BITS-1:0] product_base;
  logic signed [PRODUCT_BITS-1:0] product_sum;
  logic signed [PRODUCT_BITS-1:0] scaled_i;
  logic signed [PRODUCT_BITS-1:0] scaled_q;
  logic [AVG_BITS-1:0]            mean;
  logic signed [AVG_BITS-1:0]     mean_i;
  logic signed [AVG_BITS-1:0]     mean_q;

  logic                           step_i;
  logic                           sum_on_i;
  logic                           sum_on_q;
  logic [2:0]                     shift;
  logic [2:0]                     shift_held;
  logic [2:0]                     shift_next;
  logic [2:0]                     blend_shift;
  logic signed [STEP_BITS-1:0]    blend_round;
  logic signed [AVG_BITS-1:0]     step_average;
  logic signed [AVG_BITS-1:0]     step_mean;
  logic signed [STEP_BITS-1:0]    difference;
  logic signed [STEP_BITS-1:0]    step;
  logic signed [AVG_BITS-1:0]     sum_average;
  logic signed [AVG_BITS-1:0]     estimate_average;
  logic signed [OUT_BITS-1:0]     blended;
  logic signed [OUT_BITS-1:0]     rounded;
  logic [AVG_BITS-1:0]            folded;
  logic [EST_BITS-1:0]            estimate;
  logic [EST_BITS-1:0]            estimate_i;

  logic signed [SUM_BITS-1:0]     new_sum_i;
  logic signed [SUM_BITS-1:0]     new_sum_q;
  logic [ENTRY_BITS-1:0]          new_entry;
  logic [4:0]                     group;
  logic                           group_last;

  // Track the stages of the group in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[OUTPUT-1:1], read_request};
    end
  end

  always_ff @(posedge clk) begin
    stage_edge <= {stage_edge[LOAD-1:1], early_group == 5'(GROUPS_PER_PART - 1)};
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

  sce_clock_gate u_hop_gate (
    .clk       (clk),
    .enable    (hop_start),
    .scan_en   (scan_en),
    .gated_clk (hop_clk)
  );

  always_ff @(posedge hop_clk) begin
    current_fold       <= hop_fold;
    current_aligned    <= hop_aligned;
    current_restart    <= hop_count_next == 4'd1;
    old_reciprocal     <= reciprocal(hop_count);
    new_reciprocal     <= reciprocal(hop_count_next);
    current_stream     <= hop_stream;
    current_group_base <= hop_group_base;
    current_symbol     <= hop_symbol;
    current_word_base  <= hop_word_base;
  end

  // Request the group's word
  assign keep         = hop_start ? hop_keep : current_keep;
  assign word_base    = hop_start ? hop_word_base : current_word_base;
  assign read_request = early_valid && keep;
  assign read_word    = word_base + 11'(early_group);

  // Load the entry and its word-mate
  assign entry = current_stream[4] ? store_data[2*ENTRY_BITS-1:ENTRY_BITS] : store_data[ENTRY_BITS-1:0];
  assign mate  = current_stream[4] ? store_data[ENTRY_BITS-1:0] : store_data[2*ENTRY_BITS-1:ENTRY_BITS];

  sce_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (stage[LOAD]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    mate_hold <= mate;
    sum_i     <= entry[33:17];
    sum_q     <= entry[16:0];
  end

  always_ff @(posedge clk) begin
    if (stage[LOAD]) begin
      average_i <= entry[63:49];
      average_q <= entry[48:34];
    end else if (stage[SUM_Q] && current_fold) begin
      average_i <= folded;
    end else if (stage[SUM_DONE] && current_fold) begin
      average_q <= folded;
    end
  end

  // Keep the last group's reference value from before its write
  // The next hop may take its reference from here: the value the hop's own
  // flags point at, the running average if aligned, else the slot sum.
  sce_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (stage[LOAD] & stage_edge[LOAD]),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_i <= current_aligned ? SUM_BITS'(signed'(entry[63:49])) : entry[33:17];
    shadow_q <= current_aligned ? SUM_BITS'(signed'(entry[48:34])) : entry[16:0];
  end

  // Pick the next operand of the multiplier
  // The stage register is one-hot, so the choice is a plain AND-OR. A restart
  // (n' = 1) takes no part of the stored sum. The stored sum of I comes
  // straight from the read word, one cycle before its own register holds it.
  always_comb begin
    factor_next = (SUM_BITS'(entry[33:17]) & {SUM_BITS{stage[LOAD]}})
                | (sum_q & {SUM_BITS{stage[OLD_I] | (stage[SUM_I] & !current_restart)}})
                | (sum_i & {SUM_BITS{stage[OLD_Q] & !current_restart}})
                | (SUM_BITS'(signed'(e_i)) & {SUM_BITS{stage[ARRIVE]}})
                | (SUM_BITS'(signed'(e_q)) & {SUM_BITS{stage[E_I]}});
    reciprocal_next = (stage[LOAD] | stage[OLD_I]) ? old_reciprocal : new_reciprocal;
  end

  // The upper piece takes an active-low copy of the operand, which lightens
  // the load on each and which synthesis cannot merge with the first.
  always_ff @(posedge clk) begin
    factor            <= factor_next;
    factor_low        <= ~factor_next;
    factor_reciprocal <= reciprocal_next;
  end

  // Multiply by the reciprocal in three six-bit pieces
  for (genvar k = 0; k < 3; k++) begin : g_piece
    logic signed [SUM_BITS-1:0] operand;

    assign operand = (k == 2) ? ~factor_low : factor;

    always_ff @(posedge clk) begin
      partial[k] <= operand * signed'({1'b0, factor_reciprocal[PIECE_BITS*k +: PIECE_BITS]});
    end
  end

  // Add the pieces, to a mean or to the kept S x R(n')
  always_comb begin
    if (stage[E_I]) begin
      base_next = scaled_i + PRODUCT_BITS'(1 << 15);
    end else if (stage[E_Q]) begin
      base_next = scaled_q + PRODUCT_BITS'(1 << 15);
    end else if (stage[SUM_I] || stage[SUM_Q]) begin
      base_next = '0;
    end else begin
      base_next = PRODUCT_BITS'(1 << 15);
    end
  end

  always_ff @(posedge clk) begin
    product_base <= base_next;
  end

  assign product_sum = product_base + (PRODUCT_BITS'(partial[2]) <<< 12) + (PRODUCT_BITS'(partial[1]) <<< 6)
                     + PRODUCT_BITS'(partial[0]);
  assign mean        = saturate_average(product_sum >>> 16);

  sce_clock_gate u_scaled_i_gate (
    .clk       (clk),
    .enable    (stage[SUM_Q]),
    .scan_en   (scan_en),
    .gated_clk (scaled_i_clk)
  );

  sce_clock_gate u_scaled_q_gate (
    .clk       (clk),
    .enable    (stage[SUM_DONE]),
    .scan_en   (scan_en),
    .gated_clk (scaled_q_clk)
  );

  sce_clock_gate u_mean_i_gate (
    .clk       (clk),
    .enable    (stage[OLD_Q] | stage[E_Q]),
    .scan_en   (scan_en),
    .gated_clk (mean_i_clk)
  );

  sce_clock_gate u_mean_q_gate (
    .clk       (clk),
    .enable    (stage[SUM_I] | stage[MEAN_I]),
    .scan_en   (scan_en),
    .gated_clk (mean_q_clk)
  );

  always_ff @(posedge scaled_i_clk) begin
    scaled_i <= product_sum;
  end

  always_ff @(posedge scaled_q_clk) begin
    scaled_q <= product_sum;
  end

  always_ff @(posedge mean_i_clk) begin
    mean_i <= mean;
  end

  always_ff @(posedge mean_q_clk) begin
    mean_q <= mean;
  end

  // Step from the average towards the mean
  // (M - A + 2^(m-1)) >> m, one axis a cycle: I then Q for the fold, and again
  // for the estimate. m = 0 leaves the plain mean, as the rules ask for an
  // unaligned part. The shift is sampled once a group, the cycle before its
  // first step. The shift, its rounding one and the axis of every step are
  // registered a cycle ahead.
  assign shift      = stage[OLD_Q] ? cfg_shift : shift_held;
  assign shift_next = (current_aligned || (current_fold && (stage[E_Q] || stage[MEAN_I]))) ? shift : 3'd0;

  always_ff @(posedge clk) begin
    if (stage[OLD_Q]) begin
      shift_held <= cfg_shift;
    end
    blend_shift <= shift_next;
    blend_round <= STEP_BITS'((1 << shift_next) >> 1);
    step_i      <= stage[OLD_Q] | stage[E_Q];
    sum_on_i    <= stage[SUM_I] | stage[MEAN_I];
    sum_on_q    <= !(stage[SUM_I] | stage[MEAN_I]);
  end

  assign step_average = step_i ? average_i : average_q;
  assign step_mean    = step_i ? mean_i : mean_q;
  assign difference   = STEP_BITS'(step_mean) - STEP_BITS'(step_average) + blend_round;

  always_ff @(posedge clk) begin
    step <= difference >>> blend_shift;
  end

  // Add the step to the average, saturated to 15 bits for the fold
  // The estimate is sat_14((C + 1) >> 1), which is the same whether or not C
  // was saturated to 15 bits first. Its rounding one is taken in a second
  // adder beside the first, not behind it, with its own average select from
  // an inverted copy of the axis flip-flop.
  assign sum_average      = sum_on_i ? average_i : average_q;
  assign estimate_average = sum_on_q ? average_q : average_i;
  assign blended          = OUT_BITS'(sum_average) + OUT_BITS'(step);
  assign rounded          = OUT_BITS'(estimate_average) + OUT_BITS'(step) + OUT_BITS'(1);
  assign folded      = saturate_average(PRODUCT_BITS'(blended));
  assign estimate    = saturate_estimate(rounded >>> 1);

  always_ff @(posedge clk) begin
    if (stage[STEP_Q]) begin
      estimate_i <= estimate;
    end
  end

  // Add E into the slot sum, and write the word back in the next cycle
  // The new sums are registered, so that the adder does not run on into the
  // store's port register.
  always_ff @(posedge clk) begin
    if (stage[ARRIVE]) begin
      new_sum_i <= current_restart ? SUM_BITS'(signed'(e_i)) : sum_i + SUM_BITS'(signed'(e_i));
      new_sum_q <= current_restart ? SUM_BITS'(signed'(e_q)) : sum_q + SUM_BITS'(signed'(e_q));
    end
  end

  assign new_entry     = {average_i, average_q, new_sum_i, new_sum_q};
  assign write_request = stage[E_I];
  assign write_word    = current_word_base + 11'(e_group);
  assign write_data    = current_stream[4] ? {new_entry, mate_hold} : {mate_hold, new_entry};

  always_ff @(posedge clk) begin
    if (stage[ARRIVE]) begin
      group      <= e_group;
      group_last <= e_last;
    end
  end

  // Send the estimate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= stage[OUTPUT];
    end
  end

  sce_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (stage[OUTPUT]),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    est_data <= {estimate_i, estimate};
    est_tag  <= {current_stream, current_group_base + 7'(group), current_symbol, group_last};
  end

  // Check the schedule against the phase unit
  logic [10:0] flight_word;

  always_ff @(posedge clk) begin
    if (read_request) begin
      flight_word <= read_word;
    end
  end

  check_arrival: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !stage[ARRIVE] || (e_valid && flight_word == write_word));
  check_one_in_flight: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(read_request && (|stage)));

endmodule
