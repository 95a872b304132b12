// Wiener tap store and selection

module sce_top_taps
  import sce_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  // register port
  input  logic                  tap_write,
  input  logic                  tap_class,
  input  logic [7:0]            tap_index,
  input  logic [TAP_BITS-1:0]   write_data,
  output logic [TAP_BITS-1:0]   read_data,
  output logic                  read_match,

  // readback tone from the sequencer
  input  logic                  readback_valid,
  input  logic [4:0]            readback_position,
  input  logic [4:0]            readback_window,
  input  logic [1:0]            readback_rotation,

  // taps of both classes, two cycles later
  output logic [COEF_WIDTH-1:0] coef_data
);

  localparam int W         = WIENER_WINDOWS;
  localparam int CLASSES   = 2;
  localparam int SETS      = 3;
  localparam int POSITIONS = TONES_PER_GROUP;
  localparam int FIRST_EDGE_START = 12 * W - 12;
  localparam int LAST_WINDOW      = GROUPS_PER_PART - 1;

  localparam int SET_INTERIOR   = 0;
  localparam int SET_FIRST_EDGE = 1;
  localparam int SET_LAST_EDGE  = 2;

  // Each window spans W blocks of 24 positions. The two edge sets sit in
  // that span where their windows' tones fall, so that one position selects
  // the tap of every block, window and set at once.
  function automatic int tap_of(int set, int span_position);
    int offset;
    tap_of = -1;
    if (set == SET_INTERIOR) begin
      tap_of = span_position;
    end else if (set == SET_FIRST_EDGE) begin
      offset = span_position - FIRST_EDGE_START;
      if (offset >= 0 && offset < TAPS_EDGE) begin
        tap_of = TAP_FIRST_BASE + offset;
      end
    end else if (span_position < TAPS_EDGE) begin
      tap_of = TAP_LAST_BASE + span_position;
    end
  endfunction

  logic [CLASSES-1:0][TAPS_PER_CLASS-1:0][TAP_BITS-1:0] taps;
  logic [CLASSES-1:0][SETS-1:0][W-1:0][POSITIONS-1:0][TAP_BITS-1:0] column;
  logic [CLASSES-1:0][SETS-1:0][W-1:0][TAP_BITS-1:0]       group;

  logic [W-1:0][SETS-1:0] group_set;
  logic [W-1:0][W-1:0]    group_slot;
  logic [4:0]             group_position;
  logic [POSITIONS-1:0]   position_hot;

  logic [CLASSES-1:0][SETS-1:0][W-1:0] span_select;
  logic [CLASSES-1:0][SETS-1:0][W-1:0] read_select;
  logic [CLASSES*SETS*W:0][TAP_BITS-1:0] read_merged;
  logic [4:0]             read_position;
  logic [7:0]             span_position;
  logic [1:0]             span_set;
  logic [1:0]             span_block;
  logic [4:0]             span_remainder;

  // store the taps, one clock gate a word
  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class
    for (genvar tap = 0; tap < TAPS_PER_CLASS; tap++) begin : g_tap
      logic                tap_clk;
      logic [TAP_BITS-1:0] value;

      sce_clock_gate u_gate (
        .clk       (core_clk),
        .enable    (tap_write && tap_class == 1'(class_index) && tap_index == 8'(tap)),
        .scan_en   (scan_en),
        .gated_clk (tap_clk)
      );

      always_ff @(posedge tap_clk) begin
        value <= write_data;
      end

      assign taps[class_index][tap] = value;
    end
  end

  // decode the position once for all columns
  // A one-hot select maps each column to an AND-OR tree, about half the cells
  // of a binary multiplexer tree over the tap flip-flops' inverted outputs.
  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      position_hot[position] = readback_position == 5'(position);
    end
  end

  // arrange each set and block as a column of positions
  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_column_class
    for (genvar set = 0; set < SETS; set++) begin : g_set
      for (genvar block = 0; block < W; block++) begin : g_block
        for (genvar position = 0; position < POSITIONS; position++) begin : g_position
          localparam int TAP = tap_of(set, POSITIONS * block + position);
          if (TAP >= 0) begin : g_used
            assign column[class_index][set][block][position] = taps[class_index][TAP];
          end else begin : g_unused
            assign column[class_index][set][block][position] = '0;
          end
        end

        // select the position of every column
        always_ff @(posedge core_clk) begin
          logic [TAP_BITS-1:0] selected;
          selected = '0;
          for (int position = 0; position < POSITIONS; position++) begin
            if (position_hot[position]) begin
              selected = selected | column[class_index][set][block][position];
            end
          end
          group[class_index][set][block] <= selected;
        end
      end
    end
  end

  // find the set and the slot of each block's window
  for (genvar block = 0; block < W; block++) begin : g_window
    logic [5:0] window;
    logic [2:0] rotation;
    logic [1:0] slot;

    // Block b holds the window that began b blocks before the newest one.
    assign window   = {1'b0, readback_window} - 6'(block);
    assign rotation = {1'b0, readback_rotation} - 3'(block);
    assign slot     = rotation[2] ? 2'(rotation + 3'(W)) : rotation[1:0];

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        group_set[block]  <= '0;
        group_slot[block] <= '0;
      end else begin
        group_set[block]  <= '0;
        group_slot[block] <= '0;
        if (readback_valid && !window[5] && window[4:0] <= 5'(LAST_WINDOW)) begin
          for (int slot_index = 0; slot_index < W; slot_index++) begin
            group_slot[block][slot_index] <= slot == 2'(slot_index);
          end
          if (window[4:0] == 5'd0) begin
            group_set[block][SET_FIRST_EDGE] <= 1'b1;
          end else if (window[4:0] == 5'(LAST_WINDOW)) begin
            group_set[block][SET_LAST_EDGE] <= 1'b1;
          end else begin
            group_set[block][SET_INTERIOR] <= 1'b1;
          end
        end
      end
    end
  end

  // route each block to its window's slot
  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_coef_class
    for (genvar slot = 0; slot < W; slot++) begin : g_slot
      logic [W*SETS:0][TAP_BITS-1:0] merged;

      assign merged[0] = '0;
      for (genvar block = 0; block < W; block++) begin : g_block
        for (genvar set = 0; set < SETS; set++) begin : g_set
          assign merged[SETS * block + set + 1] = merged[SETS * block + set]
                                                  | (group_slot[block][slot] && group_set[block][set]
                                                     ? group[class_index][set][block] : '0);
        end
      end

      always_ff @(posedge core_clk) begin
        coef_data[TAP_BITS * (W * class_index + slot) +: TAP_BITS] <= merged[W * SETS];
      end
    end
  end

  // locate a tap for the register port
  always_comb begin
    if (tap_index < 8'(TAP_FIRST_BASE)) begin
      span_set      = 2'(SET_INTERIOR);
      span_position = tap_index;
    end else if (tap_index < 8'(TAP_LAST_BASE)) begin
      span_set      = 2'(SET_FIRST_EDGE);
      span_position = tap_index - 8'(TAP_FIRST_BASE - FIRST_EDGE_START);
    end else begin
      span_set      = 2'(SET_LAST_EDGE);
      span_position = tap_index - 8'(TAP_LAST_BASE);
    end
    if (span_position >= 8'(2 * POSITIONS)) begin
      span_block      = 2'd2;
      span_remainder  = 5'(span_position - 8'(2 * POSITIONS));
    end else if (span_position >= 8'(POSITIONS)) begin
      span_block      = 2'd1;
      span_remainder  = 5'(span_position - 8'(POSITIONS));
    end else begin
      span_block      = 2'd0;
      span_remainder  = 5'(span_position);
    end
  end

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_read_class
    for (genvar set = 0; set < SETS; set++) begin : g_set
      for (genvar block = 0; block < W; block++) begin : g_block
        assign span_select[class_index][set][block] = tap_class == 1'(class_index)
                                                      && span_set == 2'(set)
                                                      && span_block == 2'(block);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    read_select    <= span_select;
    read_position  <= span_remainder;
    group_position <= readback_position;
  end

  // A tap is read when its position passes through the group registers.
  assign read_match = group_position == read_position;

  assign read_merged[0] = '0;
  for (genvar index = 0; index < CLASSES * SETS * W; index++) begin : g_read
    assign read_merged[index + 1] = read_merged[index]
                                    | (read_select[index / (SETS * W)][(index / W) % SETS][index % W]
                                       ? group[index / (SETS * W)][(index / W) % SETS][index % W] : '0);
  end

  assign read_data = read_merged[CLASSES * SETS * W];

endmodule
