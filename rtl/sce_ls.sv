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

  // Booth rows of sample times reference, negated on request
  // The reference is recoded in radix-4 digits (-2 to 2). Each row is the
  // sample, doubled or not, inverted when its digit is negative; the ones
  // that complete those negations go to a separate row.
  function automatic logic [(DIGITS+1)*PAIR_BITS-1:0] booth_rows(
    input logic signed [SAMPLE_BITS-1:0] sample,
    input logic [REF_BITS-1:0]           factor,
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

  // two products and the rounding constant to a sum and a carry row
  function automatic logic [2*PAIR_BITS-1:0] pair_sum(
    input logic [(DIGITS+1)*PAIR_BITS-1:0] first,
    input logic [(DIGITS+1)*PAIR_BITS-1:0] second
  );
    logic [PAIR_BITS-1:0] rows [11];
    logic [PAIR_BITS-1:0] level [8];
    for (int k = 0; k <= DIGITS; k++) begin
      rows[k]              = first[k*PAIR_BITS +: PAIR_BITS];
      rows[DIGITS + 1 + k] = second[k*PAIR_BITS +: PAIR_BITS];
    end
    rows[10] = PAIR_BITS'(16);
    {level[0], level[1]} = compress(rows[0], rows[1], rows[2]);
    {level[2], level[3]} = compress(rows[3], rows[4], rows[5]);
    {level[4], level[5]} = compress(rows[6], rows[7], rows[8]);
    {level[6], level[7]} = compress(rows[9], rows[10], level[0]);
    {rows[0], rows[1]}   = compress(level[1], level[2], level[3]);
    {rows[2], rows[3]}   = compress(level[4], level[5], level[6]);
    {level[0], level[1]} = compress(level[7], rows[0], rows[1]);
    {level[2], level[3]} = compress(rows[2], rows[3], level[0]);
    {rows[0], rows[1]}   = compress(level[1], level[2], level[3]);
    return {rows[0], rows[1]};
  endfunction

  logic [LS_LATENCY-1:0]          valid_pipe;

  logic signed [SAMPLE_BITS-1:0]  tone_i;
  logic signed [SAMPLE_BITS-1:0]  tone_q;
  logic [REF_BITS-1:0]            ref_i;
  logic [REF_BITS-1:0]            ref_q;

  logic [PAIR_BITS-1:0]           sum_i;
  logic [PAIR_BITS-1:0]           carry_i;
  logic [PAIR_BITS-1:0]           sum_q;
  logic [PAIR_BITS-1:0]           carry_q;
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
  always_ff @(posedge clk) begin
    {sum_i, carry_i} <= pair_sum(booth_rows(tone_i, ref_i, 1'b0), booth_rows(tone_q, ref_q, 1'b0));
    {sum_q, carry_q} <= pair_sum(booth_rows(tone_q, ref_i, 1'b0), booth_rows(tone_i, ref_q, 1'b1));
  end

  // add the two rows and round
  assign pair_i = sum_i + carry_i;
  assign pair_q = sum_q + carry_q;

  always_ff @(posedge clk) begin
    h_i <= pair_i[PAIR_BITS-1:5];
    h_q <= pair_q[PAIR_BITS-1:5];
  end

endmodule
