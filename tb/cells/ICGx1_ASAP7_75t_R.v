// -----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v : simulation model of the kit clock gate
// -----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
