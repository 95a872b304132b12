// West lane input and alignment

module sce_top_lanes
  import sce_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             core_rst_n,

  // pins
  input  logic [LANES-1:0]                 tone_valid,
  input  logic [LANES*TONE_WIDTH-1:0]      tone_data,
  input  logic [LANES*TAG_WIDTH-1:0]       tone_tag,

  // lane 0 and the lane check at the input register
  output logic                             lane_valid,
  output logic [TAG_WIDTH-1:0]             lane_tag,
  output logic [LANES-1:1]                 mismatch_event,

  // bank state of the lane 0 tone at the input register
  input  logic                             ref_valid,

  // lanes aligned with the reference read
  output logic [LANES-1:0]                 aligned_valid,
  output logic [LANES*TONE_WIDTH-1:0]      aligned_data,
  output logic [LANES*TAG_WIDTH-1:0]       aligned_tag,
  output logic                             aligned_ref_valid
);

  localparam int ALIGN_STAGES = 3;

  logic [LANES-1:0]            input_valid;
  logic [LANES*TONE_WIDTH-1:0] input_data;
  logic [LANES*TAG_WIDTH-1:0]  input_tag;

  logic [ALIGN_STAGES-1:0][LANES:0]              valid_pipe;
  logic [ALIGN_STAGES-1:0][LANES*TONE_WIDTH-1:0] data_pipe;
  logic [ALIGN_STAGES-1:0][LANES*TAG_WIDTH-1:0]  tag_pipe;

  // register the pins
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= tone_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    input_data <= tone_data;
    input_tag  <= tone_tag;
  end

  assign lane_valid = input_valid[0];
  assign lane_tag   = input_tag[TAG_WIDTH-1:0];

  // compare lanes 1 to 3 with lane 0
  // Tags are compared only where lane 0 is valid, as in the partitions' lane
  // check, since the tag of an idle cycle carries nothing.
  for (genvar lane = 1; lane < LANES; lane++) begin : g_check
    assign mismatch_event[lane] = input_valid[lane] != input_valid[0]
                                  || (input_valid[0]
                                      && input_tag[TAG_WIDTH*lane +: TAG_WIDTH] != input_tag[TAG_WIDTH-1:0]);
  end

  // delay the lanes over the reference read
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[ALIGN_STAGES-2:0], ref_valid, input_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    data_pipe <= {data_pipe[ALIGN_STAGES-2:0], input_data};
    tag_pipe  <= {tag_pipe[ALIGN_STAGES-2:0], input_tag};
  end

  assign aligned_valid     = valid_pipe[ALIGN_STAGES-1][LANES-1:0];
  assign aligned_ref_valid = valid_pipe[ALIGN_STAGES-1][LANES];
  assign aligned_data      = data_pipe[ALIGN_STAGES-1];
  assign aligned_tag       = tag_pipe[ALIGN_STAGES-1];

endmodule
