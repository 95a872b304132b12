// Vectoring CORDIC

module sce_cordic_vector
  import sce_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic                    negate,
  input  logic [WIDTH-1:0]        x,
  input  logic [WIDTH-1:0]        y,
  output logic                    busy,
  output logic                    done,
  output logic [ANGLE_BITS-1:0]   angle
);

  // two bits above the input cover the negation and the CORDIC gain
  localparam int XY_BITS    = WIDTH + 2;
  localparam int ITERATIONS = CORDIC_ITERATIONS;
  localparam int LOW_BITS   = XY_BITS / 2;
  localparam int HIGH_BITS  = XY_BITS - LOW_BITS;

  // arithmetic shift by the iteration number, as an AND-OR on a one-hot select
  function automatic logic signed [XY_BITS-1:0] shift_by(
    input logic signed [XY_BITS-1:0] value,
    input logic [ITERATIONS-1:0]     select
  );
    logic signed [XY_BITS-1:0] shifted;
    logic [XY_BITS-1:0]        result;
    result = '0;
    for (int k = 0; k < ITERATIONS; k++) begin
      shifted = value >>> k;
      result  = result | (shifted & {XY_BITS{select[k]}});
    end
    return result;
  endfunction

  // a + b + carry, with the upper half formed for both carries of the lower
  function automatic logic signed [XY_BITS-1:0] add_select(
    input logic signed [XY_BITS-1:0] a,
    input logic signed [XY_BITS-1:0] b,
    input logic                      carry
  );
    logic [LOW_BITS:0]    low;
    logic [HIGH_BITS-1:0] high;
    logic [HIGH_BITS-1:0] high_carried;
    low          = {1'b0, a[LOW_BITS-1:0]} + {1'b0, b[LOW_BITS-1:0]} + (LOW_BITS+1)'(carry);
    high         = a[XY_BITS-1:LOW_BITS] + b[XY_BITS-1:LOW_BITS];
    high_carried = a[XY_BITS-1:LOW_BITS] + b[XY_BITS-1:LOW_BITS] + HIGH_BITS'(1);
    return {low[LOW_BITS] ? high_carried : high, low[LOW_BITS-1:0]};
  endfunction

  function automatic logic [ANGLE_BITS-1:0] atan_of(input logic [ITERATIONS-1:0] select);
    logic [ANGLE_BITS-1:0] result;
    result = '0;
    for (int k = 0; k < ITERATIONS; k++) begin
      result = result | (cordic_atan(k) & {ANGLE_BITS{select[k]}});
    end
    return result;
  endfunction

  logic [ITERATIONS-1:0]     select;
  logic [ITERATIONS-1:0]     select_low;
  logic                      loading;
  logic                      work_clk;
  logic                      angle_clk;
  logic                      negated;
  logic signed [XY_BITS-1:0] x_reg;
  logic signed [XY_BITS-1:0] y_reg;
  logic [ANGLE_BITS-1:0]     z_reg;

  logic signed [XY_BITS-1:0] x_in;
  logic signed [XY_BITS-1:0] y_in;
  logic                      below;
  logic signed [XY_BITS-1:0] x_shifted;
  logic signed [XY_BITS-1:0] y_shifted;
  logic signed [XY_BITS-1:0] x_next;
  logic signed [XY_BITS-1:0] y_next;
  logic [ANGLE_BITS-1:0]     z_step;
  logic [ANGLE_BITS-1:0]     z_up;
  logic [ANGLE_BITS-1:0]     z_down;
  logic [ANGLE_BITS-1:0]     z_next;

  // sign-extend the operands
  assign x_in = {{2{x[WIDTH-1]}}, x};
  assign y_in = {{2{y[WIDTH-1]}}, y};

  // one iteration a cycle
  // The shift comes from a one-hot select that walks up one place a cycle, so
  // no decoder sits in front of the shifter. The y shifter takes its own,
  // active-low copy of the select, which halves the load on each and which
  // synthesis cannot merge with the first.
  assign below     = y_reg[XY_BITS-1];
  assign x_shifted = shift_by(x_reg, ~select_low);
  assign y_shifted = shift_by(y_reg, select);
  assign x_next    = add_select(x_reg, below ? ~y_shifted : y_shifted, below);
  assign y_next    = add_select(y_reg, below ? x_shifted : ~x_shifted, !below);

  // The angle may be built negated, turn for turn, which gives -vector(x, y)
  // exactly, because every step is taken modulo a whole turn.
  // Both the sum and the difference are formed, so that the direction only
  // picks between them.
  assign z_step = atan_of(select);
  assign z_up   = z_reg + z_step;
  assign z_down = z_reg - z_step;
  assign z_next = (below ^ negated) ? z_down : z_up;

  // sequence the iterations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select     <= '0;
      select_low <= '1;
      busy       <= 1'b0;
      done       <= 1'b0;
    end else begin
      busy <= loading | (busy & !select[ITERATIONS-1]);
      done <= select[ITERATIONS-1];
      if (loading) begin
        select     <= ITERATIONS'(1);
        select_low <= ~ITERATIONS'(1);
      end else begin
        select     <= select << 1;
        select_low <= {select_low[ITERATIONS-2:0], 1'b1};
      end
    end
  end

  // load the operand in the right half-plane, then iterate
  assign loading = start && !busy;

  sce_clock_gate u_work_gate (
    .clk       (clk),
    .enable    (loading | busy),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (loading) begin
      negated <= negate;
      if (x[WIDTH-1]) begin
        x_reg <= -x_in;
        y_reg <= -y_in;
        z_reg <= 16'h8000;
      end else begin
        x_reg <= x_in;
        y_reg <= y_in;
        z_reg <= '0;
      end
    end else begin
      x_reg <= x_next;
      y_reg <= y_next;
      z_reg <= z_next;
    end
  end

  // hold the angle until the next result
  sce_clock_gate u_angle_gate (
    .clk       (clk),
    .enable    (select[ITERATIONS-1]),
    .scan_en   (scan_en),
    .gated_clk (angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    angle <= z_next;
  end

endmodule
