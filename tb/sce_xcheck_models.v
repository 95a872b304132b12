// Four-state models of the kit cells

// SRAM: a write replaces the word, an unknown control or address spoils the
// whole array, and the output is unknown after a cycle without a read
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];
  integer     word;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx) begin
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= 'x;
      rd_out <= 'x;
    end else if (we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else begin
      rd_out <= mem[addr_in];
    end
  end

endmodule

// Clock gate: enable latched while the clock is low
module ICGx2_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
