// -----------------------------------------------------------------------------
// fakeregfile_128x64.v : simulation model of the 128 x 64 register file
// -----------------------------------------------------------------------------

module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             ren_in,
  input             wclk,
  input             rclk
);

  reg [63:0] mem [0:127];

  integer i;

  initial begin
    for (i = 0; i < 128; i = i + 1)
      mem[i] = 64'd0;
    rdata_out = 64'd0;
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
