// Wiener interpolation onto the group grid

module sce_wiener
  import sce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [H_BITS-1:0]     in_i,
  input  logic [H_BITS-1:0]     in_q,
  input  logic                  in_first,
  input  logic [COEF_WIDTH-1:0] coef,
  input  logic                  snr_class,
  output logic                  out_valid,
  output logic [EST_BITS-1:0]   v_i,
  output logic [EST_BITS-1:0]   v_q,
  output logic [4:0]            v_group,
  output logic                  v_last
);

  localparam int W            = WIENER_WINDOWS;
  localparam int SLOT_BITS    = (W > 1) ? $clog2(W) : 1;
  localparam int LAST_TONE    = TONES_PER_HOP - 1;
  localparam int LAST_GROUP   = GROUPS_PER_PART - 1;
  localparam int DIGITS       = H_BITS / 2;
  localparam int ACC_BITS     = 2 * TAP_BITS - 1 + $clog2(TONES_PER_GROUP * W);
  localparam int ROUND_BITS   = ACC_BITS - 16;
  localparam int LOW_BITS     = ACC_BITS / 2;
  localparam int HIGH_BITS    = ACC_BITS - LOW_BITS;

  // window ends
  localparam int FIRST_END  = 12 * W + 11;
  localparam bit SHARED_END = TONES_PER_GROUP * (LAST_GROUP - 1) + FIRST_END >= LAST_TONE;
  localparam int HOLD       = 12 * (W - 1);
  localparam int HOLD_BITS  = $clog2(HOLD + 1);

  // first tone of the first window of a slot
  function automatic int slot_start(input int slot);
    return (TONES_PER_GROUP * slot > 12 * (W - 1)) ? TONES_PER_GROUP * slot - 12 * (W - 1) : 0;
  endfunction

  // one bit a digit, at the digit's weight
  function automatic logic [ACC_BITS-1:0] spread(input logic [DIGITS-1:0] bits);
    logic [ACC_BITS-1:0] result;
    result = '0;
    for (int j = 0; j < DIGITS; j++) begin
      result[2*j] = bits[j];
    end
    return result;
  endfunction

  // tone schedule
  logic [8:0]           tone_count;
  logic [8:0]           end_count;
  logic [4:0]           group_count;
  logic [SLOT_BITS-1:0] slot_count;
  logic [8:0]           tone;
  logic [8:0]           end_tone;
  logic [4:0]           end_group;
  logic [SLOT_BITS-1:0] end_slot;
  logic                 finish;
  logic                 finish_shared;
  logic [W-1:0]         restart;
  logic [W-1:0]         restart_pending;

  // pipeline control
  logic                 valid_s1;
  logic [W-1:0]         restart_s1;
  logic [W-1:0]         continue_s1;
  logic                 finish_s1;
  logic                 finish_s2;
  logic                 shared_s1;
  logic                 shared_s2;
  logic [4:0]           group_s1;
  logic [4:0]           group_s2;
  logic [SLOT_BITS-1:0] slot_s1;
  logic [SLOT_BITS-1:0] slot_s2;

  // output selection
  logic                         last_finish;
  logic                         group_due;
  logic                         held_due;
  logic [EST_BITS-1:0]          held_i;
  logic [EST_BITS-1:0]          held_q;
  logic                         out_clk;
  logic signed [ROUND_BITS-1:0] acc_top_i [W];
  logic signed [ROUND_BITS-1:0] acc_top_q [W];

  // count tones and window ends
  assign tone      = in_first ? 9'd0 : tone_count;
  assign end_tone  = in_first ? 9'(FIRST_END) : end_count;
  assign end_group = in_first ? 5'd0 : group_count;
  assign end_slot  = in_first ? '0 : slot_count;
  assign finish    = in_valid && tone == end_tone;

  // Window 16 is clipped at the last tone. At three windows window 15 ends
  // on that tone as well, and both finish there.
  assign finish_shared = SHARED_END && finish && tone == 9'(LAST_TONE) && end_group != 5'(LAST_GROUP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_count  <= '0;
      end_count   <= 9'(FIRST_END);
      group_count <= '0;
      slot_count  <= '0;
    end else if (in_valid) begin
      tone_count <= tone + 9'd1;
      if (finish) begin
        end_count   <= (end_tone + 9'(TONES_PER_GROUP) > 9'(LAST_TONE)) ? 9'(LAST_TONE) : end_tone + 9'(TONES_PER_GROUP);
        group_count <= end_group + 5'd1;
        slot_count  <= (end_slot == SLOT_BITS'(W - 1)) ? '0 : end_slot + SLOT_BITS'(1);
      end else begin
        end_count   <= end_tone;
        group_count <= end_group;
        slot_count  <= end_slot;
      end
    end
  end

  // restart a slot at its first window or after its window ends
  for (genvar w = 0; w < W; w++) begin : g_restart
    logic slot_ends;

    assign slot_ends  = finish && (end_slot == SLOT_BITS'(w) || (finish_shared && w == LAST_GROUP % W));
    assign restart[w] = in_valid && (tone == 9'(slot_start(w)) || restart_pending[w]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        restart_pending[w] <= 1'b0;
      end else if (in_valid) begin
        restart_pending[w] <= slot_ends;
      end
    end
  end

  // carry the schedule along the multiply
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1    <= 1'b0;
      restart_s1  <= '0;
      continue_s1 <= '1;
      finish_s1   <= 1'b0;
      finish_s2   <= 1'b0;
      shared_s1   <= 1'b0;
      shared_s2   <= 1'b0;
    end else begin
      valid_s1    <= in_valid;
      restart_s1  <= restart;
      continue_s1 <= ~restart;
      finish_s1   <= finish;
      finish_s2   <= finish_s1;
      shared_s1   <= finish_shared;
      shared_s2   <= shared_s1;
    end
  end

  always_ff @(posedge clk) begin
    group_s1 <= end_group;
    group_s2 <= group_s1;
    slot_s1  <= end_slot;
    slot_s2  <= slot_s1;
  end

  // one multiply-accumulate pair a slot
  for (genvar w = 0; w < W; w++) begin : g_slot
    logic signed [TAP_BITS-1:0] tap;
    logic [ACC_BITS-1:0]        wide;
    logic [ACC_BITS-1:0]        twice;
    logic [ACC_BITS-1:0]        sum [2];
    logic [ACC_BITS-1:0]        carry [2];
    logic [LOW_BITS-1:0]        acc_low [2];
    logic [HIGH_BITS-1:0]       acc_high [2];
    logic [1:0]                 acc_carry [2];

    // select the tap of the stream's class
    assign tap   = snr_class ? coef[TAP_BITS*(W + w) +: TAP_BITS] : coef[TAP_BITS*w +: TAP_BITS];
    assign wide  = ACC_BITS'(tap);
    assign twice = wide << 1;

    // multiply I and Q, leaving each product as a sum and a carry row
    // The sample is recoded in radix-4 Booth digits (-2 to 2), each read from
    // sample bits 2j+1, 2j and 2j-1. Every digit gives one row of the tap,
    // inverted when the digit is negative, and the ones that complete those
    // negations make a ninth row. 3:2 compressors take the nine rows to two.
    // The rows are as wide as the accumulator, so the two add into it modulo
    // 2^ACC_BITS like the product itself.
    for (genvar a = 0; a < 2; a++) begin : g_axis
      logic [H_BITS-1:0]      sample;
      logic [DIGITS-1:0]      high;
      logic [DIGITS-1:0]      middle;
      logic [DIGITS-1:0]      low;
      logic [DIGITS-1:0]      one;
      logic [DIGITS-1:0]      two;
      logic [DIGITS-1:0]      negative;
      logic [ACC_BITS-1:0]    rows [9];
      logic [ACC_BITS-1:0]    level_1 [6];
      logic [ACC_BITS-1:0]    level_2 [4];
      logic [ACC_BITS-1:0]    level_3 [2];

      assign sample = (a == 0) ? in_i : in_q;

      for (genvar j = 0; j < DIGITS; j++) begin : g_digit
        assign high[j]   = sample[2*j+1];
        assign middle[j] = sample[2*j];
        if (j == 0) begin : g_first
          assign low[j] = 1'b0;
        end else begin : g_next
          assign low[j] = sample[2*j-1];
        end
        assign rows[j] = (((wide & {ACC_BITS{one[j]}}) | (twice & {ACC_BITS{two[j]}}))
                          ^ {ACC_BITS{negative[j]}}) << (2 * j);
      end

      assign one      = middle ^ low;
      assign two      = (high & ~middle & ~low) | (~high & middle & low);
      assign negative = high & ~(middle & low);

      assign rows[8] = spread(negative);

      for (genvar k = 0; k < 3; k++) begin : g_level_1
        assign level_1[2*k]   = rows[3*k] ^ rows[3*k+1] ^ rows[3*k+2];
        assign level_1[2*k+1] = ((rows[3*k] & rows[3*k+1]) | (rows[3*k] & rows[3*k+2])
                                | (rows[3*k+1] & rows[3*k+2])) << 1;
      end

      for (genvar k = 0; k < 2; k++) begin : g_level_2
        assign level_2[2*k]   = level_1[3*k] ^ level_1[3*k+1] ^ level_1[3*k+2];
        assign level_2[2*k+1] = ((level_1[3*k] & level_1[3*k+1]) | (level_1[3*k] & level_1[3*k+2])
                                | (level_1[3*k+1] & level_1[3*k+2])) << 1;
      end

      assign level_3[0] = level_2[0] ^ level_2[1] ^ level_2[2];
      assign level_3[1] = ((level_2[0] & level_2[1]) | (level_2[0] & level_2[2]) | (level_2[1] & level_2[2])) << 1;

      always_ff @(posedge clk) begin
        sum[a]   <= level_3[0] ^ level_3[1] ^ level_2[3];
        carry[a] <= ((level_3[0] & level_3[1]) | (level_3[0] & level_2[3]) | (level_3[1] & level_2[3])) << 1;
      end
    end

    // Accumulate in two halves, restarting at the window's first tone
    // The carry out of the lower half (up to two, from three rows) joins the
    // upper half a cycle later, so neither adder spans the whole width. The
    // sum is the halves plus the carry still pending, and a restart drops
    // that carry with the rest of the old window.
    // The Q axis takes an active-low copy of the restart, which halves the
    // load on each and which synthesis cannot merge with the first.
    for (genvar a = 0; a < 2; a++) begin : g_acc
      logic                  starting;
      logic [LOW_BITS+1:0]   low_sum;
      logic [LOW_BITS-1:0]   low_base;
      logic [HIGH_BITS-1:0]  high_base;
      logic [1:0]            carry_base;
      logic [ROUND_BITS-1:0] top;

      assign starting   = (a == 0) ? restart_s1[w] : !continue_s1[w];
      assign low_base   = starting ? '0 : acc_low[a];
      assign high_base  = starting ? '0 : acc_high[a];
      assign carry_base = starting ? '0 : acc_carry[a];
      assign low_sum    = (LOW_BITS+2)'(low_base) + (LOW_BITS+2)'(sum[a][LOW_BITS-1:0])
                        + (LOW_BITS+2)'(carry[a][LOW_BITS-1:0]);

      always_ff @(posedge clk) begin
        if (valid_s1) begin
          acc_low[a]   <= low_sum[LOW_BITS-1:0];
          acc_carry[a] <= low_sum[LOW_BITS+1:LOW_BITS];
          acc_high[a]  <= high_base + sum[a][ACC_BITS-1:LOW_BITS] + carry[a][ACC_BITS-1:LOW_BITS]
                        + HIGH_BITS'(carry_base);
        end
      end

      assign top = {acc_high[a], acc_low[a][LOW_BITS-1:16]} + (ROUND_BITS'(acc_carry[a]) << (LOW_BITS - 16));

      if (a == 0) begin : g_i
        assign acc_top_i[w] = top;
      end else begin : g_q
        assign acc_top_q[w] = top;
      end
    end
  end

  // round and saturate
  function automatic logic [EST_BITS-1:0] round_saturate(input logic signed [ROUND_BITS-1:0] top);
    logic signed [ROUND_BITS-1:0] rounded;
    rounded = (top + ROUND_BITS'(1)) >>> 1;
    if (rounded[ROUND_BITS-1:EST_BITS-1] == '0 || rounded[ROUND_BITS-1:EST_BITS-1] == '1) begin
      return rounded[EST_BITS-1:0];
    end else begin
      return {rounded[ROUND_BITS-1], {(EST_BITS-1){~rounded[ROUND_BITS-1]}}};
    end
  endfunction

  // Hold the last group for its place on the grid
  // Window 16 is clipped at the last tone but leaves 12(W-1) cycles later, as
  // if it ran its full length, so that every group follows the one before by
  // exactly 24 cycles and the grid runs on into the next hop.
  assign last_finish = finish_s2 && (group_s2 == 5'(LAST_GROUP) || shared_s2);

  if (HOLD > 0) begin : g_hold
    logic                 holding;
    logic [HOLD_BITS-1:0] hold_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        holding    <= 1'b0;
        hold_count <= '0;
      end else if (last_finish) begin
        holding    <= 1'b1;
        hold_count <= HOLD_BITS'(HOLD - 1);
      end else if (holding) begin
        holding    <= hold_count != '0;
        hold_count <= hold_count - 1'b1;
      end
    end

    assign held_due = holding && hold_count == '0;

    logic held_clk;

    sce_clock_gate u_held_gate (
      .clk       (clk),
      .enable    (last_finish),
      .scan_en   (scan_en),
      .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_i <= round_saturate(acc_top_i[LAST_GROUP % W]);
      held_q <= round_saturate(acc_top_q[LAST_GROUP % W]);
    end
  end else begin : g_no_hold
    assign held_due = 1'b0;
    assign held_i   = '0;
    assign held_q   = '0;
  end

  // Send each group as it is due
  // The estimate register then keeps the group until the next one, at least
  // 24 cycles, and the phase unit reads it from here.
  assign group_due = finish_s2 && !(HOLD > 0 && group_s2 == 5'(LAST_GROUP));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= group_due || held_due;
    end
  end

  sce_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (group_due | held_due),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (held_due) begin
      v_i     <= held_i;
      v_q     <= held_q;
      v_group <= 5'(LAST_GROUP);
      v_last  <= 1'b1;
    end else begin
      v_i     <= round_saturate(acc_top_i[slot_s2]);
      v_q     <= round_saturate(acc_top_q[slot_s2]);
      v_group <= group_s2;
      v_last  <= HOLD == 0 && group_s2 == 5'(LAST_GROUP);
    end
  end

endmodule
