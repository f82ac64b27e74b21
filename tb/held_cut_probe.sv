// -----------------------------------------------------------------------------
// held_cut_probe.sv : prefetch slot state at the held cut
// -----------------------------------------------------------------------------

// Only the held-cut diagnostic binds this module into the testbench. It reads
// the design's state, which the sign-off bench must not do, so it stays out
// of that build and of the other runs' builds.
module held_cut_probe;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] NONE    = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] HELD    = 2'd2;

  // The reset reaches the parser through the reset group handshake within a
  // few core cycles, so 2 us leaves ample room.
  localparam real ABORT_WAIT_NS = 2000.0;

  function automatic string state_name(logic [1:0] state);
    case (state)
      NONE:    return "NONE";
      PENDING: return "PENDING";
      HELD:    return "HELD";
      default: return $sformatf("unknown (%b)", state);
    endcase
  endfunction

  // Client 10 where it is built, else the second from the top. The rule is
  // kept here as well as in the testbench, so that a cut made on another
  // client fails here.
  function automatic int intended_client();
    return bijapur_gfp_tb.num_clients > 10 ? 10 : bijapur_gfp_tb.num_clients - 2;
  endfunction

  // ---------------------------------------------------------------------------
  // Slot history
  // ---------------------------------------------------------------------------
  // State is read at the falling core_clk edge, away from its updates, and
  // the readings below wait for that sample, so that a slot turning HELD in
  // the cycle of a reading is seen by it. The rising edge at which the slot
  // last turned HELD gives each reading's margin.
  realtime    held_seen_ns = -1.0, rise_ns = -1.0;
  logic [1:0] previous_state = NONE;
  event       sampled;

  always @(posedge bijapur_gfp_tb.core_clk)
    rise_ns = $realtime;

  always @(negedge bijapur_gfp_tb.core_clk) begin
    if (intended_client() >= 0) begin
      logic [1:0] state;
      state = bijapur_gfp_tb.dut.u_packet_buffer.slot_desc_q[intended_client()];
      if (state === HELD && previous_state !== HELD)
        held_seen_ns = rise_ns;
      previous_state = state;
    end
    -> sampled;
  end

  // ---------------------------------------------------------------------------
  // Cut packet
  // ---------------------------------------------------------------------------
  int          client = -1, packet = -1, cut_client = -1;
  realtime     cut_ns = -1.0, abort_ns = -1.0, marked_ns = -1.0, dropped_ns = -1.0;
  logic [13:0] cut_length;
  logic [7:0]  cut_upi;
  logic        cut_pfi;
  logic [11:0] cut_count;
  string       port_failures [$], buffer_failures [$];
  logic [1:0]  port_state = NONE, buffer_state = NONE;
  realtime     port_held_ns = -1.0, buffer_held_ns = -1.0;
  bit          reported = 0;

  function automatic void take_packet();
    client     = intended_client();
    cut_ns     = $realtime;
    packet     = bijapur_gfp_tb.drive_packet;
    cut_client = packet >= 0 ? bijapur_gfp_tb.pkt_client[packet] : -1;
    if (bijapur_gfp_tb.pkt_rst_n !== 1'b0)
      port_failures.push_back("pkt_rst_n is not low at the cut");
    if (bijapur_gfp_tb.held_client != client)
      port_failures.push_back($sformatf("the cut was made on client %0d, the intended client is %0d",
                                        bijapur_gfp_tb.held_client, client));
    if (packet < 0) begin
      port_failures.push_back("no packet is on the ingress at the cut");
      return;
    end
    cut_length = 14'(bijapur_gfp_tb.pkt_length[packet]);
    cut_pfi    = bijapur_gfp_tb.pkt_pfi[packet];
    cut_upi    = bijapur_gfp_tb.beats[bijapur_gfp_tb.pkt_first[packet]][31:24];
    $display("PROBE held cut at %0.3f ns: %0d clients, intended client %0d, cut packet of client %0d, packet %0d, beat %0d of %0d, length %0d, pfi %0d, upi 0x%02h",
             cut_ns, bijapur_gfp_tb.num_clients, client, cut_client, bijapur_gfp_tb.pkt_order[packet],
             bijapur_gfp_tb.drive_beat, bijapur_gfp_tb.pkt_beats[packet], cut_length, cut_pfi, cut_upi);
    if (cut_client != client)
      port_failures.push_back($sformatf("the cut packet is client %0d's, the intended client is %0d", cut_client, client));
  endfunction

  // ---------------------------------------------------------------------------
  // Readings of the slot
  // ---------------------------------------------------------------------------
  // The slot is read twice: as pkt_rst_n falls, and in the cycle in which
  // the reset reaches the parser and its abort marks the slot. The slot must
  // hold the cut packet's descriptor at both, and the parser must still be
  // writing that packet, so that its descriptor word names it.
  function automatic void read_slot(string moment, ref string failures [$], output logic [1:0] state,
                                    output realtime held_ns);
    logic [11:0] count;
    logic [13:0] length;
    logic [7:0]  upi;
    logic        pfi, skip, busy, writing, started;
    int          parser_client;
    state         = bijapur_gfp_tb.dut.u_packet_buffer.slot_desc_q[client];
    held_ns       = state === HELD && previous_state !== HELD ? rise_ns : held_seen_ns;
    count         = bijapur_gfp_tb.dut.u_packet_buffer.slot_count_q[client];
    length        = bijapur_gfp_tb.dut.u_packet_buffer.slot_len_q[client];
    upi           = bijapur_gfp_tb.dut.u_packet_buffer.slot_upi_q[client];
    pfi           = bijapur_gfp_tb.dut.u_packet_buffer.slot_pfi_q[client];
    skip          = bijapur_gfp_tb.dut.u_packet_buffer.slot_skip_q[client];
    busy          = bijapur_gfp_tb.dut.u_packet_buffer.pk_busy_q;
    parser_client = int'(bijapur_gfp_tb.dut.u_packet_buffer.pk_client_q);
    writing       = busy && parser_client == client && bijapur_gfp_tb.dut.u_packet_buffer.pk_len_q === cut_length;
    if (moment == "port" || $isunknown(cut_count))
      cut_count = writing ? bijapur_gfp_tb.dut.u_packet_buffer.pk_desc_count_q : 'x;
    started       = writing && bijapur_gfp_tb.dut.u_packet_buffer.frame_valid_q[client]
                    && bijapur_gfp_tb.dut.u_packet_buffer.frame_count_q[client] == cut_count;

    // Length, pfi and upi are loaded when the descriptor returns, so a slot
    // that is not HELD shows those of the client's last packet.
    $display("PROBE held cut at %0.3f ns, %s: client %0d slot %s, first word %s, skip %b, descriptor at word %0d, length %0d, pfi %0d, upi 0x%02h; parser %s on client %0d at word %0d; %s",
             $realtime, moment, client, state_name(state),
             state_name(bijapur_gfp_tb.dut.u_packet_buffer.slot_word_q[client]), skip, count, length, pfi, upi,
             busy ? "busy" : "idle", parser_client, bijapur_gfp_tb.dut.u_packet_buffer.pk_desc_count_q,
             held_ns >= 0.0 ? $sformatf("slot last turned HELD at %0.3f ns", held_ns) : "slot never HELD");

    if (state !== HELD)
      failures.push_back($sformatf("client %0d slot is %s at the %s reading, not HELD", client, state_name(state), moment));
    else if (length !== cut_length || pfi !== cut_pfi || upi !== cut_upi)
      failures.push_back($sformatf("client %0d slot holds a descriptor of length %0d, pfi %0d, upi 0x%02h at the %s reading, not the cut packet's",
                                   client, length, pfi, upi, moment));
    if (!writing || bijapur_gfp_tb.dut.u_packet_buffer.pk_desc_count_q !== cut_count
        || (state !== NONE && count !== cut_count))
      failures.push_back($sformatf("at the %s reading the parser is not writing the cut packet into client %0d's slot", moment, client));
    if (skip !== 1'b0)
      failures.push_back($sformatf("client %0d slot is already marked to skip at the %s reading", client, moment));
    if (started)
      failures.push_back($sformatf("client %0d frame of the cut packet has started at the %s reading", client, moment));
  endfunction

  // The slot that the abort marks must be freed the next cycle by the drop
  // of a HELD descriptor marked to skip, packet_buffer.sv line 1311.
  task automatic follow_cut();
    realtime give_up;
    logic [1:0] state;
    give_up = $realtime + ABORT_WAIT_NS;
    while (abort_ns < 0.0 && $realtime < give_up) begin
      @(sampled);
      if (bijapur_gfp_tb.dut.u_packet_buffer.abort_now
          && int'(bijapur_gfp_tb.dut.u_packet_buffer.pk_client_q) == client) begin
        abort_ns = $realtime;
        read_slot("buffer", buffer_failures, buffer_state, buffer_held_ns);
      end
    end
    if (abort_ns < 0.0) begin
      buffer_failures.push_back($sformatf("no abort of a client %0d packet within %0.0f ns of the cut", client, ABORT_WAIT_NS));
      return;
    end
    @(sampled);
    state = bijapur_gfp_tb.dut.u_packet_buffer.slot_desc_q[client];
    if (state !== HELD || bijapur_gfp_tb.dut.u_packet_buffer.slot_skip_q[client] !== 1'b1) begin
      buffer_failures.push_back($sformatf("client %0d slot is %s with skip %b the cycle after the abort, not HELD and marked",
                                          client, state_name(state), bijapur_gfp_tb.dut.u_packet_buffer.slot_skip_q[client]));
      return;
    end
    marked_ns = $realtime;
    @(sampled);
    state = bijapur_gfp_tb.dut.u_packet_buffer.slot_desc_q[client];
    if (state !== NONE) begin
      buffer_failures.push_back($sformatf("client %0d slot is %s the cycle after its skip mark, not dropped",
                                          client, state_name(state)));
      return;
    end
    dropped_ns = $realtime;
    $display("PROBE held cut at %0.3f ns, buffer: client %0d slot marked to skip while HELD at %0.3f ns, dropped at %0.3f ns",
             abort_ns, client, marked_ns, dropped_ns);
  endtask

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  function automatic void verdict(string moment, ref string failures [$], input realtime at_ns, input realtime held_ns);
    foreach (failures[i])
      $display("PROBE held cut verdict, %s: FAIL %s", moment, failures[i]);
    if (failures.size() == 0)
      $display("PROBE held cut verdict, %s: PASS client %0d slot held the cut packet's descriptor at %0.3f ns, %0.3f ns after it turned HELD",
               moment, client, at_ns, at_ns - held_ns);
  endfunction

  function automatic void report();
    reported = 1;
    $display("FIGURE held_probe_clients %0d", bijapur_gfp_tb.num_clients);
    $display("FIGURE held_probe_client %0d", client);
    $display("FIGURE held_probe_cut_client %0d", cut_client);
    $display("FIGURE held_probe_cut_ns %0.3f", cut_ns);
    $display("FIGURE held_probe_port_slot %s", state_name(port_state));
    $display("FIGURE held_probe_buffer_slot %s", state_name(buffer_state));
    $display("FIGURE held_probe_held_ns %0.3f", buffer_state === HELD ? buffer_held_ns : port_state === HELD ? port_held_ns : -1.0);
    $display("FIGURE held_probe_abort_ns %0.3f", abort_ns);
    $display("FIGURE held_probe_dropped_ns %0.3f", dropped_ns);
    verdict("port", port_failures, cut_ns, port_held_ns);
    verdict("buffer", buffer_failures, abort_ns, buffer_held_ns);
  endfunction

  initial begin
    wait (bijapur_gfp_tb.held_client >= 0);
    take_packet();
    if (packet >= 0) begin
      read_slot("port", port_failures, port_state, port_held_ns);
      follow_cut();
    end
    else
      buffer_failures.push_back("the slot was not followed, since no packet was on the ingress at the cut");
    report();
  end

  final
    if (!reported && cut_ns < 0.0)
      $display("PROBE held cut verdict, port: FAIL the run ended without a held cut");
    else if (!reported)
      $display("PROBE held cut verdict, port: FAIL the run ended %0.3f ns after the cut, before the slot was followed",
               $realtime - cut_ns);

endmodule

bind bijapur_gfp_tb held_cut_probe u_held_cut_probe ();
