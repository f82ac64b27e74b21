// -----------------------------------------------------------------------------
// staging_monitor.sv : staging write checks and refill loop legs
// -----------------------------------------------------------------------------

// The directed runs bind this module into the testbench. It reaches into the
// design, which the sign-off bench must not do, so it stays out of that build.
module staging_monitor;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS   = 64;
  localparam int CLIENTS = 16;

  // ---------------------------------------------------------------------------
  // Staging writes
  // ---------------------------------------------------------------------------
  // Every word written must lie in the writing client's own region and must
  // not replace a word that the egress has not read yet. The macro pins are
  // registers loaded on the rising edge, so they are sampled on the falling
  // edge before the one that takes them.
  wire       write_clock  = bijapur_gfp_tb.dut.u_egress_staging.g_mem[0].u_ram.wclk;
  wire       write_enable = bijapur_gfp_tb.dut.u_egress_staging.g_mem[0].u_ram.write_enable;
  wire [5:0] write_address = bijapur_gfp_tb.dut.u_egress_staging.g_mem[0].u_ram.waddr;
  wire [3:0] write_client = bijapur_gfp_tb.dut.u_egress_staging.mem_wclient;
  wire       read_clock   = bijapur_gfp_tb.dut.u_egress_staging.g_mem[0].u_ram.rclk;
  wire       read_enable  = bijapur_gfp_tb.dut.u_egress_staging.g_mem[0].u_ram.read_enable;
  wire [5:0] read_address = bijapur_gfp_tb.dut.u_egress_staging.g_mem[0].u_ram.raddr;
  wire       core_clear_n = bijapur_gfp_tb.dut.u_egress_staging.core_clear_n;

  bit     unread [WORDS];
  longint writes = 0;
  longint outside [CLIENTS];
  longint overwritten [CLIENTS];

  initial
    for (int c = 0; c < CLIENTS; c++) begin
      outside[c]     = 0;
      overwritten[c] = 0;
    end

  function automatic int owner(int address);
    for (int c = 0; c < bijapur_gfp_tb.num_clients; c++)
      if (bijapur_gfp_tb.cfg_enable[c] && address >= bijapur_gfp_tb.cfg_stg_base[c]
          && address < bijapur_gfp_tb.cfg_stg_base[c] + bijapur_gfp_tb.cfg_stg_size[c])
        return c;
    return -1;
  endfunction

  always @(negedge write_clock) begin
    int c, base, size, other;
    string neighbour;
    if (!core_clear_n)
      for (int a = 0; a < WORDS; a++)
        unread[a] = 0;
    for (int i = 0; i < bijapur_gfp_tb.num_clients; i++)
      if (bijapur_gfp_tb.dut.u_egress_staging.core_load[i])
        for (int a = bijapur_gfp_tb.cfg_stg_base[i]; a < bijapur_gfp_tb.cfg_stg_base[i] + bijapur_gfp_tb.cfg_stg_size[i]; a++)
          unread[a] = 0;
    if (write_enable === 1'b1 && bijapur_gfp_tb.checks_on) begin
      c    = int'(write_client);
      base = bijapur_gfp_tb.cfg_stg_base[c];
      size = bijapur_gfp_tb.cfg_stg_size[c];
      writes++;
      if (int'(write_address) < base || int'(write_address) >= base + size) begin
        outside[c]++;
        other     = owner(int'(write_address));
        neighbour = other >= 0 ? $sformatf(", in client %0d's", other) : "";
        if (outside[c] == 1)
          bijapur_gfp_tb.fail($sformatf("client %0d staging word written at %0d, outside its region %0d to %0d%s", c,
                                        write_address, base, base + size - 1, neighbour));
      end
      else if (unread[write_address]) begin
        overwritten[c]++;
        if (overwritten[c] == 1)
          bijapur_gfp_tb.fail($sformatf("client %0d staging word at %0d written again before the egress read it",
                                        c, write_address));
      end
      unread[write_address] = 1;
    end
  end

  always @(negedge read_clock)
    if (read_enable === 1'b1)
      unread[read_address] = 0;

  final begin
    string text;
    text = "";
    for (int c = 0; c < bijapur_gfp_tb.num_clients; c++)
      if (outside[c] > 0 || overwritten[c] > 0)
        text = {text, $sformatf(", client %0d: %0d outside its region, %0d over unread words", c, outside[c],
                                overwritten[c])};
    if (text == "")
      text = ", every one in its own region over a read word";
    $display("NOTE staging monitor: %0d staging writes%s", writes, text);
  end

  // ---------------------------------------------------------------------------
  // Refill loop
  // ---------------------------------------------------------------------------
  // Word p of a client whose fill is held at its target T replaces the word
  // read as number p - T, because the pick cannot serve word p before the
  // read count has reached p - T. Each event below is timed at the clock edge
  // that loads its register, and keyed by its count modulo 256:
  //   read      egress read pointer written back with the staging read (odu_clk)
  //   count     read count out of its synchronizer into the core (core_clk)
  //   pick      pick register holds the client for word p (core_clk)
  //   write     word p enters the staging macro and its count steps (core_clk)
  //   arrive    write count out of its synchronizer at the egress (odu_clk)
  // The registers are read SETTLE_NS after each rising edge.
  localparam real ODU_PERIOD = 1.2214;
  localparam real SETTLE_NS  = 0.1;
  localparam int  LEGS       = 4;
  localparam int  BINS       = 10;

  wire        core_clock = bijapur_gfp_tb.dut.u_egress_staging.core_clk;
  wire        odu_clock  = bijapur_gfp_tb.dut.u_egress_staging.odu_clk;

  int         client = -1;
  int         target;
  realtime    core_edge_ns, odu_edge_ns;
  realtime    core_origin_ns = -1.0;
  logic [7:0] read_previous = '0, count_previous = '0, write_previous = '0, arrive_previous = '0;
  realtime    read_ns [256], count_ns [256], pick_ns [256], write_ns [256];
  bit         read_seen [256];

  longint     loops = 0;
  real        worst_ns = 0.0, best_ns = 1.0e9, loop_sum_ns = 0.0;
  real        worst_legs [LEGS];
  real        leg_low [LEGS], leg_high [LEGS];
  real        worst_lead_ns;
  real        bin_low [BINS], bin_high [BINS];

  initial begin
    for (int i = 0; i < LEGS; i++) begin
      leg_low[i]  = 1.0e9;
      leg_high[i] = 0.0;
    end
    for (int i = 0; i < BINS; i++) begin
      bin_low[i]  = 1.0e9;
      bin_high[i] = 0.0;
    end
  end

  function automatic logic [7:0] from_gray(logic [7:0] gray);
    logic [7:0] binary;
    for (int b = 0; b < 8; b++)
      binary[b] = ^(gray >> b);
    return binary;
  endfunction

  // Time from an odu_clk edge to the next core_clk edge, which stands at a
  // whole number of periods from the first. A core_clk edge at the same
  // instant samples the old value, so it counts as a whole period.
  function automatic real core_edge_lead(realtime edge_ns);
    real periods;
    periods = (edge_ns - core_origin_ns) / bijapur_gfp_tb.core_period;
    return bijapur_gfp_tb.core_period * (1.0 - (periods - $floor(periods)));
  endfunction

  always @(posedge core_clock) begin
    logic [7:0] count, written, picked;
    core_edge_ns = $realtime;
    if (core_origin_ns < 0.0)
      core_origin_ns = core_edge_ns;
    #(SETTLE_NS);
    if (bijapur_gfp_tb.refill_window && client < 0)
      for (int c = 0; c < bijapur_gfp_tb.num_clients; c++)
        if (bijapur_gfp_tb.cfg_enable[c]) begin
          client = c;
          target = int'(bijapur_gfp_tb.dut.u_idle_ctrl.target_q[c]);
        end
    if (client >= 0) begin
      count   = bijapur_gfp_tb.dut.u_egress_staging.stg_rd_count[8 * client +: 8];
      written = bijapur_gfp_tb.dut.u_egress_staging.write_count[client];
      picked  = bijapur_gfp_tb.dut.u_idle_ctrl.picked_q[client];
      if (count != count_previous)
        count_ns[count] = core_edge_ns;
      // the served count steps one cycle after the pick register
      if (bijapur_gfp_tb.dut.u_idle_ctrl.pick_valid_q && int'(bijapur_gfp_tb.dut.u_idle_ctrl.pick_client_q) == client)
        pick_ns[picked + 8'd1] = core_edge_ns;
      if (written != write_previous)
        write_ns[written] = core_edge_ns;
      count_previous = count;
      write_previous = written;
    end
  end

  // The write count can step by two between odu_clk edges, and each word
  // that it passes closes its own loop.
  always @(posedge odu_clock) begin
    logic [7:0] read_count, arrived, word, first;
    real legs [LEGS], loop_ns, lead_ns;
    int bin;
    odu_edge_ns = $realtime;
    #(SETTLE_NS);
    if (client >= 0) begin
      read_count = from_gray(bijapur_gfp_tb.dut.u_egress_port.rd_gray[8 * client +: 8]);
      arrived    = bijapur_gfp_tb.dut.u_egress_staging.odu_wr_count[8 * client +: 8];
      if (read_count != read_previous) begin
        read_ns[read_count]   = odu_edge_ns;
        read_seen[read_count] = bijapur_gfp_tb.refill_window;
      end
      for (word = arrive_previous + 8'd1; arrived != arrive_previous && word != arrived + 8'd1; word++) begin
        first = word - 8'(target);
        if (!bijapur_gfp_tb.refill_window || !read_seen[first])
          continue;
        read_seen[first] = 0;
        legs[0] = count_ns[first] - read_ns[first];
        legs[1] = pick_ns[word] - count_ns[first];
        legs[2] = write_ns[word] - pick_ns[word];
        legs[3] = odu_edge_ns - write_ns[word];
        loop_ns = odu_edge_ns - read_ns[first];
        for (int i = 0; i < LEGS; i++) begin
          if (legs[i] <= 0.0 || legs[i] > 40.0)
            bijapur_gfp_tb.fail($sformatf("refill loop of client %0d word %0d: leg %0d lasts %0.3f ns", client, word,
                                          i, legs[i]));
          if (legs[i] < leg_low[i])
            leg_low[i] = legs[i];
          if (legs[i] > leg_high[i])
            leg_high[i] = legs[i];
        end
        lead_ns = core_edge_lead(read_ns[first]);
        bin     = int'($floor(lead_ns / bijapur_gfp_tb.core_period * BINS));
        bin     = bin >= BINS ? BINS - 1 : bin;
        if (loop_ns < bin_low[bin])
          bin_low[bin] = loop_ns;
        if (loop_ns > bin_high[bin])
          bin_high[bin] = loop_ns;
        loops++;
        loop_sum_ns += loop_ns;
        if (loop_ns < best_ns)
          best_ns = loop_ns;
        if (loop_ns > worst_ns) begin
          worst_ns      = loop_ns;
          worst_legs    = legs;
          worst_lead_ns = lead_ns;
        end
      end
      read_previous   = read_count;
      arrive_previous = arrived;
    end
  end

  // The result is printed when the run closes the window.
  always @(negedge bijapur_gfp_tb.refill_window) begin
    real core_ns;
    string by_phase;
    core_ns = bijapur_gfp_tb.core_period;
    if (loops == 0)
      bijapur_gfp_tb.fail("the refill loop window closed with no loop measured");
    else begin
      $display("NOTE refill loop: %0d loops of client %0d with a target of %0d words, %0.3f to %0.3f ns, mean %0.3f ns",
               loops, client, target, best_ns, worst_ns, loop_sum_ns / loops);
      $display("NOTE refill loop legs: read count crossing %0.2f to %0.2f core_clk cycles, deficit and pick %0.2f to %0.2f,",
               leg_low[0] / core_ns, leg_high[0] / core_ns, leg_low[1] / core_ns, leg_high[1] / core_ns);
      $display("NOTE refill loop legs: buffer read, encapsulator and staging write %0.2f to %0.2f, write count crossing %0.2f to %0.2f odu_clk cycles",
               leg_low[2] / core_ns, leg_high[2] / core_ns, leg_low[3] / ODU_PERIOD, leg_high[3] / ODU_PERIOD);
      $display("NOTE refill loop at its worst, %0.3f ns = %0.3f + %0.3f + %0.3f + %0.3f ns, read %0.3f ns before a core_clk edge",
               worst_ns, worst_legs[0], worst_legs[1], worst_legs[2], worst_legs[3], worst_lead_ns);
      by_phase = "";
      for (int i = 0; i < BINS; i++)
        if (bin_high[i] > 0.0)
          by_phase = {by_phase, $sformatf(" %0.1f-%0.1f: %0.3f-%0.3f", core_ns * i / BINS, core_ns * (i + 1) / BINS,
                                  bin_low[i], bin_high[i])};
      $display("NOTE refill loop in ns by the read's lead on the next core_clk edge (ns):%s", by_phase);
      $display("FIGURE refill_loop_ns %0.3f", worst_ns);
    end
  end

endmodule

bind bijapur_gfp_tb staging_monitor u_staging_monitor ();
