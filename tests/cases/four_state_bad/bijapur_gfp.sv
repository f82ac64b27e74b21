// -----------------------------------------------------------------------------
// bijapur_gfp.sv : top whose ready output is never reset
// -----------------------------------------------------------------------------

module bijapur_gfp #(
  parameter int NUM_CLIENTS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pkt_clk,
  input  logic         pkt_rst_n,
  input  logic         odu_clk,
  input  logic         odu_rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_clk,

  input  logic         ing_tvalid,
  output logic         ing_tready,
  input  logic [127:0] ing_tdata,
  input  logic [15:0]  ing_tkeep,
  input  logic         ing_tlast,
  input  logic [3:0]   ing_tdest,
  output logic [15:0]  ing_xoff,

  input  logic         egr_req_valid,
  input  logic [3:0]   egr_req_client,
  output logic [127:0] egr_data,
  output logic         egr_data_valid,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Ready holds its own value and so keeps the unknown it starts with
  always_ff @(posedge pkt_clk) begin
    ing_tready <= ing_tready;
  end

  assign ing_xoff       = '0;
  assign egr_data       = '0;
  assign egr_data_valid = 1'b0;
  assign apb_prdata     = '0;
  assign apb_pready     = apb_psel & apb_penable;
  assign apb_pslverr    = 1'b0;
  assign scan_out       = '0;

endmodule
