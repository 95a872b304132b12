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
  localparam int ITERATIONS  = CORDIC_ITERATIONS;
  localparam int SCALED_BITS = XY_BITS + 17;
  localparam int UPPER_BITS  = SCALED_BITS - 16;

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

  // Sum the terms from bit 16 up
  function automatic logic [UPPER_BITS-1:0] scale_high(input logic signed [SCALED_BITS-1:0] value);
    logic [SCALED_BITS-1:0] term;
    logic [UPPER_BITS-1:0]  high;
    high = '0;
    for (int k = 0; k < 7; k++) begin
      term = scale_term(value, k);
      high = high + term[SCALED_BITS-1:16];
    end
    return high;
  endfunction

  logic [ROTATE_LATENCY-1:0]     valid_pipe;

  logic signed [XY_BITS-1:0]     x_pipe [1:ITERATIONS];
  logic signed [XY_BITS-1:0]     y_pipe [1:ITERATIONS];

  logic signed [XY_BITS-1:0]     x_in;
  logic signed [XY_BITS-1:0]     y_in;
  logic signed [ANGLE_BITS-1:0]  z_fold;
  logic                          clockwise_first;
  logic signed [XY_BITS-1:0]     first_sum;
  logic signed [XY_BITS-1:0]     first_difference;
  logic signed [XY_BITS-1:0]     first_reverse;
  logic signed [XY_BITS-1:0]     first_negated;

  logic signed [SCALED_BITS-1:0] x_wide;
  logic signed [SCALED_BITS-1:0] y_wide;
  logic [UPPER_BITS-1:0]         x_upper;
  logic [UPPER_BITS-1:0]         y_upper;
  logic [2:0]                    x_lower_carry;
  logic [2:0]                    y_lower_carry;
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
  assign z_fold = {angle[14], angle[14:0]};

  // Take the first iteration with the fold
  // With the fold the first iteration gives one of x + y, x - y, y - x and
  // -x - y on each axis, picked by the top two bits of the angle. All four are
  // formed without a select, so that the angle steers only the pick behind
  // the adders.
  assign clockwise_first = z_fold[ANGLE_BITS-1];

  assign first_sum        = x_in + y_in;
  assign first_difference = x_in + ~y_in + XY_BITS'(1);
  assign first_reverse    = ~x_in + y_in + XY_BITS'(1);
  assign first_negated    = ~x_in + ~y_in + XY_BITS'(2);

  always_ff @(posedge clk) begin
    case (angle[15:14])
      2'b00: begin
        x_pipe[1] <= first_difference;
        y_pipe[1] <= first_sum;
      end
      2'b01: begin
        x_pipe[1] <= first_negated;
        y_pipe[1] <= first_difference;
      end
      2'b10: begin
        x_pipe[1] <= first_reverse;
        y_pipe[1] <= first_negated;
      end
      default: begin
        x_pipe[1] <= first_sum;
        y_pipe[1] <= first_reverse;
      end
    endcase
  end

  // one iteration a stage
  // Each stage takes its direction from the sign of a registered residual
  // angle, which it steps on beside the datapath.
  for (genvar i = 1; i < ITERATIONS; i++) begin : g_iteration
    localparam int Z_BITS = residual_bits(i - 1);

    logic signed [Z_BITS-1:0]  z_next;
    logic signed [Z_BITS-1:0]  z;
    logic                      clockwise;
    logic                      counter;
    logic signed [XY_BITS-1:0] x_up;
    logic signed [XY_BITS-1:0] x_down;
    logic signed [XY_BITS-1:0] y_up;
    logic signed [XY_BITS-1:0] y_down;

    if (i == 1) begin : g_head
      assign z_next = Z_BITS'(turn(z_fold, clockwise_first, 0));
    end else begin : g_tail
      assign z_next = Z_BITS'(turn(ANGLE_BITS'(g_iteration[i-1].z), g_iteration[i-1].clockwise, i - 1));
    end

    // Both directions are added and the direction picks one, so that it
    // drives no adder input. The y axis takes an active-low copy of the
    // direction, which halves the load on each and which synthesis cannot
    // merge with the first.
    always_ff @(posedge clk) begin
      z       <= z_next;
      counter <= !z_next[Z_BITS-1];
    end

    assign clockwise = z[Z_BITS-1];
    assign x_up      = x_pipe[i] + (y_pipe[i] >>> i);
    assign x_down    = x_pipe[i] - (y_pipe[i] >>> i);
    assign y_up      = y_pipe[i] + (x_pipe[i] >>> i);
    assign y_down    = y_pipe[i] - (x_pipe[i] >>> i);

    always_ff @(posedge clk) begin
      x_pipe[i+1] <= clockwise ? x_up : x_down;
      y_pipe[i+1] <= counter ? y_up : y_down;
    end
  end

  // Scale by the inverse gain, in two halves split at bit 16
  // 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1, with the rounding
  // constant 2^15. The first stage sums the terms below bit 16 only for their
  // carry out and those from bit 16 up on their own, so that neither stage
  // holds an adder of the full width.
  assign x_wide = SCALED_BITS'(x_pipe[ITERATIONS]);
  assign y_wide = SCALED_BITS'(y_pipe[ITERATIONS]);

  always_ff @(posedge clk) begin
    x_upper       <= scale_high(x_wide);
    x_lower_carry <= scale_carry(x_wide);
    y_upper       <= scale_high(y_wide);
    y_lower_carry <= scale_carry(y_wide);
  end

  assign x_scaled = XY_BITS'(x_upper + UPPER_BITS'(x_lower_carry));
  assign y_scaled = XY_BITS'(y_upper + UPPER_BITS'(y_lower_carry));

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
