// Partition hop control

module sce_part_ctrl
  import sce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // hop control and own lane, after the input register
  input  logic                  hop_valid,
  input  logic                  hop_first,
  input  logic                  hop_last,
  input  logic [4:0]            hop_stream,
  input  logic [1:0]            hop_part,
  input  logic [2:0]            hop_symbol,
  input  logic                  hop_ref_valid,
  input  logic                  tone_valid,
  input  logic [TAG_WIDTH-1:0]  tone_tag,
  input  logic [STREAMS-1:0]    cfg_snr_class,

  // average store swept, and the last group of a hop written
  input  logic                  cleared,
  input  logic                  edge_written,
  input  logic                  ref_issued,

  // least-squares input
  output logic                  ls_valid,

  // hop buffer writes and slope, at the least-squares output
  output logic                  buffer_write,
  output logic [8:0]            buffer_index,
  output logic                  buffer_half,
  output logic                  slope_first,
  output logic                  slope_last,

  // readback
  output logic                  read_start,
  output logic                  read_half,
  output logic                  rotate_start,
  output logic                  wiener_first,
  output logic                  wiener_class,

  // reference read and hop decision
  output logic                  ref_request,
  output logic [10:0]           ref_word,
  output logic                  decided_use_sum,
  output logic                  decided_hidden,
  output logic                  decided_shadow,
  output logic                  decided_anchor,
  output logic                  decided_keep,
  output logic                  decided_fold,
  output logic                  decided_aligned,
  output logic [3:0]            decided_count,
  output logic [3:0]            decided_count_next,
  output logic [4:0]            decided_stream,
  output logic [6:0]            decided_group_base,
  output logic [2:0]            decided_symbol,
  output logic [10:0]           decided_word_base,

  // counters, registered at the partition boundary
  output logic [STAT_WIDTH-1:0] stat_lane_drops,
  output logic [STAT_WIDTH-1:0] stat_left_out
);

  // Hold the checks off until rst_n has been low at two edges in a row. Gate
  // simulation starts every register at random, so rst_n can read low at one
  // edge at time zero before any reset has acted, while a check's own
  // registers still hold their random start. The pin reset takes five
  // core_clk edges to reach rst_n in functional mode.
  logic reset_low  = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= !rst_n;
    if (!rst_n && reset_low) begin
      reset_seen <= 1'b1;
    end
  end

  function automatic int width_of(input int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width++;
    end
    return width;
  endfunction

  // Schedule, in cycles after the hop's last tone is in the input register
  // Group 0 reaches the phase unit at GROUP_ZERO. Its reference is read five
  // cycles earlier, or six when the store port is taken, so that F is
  // registered before V(0) arrives.
  localparam int READ_START   = READBACK_DELAY - DEROTATE_LATENCY - HOP_BUFFER_LATENCY - 1;
  localparam int ROTATE_START = READBACK_DELAY - DEROTATE_LATENCY - 1;
  localparam int FIRST_TAP    = READBACK_DELAY;
  localparam int GROUP_ZERO   = FIRST_TAP + 12 * WIENER_WINDOWS + 11 + WIENER_TAIL;
  localparam int DECIDE       = GROUP_ZERO - 5;
  localparam int FETCH_LOWER  = DECIDE - 2;
  localparam int OWE          = DECIDE + 3;
  localparam int TIME_BITS    = width_of(OWE);

  localparam int LAST_TONE = TONES_PER_HOP - 1;
  localparam int FLAGS     = STREAMS * PARTS;

  // hop on lane 0
  logic                 hop_open;
  logic [8:0]           tone_count;
  logic [4:0]           open_stream;
  logic [1:0]           open_part;
  logic [2:0]           open_symbol;
  logic                 open_ref_valid;
  logic                 open_lane_same;
  logic                 open_slot_start;
  logic [2:0]           last_symbol;
  logic                 slot_carry;
  logic                 armed;
  logic                 write_half;

  logic                 starting;
  logic                 continuing;
  logic                 closing;
  logic                 complete;
  logic [8:0]           tone_index;
  logic                 lane_same;
  logic                 lane_ok;
  logic                 ref_ok;
  logic                 slot_start;
  logic                 hop_slot_start;
  logic                 carry;
  logic                 accepted;
  logic                 lane_drop;
  logic                 arm;

  // hop awaiting readback and decision
  logic                 scheduled;
  logic [TIME_BITS-1:0] schedule_time;
  logic [4:0]           closed_stream;
  logic [1:0]           closed_part;
  logic [2:0]           closed_symbol;
  logic                 closed_half;
  logic                 closed_slot_start;
  logic                 closed_armed;
  logic [4:0]           wiener_stream;
  logic                 class_turn;
  logic [4:0]           class_stream;

  // flags of each stream and part, indexed by {stream, part}
  logic [FLAGS-1:0]     flag_aligned;
  logic [FLAGS-1:0]     flag_combined;
  logic [3:0]           flag_count [FLAGS];
  logic                 flag_clk;

  logic [6:0]           own_index;
  logic [6:0]           lower_index;
  logic [6:0]           fetch_index;
  logic                 fetch_lower;
  logic                 fetch_own;
  logic                 fetched_aligned;
  logic                 fetched_combined;
  logic [3:0]           fetched_count;
  logic                 own_aligned;
  logic                 own_combined;
  logic [3:0]           own_count;
  logic                 lower_aligned;
  logic [3:0]           lower_count;

  // last hop combined, with its own flags from before it
  logic                 last_valid;
  logic [4:0]           last_stream;
  logic [1:0]           last_part;
  logic                 last_aligned;
  logic [3:0]           last_count;
  logic [1:0]           edges_owed;
  logic                 hidden;
  logic                 hidden_now;
  logic                 neighbour_aligned;
  logic [3:0]           neighbour_count;

  logic                 decide;
  logic                 fold;
  logic                 has_reference;
  logic                 anchor;
  logic                 use_sum;
  logic                 left_out;
  logic [3:0]           count_next;
  logic [10:0]          stream_base;
  logic [6:0]           part_base;

  logic [LS_LATENCY-1:0] delay_write;
  logic [LS_LATENCY-1:0] delay_first;
  logic [LS_LATENCY-1:0] delay_last;
  logic [LS_LATENCY-1:0] delay_half;
  logic [8:0]            delay_index [LS_LATENCY];

  // Follow the hop on lane 0
  assign starting   = hop_valid && hop_first;
  assign continuing = hop_valid && !hop_first && hop_open;
  assign tone_index = starting ? 9'd0 : tone_count;
  assign closing    = hop_valid && hop_last && (starting || hop_open);
  assign complete   = closing && tone_index == 9'(LAST_TONE);

  // Compare the own lane with lane 0 in every cycle of the hop
  // Tags are compared only where lane 0 is valid, since the tag of an idle
  // cycle carries nothing.
  assign lane_same = tone_valid == hop_valid
                  && (!hop_valid || tone_tag == {hop_stream, hop_part, hop_symbol, hop_first, hop_last});
  assign lane_ok   = lane_same && (starting || open_lane_same);
  assign ref_ok    = starting ? hop_ref_valid : open_ref_valid;

  assign slot_start     = starting && hop_symbol < last_symbol;
  assign hop_slot_start = starting ? slot_start : open_slot_start;
  assign carry          = slot_carry || (starting && hop_open && open_slot_start);
  assign accepted       = complete && ref_ok && lane_ok;
  assign lane_drop      = complete && ref_ok && !lane_ok;
  assign arm            = starting && cleared && hop_symbol == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_open    <= 1'b0;
      last_symbol <= '0;
      slot_carry  <= 1'b0;
      armed       <= 1'b0;
      write_half  <= 1'b0;
    end else begin
      if (starting) begin
        hop_open    <= !hop_last;
        last_symbol <= hop_symbol;
      end else if (continuing && hop_last) begin
        hop_open <= 1'b0;
      end

      // A slot start seen on a dropped hop passes to the next accepted hop
      if (accepted) begin
        slot_carry <= 1'b0;
      end else if (closing) begin
        slot_carry <= carry || hop_slot_start;
      end else begin
        slot_carry <= carry;
      end

      armed <= armed || arm;

      // Toggle the ping-pong half only for a hop that is read back
      if (accepted) begin
        write_half <= !write_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      tone_count      <= 9'd1;
      open_stream     <= hop_stream;
      open_part       <= hop_part;
      open_symbol     <= hop_symbol;
      open_ref_valid  <= hop_ref_valid;
      open_slot_start <= slot_start;
    end else if (continuing && tone_count != 9'(TONES_PER_HOP)) begin
      tone_count <= tone_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      open_lane_same <= lane_same;
    end else if (hop_open) begin
      open_lane_same <= open_lane_same && lane_same;
    end
  end

  // Write the first 408 tones of a hop
  assign ls_valid = (starting || continuing) && tone_index < 9'(TONES_PER_HOP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_write <= '0;
    end else begin
      delay_write <= {delay_write[LS_LATENCY-2:0], ls_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_first    <= {delay_first[LS_LATENCY-2:0], starting};
    delay_last     <= {delay_last[LS_LATENCY-2:0], complete};
    delay_half     <= {delay_half[LS_LATENCY-2:0], write_half};
    delay_index[0] <= tone_index;
    for (int k = 1; k < LS_LATENCY; k++) begin
      delay_index[k] <= delay_index[k-1];
    end
  end

  assign buffer_write = delay_write[LS_LATENCY-1];
  assign buffer_index = delay_index[LS_LATENCY-1];
  assign buffer_half  = delay_half[LS_LATENCY-1];
  assign slope_first  = delay_first[LS_LATENCY-1];
  assign slope_last   = delay_last[LS_LATENCY-1];

  // Schedule the readback and the decision from the last tone
  // Accepted hops close at least 408 cycles apart, and the schedule ends
  // well before that, so one hop is scheduled at a time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scheduled     <= 1'b0;
      schedule_time <= '0;
    end else if (accepted) begin
      scheduled     <= 1'b1;
      schedule_time <= TIME_BITS'(1);
    end else if (scheduled) begin
      scheduled     <= schedule_time != TIME_BITS'(OWE);
      schedule_time <= schedule_time + TIME_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      closed_stream     <= open_stream;
      closed_part       <= open_part;
      closed_symbol     <= open_symbol;
      closed_half       <= write_half;
      closed_slot_start <= carry || open_slot_start;
      closed_armed      <= armed;
    end
  end

  assign read_start   = scheduled && schedule_time == TIME_BITS'(READ_START);
  assign read_half    = closed_half;
  assign rotate_start = scheduled && schedule_time == TIME_BITS'(ROTATE_START);
  assign wiener_first = scheduled && schedule_time == TIME_BITS'(FIRST_TAP);
  assign decide       = scheduled && schedule_time == TIME_BITS'(DECIDE);
  assign ref_request  = decide;

  // Register the SNR class of the hop for the Wiener input
  // The class changes with the hop's first tap, which follows the previous
  // hop's last tap directly when hops follow with no gap. The 32-way select
  // is registered to keep it off the tap multiplexers' path, so a class write
  // reaches the taps one cycle after it reaches this unit.
  assign class_turn   = scheduled && schedule_time == TIME_BITS'(FIRST_TAP - 1);
  assign class_stream = class_turn ? closed_stream : wiener_stream;

  always_ff @(posedge clk) begin
    if (class_turn) begin
      wiener_stream <= closed_stream;
    end
    wiener_class <= cfg_snr_class[class_stream];
  end

  // Fetch the flags of the part below, then of the hop's own part
  // The fetch steps are registered from the schedule a cycle ahead, because
  // the part select drives the whole flag multiplexer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_lower <= 1'b0;
      fetch_own   <= 1'b0;
    end else begin
      fetch_lower <= scheduled && !accepted && schedule_time == TIME_BITS'(FETCH_LOWER - 1);
      fetch_own   <= fetch_lower;
    end
  end

  assign own_index   = {closed_stream, closed_part};
  assign lower_index = {closed_stream, closed_part - 2'd1};
  assign fetch_index = fetch_lower ? lower_index : own_index;

  assign fetched_aligned = flag_aligned[fetch_index];
  assign fetched_combined = flag_combined[fetch_index];
  assign fetched_count   = flag_count[fetch_index];

  always_ff @(posedge clk) begin
    if (fetch_lower) begin
      lower_aligned <= fetched_aligned;
      lower_count   <= fetched_count;
    end
    if (fetch_own) begin
      own_aligned <= fetched_aligned;
      own_combined <= fetched_combined;
      own_count   <= fetched_count;
    end
  end

  // Hide the lower part's hop when it was the last one combined
  // Its last group may still be on its way to the store, so the reference
  // row takes that part's flags from before the hop, and the reference value
  // comes from before it as well.
  assign hidden = last_valid && closed_part != 2'd0 && last_stream == closed_stream
               && last_part == closed_part - 2'd1;

  assign neighbour_aligned = hidden ? last_aligned : lower_aligned;
  assign neighbour_count   = hidden ? last_count : lower_count;

  // Decide the hop: pending, fold, reference and left out
  // A part is pending when it has hops and none was combined since the last
  // slot start, so a flag of combining in this slot stands for the pending
  // flag, and a slot start clears it for every part.
  assign fold = own_count != 4'd0 && (!own_combined || closed_slot_start);

  always_comb begin
    if (closed_part == 2'd0) begin
      has_reference = 1'b1;
      anchor        = !own_aligned && own_count == 4'd0;
      use_sum       = !own_aligned;
    end else begin
      has_reference = neighbour_aligned || neighbour_count != 4'd0;
      anchor        = 1'b0;
      use_sum       = !neighbour_aligned;
    end
  end

  assign left_out   = !closed_armed || !has_reference || (!fold && own_count == 4'd8);
  assign count_next = (fold ? 4'd0 : own_count) + 4'd1;

  // Address the group-0 word of the hop and its reference
  assign stream_base = 11'(closed_stream[3:0]) * 11'd68;
  assign part_base   = 7'(closed_part) * 7'd17;
  assign ref_word    = stream_base + 11'(part_base) - 11'(closed_part != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_keep <= 1'b0;
    end else if (decide) begin
      decided_keep <= !left_out;
    end
  end

  // Follow the last hop combined and whether its last group is written
  // A hop owes its last write from OWE on, after its own reference read, so
  // that the count seen by that read covers only the hops before it. At most
  // two hops owe it: with no gap between hops, the one before the last is
  // still writing when the last is decided.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      edges_owed <= '0;
    end else begin
      if (decide && !left_out) begin
        last_valid <= 1'b1;
      end
      edges_owed <= edges_owed + 2'(scheduled && schedule_time == TIME_BITS'(OWE) && decided_keep)
                  - 2'(edge_written);
    end
  end

  always_ff @(posedge clk) begin
    if (decide && !left_out) begin
      last_stream  <= closed_stream;
      last_part    <= closed_part;
      last_aligned <= own_aligned;
      last_count   <= own_count;
    end
  end

  // Take the reference from the shadow once the store holds the newer value
  // The store may delay the read by one cycle, so the choice is made when it
  // is issued.
  assign hidden_now = decide ? hidden : decided_hidden;

  always_ff @(posedge clk) begin
    if (ref_issued) begin
      decided_shadow <= hidden_now && edges_owed == 2'd0;
    end
  end

  // Keep the decision on the flags' gated clock, which also opens in reset
  always_ff @(posedge flag_clk) begin
    decided_hidden     <= hidden;
    decided_fold       <= fold;
    decided_aligned    <= own_aligned;
    decided_count      <= own_count;
    decided_count_next <= count_next;
    decided_anchor     <= anchor;
    decided_use_sum    <= use_sum;
    decided_stream     <= closed_stream;
    decided_group_base <= part_base;
    decided_symbol     <= closed_symbol;
    decided_word_base  <= stream_base + 11'(part_base);
  end

  // Update the flags
  // The flags load only at a decision, so their clock is gated. Reset must
  // open the gate to clear them.
  sce_clock_gate u_flag_gate (
    .clk       (clk),
    .enable    (decide | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (!rst_n) begin
      flag_aligned  <= '0;
      flag_combined <= '0;
      for (int k = 0; k < FLAGS; k++) begin
        flag_count[k] <= '0;
      end
    end else begin
      for (int k = 0; k < FLAGS; k++) begin
        if (!left_out && own_index == 7'(k)) begin
          flag_aligned[k]  <= flag_aligned[k] || fold;
          flag_combined[k] <= 1'b1;
          flag_count[k]    <= count_next;
        end else if (closed_slot_start) begin
          flag_combined[k] <= 1'b0;
        end
      end
    end
  end

  // Count lane drops and left-out hops, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_lane_drops <= '0;
      stat_left_out   <= '0;
    end else begin
      if (lane_drop && stat_lane_drops != '1) begin
        stat_lane_drops <= stat_lane_drops + 1'b1;
      end
      if (decide && left_out && closed_armed && stat_left_out != '1) begin
        stat_left_out <= stat_left_out + 1'b1;
      end
    end
  end

  // Check that one hop is scheduled at a time and the last writes are owed by two at most
  check_one_scheduled: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(accepted && scheduled));
  check_edges_owed: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    edges_owed != 2'd3 && !(edges_owed == 2'd0 && edge_written));

endmodule
