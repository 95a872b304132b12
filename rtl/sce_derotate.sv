// Slope derotation

module sce_derotate
  import sce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [ANGLE_BITS-1:0] slope,
  input  logic                  in_valid,
  input  logic [H_BITS-1:0]     in_i,
  input  logic [H_BITS-1:0]     in_q,
  output logic                  out_valid,
  output logic [H_BITS-1:0]     d_i,
  output logic [H_BITS-1:0]     d_q
);

  logic [ANGLE_BITS-1:0] step;
  logic [ANGLE_BITS-1:0] phase;
  logic [ANGLE_BITS-1:0] centre_phase;

  // start at the centre tone, 204 x slope
  assign centre_phase = ((slope << 7) + (slope << 6)) + ((slope << 3) + (slope << 2));

  // step the phase back by the slope each tone
  // A start in the cycle of the previous hop's last tone takes priority.
  always_ff @(posedge clk) begin
    if (start) begin
      step  <= slope;
      phase <= centre_phase;
    end else if (in_valid) begin
      phase <= phase - step;
    end
  end

  // rotate each tone
  sce_cordic_rotate #(
    .IN_BITS  (H_BITS),
    .OUT_BITS (H_BITS)
  ) u_rotate (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .x         (in_i),
    .y         (in_q),
    .angle     (phase),
    .out_valid (out_valid),
    .x_out     (d_i),
    .y_out     (d_q)
  );

endmodule
