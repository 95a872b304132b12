// Phase step unit

module sce_phase
  import sce_pkg::*;
#(
  parameter int EARLY_LEAD = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // reference of the hop, one or two cycles before its group 0
  input  logic                ref_load,
  input  logic                ref_anchor,
  input  logic [SUM_BITS-1:0] ref_i,
  input  logic [SUM_BITS-1:0] ref_q,

  // Wiener estimates
  input  logic                v_valid,
  input  logic [EST_BITS-1:0] v_i,
  input  logic [EST_BITS-1:0] v_q,
  input  logic [4:0]          v_group,
  input  logic                v_last,

  // group that leaves EARLY_LEAD cycles later
  output logic                early_valid,
  output logic [4:0]          early_group,

  // estimates with the phase step removed
  output logic                e_valid,
  output logic [EST_BITS-1:0] e_i,
  output logic [EST_BITS-1:0] e_q,
  output logic [4:0]          e_group,
  output logic                e_last
);

  function automatic int width_of(input int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width++;
    end
    return width;
  endfunction

  // ages of a group, counted from its arrival (P takes five cycles)
  localparam int ROTATE_AGE = VECTOR_LATENCY + 5;
  localparam int OUTPUT_AGE = ROTATE_AGE + ROTATE_LATENCY;
  localparam int EARLY_AGE  = OUTPUT_AGE - EARLY_LEAD;
  localparam int AGE_BITS   = width_of(OUTPUT_AGE);

  // Groups wait in slots indexed by group number modulo 3. Groups come 24
  // cycles apart, also from group 16 to the next hop's group 0, so two groups
  // of one slot are at least 48 cycles apart.
  localparam int SLOTS      = 3;
  localparam int SLOT_BITS  = width_of(SLOTS - 1);

  localparam int PARTIAL_BITS = EST_BITS + 9;
  localparam int PRODUCT_BITS = 32;

  logic                       group_zero;
  logic                       anchor;
  logic                       reference_clk;
  logic                       mult_clk;
  logic [4:0]                 mult_step;
  logic                       vector_start;

  logic signed [SUM_BITS-1:0]     reference_i;
  logic signed [SUM_BITS-1:0]     reference_q;
  logic signed [EST_BITS-1:0]     factor_sample;
  logic signed [SUM_BITS-1:0]     factor_reference;
  logic signed [PARTIAL_BITS-1:0] partial_high;
  logic signed [PARTIAL_BITS-1:0] partial_low;
  logic signed [PRODUCT_BITS-1:0] product;
  logic signed [PRODUCT_BITS-1:0] product_first;
  logic signed [PRODUCT_BITS-1:0] product_i;
  logic signed [PRODUCT_BITS-1:0] product_q;

  logic                       vector_done;
  logic [ANGLE_BITS-1:0]      vector_angle;

  logic [SLOT_BITS-1:0]       arrival_slot;
  logic [SLOTS-1:0]           slot_busy;
  logic [AGE_BITS-1:0]        slot_age   [SLOTS];
  logic [EST_BITS-1:0]        slot_i     [SLOTS];
  logic [EST_BITS-1:0]        slot_q     [SLOTS];
  logic [4:0]                 slot_group [SLOTS];
  logic [SLOTS-1:0]           slot_last;
  logic [SLOTS-1:0]           slot_anchor;

  logic [SLOTS-1:0]           slot_rotate;
  logic [SLOTS-1:0]           slot_output;
  logic [SLOTS-1:0]           slot_early;
  logic [SLOT_BITS-1:0]       rotate_slot;
  logic [SLOT_BITS-1:0]       output_slot;
  logic [SLOT_BITS-1:0]       early_slot;

  logic                       rotated_valid;
  logic [EST_BITS-1:0]        rotated_i;
  logic [EST_BITS-1:0]        rotated_q;

  assign group_zero = v_valid && v_group == 5'd0;

  // Keep the hop's reference
  always_ff @(posedge clk) begin
    if (ref_load) begin
      anchor <= ref_anchor;
    end
  end

  sce_clock_gate u_reference_gate (
    .clk       (clk),
    .enable    (ref_load),
    .scan_en   (scan_en),
    .gated_clk (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    reference_i <= ref_i;
    reference_q <= ref_q;
  end

  // Step one multiplier through the four products of V(0) x conj(F)
  // P is formed once a hop, so the products take turns: V_I F_I, V_Q F_Q,
  // V_Q F_I and V_I F_Q, one a cycle from group 0 on. V(0) waits in slot 0
  // from the second product on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mult_step <= '0;
    end else begin
      mult_step <= {mult_step[3:0], group_zero};
    end
  end

  assign vector_start = mult_step[4];

  always_comb begin
    if (mult_step[0]) begin
      factor_sample    = slot_q[0];
      factor_reference = reference_q;
    end else if (mult_step[1]) begin
      factor_sample    = slot_q[0];
      factor_reference = reference_i;
    end else if (mult_step[2]) begin
      factor_sample    = slot_i[0];
      factor_reference = reference_q;
    end else begin
      factor_sample    = v_i;
      factor_reference = reference_i;
    end
  end

  // Form the partial products on the high and low bytes of F
  sce_clock_gate u_mult_gate (
    .clk       (clk),
    .enable    (group_zero | (|mult_step[3:0])),
    .scan_en   (scan_en),
    .gated_clk (mult_clk)
  );

  always_ff @(posedge mult_clk) begin
    partial_high <= factor_sample * signed'(factor_reference[SUM_BITS-1:8]);
    partial_low  <= factor_sample * signed'({1'b0, factor_reference[7:0]});
  end

  // Accumulate P_I and P_Q
  assign product = (PRODUCT_BITS'(partial_high) <<< 8) + PRODUCT_BITS'(partial_low);

  always_ff @(posedge mult_clk) begin
    product_first <= product;
  end

  always_ff @(posedge clk) begin
    if (mult_step[1]) begin
      product_i <= product_first + product;
    end
    if (mult_step[3]) begin
      product_q <= product_first - product;
    end
  end

  // Measure the phase step
  sce_cordic_vector #(
    .WIDTH (PRODUCT_BITS)
  ) u_vector (
    .clk   (clk),
    .rst_n (rst_n),
    .start (vector_start),
    .x     (product_i),
    .y     (product_q),
    .done  (vector_done),
    .angle (vector_angle)
  );

  // Hold each group until the step is known
  assign arrival_slot = SLOT_BITS'(v_group % 5'(SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (v_valid && arrival_slot == SLOT_BITS'(k)) begin
          slot_busy[k] <= 1'b1;
        end else if (slot_output[k]) begin
          slot_busy[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (v_valid && arrival_slot == SLOT_BITS'(k)) begin
        slot_age[k]    <= AGE_BITS'(1);
        slot_i[k]      <= v_i;
        slot_q[k]      <= v_q;
        slot_group[k]  <= v_group;
        slot_last[k]   <= v_last;
        slot_anchor[k] <= anchor;
      end else if (slot_busy[k]) begin
        slot_age[k] <= slot_age[k] + AGE_BITS'(1);
      end
    end
  end

  // Pick the slot at each fixed age
  always_comb begin
    rotate_slot = '0;
    output_slot = '0;
    early_slot  = '0;
    for (int k = 0; k < SLOTS; k++) begin
      slot_rotate[k] = slot_busy[k] && slot_age[k] == AGE_BITS'(ROTATE_AGE);
      slot_output[k] = slot_busy[k] && slot_age[k] == AGE_BITS'(OUTPUT_AGE);
      slot_early[k]  = slot_busy[k] && slot_age[k] == AGE_BITS'(EARLY_AGE);
      if (slot_rotate[k]) begin
        rotate_slot = SLOT_BITS'(k);
      end
      if (slot_output[k]) begin
        output_slot = SLOT_BITS'(k);
      end
      if (slot_early[k]) begin
        early_slot = SLOT_BITS'(k);
      end
    end
  end

  // Rotate by the negated step
  sce_cordic_rotate #(
    .IN_BITS  (EST_BITS),
    .OUT_BITS (EST_BITS)
  ) u_rotate (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (|slot_rotate),
    .x         (slot_i[rotate_slot]),
    .y         (slot_q[rotate_slot]),
    .angle     (ANGLE_BITS'(0) - vector_angle),
    .out_valid (rotated_valid),
    .x_out     (rotated_i),
    .y_out     (rotated_q)
  );

  // Send the anchor unrotated
  assign e_valid = |slot_output;
  assign e_i     = slot_anchor[output_slot] ? slot_i[output_slot] : rotated_i;
  assign e_q     = slot_anchor[output_slot] ? slot_q[output_slot] : rotated_q;
  assign e_group = slot_group[output_slot];
  assign e_last  = slot_last[output_slot];

  assign early_valid = |slot_early;
  assign early_group = slot_group[early_slot];

  // Check the fixed schedule
  logic [1:0] ref_load_last;
  logic [4:0] rotate_group;

  always_ff @(posedge clk) begin
    ref_load_last <= {ref_load_last[0], ref_load};
  end

  assign rotate_group = slot_group[rotate_slot];

  check_slot_free: assert property (@(posedge clk) disable iff (!rst_n)
    !v_valid || !slot_busy[arrival_slot] || slot_output[arrival_slot]);
  check_rotated: assert property (@(posedge clk) disable iff (!rst_n)
    rotated_valid == e_valid);
  check_reference: assert property (@(posedge clk) disable iff (!rst_n)
    !group_zero || (|ref_load_last));
  check_angle: assert property (@(posedge clk) disable iff (!rst_n)
    vector_done == (|slot_rotate && rotate_group == 5'd0));

endmodule
