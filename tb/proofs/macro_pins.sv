// -----------------------------------------------------------------------------
// macro_pins.sv : SRAM macros as pins only, for proofs
// -----------------------------------------------------------------------------

// The read data is a register loaded from an undriven net, which the proof
// makes a free value in each cycle of the read clock. A proof that compares
// two designs assumes equal read data wherever it holds every input pin
// equal, which covers any content of the array. The register is kept so that
// the assumption and the read path name one net.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0]            free;
  (* keep *) logic [127:0] data_q;

  always_ff @(posedge clk) begin
    data_q <= free;
  end

  assign rd_out = data_q;

endmodule

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0]            free;
  (* keep *) logic [63:0] data_q;

  always_ff @(posedge rclk) begin
    data_q <= free;
  end

  assign rdata_out = data_q;

endmodule
