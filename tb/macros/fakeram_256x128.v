// -----------------------------------------------------------------------------
// fakeram_256x128.v : simulation model of the 256 x 128 SRAM
// -----------------------------------------------------------------------------

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  integer i;

  initial begin
    for (i = 0; i < 256; i = i + 1)
      mem[i] = 128'd0;
    rd_out = 128'd0;
  end

  // A write replaces the word and leaves the read data as it was
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
