// Phase step unit

module sce_phase
  import sce_pkg::*;
#(
  parameter int EARLY_LEAD   = 8,
  parameter int PRODUCT_BITS = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // reference of the hop, one or two cycles before its group 0
  input  logic                    ref_load,
  input  logic                    ref_anchor,
  input  logic [SUM_BITS-1:0]     ref_i,
  input  logic [SUM_BITS-1:0]     ref_q,

  // Wiener estimates, each held until the next one
  input  logic                    v_valid,
  input  logic [EST_BITS-1:0]     v_i,
  input  logic [EST_BITS-1:0]     v_q,
  input  logic [4:0]              v_group,
  input  logic                    v_last,

  // P to the vectoring CORDIC and its negated angle back
  output logic                    product_valid,
  output logic [PRODUCT_BITS-1:0] product_i,
  output logic [PRODUCT_BITS-1:0] product_q,
  input  logic                    step_done,
  input  logic [ANGLE_BITS-1:0]   step_angle,

  // group that leaves EARLY_LEAD cycles later
  output logic                    early_valid,
  output logic [4:0]              early_group,

  // estimates with the phase step removed
  output logic                    e_valid,
  output logic [EST_BITS-1:0]     e_i,
  output logic [EST_BITS-1:0]     e_q,
  output logic [4:0]              e_group,
  output logic                    e_last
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

  // Every group is loaded into the rotation LOAD_AGE cycles after its arrival,
  // when the angle of group 0 is just known (P takes six cycles), and leaves
  // at PHASE_LATENCY.
  localparam int LOAD_AGE     = 6 + VECTOR_LATENCY;
  localparam int AGE_BITS     = $clog2(LOAD_AGE);
  localparam int ITERATIONS   = CORDIC_ITERATIONS;
  localparam int EARLY_TURN   = PHASE_LATENCY - EARLY_LEAD - LOAD_AGE;
  localparam int XY_BITS      = EST_BITS + 2;
  localparam int PIECE_BITS   = 6;
  localparam int PARTIAL_BITS = EST_BITS + PIECE_BITS + 1;
  localparam int SCALED_BITS  = XY_BITS + 17;
  localparam int HIGH_BITS    = SCALED_BITS - 16;

  // arithmetic shift by the iteration number, as an AND-OR on a one-hot select
  function automatic logic signed [XY_BITS-1:0] shift_by(
    input logic signed [XY_BITS-1:0] value,
    input logic [ITERATIONS-1:1]     select
  );
    logic signed [XY_BITS-1:0] shifted;
    logic [XY_BITS-1:0]        result;
    result = '0;
    for (int k = 1; k < ITERATIONS; k++) begin
      shifted = value >>> k;
      result  = result | (shifted & {XY_BITS{select[k]}});
    end
    return result;
  endfunction

  function automatic logic [ANGLE_BITS-1:0] atan_of(input logic [ITERATIONS-1:1] select);
    logic [ANGLE_BITS-1:0] result;
    result = '0;
    for (int k = 1; k < ITERATIONS; k++) begin
      result = result | (cordic_atan(k) & {ANGLE_BITS{select[k]}});
    end
    return result;
  endfunction

  // bitwise inversion on request
  function automatic logic signed [XY_BITS-1:0] invert(
    input logic signed [XY_BITS-1:0] value,
    input logic                      enable
  );
    return enable ? ~value : value;
  endfunction

  // saturate to the estimate width
  function automatic logic [EST_BITS-1:0] saturate(input logic signed [SCALED_BITS-17:0] value);
    logic [SCALED_BITS-16-EST_BITS:0] top;
    top = value[SCALED_BITS-17:EST_BITS-1];
    if (top == '0 || top == '1) begin
      return value[EST_BITS-1:0];
    end else begin
      return {value[SCALED_BITS-17], {(EST_BITS-1){~value[SCALED_BITS-17]}}};
    end
  endfunction

  // term k of x * 39797, inverted where the term is subtracted
  function automatic logic [SCALED_BITS-1:0] scale_term(
    input logic signed [SCALED_BITS-1:0] value,
    input int                            k
  );
    case (k)
      0:       return value;
      1:       return value <<< 2;
      2:       return value <<< 13;
      3:       return value <<< 15;
      4:       return ~(value <<< 4);
      5:       return ~(value <<< 7);
      default: return ~(value <<< 10);
    endcase
  endfunction

  // Sum the terms below bit 16, with the rounding constant and the ones that
  // complete the three negations, and keep the carry out
  function automatic logic [2:0] scale_carry(input logic signed [SCALED_BITS-1:0] value);
    logic [SCALED_BITS-1:0] term;
    logic [18:0]            low;
    low = 19'(32768 + 3);
    for (int k = 0; k < 7; k++) begin
      term = scale_term(value, k);
      low  = low + 19'(term[15:0]);
    end
    return low[18:16];
  endfunction

  // Sum terms first to last from bit 16 up
  function automatic logic [HIGH_BITS-1:0] scale_high(
    input logic signed [SCALED_BITS-1:0] value,
    input int                            first,
    input int                            last
  );
    logic [SCALED_BITS-1:0] term;
    logic [HIGH_BITS-1:0]   high;
    high = '0;
    for (int k = first; k <= last; k++) begin
      term = scale_term(value, k);
      high = high + term[SCALED_BITS-1:16];
    end
    return high;
  endfunction

  logic                           group_zero;
  logic                           anchor;
  logic                           reference_clk;
  logic                           mult_clk;
  logic                           product_i_clk;
  logic                           product_q_clk;
  logic                           angle_clk;
  logic                           engine_clk;
  logic                           output_clk;
  logic [5:0]                     mult_step;

  logic signed [SUM_BITS-1:0]     reference_i;
  logic signed [SUM_BITS-1:0]     reference_q;
  logic                           sample_q;
  logic                           sample_i;
  logic signed [SUM_BITS-1:0]     factor_reference;
  logic signed [PARTIAL_BITS-1:0] partial [3];
  logic signed [PRODUCT_BITS-1:0] product;
  logic signed [PRODUCT_BITS-1:0] product_held;
  logic                           held_clk;

  logic                           waiting;
  logic [AGE_BITS-1:0]            wait_count;
  logic                           load;
  logic                           angle_fresh;
  logic [ANGLE_BITS-1:0]          hop_angle;
  logic [ANGLE_BITS-1:0]          load_angle;

  logic [ITERATIONS-1:1]          turn;
  logic                           finishing;
  logic                           engine_anchor;
  logic [4:0]                     engine_group;
  logic                           engine_last;
  logic signed [XY_BITS-1:0]      x_reg;
  logic signed [XY_BITS-1:0]      y_reg;
  logic signed [ANGLE_BITS-1:0]   z_reg;

  logic signed [ANGLE_BITS-1:0]   z_fold;
  logic                           clockwise_first;
  logic signed [XY_BITS-1:0]      v_x;
  logic signed [XY_BITS-1:0]      v_y;
  logic                           clockwise;
  logic signed [XY_BITS-1:0]      first_sum;
  logic signed [XY_BITS-1:0]      first_difference;
  logic signed [XY_BITS-1:0]      first_reverse;
  logic signed [XY_BITS-1:0]      first_negated;
  logic signed [XY_BITS-1:0]      x_first;
  logic signed [XY_BITS-1:0]      y_first;
  logic signed [XY_BITS-1:0]      x_step;
  logic signed [XY_BITS-1:0]      y_step;
  logic signed [ANGLE_BITS-1:0]   z_next;

  logic signed [SCALED_BITS-1:0]  x_wide;
  logic signed [SCALED_BITS-1:0]  y_wide;
  logic                           scaling;
  logic                           scale_clk;
  logic [HIGH_BITS-1:0]           x_upper;
  logic [HIGH_BITS-1:0]           x_upper_minus;
  logic [HIGH_BITS-1:0]           y_upper;
  logic [HIGH_BITS-1:0]           y_upper_minus;
  logic [2:0]                     x_lower_carry;
  logic [2:0]                     y_lower_carry;

  assign group_zero = v_valid && v_group == 5'd0;

  // Keep the hop's reference
  always_ff @(posedge clk) begin
    if (ref_load) begin
      anchor <= ref_anchor;
    end
  end

  sce_clock_gate u_reference_gate (
    .clk       (clk),
    .enable    (ref_load),
    .scan_en   (scan_en),
    .gated_clk (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    reference_i <= ref_i;
    reference_q <= ref_q;
  end

  // Step one multiplier through the four products of V(0) x conj(F)
  // P is formed once a hop, so the products take turns: V_I F_I, V_I F_Q,
  // V_Q F_Q and V_Q F_I, one a cycle from group 0 on. V(0) stays at the
  // input until the next group. The order keeps V_I for the first two, so the
  // sample select comes from the step register alone, and the factor of F is
  // registered ahead of its turn.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mult_step <= '0;
    end else begin
      mult_step <= {mult_step[4:0], group_zero};
    end
  end

  assign product_valid = mult_step[5];

  // Register the sample select a cycle ahead. The upper piece takes an
  // inverted copy, which synthesis keeps apart from the first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_q <= 1'b0;
      sample_i <= 1'b1;
    end else begin
      sample_q <= mult_step[0] | mult_step[1];
      sample_i <= !(mult_step[0] | mult_step[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (ref_load) begin
      factor_reference <= ref_i;
    end else if (group_zero) begin
      factor_reference <= reference_q;
    end else if (mult_step[1]) begin
      factor_reference <= reference_i;
    end
  end

  // Form the partial products on three six-bit pieces of F
  sce_clock_gate u_mult_gate (
    .clk       (clk),
    .enable    (group_zero | (|mult_step[3:0])),
    .scan_en   (scan_en),
    .gated_clk (mult_clk)
  );

  for (genvar k = 0; k < 3; k++) begin : g_piece
    logic signed [EST_BITS-1:0] sample;

    if (k < 2) begin : g_low
      assign sample = sample_q ? v_q : v_i;

      always_ff @(posedge mult_clk) begin
        partial[k] <= sample * signed'({1'b0, factor_reference[PIECE_BITS*k +: PIECE_BITS]});
      end
    end else begin : g_high
      assign sample = sample_i ? v_i : v_q;

      always_ff @(posedge mult_clk) begin
        partial[k] <= sample * signed'(factor_reference[SUM_BITS-1:2*PIECE_BITS]);
      end
    end
  end

  // Add the pieces of each product, then pair the products into P_I and P_Q
  assign product = (PRODUCT_BITS'(partial[2]) <<< 2 * PIECE_BITS) + (PRODUCT_BITS'(partial[1]) <<< PIECE_BITS)
                 + PRODUCT_BITS'(partial[0]);

  sce_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (|mult_step[3:0]),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    product_held <= product;
  end

  sce_clock_gate u_product_i_gate (
    .clk       (clk),
    .enable    (mult_step[1] | mult_step[3]),
    .scan_en   (scan_en),
    .gated_clk (product_i_clk)
  );

  sce_clock_gate u_product_q_gate (
    .clk       (clk),
    .enable    (mult_step[2] | mult_step[4]),
    .scan_en   (scan_en),
    .gated_clk (product_q_clk)
  );

  always_ff @(posedge product_i_clk) begin
    product_i <= mult_step[1] ? product_held : product_i + product_held;
  end

  always_ff @(posedge product_q_clk) begin
    product_q <= mult_step[2] ? product_held : product_held - product_q;
  end

  // Wait for the angle, a fixed time from each group's arrival
  // Groups come at least 24 cycles apart, so one count serves them all.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting    <= 1'b0;
      wait_count <= '0;
    end else if (v_valid) begin
      waiting    <= 1'b1;
      wait_count <= AGE_BITS'(LOAD_AGE - 1);
    end else if (waiting) begin
      waiting    <= wait_count != '0;
      wait_count <= wait_count - 1'b1;
    end
  end

  // Register the load a cycle ahead, with the choice of angle, since both
  // steer the whole engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= 1'b0;
    end else begin
      load <= waiting && wait_count == AGE_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    angle_fresh <= v_group == 5'd0;
  end

  // Keep the negated step for the later groups of the hop
  sce_clock_gate u_angle_gate (
    .clk       (clk),
    .enable    (step_done),
    .scan_en   (scan_en),
    .gated_clk (angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    hop_angle <= step_angle;
  end

  assign load_angle = angle_fresh ? step_angle : hop_angle;

  // Fold the angle into -90 to +90 degrees and take the first iteration with
  // the load
  // With the fold the first iteration gives one of x + y, x - y, y - x and
  // -x - y on each axis, picked by the top two bits of the angle. All four are
  // formed without a select, so that the angle steers only the pick behind
  // the adders.
  assign v_x             = XY_BITS'(signed'(v_i));
  assign v_y             = XY_BITS'(signed'(v_q));
  assign z_fold          = {load_angle[14], load_angle[14:0]};
  assign clockwise_first = z_fold[ANGLE_BITS-1];

  assign first_sum        = v_x + v_y;
  assign first_difference = v_x + ~v_y + XY_BITS'(1);
  assign first_reverse    = ~v_x + v_y + XY_BITS'(1);
  assign first_negated    = ~v_x + ~v_y + XY_BITS'(2);

  always_comb begin
    case (load_angle[15:14])
      2'b00: begin
        x_first = first_difference;
        y_first = first_sum;
      end
      2'b01: begin
        x_first = first_negated;
        y_first = first_difference;
      end
      2'b10: begin
        x_first = first_reverse;
        y_first = first_negated;
      end
      default: begin
        x_first = first_sum;
        y_first = first_reverse;
      end
    endcase
  end

  // one iteration a cycle on one engine for every group
  assign clockwise = z_reg[ANGLE_BITS-1];
  assign x_step    = x_reg + invert(shift_by(y_reg, turn), !clockwise) + XY_BITS'(!clockwise);
  assign y_step    = y_reg + invert(shift_by(x_reg, turn), clockwise) + XY_BITS'(clockwise);

  always_comb begin
    if (load) begin
      z_next = clockwise_first ? z_fold + signed'(cordic_atan(0)) : z_fold - signed'(cordic_atan(0));
    end else begin
      z_next = clockwise ? z_reg + signed'(atan_of(turn)) : z_reg - signed'(atan_of(turn));
    end
  end

  // Load the anchor as it is and keep it, since it takes no rotation
  sce_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (load | (|turn & !engine_anchor)),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (load) begin
      x_reg <= anchor ? v_x : x_first;
      y_reg <= anchor ? v_y : y_first;
    end else begin
      x_reg <= x_step;
      y_reg <= y_step;
    end
    z_reg <= z_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn      <= '0;
      finishing <= 1'b0;
    end else begin
      turn      <= load ? (ITERATIONS-1)'(1) : turn << 1;
      finishing <= turn[ITERATIONS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      engine_anchor <= anchor;
      engine_group  <= v_group;
      engine_last   <= v_last;
    end
  end

  // Scale by the inverse gain, then saturate
  // 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1, with the rounding
  // constant 2^15. The terms are summed in two separate halves, below and
  // from bit 16, and the first stage keeps only the carry out of the lower
  // half, so that neither stage holds an adder of the full width. The upper
  // half is kept as two sums, of the added and of the subtracted terms.
  assign x_wide = SCALED_BITS'(x_reg);
  assign y_wide = SCALED_BITS'(y_reg);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaling <= 1'b0;
      e_valid <= 1'b0;
    end else begin
      scaling <= finishing;
      e_valid <= scaling;
    end
  end

  sce_clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (finishing),
    .scan_en   (scan_en),
    .gated_clk (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    x_upper       <= scale_high(x_wide, 0, 3);
    x_upper_minus <= scale_high(x_wide, 4, 6);
    x_lower_carry <= scale_carry(x_wide);
    y_upper       <= scale_high(y_wide, 0, 3);
    y_upper_minus <= scale_high(y_wide, 4, 6);
    y_lower_carry <= scale_carry(y_wide);
  end

  sce_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (scaling),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    e_i     <= engine_anchor ? x_reg[EST_BITS-1:0] : saturate(x_upper + x_upper_minus + HIGH_BITS'(x_lower_carry));
    e_q     <= engine_anchor ? y_reg[EST_BITS-1:0] : saturate(y_upper + y_upper_minus + HIGH_BITS'(y_lower_carry));
    e_group <= engine_group;
    e_last  <= engine_last;
  end

  assign early_valid = turn[EARLY_TURN];
  assign early_group = engine_group;

  // Check the fixed schedule
  logic [1:0] ref_load_last;

  always_ff @(posedge clk) begin
    ref_load_last <= {ref_load_last[0], ref_load};
  end

  check_reference: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !group_zero || (|ref_load_last));
  check_group_spacing: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(v_valid && waiting));
  check_engine_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(load && (|turn || finishing)));
  check_angle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(load && v_group == 5'd0) || step_done);

endmodule
