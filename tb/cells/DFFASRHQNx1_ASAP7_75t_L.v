// -----------------------------------------------------------------------------
// DFFASRHQNx1_ASAP7_75t_L.v : simulation model of the kit flop
// -----------------------------------------------------------------------------

module DFFASRHQNx1_ASAP7_75t_L (
  output reg QN,
  input      D,
  input      RESETN,
  input      SETN,
  input      CLK
);

  // SETN low drives QN low and wins over RESETN, as in the Liberty
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;
  end

endmodule
