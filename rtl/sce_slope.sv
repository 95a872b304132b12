// Delay slope of a hop

module sce_slope
  import sce_pkg::*;
#(
  parameter int CORRELATION_BITS = 30
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [H_BITS-1:0]     h_i,
  input  logic [H_BITS-1:0]     h_q,
  input  logic                  first,
  input  logic                  last,

  // correlation of the whole hop, for the vectoring CORDIC
  output logic                        sum_valid,
  output logic [CORRELATION_BITS-1:0] sum_i,
  output logic [CORRELATION_BITS-1:0] sum_q
);

  localparam int COARSE_BITS      = H_BITS - 6;
  localparam int PRODUCT_BITS     = 2 * COARSE_BITS;

  logic signed [COARSE_BITS-1:0]  coarse_i;
  logic signed [COARSE_BITS-1:0]  coarse_q;
  logic signed [COARSE_BITS-1:0]  previous_i;
  logic signed [COARSE_BITS-1:0]  previous_q;

  logic                           product_valid;
  logic                           product_first;
  logic                           product_last;
  logic signed [PRODUCT_BITS-1:0] ii_product;
  logic signed [PRODUCT_BITS-1:0] qq_product;
  logic signed [PRODUCT_BITS-1:0] qi_product;
  logic signed [PRODUCT_BITS-1:0] iq_product;

  // keep the coarse estimate of the previous valid tone
  assign coarse_i = h_i[H_BITS-1:6];
  assign coarse_q = h_q[H_BITS-1:6];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      previous_i <= coarse_i;
      previous_q <= coarse_q;
    end
  end

  // correlate with the previous tone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= in_valid;
      product_first <= in_valid && first;
      product_last  <= in_valid && last;
    end
  end

  always_ff @(posedge clk) begin
    ii_product <= coarse_i * previous_i;
    qq_product <= coarse_q * previous_q;
    qi_product <= coarse_q * previous_i;
    iq_product <= coarse_i * previous_q;
  end

  // sum over the hop, restarting at its first tone
  // The two products of a term join the sum in one three-input addition.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (product_first) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (product_valid) begin
      sum_i <= sum_i + CORRELATION_BITS'(ii_product) + CORRELATION_BITS'(qq_product);
      sum_q <= sum_q + CORRELATION_BITS'(qi_product) - CORRELATION_BITS'(iq_product);
    end
  end

endmodule
