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

  localparam logic [ANGLE_BITS-1:0] ATAN [CORDIC_ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81,   16'd41,   16'd20,   16'd10,   16'd5,   16'd3,   16'd1
  };

  // one adder with the operand inverted for a subtraction
  function automatic logic signed [XY_BITS-1:0] add_or_subtract(
    input logic signed [XY_BITS-1:0] base,
    input logic signed [XY_BITS-1:0] operand,
    input logic                      subtract
  );
    return base + (subtract ? ~operand : operand) + XY_BITS'(subtract);
  endfunction

  // residual angle after an iteration stays within its table entry
  function automatic int residual_bits(input int iteration);
    return $clog2(int'(ATAN[iteration]) + 1) + 1;
  endfunction

  logic [ROTATE_LATENCY-1:0]     valid_pipe;

  logic signed [XY_BITS-1:0]     x_pipe [STEPS+1];
  logic signed [XY_BITS-1:0]     y_pipe [STEPS+1];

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
  assign x_in = {{2{x[IN_BITS-1]}}, x};
  assign y_in = {{2{y[IN_BITS-1]}}, y};
  assign fold = angle[15] ^ angle[14];

  always_ff @(posedge clk) begin
    if (fold) begin
      x_pipe[0] <= -x_in;
      y_pipe[0] <= -y_in;
    end else begin
      x_pipe[0] <= x_in;
      y_pipe[0] <= y_in;
    end
    z_fold <= {angle[15] ^ fold, angle[14:0]};
  end

  // two iterations a stage
  for (genvar s = 0; s < STEPS; s++) begin : g_step
    localparam int FIRST         = 2 * s;
    localparam int SECOND        = 2 * s + 1;
    localparam int Z_BITS        = (s == 0) ? ANGLE_BITS : residual_bits(FIRST - 1);
    localparam int RESIDUAL_BITS = residual_bits(SECOND);

    logic signed [Z_BITS-1:0]     z_in;
    logic signed [XY_BITS-1:0]    x_first;
    logic signed [XY_BITS-1:0]    y_first;
    logic signed [Z_BITS-1:0]     z_first;
    logic signed [XY_BITS-1:0]    x_second;
    logic signed [XY_BITS-1:0]    y_second;
    logic signed [Z_BITS-1:0]     z_second;
    logic                         clockwise_first;
    logic                         clockwise_second;

    if (s == 0) begin : g_head
      assign z_in = z_fold;
    end else begin : g_tail
      assign z_in = g_step[s-1].g_angle.z_out;
    end

    assign clockwise_first = z_in[Z_BITS-1];
    assign x_first = add_or_subtract(x_pipe[s], y_pipe[s] >>> FIRST, !clockwise_first);
    assign y_first = add_or_subtract(y_pipe[s], x_pipe[s] >>> FIRST, clockwise_first);
    assign z_first = clockwise_first ? z_in + Z_BITS'(ATAN[FIRST]) : z_in - Z_BITS'(ATAN[FIRST]);

    assign clockwise_second = z_first[Z_BITS-1];
    assign x_second = add_or_subtract(x_first, y_first >>> SECOND, !clockwise_second);
    assign y_second = add_or_subtract(y_first, x_first >>> SECOND, clockwise_second);
    assign z_second = clockwise_second ? z_first + Z_BITS'(ATAN[SECOND]) : z_first - Z_BITS'(ATAN[SECOND]);

    always_ff @(posedge clk) begin
      x_pipe[s+1] <= x_second;
      y_pipe[s+1] <= y_second;
    end

    if (s < STEPS - 1) begin : g_angle
      logic signed [RESIDUAL_BITS-1:0] z_out;

      always_ff @(posedge clk) begin
        z_out <= z_second[RESIDUAL_BITS-1:0];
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
