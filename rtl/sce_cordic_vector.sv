// Vectoring CORDIC

module sce_cordic_vector
  import sce_pkg::*;
#(
  parameter int WIDTH = 30
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic [WIDTH-1:0]        x,
  input  logic [WIDTH-1:0]        y,
  output logic                    done,
  output logic [ANGLE_BITS-1:0]   angle
);

  // two bits above the input cover the negation and the CORDIC gain
  localparam int XY_BITS   = WIDTH + 2;
  localparam int LAST_STEP = CORDIC_ITERATIONS / 2 - 1;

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

  logic                      busy;
  logic [2:0]                step;
  logic signed [XY_BITS-1:0] x_reg;
  logic signed [XY_BITS-1:0] y_reg;
  logic [ANGLE_BITS-1:0]     z_reg;

  logic signed [XY_BITS-1:0] x_in;
  logic signed [XY_BITS-1:0] y_in;
  logic [3:0]                shift_first;
  logic                      below_first;
  logic [3:0]                shift_second;
  logic                      below_second;
  logic signed [XY_BITS-1:0] x_first;
  logic signed [XY_BITS-1:0] y_first;
  logic [ANGLE_BITS-1:0]     z_first;
  logic signed [XY_BITS-1:0] x_second;
  logic signed [XY_BITS-1:0] y_second;
  logic [ANGLE_BITS-1:0]     z_second;

  // sign-extend the operands
  assign x_in = {{2{x[WIDTH-1]}}, x};
  assign y_in = {{2{y[WIDTH-1]}}, y};

  // first iteration of the step
  assign shift_first  = {step, 1'b0};
  assign below_first  = y_reg[XY_BITS-1];
  assign x_first = add_or_subtract(x_reg, y_reg >>> shift_first, below_first);
  assign y_first = add_or_subtract(y_reg, x_reg >>> shift_first, !below_first);
  assign z_first = below_first ? z_reg - ATAN[shift_first] : z_reg + ATAN[shift_first];

  // second iteration of the step
  assign shift_second = {step, 1'b1};
  assign below_second = y_first[XY_BITS-1];
  assign x_second = add_or_subtract(x_first, y_first >>> shift_second, below_second);
  assign y_second = add_or_subtract(y_first, x_first >>> shift_second, !below_second);
  assign z_second = below_second ? z_first - ATAN[shift_second] : z_first + ATAN[shift_second];

  // sequence the steps
  // A start while busy is ignored, so that a result in progress is never lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && step == LAST_STEP[2:0];
      if (start && !busy) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= step != LAST_STEP[2:0];
        step <= step + 3'd1;
      end
    end
  end

  // load the operand in the right half-plane, then iterate
  always_ff @(posedge clk) begin
    if (start && !busy) begin
      if (x[WIDTH-1]) begin
        x_reg <= -x_in;
        y_reg <= -y_in;
        z_reg <= 16'h8000;
      end else begin
        x_reg <= x_in;
        y_reg <= y_in;
        z_reg <= '0;
      end
    end else if (busy) begin
      x_reg <= x_second;
      y_reg <= y_second;
      z_reg <= z_second;
    end
  end

  // hold the angle until the next result
  always_ff @(posedge clk) begin
    if (busy && step == LAST_STEP[2:0]) begin
      angle <= z_second;
    end
  end

endmodule
