// Hop, slot and readback sequencer

module sce_top_sequencer
  import sce_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // lane 0 at the input register
  input  logic                  lane_valid,
  input  logic [TAG_WIDTH-1:0]  lane_tag,

  // bank state
  input  logic                  commit_write,
  output logic                  bank_valid,
  output logic                  active_bank,
  output logic                  commit_pending,
  output logic                  late_event,
  output logic [STAT_WIDTH-1:0] malformed_count,

  // reference read for the tone
  output logic                  ref_read,
  output logic                  ref_bank,
  output logic [7:0]            ref_address,
  output logic [2:0]            ref_entry,
  output logic                  ref_valid,

  // readback tone
  output logic                  readback_valid,
  output logic [4:0]            readback_position,
  output logic [4:0]            readback_window,
  output logic [1:0]            readback_rotation
);

  localparam int LAST_TONE      = TONES_PER_HOP - 1;
  localparam int FIRST_OFFSET   = 12 * (WIENER_WINDOWS - 1);
  localparam int FIRST_POSITION = FIRST_OFFSET % TONES_PER_GROUP;
  localparam int FIRST_WINDOW   = FIRST_OFFSET / TONES_PER_GROUP;
  localparam int FIRST_ROTATION = FIRST_WINDOW % WIENER_WINDOWS;

  logic       tone_first;
  logic       tone_last;
  logic [1:0] tone_part;
  logic [2:0] tone_symbol;

  logic       hop_open;
  logic [8:0] hop_count;
  logic [1:0] hop_part;
  logic [2:0] last_symbol;

  logic       opens;
  logic       in_hop;
  logic       closes;
  logic [8:0] tone_index;
  logic       well_formed;
  logic       cut_open;
  logic       cut_close;
  logic       stray_last;
  logic       slot_start;
  logic       swap;
  logic [1:0] malformed_step;
  logic [STAT_WIDTH:0] malformed_sum;
  logic [1:0] part_select;
  logic [7:0] part_base;

  logic       start_pending;
  logic [8:0] start_count;
  logic       launch;
  logic [8:0] readback_tone;

  assign tone_first  = lane_tag[1];
  assign tone_last   = lane_tag[0];
  assign tone_part   = lane_tag[6:5];
  assign tone_symbol = lane_tag[4:2];

  // classify the tone
  assign opens       = lane_valid && tone_first;
  assign in_hop      = lane_valid && (tone_first || hop_open);
  assign closes      = in_hop && tone_last;
  assign tone_index  = tone_first ? 9'd0 : hop_count;
  assign well_formed = closes && tone_index == 9'(LAST_TONE);
  assign cut_open    = opens && hop_open;
  assign cut_close   = closes && !well_formed;
  assign stray_last  = lane_valid && tone_last && !in_hop;
  // The first hop after reset finds no lower symbol before it, so it does
  // not start a slot.
  assign slot_start  = opens && tone_symbol < last_symbol;

  // track the open hop
  // The count stops at 408, which is enough to tell a long hop.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hop_open    <= 1'b0;
      hop_count   <= '0;
      hop_part    <= '0;
      last_symbol <= '0;
    end else begin
      if (in_hop) begin
        hop_open <= !tone_last;
        if (tone_index != 9'(TONES_PER_HOP)) begin
          hop_count <= tone_index + 1'b1;
        end else begin
          hop_count <= tone_index;
        end
      end
      if (opens) begin
        hop_part    <= tone_part;
        last_symbol <= tone_symbol;
      end
    end
  end

  // count malformed hops
  // A first flag that cuts an open hop and closes at once counts twice.
  assign malformed_step = 2'(cut_open) + 2'(cut_close || stray_last);
  assign malformed_sum  = {1'b0, malformed_count} + (STAT_WIDTH + 1)'(malformed_step);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      malformed_count <= '0;
    end else if (malformed_sum[STAT_WIDTH]) begin
      malformed_count <= '1;
    end else begin
      malformed_count <= malformed_sum[STAT_WIDTH-1:0];
    end
  end

  // swap the banks at a slot start
  assign swap       = slot_start && commit_pending;
  assign late_event = slot_start && !commit_pending;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bank_valid     <= 1'b0;
      active_bank    <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      if (swap) begin
        bank_valid     <= 1'b1;
        active_bank    <= !active_bank;
        commit_pending <= 1'b0;
      end else if (commit_write) begin
        commit_pending <= 1'b1;
      end
    end
  end

  // read the reference word of the tone from the active bank
  assign part_select = tone_first ? tone_part : hop_part;

  always_comb begin
    case (part_select)
      2'd0:    part_base = 8'd0;
      2'd1:    part_base = 8'(REF_WORDS_PER_PART);
      2'd2:    part_base = 8'(2 * REF_WORDS_PER_PART);
      default: part_base = 8'(3 * REF_WORDS_PER_PART);
    endcase
  end

  assign ref_read    = in_hop && tone_index[2:0] == 3'd0 && tone_index != 9'(TONES_PER_HOP);
  assign ref_bank    = active_bank ^ swap;
  assign ref_address = part_base + 8'(tone_index[8:3]);
  assign ref_entry   = tone_index[2:0];
  assign ref_valid   = bank_valid || swap;

  // wait from a well-formed hop's last tone to its readback
  // The hop control reaches the partition pins four cycles after this stage
  // and the taps three cycles after the readback registers, so counting
  // READBACK_DELAY cycles here puts tap 0 at the pins READBACK_DELAY cycles
  // after hop_last. The count needs READBACK_DELAY between 1 and 407.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_pending <= 1'b0;
      start_count   <= '0;
    end else if (well_formed) begin
      start_pending <= 1'b1;
      start_count   <= 9'(READBACK_DELAY);
    end else if (start_pending) begin
      start_count <= start_count - 1'b1;
      if (start_count == 9'd1) begin
        start_pending <= 1'b0;
      end
    end
  end

  assign launch = start_pending && start_count == 9'd1;

  // step through the readback tones
  // The window counts the groups of 24 tones, and the rotation is the window
  // modulo the window count. The position runs on between hops, so that a
  // tap read of the register port always meets its position.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      readback_valid    <= 1'b0;
      readback_tone     <= '0;
      readback_position <= '0;
      readback_window   <= '0;
      readback_rotation <= '0;
    end else if (launch) begin
      readback_valid    <= 1'b1;
      readback_tone     <= '0;
      readback_position <= 5'(FIRST_POSITION);
      readback_window   <= 5'(FIRST_WINDOW);
      readback_rotation <= 2'(FIRST_ROTATION);
    end else begin
      if (readback_valid) begin
        readback_tone <= readback_tone + 1'b1;
        if (readback_tone == 9'(LAST_TONE)) begin
          readback_valid <= 1'b0;
        end
      end
      if (readback_position == 5'(TONES_PER_GROUP - 1)) begin
        readback_position <= '0;
        readback_window   <= readback_window + 1'b1;
        if (readback_rotation == 2'(WIENER_WINDOWS - 1)) begin
          readback_rotation <= '0;
        end else begin
          readback_rotation <= readback_rotation + 1'b1;
        end
      end else begin
        readback_position <= readback_position + 1'b1;
      end
    end
  end

endmodule
