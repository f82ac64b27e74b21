// -----------------------------------------------------------------------------
// reset_sync.sv : asynchronous assert, synchronous release reset
// -----------------------------------------------------------------------------

module reset_sync #(
  parameter int INPUTS = 1
) (
  input  logic              clk,
  input  logic              test_mode,
  input  logic [INPUTS-1:0] rst_in_n,
  output logic              rst_out_n
);

  // Any input asserts the output
  logic rst_n;

  assign rst_n = &rst_in_n;

  // The kit flop stores the inverse of D on QN. The first stage is preset
  // (QN high) and the second cleared (QN low) while rst_n is low, so the
  // chain needs no inverter and releases two edges after rst_n rises.
  logic stage1_qn;
  logic stage2_qn;

  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (stage2_qn)
  );

  // Test mode hands the reset pins straight to the domain. The bypass is one
  // kept kit cell, so that synthesis adds no consensus term through which the
  // raw reset would reach the domain's registers in functional mode.
  logic functional_select;

  INVx1_ASAP7_75t_L u_bypass_inv (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x1_ASAP7_75t_L u_bypass_mux (
    .A1 (stage2_qn),
    .A2 (functional_select),
    .B1 (rst_n),
    .B2 (test_mode),
    .Y  (rst_out_n)
  );

endmodule
