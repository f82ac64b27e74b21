// -----------------------------------------------------------------------------
// ram_sp_256x128.sv : single-port 256 x 128 SRAM wrapper
// -----------------------------------------------------------------------------

module ram_sp_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Shift must never write or read the array
  logic chip_enable;
  logic write_enable;

  assign chip_enable  = ce & ~scan_en;
  assign write_enable = we & ~scan_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
