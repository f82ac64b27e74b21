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
  int     desc_held [CLIENTS], first_held [CLIENTS], read_ahead_held [CLIENTS];
  bit     in_progress [CLIENTS];
  longint words_at_start [CLIENTS], previous_words [CLIENTS];
  int     begun_at_start [CLIENTS], rx_first [CLIENTS];
  bit     sampled = 0;

  always @(posedge bijapur_gfp_tb.backlog_armed) begin
    for (int c = 0; c < CLIENTS; c++) begin
      staged[c]          = 0;
      desc_held[c]       = 0;
      first_held[c]      = 0;
      read_ahead_held[c] = 0;
      in_progress[c]     = 0;
    end
    for (int c = 0; c < bijapur_gfp_tb.num_clients; c++) begin
      staged[c]          = int'(8'(bijapur_gfp_tb.dut.u_egress_staging.write_count[c]
                                   - bijapur_gfp_tb.dut.u_egress_port.read_count[c]));
      desc_held[c]       = int'(bijapur_gfp_tb.dut.u_packet_buffer.slot_desc_q[c] == 2'(HELD))
                         + int'(bijapur_gfp_tb.dut.u_packet_buffer.ahead_desc_q[c] == 2'(HELD))
                         + int'(bijapur_gfp_tb.dut.u_packet_buffer.after_desc_q[c] == 2'(HELD));
      first_held[c]      = int'(bijapur_gfp_tb.dut.u_packet_buffer.slot_word_q[c] == 2'(HELD))
                         + int'(bijapur_gfp_tb.dut.u_packet_buffer.ahead_word_q[c] == 2'(HELD))
                         + int'(bijapur_gfp_tb.dut.u_packet_buffer.after_word_q[c] == 2'(HELD));
      read_ahead_held[c] = int'(bijapur_gfp_tb.dut.u_packet_buffer.slot_desc_q[c] == 2'(HELD)
                                && bijapur_gfp_tb.dut.u_packet_buffer.slot_word_q[c] == 2'(HELD))
                         + int'(bijapur_gfp_tb.dut.u_packet_buffer.ahead_desc_q[c] == 2'(HELD)
                                && bijapur_gfp_tb.dut.u_packet_buffer.ahead_word_q[c] == 2'(HELD))
                         + int'(bijapur_gfp_tb.dut.u_packet_buffer.after_desc_q[c] == 2'(HELD)
                                && bijapur_gfp_tb.dut.u_packet_buffer.after_word_q[c] == 2'(HELD));
      in_progress[c]     = bijapur_gfp_tb.dut.u_packet_buffer.frame_valid_q[c];
      words_at_start[c]  = bijapur_gfp_tb.egress_words[c];
      previous_words[c]  = bijapur_gfp_tb.egress_words[c];
      begun_at_start[c]  = bijapur_gfp_tb.frames_begun[c];
      rx_first[c]        = bijapur_gfp_tb.rx_next[c];
    end
    sampled = 1;
  end

  // ---------------------------------------------------------------------------
  // Buffer reads
  // ---------------------------------------------------------------------------
  // The entries filled before the window are the oldest, so a client has used
  // them all up once its slot holds an entry that is not whole. The window
  // word at that cycle is kept for each client.
  longint read_cycles = 0, core_cycles = 0;
  longint ahead_out_word [CLIENTS];
  bit     report_done = 0;

  always @(posedge bijapur_gfp_tb.backlog_armed)
    for (int c = 0; c < CLIENTS; c++)
      ahead_out_word[c] = -1;

  always @(posedge bijapur_gfp_tb.core_clk)
    if (sampled && !report_done) begin
      core_cycles++;
      read_cycles += bijapur_gfp_tb.dut.u_packet_buffer.read_valid;
      if (bijapur_gfp_tb.backlog_open)
        for (int c = 0; c < bijapur_gfp_tb.num_clients; c++)
          if (ahead_out_word[c] < 0
              && !(bijapur_gfp_tb.dut.u_packet_buffer.slot_desc_q[c] == 2'(HELD)
                   && bijapur_gfp_tb.dut.u_packet_buffer.slot_word_q[c] == 2'(HELD)))
            ahead_out_word[c] = bijapur_gfp_tb.backlog_words;
    end

  // ---------------------------------------------------------------------------
  // Words of the window
  // ---------------------------------------------------------------------------
  // The bench takes each answer on the sample event ahead of the odu_clk edge,
  // so its counts have settled at the edge. At most one word is answered per
  // cycle, and it lies in the window when the bench's window count steps with
  // it. A word was held as requests began when it is one of the client's
  // first staged words. A frame was read ahead when it began in those words
  // or is one of the first to begin after them, one for each whole entry
  // held as requests began, and the words up to the end of the client's last
  // such frame are set apart too.
  longint window_words = 0, window_bytes = 0, window_frame_bytes = 0, window_frame_reads = 0;
  longint held_words = 0, held_bytes = 0;
  longint ahead_words = 0, ahead_bytes = 0, ahead_frame_bytes = 0, ahead_frame_reads = 0;
  int     ahead_frames = 0;
  int     ahead_count [CLIENTS];
  bit     ahead_open [CLIENTS];
  longint previous_window = 0, previous_bytes = 0, previous_frame_bytes = 0, previous_frame_reads = 0;
  longint series_bytes [$];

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
          ahead_count[c] = read_ahead_held[c];
          ahead_frames  += read_ahead_held[c];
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
          ahead_count[client] = bijapur_gfp_tb.frames_begun[client] - begun_at_start[client] + read_ahead_held[client];
          ahead_frames       += ahead_count[client];
        end
        if (words_delta == 1) begin
          window_words++;
          window_bytes       += bytes_delta;
          series_bytes.push_back(window_bytes);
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
  // Rate over the later part
  // ---------------------------------------------------------------------------
  // The probe fits its own count of the window's frame bytes, taken as the
  // receivers count them, over the bench's later part, to check the bench's
  // rate. It also fits the bench's buffer reads over stretches of the later
  // part, one stretch every ten words, to show how far the slope strays from
  // the read port's share over 1, 1.3 and 1.5 repeats of the packet lengths.
  // The later part starts at the bench's word, or nowhere (-1) where a client
  // sent no idle frame after its first frame byte.
  localparam int REPEAT_PACKETS = 8;
  localparam int STRETCH_STEP   = 10;

  function automatic int later_first();
    int first;
    first = 0;
    for (int c = 0; c < bijapur_gfp_tb.num_clients; c++) begin
      if (bijapur_gfp_tb.backlog_first_idle[c] < 0)
        return -1;
      if (bijapur_gfp_tb.backlog_first_idle[c] > first)
        first = int'(bijapur_gfp_tb.backlog_first_idle[c]);
    end
    return first;
  endfunction

  function automatic longint ahead_out_last();
    longint last;
    last = 0;
    for (int c = 0; c < bijapur_gfp_tb.num_clients; c++) begin
      if (ahead_out_word[c] < 0)
        return -1;
      if (ahead_out_word[c] > last)
        last = ahead_out_word[c];
    end
    return last;
  endfunction

  // slope of values[first..first+count-1] against their word numbers
  function automatic real slope(ref real values [$], input int first, input int count);
    real x_mean, y_mean, xx, xy;
    x_mean = 0.0;
    y_mean = 0.0;
    for (int i = first; i < first + count; i++) begin
      x_mean += i;
      y_mean += values[i];
    end
    x_mean /= count;
    y_mean /= count;
    xx = 0.0;
    xy = 0.0;
    for (int i = first; i < first + count; i++) begin
      xx += (i - x_mean) * (i - x_mean);
      xy += (i - x_mean) * (values[i] - y_mean);
    end
    return xy / xx;
  endfunction

  function automatic real probe_rate_percent();
    real bytes [$];
    int first;
    first = later_first();
    foreach (series_bytes[i])
      bytes.push_back(real'(series_bytes[i]));
    if (first < 0 || bytes.size() - first < 2)
      return -1.0;
    return 100.0 * slope(bytes, first, bytes.size() - first) / 16.0;
  endfunction

  // largest deviation in percent over stretches of the given repeats, or -1
  // where the later part is shorter than one stretch
  function automatic real stretch_percent(real repeats);
    real reads [$];
    real sum, worst, repeat_words;
    int first, frames, length;
    first  = later_first();
    if (first < 0)
      return -1.0;
    frames = 0;
    for (int c = 0; c < bijapur_gfp_tb.num_clients; c++)
      foreach (bijapur_gfp_tb.backlog_frame_ends[c][k])
        frames += bijapur_gfp_tb.backlog_frame_ends[c][k] > first;
    if (frames == 0)
      return -1.0;
    repeat_words = real'(REPEAT_PACKETS * bijapur_gfp_tb.num_clients)
                 * real'(bijapur_gfp_tb.backlog_word_reads.size() - first) / real'(frames);
    length = int'(repeats * repeat_words);
    sum    = 0.0;
    foreach (bijapur_gfp_tb.backlog_word_reads[i]) begin
      sum += bijapur_gfp_tb.backlog_word_reads[i];
      reads.push_back(sum);
    end
    worst = -1.0;
    for (int start = first; start + length <= reads.size(); start += STRETCH_STEP) begin
      real deviation;
      deviation = 100.0 * (slope(reads, start, length) * bijapur_gfp_tb.core_period / bijapur_gfp_tb.ODU_PERIOD - 1.0);
      if (deviation < 0.0)
        deviation = -deviation;
      if (deviation > worst)
        worst = deviation;
    end
    return worst;
  endfunction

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

  // ---------------------------------------------------------------------------
  // Window dump
  // ---------------------------------------------------------------------------
  // With +backlog_dump=FILE the window's words and frame ends go to FILE, one
  // line each, for the calibration of the phased backlog figure.
  function automatic void dump_window();
    string path;
    int file;
    if (!$value$plusargs("backlog_dump=%s", path))
      return;
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("BENCH FAIL backlog probe: cannot write %s", path);
      return;
    end
    $fdisplay(file, "clients %0d", bijapur_gfp_tb.num_clients);
    $fdisplay(file, "window 0 first %0d", later_first());
    foreach (bijapur_gfp_tb.backlog_word_bytes[i])
      $fdisplay(file, "word %0d %0d %0.6f", i, bijapur_gfp_tb.backlog_word_bytes[i],
                bijapur_gfp_tb.backlog_word_reads[i]);
    for (int c = 0; c < bijapur_gfp_tb.num_clients; c++)
      foreach (bijapur_gfp_tb.backlog_frame_ends[c][k]) begin
        int index;
        index = rx_first[c] + k;
        $fdisplay(file, "frame %0d %0d %0d %0d", c, index, bijapur_gfp_tb.expect_length[c][index],
                  bijapur_gfp_tb.backlog_frame_ends[c][k]);
      end
    $fdisplay(file, "end");
    $fclose(file);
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
      read_ahead   += read_ahead_held[c];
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
    $display("NOTE backlog probe: the bench left out %0d held words and the bytes of %0d frames read ahead",
             bijapur_gfp_tb.backlog_held_words, bijapur_gfp_tb.backlog_ahead_frames);
    $display("NOTE backlog probe: every client's read-ahead ran out by window word %0d, the bench's later part starts at word %0d",
             ahead_out_last(), later_first());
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
    $display("FIGURE probe_bench_held_words %0d", bijapur_gfp_tb.backlog_held_words);
    $display("FIGURE probe_bench_read_ahead_frames %0d", bijapur_gfp_tb.backlog_ahead_frames);
    $display("FIGURE probe_ahead_out_word %0d", ahead_out_last());
    $display("FIGURE probe_rate_pct %0.2f", probe_rate_percent());
    $display("FIGURE probe_stretch_100_pct %0.2f", stretch_percent(1.0));
    $display("FIGURE probe_stretch_130_pct %0.2f", stretch_percent(1.3));
    $display("FIGURE probe_stretch_150_pct %0.2f", stretch_percent(1.5));
    dump_window();
  endfunction

endmodule

bind bijapur_gfp_tb backlog_probe u_backlog_probe ();
