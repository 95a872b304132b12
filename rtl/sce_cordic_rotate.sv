// Rotating CORDIC

module sce_cordic_rotate
  import sce_pkg::*;
#(
  parameter int IN_BITS  = 16,
  parameter int OUT_BITS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [IN_BITS-1:0]    x,
  input  logic [IN_BITS-1:0]    y,
  input  logic [ANGLE_BITS-1:0] angle,
  output logic                  out_valid,
  output logic [OUT_BITS-1:0]   x_out,
  output logic [OUT_BITS-1:0]   y_out
);

  // two bits above the input cover the negation and the CORDIC gain
  localparam int XY_BITS     = IN_BITS + 2;
  localparam int STEPS       = CORDIC_ITERATIONS / 2;
  localparam int SCALED_BITS = XY_BITS + 17;

  // bitwise inversion on request
  function automatic logic signed [XY_BITS-1:0] invert(
    input logic signed [XY_BITS-1:0] value,
    input logic                      enable
  );
    return enable ? ~value : value;
  endfunction

  // residual angle after one iteration
  function automatic logic signed [ANGLE_BITS-1:0] turn(
    input logic signed [ANGLE_BITS-1:0] z,
    input logic                         clockwise,
    input int                           iteration
  );
    return clockwise ? z + ANGLE_BITS'(cordic_atan(iteration)) : z - ANGLE_BITS'(cordic_atan(iteration));
  endfunction

  // residual angle after an iteration stays within its table entry
  function automatic int residual_bits(input int iteration);
    return $clog2(int'(cordic_atan(iteration)) + 1) + 1;
  endfunction

  logic [ROTATE_LATENCY-1:0]     valid_pipe;

  logic signed [XY_BITS-1:0]     x_pipe [1:STEPS];
  logic signed [XY_BITS-1:0]     y_pipe [1:STEPS];

  logic signed [XY_BITS-1:0]     x_in;
  logic signed [XY_BITS-1:0]     y_in;
  logic                          fold;
  logic signed [ANGLE_BITS-1:0]  z_fold;

  logic signed [SCALED_BITS-1:0] x_wide;
  logic signed [SCALED_BITS-1:0] y_wide;
  logic signed [SCALED_BITS-1:0] x_high;
  logic signed [SCALED_BITS-1:0] x_low;
  logic signed [SCALED_BITS-1:0] y_high;
  logic signed [SCALED_BITS-1:0] y_low;
  logic signed [SCALED_BITS-1:0] x_sum;
  logic signed [SCALED_BITS-1:0] y_sum;
  logic signed [XY_BITS-1:0]     x_scaled;
  logic signed [XY_BITS-1:0]     y_scaled;

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[ROTATE_LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[ROTATE_LATENCY-1];

  // fold the angle into -90 to +90 degrees
  assign x_in   = {{2{x[IN_BITS-1]}}, x};
  assign y_in   = {{2{y[IN_BITS-1]}}, y};
  assign fold   = angle[15] ^ angle[14];
  assign z_fold = {angle[14], angle[14:0]};

  // two iterations a stage
  // Two chained adders miss the period at the slow corner, so each stage forms
  // both iterations in one carry-save sum. The first iteration gives
  // x1 = x_base + x_cross + x_carry_in (y1 likewise). The second iteration
  // shifts x1 as its parts shifted separately plus the carry out of the bits
  // shifted away, which keeps the floor of each iteration exact. The angle
  // runs one iteration ahead, so both directions of a stage come from
  // flip-flops.
  for (genvar s = 0; s < STEPS; s++) begin : g_step
    localparam int SHIFT = 2 * s + 1;

    logic                      clockwise_first;
    logic                      clockwise_second;
    logic signed [XY_BITS-1:0] x_base;
    logic signed [XY_BITS-1:0] x_cross;
    logic [1:0]                x_carry_in;
    logic signed [XY_BITS-1:0] y_base;
    logic signed [XY_BITS-1:0] y_cross;
    logic [1:0]                y_carry_in;
    logic [1:0]                x_carry_out;
    logic [1:0]                y_carry_out;
    logic [2:0]                x_constant;
    logic [2:0]                y_constant;
    logic signed [ANGLE_BITS-1:0] z_second;

    // first iteration as base, cross term and carry-in
    if (s == 0) begin : g_head
      logic cross_negated;

      assign clockwise_first  = z_fold[ANGLE_BITS-1];
      assign z_second         = turn(z_fold, clockwise_first, 0);
      assign clockwise_second = z_second[ANGLE_BITS-1];
      assign cross_negated    = clockwise_first ^ fold;

      assign x_base     = invert(x_in, fold);
      assign x_cross    = invert(y_in, !cross_negated);
      assign x_carry_in = {1'b0, fold} + {1'b0, !cross_negated};
      assign y_base     = invert(y_in, fold);
      assign y_cross    = invert(x_in, cross_negated);
      assign y_carry_in = {1'b0, fold} + {1'b0, cross_negated};
    end else begin : g_tail
      assign clockwise_first  = g_step[s-1].g_ahead.clockwise_next;
      assign z_second         = ANGLE_BITS'(g_step[s-1].g_ahead.z_next);
      assign clockwise_second = z_second[ANGLE_BITS-1];

      assign x_base     = x_pipe[s];
      assign x_cross    = invert(y_pipe[s] >>> (SHIFT - 1), !clockwise_first);
      assign x_carry_in = {1'b0, !clockwise_first};
      assign y_base     = y_pipe[s];
      assign y_cross    = invert(x_pipe[s] >>> (SHIFT - 1), clockwise_first);
      assign y_carry_in = {1'b0, clockwise_first};
    end

    // carries out of the bits that the second iteration shifts away
    assign x_carry_out = 2'(({2'b0, x_base[SHIFT-1:0]} + {2'b0, x_cross[SHIFT-1:0]} + (SHIFT+2)'(x_carry_in)) >> SHIFT);
    assign y_carry_out = 2'(({2'b0, y_base[SHIFT-1:0]} + {2'b0, y_cross[SHIFT-1:0]} + (SHIFT+2)'(y_carry_in)) >> SHIFT);

    // second iteration
    assign x_constant = 3'(x_carry_in) + (clockwise_second ? 3'(y_carry_out) : 3'd2 - 3'(y_carry_out));
    assign y_constant = 3'(y_carry_in) + (clockwise_second ? 3'd2 - 3'(x_carry_out) : 3'(x_carry_out));

    always_ff @(posedge clk) begin
      x_pipe[s+1] <= x_base + x_cross + invert(y_base >>> SHIFT, !clockwise_second)
                     + invert(y_cross >>> SHIFT, !clockwise_second) + XY_BITS'(x_constant);
      y_pipe[s+1] <= y_base + y_cross + invert(x_base >>> SHIFT, clockwise_second)
                     + invert(x_cross >>> SHIFT, clockwise_second) + XY_BITS'(y_constant);
    end

    // directions of the next stage
    if (s < STEPS - 1) begin : g_ahead
      localparam int Z_BITS = residual_bits(SHIFT + 1);

      logic signed [ANGLE_BITS-1:0] z_third;
      logic                         clockwise_next;
      logic signed [Z_BITS-1:0]     z_next;

      assign z_third = turn(z_second, clockwise_second, SHIFT);

      always_ff @(posedge clk) begin
        clockwise_next <= z_third[ANGLE_BITS-1];
        z_next         <= Z_BITS'(turn(z_third, z_third[ANGLE_BITS-1], SHIFT + 1));
      end
    end
  end

  // scale by the inverse gain 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1
  // The rounding constant 2^15 rides with the low terms.
  assign x_wide = SCALED_BITS'(x_pipe[STEPS]);
  assign y_wide = SCALED_BITS'(y_pipe[STEPS]);

  always_ff @(posedge clk) begin
    x_high <= ((x_wide <<< 8) + (x_wide <<< 6) - (x_wide <<< 3) - x_wide) <<< 7;
    x_low  <= (x_wide <<< 2) + x_wide - (x_wide <<< 4) + SCALED_BITS'(32768);
    y_high <= ((y_wide <<< 8) + (y_wide <<< 6) - (y_wide <<< 3) - y_wide) <<< 7;
    y_low  <= (y_wide <<< 2) + y_wide - (y_wide <<< 4) + SCALED_BITS'(32768);
  end

  assign x_sum    = x_high + x_low;
  assign y_sum    = y_high + y_low;
  assign x_scaled = XY_BITS'(x_sum >>> 16);
  assign y_scaled = XY_BITS'(y_sum >>> 16);

  // saturate to the output width
  function automatic logic [OUT_BITS-1:0] saturate(input logic signed [XY_BITS-1:0] value);
    logic [XY_BITS-OUT_BITS:0] top;
    top = value[XY_BITS-1:OUT_BITS-1];
    if (top == '0 || top == '1) begin
      return value[OUT_BITS-1:0];
    end else begin
      return {value[XY_BITS-1], {(OUT_BITS-1){~value[XY_BITS-1]}}};
    end
  endfunction

  always_ff @(posedge clk) begin
    x_out <= saturate(x_scaled);
    y_out <= saturate(y_scaled);
  end

endmodule
