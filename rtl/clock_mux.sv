// -----------------------------------------------------------------------------
// clock_mux.sv : functional or scan clock selection at a root
// -----------------------------------------------------------------------------

module clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  // Kit cells keep synthesis from folding the select into clock logic
  logic functional_select;

  INVx1_ASAP7_75t_L u_select_inv (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x1_ASAP7_75t_L u_mux (
    .A1 (clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
