// Delay slope of a hop

module sce_slope
  import sce_pkg::*;
#(
  parameter int CORRELATION_BITS = 30
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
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
  localparam int LOW_BITS    = PAIR_BITS / 2;
  localparam int HIGH_BITS   = PAIR_BITS - LOW_BITS;

  // one bit a digit, at the digit's weight
  function automatic logic [PAIR_BITS-1:0] spread(input logic [DIGITS-1:0] bits);
    logic [PAIR_BITS-1:0] result;
    result = '0;
    for (int j = 0; j < DIGITS; j++) begin
      result[2*j] = bits[j];
    end
    return result;
  endfunction

  logic signed [COARSE_BITS-1:0]  coarse_i;
  logic signed [COARSE_BITS-1:0]  coarse_q;
  logic signed [COARSE_BITS-1:0]  previous_i;
  logic signed [COARSE_BITS-1:0]  previous_q;

  logic                           product_valid;
  logic                           product_first;
  logic                           product_next;
  logic                           product_last;
  logic                           total_due;
  logic [PAIR_BITS-1:0]           term_sum [2];
  logic [PAIR_BITS-1:0]           term_carry [2];
  logic [LOW_BITS-1:0]            acc_low [2];
  logic [HIGH_BITS-1:0]           acc_high [2];
  logic [1:0]                     acc_carry [2];
  logic                           sum_clk;
  logic                           total_clk;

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
      product_next  <= 1'b1;
      product_last  <= 1'b0;
    end else begin
      product_valid <= in_valid;
      product_first <= in_valid && first;
      product_next  <= !(in_valid && first);
      product_last  <= in_valid && last;
    end
  end

  // Form each term as a sum and a carry row
  // R_I takes Hc_I(k) Hc_I(k-1) + Hc_Q(k) Hc_Q(k-1), R_Q takes
  // Hc_Q(k) Hc_I(k-1) - Hc_I(k) Hc_Q(k-1). The previous sample is recoded in
  // radix-4 Booth digits (-2 to 2), each read from its bits 2j+1, 2j and
  // 2j-1. Every digit gives one row of the coarse sample, inverted when the
  // digit is negative (or positive, for the subtracted product), and the ones
  // that complete those negations make a row for each product. 3:2
  // compressors take the twelve rows to two. The rows are as wide as the sum,
  // so that both rows add into it modulo 2^30 without a carry lost between.
  for (genvar a = 0; a < 2; a++) begin : g_axis
    logic signed [COARSE_BITS-1:0] sample [2];
    logic [COARSE_BITS-1:0]        factor [2];
    logic [PAIR_BITS-1:0]          rows [12];
    logic [PAIR_BITS-1:0]          level_1 [8];
    logic [PAIR_BITS-1:0]          level_2 [6];
    logic [PAIR_BITS-1:0]          level_3 [4];
    logic [PAIR_BITS-1:0]          level_4 [3];
    logic [PAIR_BITS-1:0]          level_5 [2];

    assign sample[0] = (a == 0) ? coarse_i : coarse_q;
    assign sample[1] = (a == 0) ? coarse_q : coarse_i;
    assign factor[0] = previous_i;
    assign factor[1] = previous_q;

    for (genvar p = 0; p < 2; p++) begin : g_product
      localparam bit SUBTRACT = a == 1 && p == 1;

      logic [PAIR_BITS-1:0] wide;
      logic [DIGITS-1:0]    high;
      logic [DIGITS-1:0]    middle;
      logic [DIGITS-1:0]    low;
      logic [DIGITS-1:0]    one;
      logic [DIGITS-1:0]    two;
      logic [DIGITS-1:0]    negative;

      assign wide = PAIR_BITS'(sample[p]);

      for (genvar j = 0; j < DIGITS; j++) begin : g_digit
        assign high[j]   = factor[p][2*j+1];
        assign middle[j] = factor[p][2*j];
        if (j == 0) begin : g_first
          assign low[j] = 1'b0;
        end else begin : g_next
          assign low[j] = factor[p][2*j-1];
        end
        assign rows[6*p+j] = (((wide & {PAIR_BITS{one[j]}}) | ((wide << 1) & {PAIR_BITS{two[j]}}))
                              ^ {PAIR_BITS{negative[j]}}) << (2 * j);
      end

      assign one      = middle ^ low;
      assign two      = (high & ~middle & ~low) | (~high & middle & low);
      assign negative = (high & ~(middle & low)) ^ ({DIGITS{SUBTRACT}} & (one | two));

      assign rows[6*p+5] = spread(negative);
    end

    // Compress three rows to two at a time, in five levels
    for (genvar k = 0; k < 4; k++) begin : g_level_1
      assign level_1[2*k]   = rows[3*k] ^ rows[3*k+1] ^ rows[3*k+2];
      assign level_1[2*k+1] = ((rows[3*k] & rows[3*k+1]) | (rows[3*k] & rows[3*k+2])
                            | (rows[3*k+1] & rows[3*k+2])) << 1;
    end

    for (genvar k = 0; k < 2; k++) begin : g_level_2
      assign level_2[2*k]   = level_1[3*k] ^ level_1[3*k+1] ^ level_1[3*k+2];
      assign level_2[2*k+1] = ((level_1[3*k] & level_1[3*k+1]) | (level_1[3*k] & level_1[3*k+2])
                            | (level_1[3*k+1] & level_1[3*k+2])) << 1;
    end
    assign level_2[4] = level_1[6];
    assign level_2[5] = level_1[7];

    for (genvar k = 0; k < 2; k++) begin : g_level_3
      assign level_3[2*k]   = level_2[3*k] ^ level_2[3*k+1] ^ level_2[3*k+2];
      assign level_3[2*k+1] = ((level_2[3*k] & level_2[3*k+1]) | (level_2[3*k] & level_2[3*k+2])
                            | (level_2[3*k+1] & level_2[3*k+2])) << 1;
    end

    assign level_4[0] = level_3[0] ^ level_3[1] ^ level_3[2];
    assign level_4[1] = ((level_3[0] & level_3[1]) | (level_3[0] & level_3[2]) | (level_3[1] & level_3[2])) << 1;
    assign level_4[2] = level_3[3];

    assign level_5[0] = level_4[0] ^ level_4[1] ^ level_4[2];
    assign level_5[1] = ((level_4[0] & level_4[1]) | (level_4[0] & level_4[2]) | (level_4[1] & level_4[2])) << 1;

    always_ff @(posedge clk) begin
      term_sum[a]   <= (in_valid && first) ? '0 : level_5[0];
      term_carry[a] <= (in_valid && first) ? '0 : level_5[1];
    end
  end

  // Sum over the hop in two halves, restarting at its first tone
  // Both rows of a term join the sum in one three-input addition. The first
  // term of a hop pairs its first tone with the previous hop's last, so it is
  // cleared above and the sum restarts from it, which keeps the restart in
  // front of the adder. The carry out of the lower half (up to two) joins the
  // upper half a cycle later, and one more cycle after the last term adds the
  // carry still pending into the total.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_due <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      total_due <= product_last;
      sum_valid <= total_due;
    end
  end

  sce_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // The Q sum takes an active-low copy of the restart, which halves the load
  // on each and which synthesis cannot merge with the first.
  for (genvar a = 0; a < 2; a++) begin : g_sum
    logic                 restart;
    logic [LOW_BITS+1:0]  low_sum;
    logic [LOW_BITS-1:0]  low_base;
    logic [HIGH_BITS-1:0] high_base;
    logic [1:0]           carry_base;

    assign restart    = (a == 0) ? product_first : !product_next;
    assign low_base   = restart ? '0 : acc_low[a];
    assign high_base  = restart ? '0 : acc_high[a];
    assign carry_base = restart ? '0 : acc_carry[a];
    assign low_sum    = (LOW_BITS+2)'(low_base) + (LOW_BITS+2)'(term_sum[a][LOW_BITS-1:0])
                      + (LOW_BITS+2)'(term_carry[a][LOW_BITS-1:0]);

    always_ff @(posedge sum_clk) begin
      acc_low[a]   <= low_sum[LOW_BITS-1:0];
      acc_carry[a] <= low_sum[LOW_BITS+1:LOW_BITS];
      acc_high[a]  <= high_base + term_sum[a][PAIR_BITS-1:LOW_BITS] + term_carry[a][PAIR_BITS-1:LOW_BITS]
                    + HIGH_BITS'(carry_base);
    end
  end

  // Add the pending carries into the totals
  sce_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (total_due),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    sum_i <= {acc_high[0] + HIGH_BITS'(acc_carry[0]), acc_low[0]};
    sum_q <= {acc_high[1] + HIGH_BITS'(acc_carry[1]), acc_low[1]};
  end

endmodule
