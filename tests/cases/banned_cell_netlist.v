// Netlist with one banned cell, an x1 clock gate
module banned_case (
  input  clk,
  input  enable,
  input  scan_en,
  input  a,
  input  b,
  output gated_clk,
  output y
);

  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  NAND2x1_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(y));

endmodule
