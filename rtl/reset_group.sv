// -----------------------------------------------------------------------------
// reset_group.sv : one domain's side of a two-domain reset group
// -----------------------------------------------------------------------------

module reset_group (
  input  logic clk,
  input  logic local_rst_n,
  input  logic other_req,
  input  logic other_seen,
  output logic req,
  output logic seen,
  output logic stop_n,
  output logic clear_n
);

  // Handshake with the other side
  logic other_req_sync;
  logic ack;

  sync_bit u_req_sync (
    .clk (clk),
    .d   (other_req),
    .q   (other_req_sync)
  );

  sync_bit u_ack_sync (
    .clk (clk),
    .d   (other_seen),
    .q   (ack)
  );

  assign seen = other_req_sync;

  // Request state
  // A local reset holds the request high whatever the state, so that every
  // flop of the handshake takes a known value while any reset is held. An
  // acknowledge left high by an interrupted drop is then stale for a few
  // cycles, so the request is taken as seen only after the release, by when
  // the reset's minimum width has carried it round.
  logic local_rst;
  logic req_q;
  logic drop_q;
  logic cleared_q;

  assign local_rst = ~local_rst_n;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      req_q  <= 1'b1;
      drop_q <= 1'b0;
    end else if (drop_q) begin
      if (!ack) begin
        drop_q <= 1'b0;
      end
    end else if (req_q && ack && cleared_q) begin
      req_q  <= 1'b0;
      drop_q <= 1'b1;
    end
  end

  assign req = req_q;

  // Stop and clear
  // Use of the crossing stops at once. Shared pointers and handshakes are
  // cleared only once both sides have stopped: here after the other side's
  // acknowledge, there one cycle after this side's request is seen. Stop is
  // held for as long as clear, so that no transfer can start in a cycle whose
  // clear then wipes it.
  logic other_req_seen_q;
  logic stop_q;
  logic clear_q;

  always_ff @(posedge clk) begin
    other_req_seen_q <= other_req_sync;
    stop_q           <= local_rst | req_q | drop_q | other_req_sync | other_req_seen_q;
    clear_q          <= (req_q & ack & ~local_rst) | drop_q | other_req_seen_q;
    cleared_q        <= req_q & clear_q;
  end

  assign stop_n  = ~stop_q;
  assign clear_n = ~clear_q;

endmodule
