// Core reset synchroniser and distribution

module sce_top_reset
  import sce_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_mode,
  output logic             top_rst_n,
  output logic [PARTS-1:0] part_rst_n,
  output logic             core_ready
);

  localparam int PART_STAGES = 2;

  logic                   sync_rst_n;
  logic                   base_rst_n;
  logic [5:0]             hold_count;
  logic [PARTS-1:0][PART_STAGES-1:0] part_pipe;

  // synchronise the pin
  sce_sync u_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (sync_rst_n)
  );

  // Let the tester drive every reset from the pin in scan mode.
  assign base_rst_n = scan_mode ? core_rst_n : sync_rst_n;

  // Hold the core in reset for 64 cycles after the synchronised release, so
  // that the register port always sees the reset.
  always_ff @(posedge core_clk) begin
    if (!base_rst_n) begin
      hold_count <= '0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      hold_count <= hold_count + 1'b1;
      if (hold_count == 6'd63) begin
        core_ready <= 1'b1;
      end
    end
  end

  assign top_rst_n = scan_mode ? core_rst_n : core_ready;

  // partition reset pipes of equal depth
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    always_ff @(posedge core_clk) begin
      if (!base_rst_n) begin
        part_pipe[part] <= '0;
      end else begin
        part_pipe[part] <= {part_pipe[part][PART_STAGES-2:0], core_ready};
      end
    end

    assign part_rst_n[part] = scan_mode ? core_rst_n : part_pipe[part][PART_STAGES-1];
  end

endmodule
