// Estimate grid check at the top's east pins
//
// Each lane sends a hop's groups 0 to 16 in order and 24 cycles apart
// (interface, Lane protocol). For every estimate of groups 1 to 16 this
// check finds that the lane's estimate before it was the same hop's group
// before it, 24 cycles earlier. It prints each estimate off the grid and a
// summary at the end, and uses no assertion, so that it also judges runs
// with assertions off; tests/test_windows.py reads what it prints. A core
// reset at the pin forgets the groups seen before it.

`timescale 1ns/1ps

module sce_grid_check (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic [3:0]   est_valid,
  input logic [63:0]  est_tag
);

  localparam int GROUP_SPACING   = 24;
  localparam int GROUPS_PER_PART = 17;
  localparam int PRINT_LIMIT     = 10;

  longint      cycle;
  int          checked;
  int          off_grid;
  bit          seen      [4];
  logic [15:0] last_tag  [4];
  longint      last_time [4];

  function automatic string tag_text(input logic [15:0] tag);
    return $sformatf("stream %0d group %0d symbol %0d last %0d", tag[15:11], tag[10:4], tag[3:1], tag[0]);
  endfunction

  task automatic report(input string message);
    off_grid++;
    if (off_grid <= PRINT_LIMIT)
      $display("sce_grid_check: OFF GRID %s", message);
  endtask

  initial begin
    cycle = 0;
    checked = 0;
    off_grid = 0;
    for (int lane = 0; lane < 4; lane++)
      seen[lane] = 1'b0;
  end

  always @(posedge core_clk) begin
    logic [15:0] tag;
    int          group;

    cycle++;
    for (int lane = 0; lane < 4; lane++) begin
      tag = est_tag[16*lane +: 16];
      if (core_rst_n !== 1'b1) begin
        seen[lane] = 1'b0;
      end else if (est_valid[lane] === 1'b1 && tag[10:4] < 7'(4 * GROUPS_PER_PART)) begin
        group = tag[10:4] % GROUPS_PER_PART;
        if (group != 0) begin
          checked++;
          if (!seen[lane] || last_tag[lane][15:11] != tag[15:11] || last_tag[lane][3:1] != tag[3:1]
              || last_tag[lane][10:4] != tag[10:4] - 7'd1)
            report($sformatf("lane %0d: %s at cycle %0d does not follow group %0d of its hop",
                             lane, tag_text(tag), cycle, tag[10:4] - 7'd1));
          else if (cycle - last_time[lane] != GROUP_SPACING)
            report($sformatf("lane %0d: %s at cycle %0d, %0d cycles after the group before, not %0d",
                             lane, tag_text(tag), cycle, cycle - last_time[lane], GROUP_SPACING));
        end
        seen[lane] = 1'b1;
        last_tag[lane] = tag;
        last_time[lane] = cycle;
      end
    end
  end

  final
    $display("sce_grid_check: %0d groups checked, %0d off the grid", checked, off_grid);

endmodule

bind sce_top sce_grid_check u_grid_check (.*);
