// -----------------------------------------------------------------------------
// ram_2clk_128x64.sv : two-clock 128 x 64 register file wrapper
// -----------------------------------------------------------------------------

module ram_2clk_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  // Shift must never write or read the array
  logic write_enable;
  logic read_enable;

  assign write_enable = wen & ~scan_en;
  assign read_enable  = ren & ~scan_en;

  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .rclk      (rclk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
