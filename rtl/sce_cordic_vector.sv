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
  localparam int LAST_STEP = CORDIC_ITERATIONS - 1;

  // arctangent table
  function automatic logic [ANGLE_BITS-1:0] atan(input logic [3:0] iteration);
    case (iteration)
      4'd0:     return 16'd8192;
      4'd1:     return 16'd4836;
      4'd2:     return 16'd2555;
      4'd3:     return 16'd1297;
      4'd4:     return 16'd651;
      4'd5:     return 16'd326;
      4'd6:     return 16'd163;
      4'd7:     return 16'd81;
      4'd8:     return 16'd41;
      4'd9:     return 16'd20;
      4'd10:    return 16'd10;
      4'd11:    return 16'd5;
      4'd12:    return 16'd3;
      default:  return 16'd1;
    endcase
  endfunction

  // one adder with the operand inverted for a subtraction
  function automatic logic signed [XY_BITS-1:0] add_or_subtract(
    input logic signed [XY_BITS-1:0] base,
    input logic signed [XY_BITS-1:0] operand,
    input logic                      subtract
  );
    return base + (subtract ? ~operand : operand) + XY_BITS'(subtract);
  endfunction

  logic                      busy;
  logic [3:0]                step;
  logic signed [XY_BITS-1:0] x_reg;
  logic signed [XY_BITS-1:0] y_reg;
  logic [ANGLE_BITS-1:0]     z_reg;

  logic signed [XY_BITS-1:0] x_in;
  logic signed [XY_BITS-1:0] y_in;
  logic                      below;
  logic signed [XY_BITS-1:0] x_next;
  logic signed [XY_BITS-1:0] y_next;
  logic [ANGLE_BITS-1:0]     z_next;

  // sign-extend the operands
  assign x_in = {{2{x[WIDTH-1]}}, x};
  assign y_in = {{2{y[WIDTH-1]}}, y};

  // one iteration a cycle
  // Two iterations with variable shifts do not fit the period at the slow corner.
  assign below  = y_reg[XY_BITS-1];
  assign x_next = add_or_subtract(x_reg, y_reg >>> step, below);
  assign y_next = add_or_subtract(y_reg, x_reg >>> step, !below);
  assign z_next = below ? z_reg - atan(step) : z_reg + atan(step);

  // sequence the iterations
  // A start while busy is ignored, so that a result in progress is never lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && step == LAST_STEP[3:0];
      if (start && !busy) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= step != LAST_STEP[3:0];
        step <= step + 4'd1;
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
      x_reg <= x_next;
      y_reg <= y_next;
      z_reg <= z_next;
    end
  end

  // hold the angle until the next result
  always_ff @(posedge clk) begin
    if (busy && step == LAST_STEP[3:0]) begin
      angle <= z_next;
    end
  end

endmodule
