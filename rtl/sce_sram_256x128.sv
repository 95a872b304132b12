// 256 x 128 SRAM wrapper

module sce_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Keep the macro idle while scan shifts random values through its drivers
  logic macro_enable;
  assign macro_enable = enable & ~scan_en;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
