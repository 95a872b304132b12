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

  localparam int REF_BITS  = REF_WIDTH / 2;
  localparam int DIGITS    = REF_BITS / 2;
  localparam int PAIR_BITS = SAMPLE_BITS + REF_BITS + 1;

  // one bit a digit, at the digit's weight
  function automatic logic [PAIR_BITS-1:0] spread(input logic [DIGITS-1:0] bits);
    logic [PAIR_BITS-1:0] result;
    result = '0;
    for (int j = 0; j < DIGITS; j++) begin
      result[2*j] = bits[j];
    end
    return result;
  endfunction

  logic [LS_LATENCY-1:0]          valid_pipe;

  logic signed [SAMPLE_BITS-1:0]  tone_i;
  logic signed [SAMPLE_BITS-1:0]  tone_q;
  logic [REF_BITS-1:0]            ref_i;
  logic [REF_BITS-1:0]            ref_q;

  logic [PAIR_BITS-1:0]           sum [2];
  logic [PAIR_BITS-1:0]           carry [2];
  logic [PAIR_BITS-1:0]           pair_i;
  logic [PAIR_BITS-1:0]           pair_q;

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
  assign ref_i  = ref_value[REF_WIDTH-1:REF_BITS];
  assign ref_q  = ref_value[REF_BITS-1:0];

  // multiply by the conjugate reference, with the rounding constant, as a
  // sum and a carry row
  // Each reference is recoded in radix-4 Booth digits (-2 to 2), each read
  // from its bits 2j+1, 2j and 2j-1. Every digit gives one row of the sample,
  // inverted when the digit is negative (or positive, for the subtracted
  // product), and the ones that complete those negations make a row for each
  // product. With the rounding constant, 3:2 compressors take the eleven rows
  // to two.
  for (genvar a = 0; a < 2; a++) begin : g_axis
    logic signed [SAMPLE_BITS-1:0] sample [2];
    logic [REF_BITS-1:0]           factor [2];
    logic [PAIR_BITS-1:0]          rows [11];
    logic [PAIR_BITS-1:0]          level_1 [8];
    logic [PAIR_BITS-1:0]          level_2 [6];
    logic [PAIR_BITS-1:0]          level_3 [4];
    logic [PAIR_BITS-1:0]          level_4 [3];
    logic [PAIR_BITS-1:0]          level_5 [2];

    // H_I = Y_I X_I + Y_Q X_Q, H_Q = Y_Q X_I - Y_I X_Q
    assign sample[0] = (a == 0) ? tone_i : tone_q;
    assign sample[1] = (a == 0) ? tone_q : tone_i;
    assign factor[0] = ref_i;
    assign factor[1] = ref_q;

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
        assign rows[5*p+j] = (((wide & {PAIR_BITS{one[j]}}) | ((wide << 1) & {PAIR_BITS{two[j]}}))
                              ^ {PAIR_BITS{negative[j]}}) << (2 * j);
      end

      assign one      = middle ^ low;
      assign two      = (high & ~middle & ~low) | (~high & middle & low);
      assign negative = (high & ~(middle & low)) ^ ({DIGITS{SUBTRACT}} & (one | two));

      assign rows[5*p+4] = spread(negative);
    end

    assign rows[10] = PAIR_BITS'(16);

    // Compress three rows to two at a time, in five levels
    for (genvar k = 0; k < 3; k++) begin : g_level_1
      assign level_1[2*k]   = rows[3*k] ^ rows[3*k+1] ^ rows[3*k+2];
      assign level_1[2*k+1] = ((rows[3*k] & rows[3*k+1]) | (rows[3*k] & rows[3*k+2])
                            | (rows[3*k+1] & rows[3*k+2])) << 1;
    end
    assign level_1[6] = rows[9];
    assign level_1[7] = rows[10];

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
      sum[a]   <= level_5[0];
      carry[a] <= level_5[1];
    end
  end

  // add the two rows and round
  assign pair_i = sum[0] + carry[0];
  assign pair_q = sum[1] + carry[1];

  always_ff @(posedge clk) begin
    h_i <= pair_i[PAIR_BITS-1:5];
    h_q <= pair_q[PAIR_BITS-1:5];
  end

endmodule
