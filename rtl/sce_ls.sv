// Least-squares tone estimate

module sce_ls
  import sce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [TONE_WIDTH-1:0] tone,
  input  logic [REF_WIDTH-1:0]  ref_value,
  output logic                  out_valid,
  output logic [H_BITS-1:0]     h_i,
  output logic [H_BITS-1:0]     h_q
);

  localparam int PRODUCT_BITS = SAMPLE_BITS + REF_WIDTH / 2;
  localparam int PAIR_BITS    = PRODUCT_BITS + 1;

  logic [LS_LATENCY-1:0]          valid_pipe;

  logic signed [SAMPLE_BITS-1:0]  tone_i;
  logic signed [SAMPLE_BITS-1:0]  tone_q;
  logic signed [REF_WIDTH/2-1:0]  ref_i;
  logic signed [REF_WIDTH/2-1:0]  ref_q;

  logic signed [PRODUCT_BITS-1:0] ii_product;
  logic signed [PRODUCT_BITS-1:0] qq_product;
  logic signed [PRODUCT_BITS-1:0] qi_product;
  logic signed [PRODUCT_BITS-1:0] iq_product;
  logic signed [PAIR_BITS-1:0]    sum_i;
  logic signed [PAIR_BITS-1:0]    sum_q;

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LS_LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[LS_LATENCY-1];

  // split the samples
  assign tone_i = tone[TONE_WIDTH-1:SAMPLE_BITS];
  assign tone_q = tone[SAMPLE_BITS-1:0];
  assign ref_i  = ref_value[REF_WIDTH-1:REF_WIDTH/2];
  assign ref_q  = ref_value[REF_WIDTH/2-1:0];

  // multiply by the conjugate reference
  always_ff @(posedge clk) begin
    ii_product <= tone_i * ref_i;
    qq_product <= tone_q * ref_q;
    qi_product <= tone_q * ref_i;
    iq_product <= tone_i * ref_q;
  end

  // sum and round
  assign sum_i = PAIR_BITS'(ii_product) + PAIR_BITS'(qq_product) + PAIR_BITS'(16);
  assign sum_q = PAIR_BITS'(qi_product) - PAIR_BITS'(iq_product) + PAIR_BITS'(16);

  always_ff @(posedge clk) begin
    h_i <= sum_i[PAIR_BITS-1:5];
    h_q <= sum_q[PAIR_BITS-1:5];
  end

endmodule
