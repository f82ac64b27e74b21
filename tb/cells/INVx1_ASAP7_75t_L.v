// -----------------------------------------------------------------------------
// INVx1_ASAP7_75t_L.v : simulation model of the kit inverter
// -----------------------------------------------------------------------------

module INVx1_ASAP7_75t_L (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule
