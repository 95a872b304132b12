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

  localparam int COARSE_BITS = H_BITS - 6;
  localparam int DIGITS      = COARSE_BITS / 2;
  localparam int PAIR_BITS   = CORRELATION_BITS;

  // Booth rows of a coarse sample times the previous one, negated on request
  // The previous sample is recoded in radix-4 digits (-2 to 2). Each row is
  // the sample, doubled or not, inverted when its digit is negative; the ones
  // that complete those negations go to a separate row.
  function automatic logic [(DIGITS+1)*PAIR_BITS-1:0] booth_rows(
    input logic signed [COARSE_BITS-1:0] sample,
    input logic [COARSE_BITS-1:0]        factor,
    input logic                          subtract
  );
    logic [PAIR_BITS-1:0] wide;
    logic [PAIR_BITS-1:0] magnitude;
    logic [PAIR_BITS-1:0] ones;
    logic [2:0]           digit;
    logic                 negative;
    logic [(DIGITS+1)*PAIR_BITS-1:0] rows;
    wide = PAIR_BITS'(sample);
    ones = '0;
    for (int j = 0; j < DIGITS; j++) begin
      digit     = {factor[2*j+1], factor[2*j], (j == 0) ? 1'b0 : factor[2*j-1]};
      magnitude = (digit == 3'b011 || digit == 3'b100) ? wide << 1
                : (digit == 3'b000 || digit == 3'b111) ? '0 : wide;
      negative  = (digit[2] && digit != 3'b111) ^ (subtract && magnitude != '0);
      rows[j*PAIR_BITS +: PAIR_BITS] = (negative ? ~magnitude : magnitude) << (2 * j);
      ones = ones | (PAIR_BITS'(negative) << (2 * j));
    end
    rows[DIGITS*PAIR_BITS +: PAIR_BITS] = ones;
    return rows;
  endfunction

  // three rows to a sum and a carry row
  function automatic logic [2*PAIR_BITS-1:0] compress(
    input logic [PAIR_BITS-1:0] a,
    input logic [PAIR_BITS-1:0] b,
    input logic [PAIR_BITS-1:0] c
  );
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // the twelve rows of a correlation term to a sum and a carry row
  // The rows are as wide as the sum, so that both rows add into it modulo
  // 2^30 without a carry lost in between.
  function automatic logic [2*PAIR_BITS-1:0] term_sum(
    input logic [(DIGITS+1)*PAIR_BITS-1:0] first,
    input logic [(DIGITS+1)*PAIR_BITS-1:0] second
  );
    logic [PAIR_BITS-1:0] rows [12];
    logic [PAIR_BITS-1:0] level [8];
    for (int k = 0; k <= DIGITS; k++) begin
      rows[k]              = first[k*PAIR_BITS +: PAIR_BITS];
      rows[DIGITS + 1 + k] = second[k*PAIR_BITS +: PAIR_BITS];
    end
    {level[0], level[1]} = compress(rows[0], rows[1], rows[2]);
    {level[2], level[3]} = compress(rows[3], rows[4], rows[5]);
    {level[4], level[5]} = compress(rows[6], rows[7], rows[8]);
    {level[6], level[7]} = compress(rows[9], rows[10], rows[11]);
    {rows[0], rows[1]}   = compress(level[0], level[1], level[2]);
    {rows[2], rows[3]}   = compress(level[3], level[4], level[5]);
    {level[0], level[1]} = compress(level[6], level[7], rows[0]);
    {level[2], level[3]} = compress(rows[1], rows[2], rows[3]);
    {rows[0], rows[1]}   = compress(level[0], level[1], level[2]);
    {level[0], level[1]} = compress(rows[0], rows[1], level[3]);
    return {level[0], level[1]};
  endfunction

  logic signed [COARSE_BITS-1:0]  coarse_i;
  logic signed [COARSE_BITS-1:0]  coarse_q;
  logic signed [COARSE_BITS-1:0]  previous_i;
  logic signed [COARSE_BITS-1:0]  previous_q;

  logic                           product_valid;
  logic                           product_first;
  logic                           product_last;
  logic [PAIR_BITS-1:0]           term_sum_i;
  logic [PAIR_BITS-1:0]           term_carry_i;
  logic [PAIR_BITS-1:0]           term_sum_q;
  logic [PAIR_BITS-1:0]           term_carry_q;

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

  // Form each term as a sum and a carry row:
  // R_I takes Hc_I(k) Hc_I(k-1) + Hc_Q(k) Hc_Q(k-1), R_Q takes
  // Hc_Q(k) Hc_I(k-1) - Hc_I(k) Hc_Q(k-1)
  always_ff @(posedge clk) begin
    {term_sum_i, term_carry_i} <= term_sum(booth_rows(coarse_i, previous_i, 1'b0),
                                           booth_rows(coarse_q, previous_q, 1'b0));
    {term_sum_q, term_carry_q} <= term_sum(booth_rows(coarse_q, previous_i, 1'b0),
                                           booth_rows(coarse_i, previous_q, 1'b1));
  end

  // sum over the hop, restarting at its first tone
  // Both rows of a term join the sum in one three-input addition.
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
      sum_i <= sum_i + term_sum_i + term_carry_i;
      sum_q <= sum_q + term_sum_q + term_carry_q;
    end
  end

endmodule
