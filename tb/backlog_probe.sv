// -----------------------------------------------------------------------------
// backlog_probe.sv : design state behind the backlogged window
// -----------------------------------------------------------------------------

// The backlog diagnostic binds this module into the testbench. It reaches into
// the design, which the sign-off bench must not do, so it stays out of that
// build and of the other runs' builds.
module backlog_probe;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CLIENTS = 16;
  localparam int HELD    = 2;

  // ---------------------------------------------------------------------------
  // State as requests begin
  // ---------------------------------------------------------------------------
  // Requests start on the falling odu_clk edge after the bench arms the
  // window, so no word has been read yet and a client's staging fill is its
  // write count less its read count.
  int     staged [CLIENTS];
  bit     desc_held [CLIENTS], first_held [CLIENTS], in_progress [CLIENTS];
  longint words_at_start [CLIENTS], previous_words [CLIENTS];
  int     begun_at_start [CLIENTS], rx_first [CLIENTS];
  bit     sampled = 0;

  always @(posedge bijapur_gfp_tb.backlog_armed) begin
    for (int c = 0; c < CLIENTS; c++) begin
      staged[c]      = 0;
      desc_held[c]   = 0;
      first_held[c]  = 0;
      in_progress[c] = 0;
    end
    for (int c = 0; c < bijapur_gfp_tb.num_clients; c++) begin
      staged[c]         = int'(8'(bijapur_gfp_tb.dut.u_egress_staging.write_count[c]
                                  - bijapur_gfp_tb.dut.u_egress_port.read_count[c]));
      desc_held[c]      = bijapur_gfp_tb.dut.u_packet_buffer.slot_desc_q[c] == 2'(HELD);
      first_held[c]     = bijapur_gfp_tb.dut.u_packet_buffer.slot_word_q[c] == 2'(HELD);
      in_progress[c]    = bijapur_gfp_tb.dut.u_packet_buffer.frame_valid_q[c];
      words_at_start[c] = bijapur_gfp_tb.egress_words[c];
      previous_words[c] = bijapur_gfp_tb.egress_words[c];
      begun_at_start[c] = bijapur_gfp_tb.frames_begun[c];
      rx_first[c]       = bijapur_gfp_tb.rx_next[c];
    end
    sampled = 1;
  end

  // ---------------------------------------------------------------------------
  // Buffer reads
  // ---------------------------------------------------------------------------
  longint read_cycles = 0, core_cycles = 0;
  bit     report_done = 0;

  always @(posedge bijapur_gfp_tb.core_clk)
    if (sampled && !report_done) begin
      core_cycles++;
      read_cycles += bijapur_gfp_tb.dut.u_packet_buffer.read_valid;
    end

  // ---------------------------------------------------------------------------
  // Words of the window
  // ---------------------------------------------------------------------------
  // The bench takes each answer on the sample event ahead of the odu_clk edge,
  // so its counts have settled at the edge. At most one word is answered per
  // cycle, and it lies in the window when the bench's window count steps with
  // it. A word was held as requests began when it is one of the client's
  // first staged words. A frame was read ahead when it began in those words
  // or is the first to begin after them, and the words up to the end of the
  // client's last such frame are set apart too.
  longint window_words = 0, window_bytes = 0, window_frame_bytes = 0, window_frame_reads = 0;
  longint held_words = 0, held_bytes = 0;
  longint ahead_words = 0, ahead_bytes = 0, ahead_frame_bytes = 0, ahead_frame_reads = 0;
  int     ahead_frames = 0;
  int     ahead_count [CLIENTS];
  bit     ahead_open [CLIENTS];
  longint previous_window = 0, previous_bytes = 0, previous_frame_bytes = 0, previous_frame_reads = 0;

  always @(posedge bijapur_gfp_tb.backlog_armed)
    for (int c = 0; c < CLIENTS; c++) begin
      ahead_open[c]  = c < bijapur_gfp_tb.num_clients;
      ahead_count[c] = -1;
    end

  always @(posedge bijapur_gfp_tb.odu_clk) begin
    if (sampled && !report_done) begin
      int client;
      longint words_delta, bytes_delta, frame_bytes_delta, frame_reads_delta, index;
      client = -1;
      for (int c = 0; c < bijapur_gfp_tb.num_clients; c++) begin
        if (bijapur_gfp_tb.egress_words[c] != previous_words[c]) begin
          client            = c;
          previous_words[c] = bijapur_gfp_tb.egress_words[c];
        end
        if (ahead_count[c] < 0 && staged[c] == 0) begin
          ahead_count[c] = 1;
          ahead_frames++;
        end
      end
      words_delta          = bijapur_gfp_tb.backlog_words - previous_window;
      bytes_delta          = bijapur_gfp_tb.frame_bytes_all - previous_bytes;
      frame_bytes_delta    = bijapur_gfp_tb.backlog_frame_bytes - previous_frame_bytes;
      frame_reads_delta    = bijapur_gfp_tb.backlog_frame_reads - previous_frame_reads;
      previous_window      = bijapur_gfp_tb.backlog_words;
      previous_bytes       = bijapur_gfp_tb.frame_bytes_all;
      previous_frame_bytes = bijapur_gfp_tb.backlog_frame_bytes;
      previous_frame_reads = bijapur_gfp_tb.backlog_frame_reads;
      if (client >= 0) begin
        index = bijapur_gfp_tb.egress_words[client] - words_at_start[client];
        if (index == staged[client]) begin
          ahead_count[client] = bijapur_gfp_tb.frames_begun[client] - begun_at_start[client] + 1;
          ahead_frames       += ahead_count[client];
        end
        if (words_delta == 1) begin
          window_words++;
          window_bytes       += bytes_delta;
          window_frame_bytes += frame_bytes_delta;
          window_frame_reads += frame_reads_delta;
          if (index <= staged[client]) begin
            held_words++;
            held_bytes += bytes_delta;
          end
          if (ahead_open[client]) begin
            ahead_words++;
            ahead_bytes       += bytes_delta;
            ahead_frame_bytes += frame_bytes_delta;
            ahead_frame_reads += frame_reads_delta;
          end
        end
        if (ahead_count[client] >= 0 && bijapur_gfp_tb.rx_next[client] - rx_first[client] >= ahead_count[client])
          ahead_open[client] = 0;
      end
      if (bijapur_gfp_tb.backlog_done)
        report();
    end
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------
  function automatic real percent(longint bytes, longint words);
    return words > 0 ? 100.0 * real'(bytes) / real'(16 * words) : 0.0;
  endfunction

  function automatic real limit_percent(longint frame_bytes, longint frame_reads);
    real limit;
    if (frame_reads <= 0)
      return 0.0;
    limit = real'(frame_bytes) / real'(frame_reads) / bijapur_gfp_tb.core_period
          / (16.0 / bijapur_gfp_tb.ODU_PERIOD);
    return 100.0 * (limit > 1.0 ? 1.0 : limit);
  endfunction

  function automatic void report();
    int total_staged, descriptors, first_words, frames, read_ahead;
    string per_client;
    report_done  = 1;
    total_staged = 0;
    descriptors  = 0;
    first_words  = 0;
    frames       = 0;
    read_ahead   = 0;
    per_client   = "";
    for (int c = 0; c < bijapur_gfp_tb.num_clients; c++) begin
      total_staged += staged[c];
      descriptors  += desc_held[c];
      first_words  += first_held[c];
      frames       += in_progress[c];
      read_ahead   += desc_held[c] && first_held[c];
      per_client    = {per_client, $sformatf(" %0d", staged[c])};
    end
    $display("NOTE backlog probe: %0d clients, staging words held as requests began, by client:%s",
             bijapur_gfp_tb.num_clients, per_client);
    $display("NOTE backlog probe: %0d words held, %0d of them in the window, with %0d frame bytes",
             total_staged, held_words, held_bytes);
    $display("NOTE backlog probe: %0d descriptors and %0d first data words held, %0d frames in progress",
             descriptors, first_words, frames);
    $display("NOTE backlog probe: %0d buffer reads in %0d core_clk cycles from the start of requests",
             read_cycles, core_cycles);
    $display("NOTE backlog probe: window %0d words, %0.2f%% frame bytes, read port %0.2f%%",
             window_words, percent(window_bytes, window_words), limit_percent(window_frame_bytes, window_frame_reads));
    $display("NOTE backlog probe: without the held words, %0d words, %0.2f%% frame bytes",
             window_words - held_words, percent(window_bytes - held_bytes, window_words - held_words));
    $display("NOTE backlog probe: without the words of %0d frames read ahead as well, %0d words, %0.2f%% frame bytes, read port %0.2f%%",
             ahead_frames, window_words - ahead_words, percent(window_bytes - ahead_bytes, window_words - ahead_words),
             limit_percent(window_frame_bytes - ahead_frame_bytes, window_frame_reads - ahead_frame_reads));
    $display("FIGURE probe_clients %0d", bijapur_gfp_tb.num_clients);
    $display("FIGURE probe_held_words %0d", total_staged);
    $display("FIGURE probe_held_window_words %0d", held_words);
    $display("FIGURE probe_held_frame_bytes %0d", held_bytes);
    $display("FIGURE probe_read_ahead_frames %0d", read_ahead);
    $display("FIGURE probe_window_words %0d", window_words);
    $display("FIGURE probe_window_check %0d", window_words == bijapur_gfp_tb.backlog_words
             && window_bytes == bijapur_gfp_tb.backlog_end_bytes - bijapur_gfp_tb.backlog_start_bytes);
    $display("FIGURE probe_share_pct %0.2f", percent(window_bytes, window_words));
    $display("FIGURE probe_unheld_share_pct %0.2f", percent(window_bytes - held_bytes, window_words - held_words));
    $display("FIGURE probe_unread_ahead_share_pct %0.2f", percent(window_bytes - ahead_bytes, window_words - ahead_words));
    $display("FIGURE probe_limit_pct %0.2f", limit_percent(window_frame_bytes, window_frame_reads));
  endfunction

endmodule

bind bijapur_gfp_tb backlog_probe u_backlog_probe ();
