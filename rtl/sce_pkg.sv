// Sounding channel estimator package

package sce_pkg;

  // sizing
  parameter int WIENER_WINDOWS = 1;

  // traffic
  localparam int LANES           = 4;
  localparam int STREAMS         = 32;
  localparam int PARTS           = 4;
  localparam int SYMBOLS         = 8;
  localparam int TONES_PER_HOP   = 408;
  localparam int TONES_PER_GROUP = 24;
  localparam int GROUPS_PER_PART = 17;
  localparam int GROUPS          = PARTS * GROUPS_PER_PART;

  // port formats
  localparam int TONE_WIDTH  = 24;
  localparam int SAMPLE_BITS = 12;
  localparam int TAG_WIDTH   = 12;
  localparam int REF_WIDTH   = 16;
  localparam int EST_WIDTH   = 28;
  localparam int EST_BITS    = 14;
  localparam int EST_TAG_WIDTH = 16;
  localparam int TAP_BITS    = 16;
  localparam int COEF_WIDTH  = 2 * WIENER_WINDOWS * TAP_BITS;
  localparam int STAT_WIDTH  = 16;

  // Wiener tap sets of one class: interior, first edge, last edge
  localparam int TAPS_INTERIOR  = TONES_PER_GROUP * WIENER_WINDOWS;
  localparam int TAPS_EDGE      = 12 * WIENER_WINDOWS + 12;
  localparam int TAPS_PER_CLASS = 48 * WIENER_WINDOWS + 24;
  localparam int TAP_FIRST_BASE = TAPS_INTERIOR;
  localparam int TAP_LAST_BASE  = TAPS_INTERIOR + TAPS_EDGE;

  // internal arithmetic
  localparam int H_BITS     = 16;
  localparam int ANGLE_BITS = 16;
  localparam int CORDIC_ITERATIONS = 14;

  // CORDIC arctangent table, in 2^-16 of a turn
  function automatic logic [ANGLE_BITS-1:0] cordic_atan(input int iteration);
    case (iteration)
      0:       return 16'd8192;
      1:       return 16'd4836;
      2:       return 16'd2555;
      3:       return 16'd1297;
      4:       return 16'd651;
      5:       return 16'd326;
      6:       return 16'd163;
      7:       return 16'd81;
      8:       return 16'd41;
      9:       return 16'd20;
      10:      return 16'd10;
      11:      return 16'd5;
      12:      return 16'd3;
      default: return 16'd1;
    endcase
  endfunction
  localparam int AVG_BITS   = 15;
  localparam int SUM_BITS   = 17;

  // partition datapath latencies
  localparam int VECTOR_LATENCY     = 15;
  localparam int ROTATE_LATENCY     = CORDIC_ITERATIONS + 2;
  localparam int LS_LATENCY         = 2;
  localparam int SLOPE_LATENCY      = 3 + VECTOR_LATENCY;
  localparam int HOP_BUFFER_LATENCY = 3;
  localparam int DEROTATE_LATENCY   = ROTATE_LATENCY;
  localparam int WIENER_TAIL        = 3;
  localparam int PHASE_LATENCY      = 6 + VECTOR_LATENCY + CORDIC_ITERATIONS + 2;

  // memories
  localparam int SRAM_WORDS      = 256;
  localparam int SRAM_ADDR_BITS  = 8;
  localparam int SRAM_BITS       = 128;
  localparam int AVG_SRAMS       = 5;
  localparam int REF_WORDS       = 204;
  localparam int REF_WORDS_PER_PART = 51;

  // Cycles from hop_last at the partition pins to coef_data of readback tone 0 at the pins
  // The readback starts as the slope leaves sce_slope, and the taps then meet
  // the derotated tone at the Wiener input behind the partition's input register.
  localparam int READBACK_DELAY = 1 + LS_LATENCY + SLOPE_LATENCY + DEROTATE_LATENCY;

endpackage
