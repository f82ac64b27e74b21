// -----------------------------------------------------------------------------
// bijapur_gfp_tb.sv : self-checking top-level testbench of Bijapur-GFP
// -----------------------------------------------------------------------------

module bijapur_gfp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int          CLIENTS         = 16;
  localparam logic [31:0] HEADER_MASK     = 32'hB6AB_31E0;
  localparam real         PKT_PERIOD      = 1.1111;
  localparam real         ODU_PERIOD      = 1.2214;
  localparam real         APB_PERIOD      = 10.0;
  localparam real         SAMPLE_LEAD     = 0.02;
  localparam int          XOFF_REACTION   = 15;
  localparam int          RAMP_INTERVAL   = 256;
  localparam int          REFILL_CYCLES   = 14;
  localparam real         EGRESS_BAR_GBPS = 103.7;
  localparam real         BACKLOG_SHARE   = 0.99;
  localparam int          MAX_FAILURES    = 20;

  // minimum reset widths, 16 cycles of the slowest clock of each reset's groups
  localparam real         CORE_RESET_NS   = 160.0;
  localparam real         APB_RESET_NS    = 160.0;
  localparam real         PKT_RESET_NS    = 18.0;
  localparam real         ODU_RESET_NS    = 20.0;
  localparam real         RESET_HOLD_NS   = 200.0;
  localparam real         POWER_UP_NS     = 300.0;

  localparam int SYNC    = 0;
  localparam int HUNT    = 1;
  localparam int PRESYNC = 2;

  localparam int LOSS_NONE = 0;
  localparam int LOSS_PKT  = 1;
  localparam int LOSS_CORE = 2;
  localparam int LOSS_ODU  = 3;

  localparam int REQ_OFF          = 0;
  localparam int REQ_PROPORTIONAL = 1;
  localparam int REQ_GAPS         = 2;
  localparam int REQ_BURSTS       = 3;
  localparam int REQ_SINGLE       = 4;
  localparam int REQ_LIST         = 5;
  localparam int REQ_PACED        = 6;

  // an idle frame as it lies in four lanes, first byte lowest
  localparam logic [31:0] IDLE_LANES = {HEADER_MASK[7:0], HEADER_MASK[15:8], HEADER_MASK[23:16], HEADER_MASK[31:24]};

  localparam logic [11:0] ADDR_INFO     = 12'h000;
  localparam logic [11:0] ADDR_BAD_DEST = 12'h004;
  localparam logic [11:0] ADDR_UNDERRUN = 12'h008;
  localparam logic [11:0] REG_CTRL      = 12'h00;
  localparam logic [11:0] REG_BUF       = 12'h04;
  localparam logic [11:0] REG_STG       = 12'h08;
  localparam logic [11:0] REG_RATE      = 12'h0C;
  localparam logic [11:0] REG_RAMP      = 12'h10;
  localparam logic [11:0] REG_XOFF      = 12'h14;
  localparam logic [11:0] REG_STATUS    = 12'h18;
  localparam logic [11:0] REG_FRAMES    = 12'h1C;
  localparam logic [11:0] REG_DROPS     = 12'h20;
  localparam logic [11:0] REG_LEN_ERR   = 12'h24;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic         core_clk, core_rst_n, pkt_clk, pkt_rst_n, odu_clk, odu_rst_n, pclk, presetn, scan_clk;
  logic         ing_tvalid, ing_tready, ing_tlast;
  logic [127:0] ing_tdata;
  logic [15:0]  ing_tkeep, ing_xoff;
  logic [3:0]   ing_tdest;
  logic         egr_req_valid, egr_data_valid;
  logic [3:0]   egr_req_client;
  logic [127:0] egr_data;
  logic         apb_psel, apb_penable, apb_pwrite, apb_pready, apb_pslverr;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata, apb_prdata;
  logic         scan_en, test_mode;
  logic [15:0]  scan_in, scan_out;

  // The client-range runs build the block at another NUM_CLIENTS. Sign-off
  // builds the bench as it stands, with the design's own value.
`ifdef BENCH_CLIENTS
  bijapur_gfp #(.NUM_CLIENTS(`BENCH_CLIENTS)) dut (
`else
  bijapur_gfp dut (
`endif
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pkt_clk        (pkt_clk),
    .pkt_rst_n      (pkt_rst_n),
    .odu_clk        (odu_clk),
    .odu_rst_n      (odu_rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_clk       (scan_clk),
    .ing_tvalid     (ing_tvalid),
    .ing_tready     (ing_tready),
    .ing_tdata      (ing_tdata),
    .ing_tkeep      (ing_tkeep),
    .ing_tlast      (ing_tlast),
    .ing_tdest      (ing_tdest),
    .ing_xoff       (ing_xoff),
    .egr_req_valid  (egr_req_valid),
    .egr_req_client (egr_req_client),
    .egr_data       (egr_data),
    .egr_data_valid (egr_data_valid),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------
  string  test_name   = "workload";
  string  case_dir;
  int     error_count = 0;
  int     num_clients = 0;
  bit     checks_on   = 0;
  longint core_cycles = 0;

  function automatic string now_ns();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", core_cycles);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d check(s) failed in run %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_FAILURES)
      $display("BENCH FAIL at %s: %s", now_ns(), message);
    if (error_count == MAX_FAILURES)
      finish_run();
  endfunction

  function automatic void note(string message);
    $display("NOTE at %s: %s", now_ns(), message);
  endfunction

  // Runs of fixed packet lengths
  // The solo and pair runs are judged on their rate, as solo_rate and
  // pair_rate are. The fill and burst runs are judged on drops, and react to
  // ing_xoff as late as the contract allows. Every one of them counts the
  // frames that never arrive and fails once at the end, so that a run that
  // drops hundreds of packets still reaches its figures.
  function automatic bit fill_run();
    return test_name == "fill_16" || test_name == "fill_1";
  endfunction

  function automatic bit drop_run();
    return fill_run() || test_name == "burst_16";
  endfunction

  function automatic bit fixed_run();
    return test_name == "solo_64" || test_name == "solo_48" || test_name == "solo_32" || test_name == "solo_16"
        || test_name == "solo_1" || test_name == "pair_16" || drop_run();
  endfunction

  function automatic bit rate_run();
    return test_name == "solo_rate" || test_name == "pair_rate" || (fixed_run() && !drop_run());
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // Every clock edge is placed at an absolute time, so the 1 ps rounding of
  // each delay never accumulates into a frequency error.
  real  core_period = 1.0;
  bit   clocks_stopped = 0;
  event pkt_sample, odu_sample, apb_sample;

  initial begin : core_clock
    realtime edge_time;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk  = 0;
    edge_time = 0.250;
    forever begin
      #(edge_time - $realtime);
      core_clk = !clocks_stopped;
      #(edge_time + core_period / 2 - $realtime);
      core_clk  = 0;
      edge_time = edge_time + core_period;
    end
  end

  initial begin : pkt_clock
    realtime edge_time;
    pkt_clk   = 0;
    edge_time = 0.410;
    forever begin
      #(edge_time - SAMPLE_LEAD - $realtime);
      -> pkt_sample;
      #(edge_time - $realtime);
      pkt_clk = !clocks_stopped;
      #(edge_time + PKT_PERIOD / 2 - $realtime);
      pkt_clk   = 0;
      edge_time = edge_time + PKT_PERIOD;
    end
  end

  initial begin : odu_clock
    realtime edge_time;
    odu_clk   = 0;
    edge_time = 0.530;
    forever begin
      #(edge_time - SAMPLE_LEAD - $realtime);
      -> odu_sample;
      #(edge_time - $realtime);
      odu_clk = !clocks_stopped;
      #(edge_time + ODU_PERIOD / 2 - $realtime);
      odu_clk   = 0;
      edge_time = edge_time + ODU_PERIOD;
    end
  end

  initial begin : apb_clock
    realtime edge_time;
    pclk      = 0;
    edge_time = 3.170;
    forever begin
      #(edge_time - SAMPLE_LEAD - $realtime);
      -> apb_sample;
      #(edge_time - $realtime);
      pclk = !clocks_stopped;
      #(edge_time + APB_PERIOD / 2 - $realtime);
      pclk      = 0;
      edge_time = edge_time + APB_PERIOD;
    end
  end

  initial begin : test_inputs
    scan_clk  = 0;
    scan_en   = 0;
    test_mode = 0;
    scan_in   = '0;
  end

  localparam real SCAN_PERIOD = 10.0;
  bit scan_running = 0;

  initial begin : scan_clock
    wait (scan_running);
    forever begin
      #(SCAN_PERIOD / 2) scan_clk = 1;
      #(SCAN_PERIOD / 2) scan_clk = 0;
    end
  end

  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  // ---------------------------------------------------------------------------
  // CRC and scrambler
  // ---------------------------------------------------------------------------
  logic [15:0] crc16_table [256];
  logic [31:0] crc32_table [256];

  function automatic void build_crc_tables();
    for (int i = 0; i < 256; i++) begin
      logic [15:0] c16;
      logic [31:0] c32;
      c16 = 16'(i) << 8;
      c32 = 32'(i) << 24;
      for (int k = 0; k < 8; k++) begin
        c16 = c16[15] ? ((c16 << 1) ^ 16'h1021) : (c16 << 1);
        c32 = c32[31] ? ((c32 << 1) ^ 32'h04C1_1DB7) : (c32 << 1);
      end
      crc16_table[i] = c16;
      crc32_table[i] = c32;
    end
  endfunction

  function automatic logic [15:0] crc16_step(logic [15:0] crc, logic [7:0] data);
    return (crc << 8) ^ crc16_table[crc[15:8] ^ data];
  endfunction

  function automatic logic [15:0] crc16_pair(logic [15:0] value);
    return crc16_step(crc16_step(16'h0, value[15:8]), value[7:0]);
  endfunction

  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic [7:0] data);
    return (crc << 8) ^ crc32_table[crc[31:24] ^ data];
  endfunction

  function automatic bit header_valid(logic [31:0] raw);
    logic [31:0] header;
    header = raw ^ HEADER_MASK;
    return crc16_pair(header[31:16]) == header[15:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  logic [151:0] beats [$];
  bit           cfg_enable [CLIENTS];
  int           cfg_buf_base [CLIENTS], cfg_buf_size [CLIENTS];
  int           cfg_stg_base [CLIENTS], cfg_stg_size [CLIENTS];
  int           cfg_rate [CLIENTS], cfg_ramp [CLIENTS], cfg_xoff [CLIENTS];
  logic [31:0]  reg_buf [CLIENTS], reg_stg [CLIENTS], reg_ramp [CLIENTS];

  logic [127:0] expect_lines [CLIENTS][$];
  int           expect_length [CLIENTS][$];
  int           expect_offset [CLIENTS][$];

  // packet table, one entry per packet of ingress.hex in send order
  int pkt_first [$], pkt_beats [$], pkt_client [$], pkt_length [$];
  int pkt_kind [$], pkt_drop [$], pkt_frame [$], pkt_words [$], pkt_order [$], pkt_epoch [$];
  bit pkt_pfi [$];
  int client_packets [CLIENTS][$];
  int frame_packet [CLIENTS][$];
  realtime pkt_sent_ns [$];
  int pkt_free_bound [$];
  int pkt_xoff_cycles [$];
  int planned_drops [CLIENTS], planned_len_err [CLIENTS], planned_bad_dest;
  int max_packet_words [CLIENTS];

  localparam int KIND_GOOD  = 0;
  localparam int KIND_EARLY = 1;
  localparam int KIND_LATE  = 2;
  localparam int KIND_KEEP  = 3;

  localparam int DROP_NONE = 0;
  localparam int DROP_ADMIT = 1;
  localparam int DROP_DEST = 2;

  function automatic int open_case_file(string name);
    int fd;
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s/%s cannot be read", case_dir, name));
      finish_run();
    end
    return fd;
  endfunction

  function automatic void load_config();
    int fd;
    logic [127:0] word;
    logic [63:0]  word2;
    fd = open_case_file("config.hex");
    for (int c = 0; c < CLIENTS; c++) begin
      if ($fscanf(fd, "%h", word) != 1) begin
        fail($sformatf("config.hex has no line for client %0d", c));
        finish_run();
      end
      cfg_enable[c]   = word[0];
      cfg_buf_base[c] = int'(word[41:32]);
      cfg_buf_size[c] = int'(word[58:48]);
      cfg_stg_base[c] = int'(word[69:64]);
      cfg_stg_size[c] = int'(word[86:80]);
      cfg_rate[c]     = int'(word[111:96]);
    end
    $fclose(fd);
    fd = open_case_file("config2.hex");
    for (int c = 0; c < CLIENTS; c++) begin
      if ($fscanf(fd, "%h", word2) != 1) begin
        fail($sformatf("config2.hex has no line for client %0d", c));
        finish_run();
      end
      cfg_ramp[c] = int'(word2[15:0]);
      cfg_xoff[c] = int'(word2[42:32]);
    end
    $fclose(fd);
  endfunction

  function automatic void load_ingress();
    int fd;
    logic [151:0] word;
    bit ended;
    fd = open_case_file("ingress.hex");
    ended = 0;
    while (!ended && $fscanf(fd, "%h", word) == 1) begin
      if (word == '1)
        ended = 1;
      else
        beats.push_back(word);
    end
    $fclose(fd);
    if (!ended) begin
      fail("ingress.hex does not end with its sentinel line");
      finish_run();
    end
  endfunction

  function automatic void load_expect(int c);
    int fd, length, offset;
    logic [127:0] line;
    logic [15:0]  value;
    bit ended;
    string name;
    name = $sformatf("%s/expect_c%02d_len.hex", case_dir, c);
    fd = $fopen(name, "r");
    if (fd == 0)
      return;
    ended  = 0;
    offset = 0;
    while (!ended && $fscanf(fd, "%h", value) == 1) begin
      if (value == 16'hFFFF)
        ended = 1;
      else begin
        expect_length[c].push_back(int'(value));
        expect_offset[c].push_back(offset);
        offset += int'(value);
      end
    end
    $fclose(fd);
    if (!ended)
      fail($sformatf("expect_c%02d_len.hex does not end with its sentinel line", c));
    fd = open_case_file($sformatf("expect_c%02d.hex", c));
    while ($fscanf(fd, "%h", line) == 1)
      expect_lines[c].push_back(line);
    $fclose(fd);
    if (expect_lines[c].size() * 16 < offset)
      fail($sformatf("expect_c%02d.hex holds %0d bytes, its lengths add up to %0d",
                     c, expect_lines[c].size() * 16, offset));
  endfunction

  function automatic logic [7:0] expect_byte(int c, int offset);
    logic [127:0] line;
    line = expect_lines[c][offset >> 4];
    return line[8 * (offset & 15) +: 8];
  endfunction

  // Packet parse
  // A packet runs from its descriptor beat to the next beat with ing_tlast, as
  // the switch sends it. Its treatment follows the length check and admission
  // rules, so the expected counters and frames are built here and need not
  // be taken from the expect files alone.
  function automatic logic [15:0] keep_mask(int length);
    return 16'((32'h1 << (((length - 1) % 16) + 1)) - 1);
  endfunction

  function automatic void parse_packets();
    int i, first, length, words, data_beats, client, frame_count [CLIENTS];
    logic [151:0] descriptor;
    for (int c = 0; c < CLIENTS; c++) begin
      frame_count[c]     = 0;
      planned_drops[c]   = 0;
      planned_len_err[c] = 0;
      max_packet_words[c] = 0;
    end
    planned_bad_dest = 0;
    i = 0;
    while (i < beats.size()) begin
      first      = i;
      descriptor = beats[i];
      i++;
      if (!descriptor[144]) begin
        while (i < beats.size() && !beats[i][144])
          i++;
        if (i == beats.size()) begin
          fail($sformatf("ingress.hex packet at beat %0d has no ing_tlast", first));
          finish_run();
        end
        i++;
      end
      client     = int'(descriptor[151:148]);
      length     = int'(descriptor[15:0]);
      words      = (length + 15) / 16;
      data_beats = i - first - 1;
      pkt_first.push_back(first);
      pkt_beats.push_back(i - first);
      pkt_client.push_back(client);
      pkt_length.push_back(length);
      pkt_pfi.push_back(descriptor[16]);
      pkt_words.push_back(1 + words);
      if (data_beats < words)
        pkt_kind.push_back(KIND_EARLY);
      else if (data_beats > words)
        pkt_kind.push_back(KIND_LATE);
      else if (words > 0 && beats[first + words][143:128] != keep_mask(length))
        pkt_kind.push_back(KIND_KEEP);
      else
        pkt_kind.push_back(KIND_GOOD);
      if (client >= num_clients) begin
        pkt_drop.push_back(DROP_DEST);
        planned_bad_dest++;
      end
      else if (!cfg_enable[client] || length == 0 || length > 16368 || 1 + words > cfg_buf_size[client]) begin
        pkt_drop.push_back(DROP_ADMIT);
        planned_drops[client]++;
      end
      else
        pkt_drop.push_back(DROP_NONE);
      pkt_sent_ns.push_back(0.0);
      pkt_free_bound.push_back(0);
      pkt_xoff_cycles.push_back(0);
      if (pkt_drop[$] == DROP_NONE) begin
        frame_packet[client].push_back(pkt_first.size() - 1);
        pkt_frame.push_back(frame_count[client]);
        frame_count[client]++;
        if (pkt_kind[$] != KIND_GOOD)
          planned_len_err[client]++;
        if (1 + words > max_packet_words[client])
          max_packet_words[client] = 1 + words;
      end
      else
        pkt_frame.push_back(-1);
      pkt_order.push_back(client_packets[client].size());
      pkt_epoch.push_back(-1);
      client_packets[client].push_back(pkt_first.size() - 1);
    end
  endfunction

  // Bench frame
  // The GFP frame of packet p, built from its beats.
  function automatic void packet_frame(int p, ref logic [7:0] frame [$]);
    int length, words, data_beats;
    logic [15:0] pli, check;
    logic [31:0] crc;
    logic [7:0]  data, type0, upi;
    logic [151:0] descriptor;
    descriptor = beats[pkt_first[p]];
    length     = pkt_length[p];
    words      = (length + 15) / 16;
    data_beats = pkt_beats[p] - 1;
    pli   = 16'(length + 4 + (pkt_pfi[p] ? 4 : 0));
    check = crc16_pair(pli);
    type0 = pkt_pfi[p] ? 8'h10 : 8'h00;
    upi   = descriptor[31:24];
    frame.delete();
    frame.push_back(pli[15:8]);
    frame.push_back(pli[7:0]);
    frame.push_back(check[15:8]);
    frame.push_back(check[7:0]);
    check = crc16_pair({type0, upi});
    frame.push_back(type0);
    frame.push_back(upi);
    frame.push_back(check[15:8]);
    frame.push_back(check[7:0]);
    crc = 32'hFFFF_FFFF;
    for (int j = 0; j < length; j++) begin
      if (j / 16 < data_beats)
        data = beats[pkt_first[p] + 1 + j / 16][8 * (j % 16) +: 8];
      else
        data = 8'h00;
      frame.push_back(data);
      crc = crc32_step(crc, data);
    end
    if (pkt_pfi[p]) begin
      if (pkt_kind[p] == KIND_GOOD)
        crc = ~crc;
      for (int k = 3; k >= 0; k--)
        frame.push_back(crc[8 * k +: 8]);
    end
  endfunction

  // Case cross-check
  // The expect files must hold exactly the frames built here for the admitted
  // packets, in order.
  function automatic void check_case();
    logic [7:0] frame [$];
    int count [CLIENTS];
    bit reported [CLIENTS];
    for (int c = 0; c < CLIENTS; c++) begin
      count[c]    = 0;
      reported[c] = 0;
    end
    for (int p = 0; p < pkt_first.size(); p++) begin
      int c, k;
      if (pkt_frame[p] < 0)
        continue;
      c = pkt_client[p];
      k = pkt_frame[p];
      count[c]++;
      if (reported[c])
        continue;
      if (k >= expect_length[c].size()) begin
        fail($sformatf("case: client %0d packet %0d has no frame in expect_c%02d", c, pkt_order[p], c));
        reported[c] = 1;
        continue;
      end
      packet_frame(p, frame);
      if (frame.size() != expect_length[c][k]) begin
        fail($sformatf("case: client %0d frame %0d is %0d bytes in the expect file, %0d built from the packet",
                       c, k, expect_length[c][k], frame.size()));
        reported[c] = 1;
        continue;
      end
      for (int j = 0; j < frame.size(); j++)
        if (frame[j] != expect_byte(c, expect_offset[c][k] + j)) begin
          fail($sformatf("case: client %0d frame %0d byte %0d is %02h in the expect file, %02h built from the packet",
                         c, k, j, expect_byte(c, expect_offset[c][k] + j), frame[j]));
          reported[c] = 1;
          break;
        end
    end
    for (int c = 0; c < CLIENTS; c++)
      if (count[c] != expect_length[c].size())
        fail($sformatf("case: client %0d has %0d admitted packets and %0d expected frames",
                       c, count[c], expect_length[c].size()));
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  bit      pkt_in_reset, core_in_reset, odu_in_reset;

  always_comb pkt_in_reset  = !pkt_rst_n;
  always_comb core_in_reset = !core_rst_n;
  always_comb odu_in_reset  = !odu_rst_n;

  // Reset widths
  // The bench holds every reset for at least its minimum width, and checks
  // itself here.
  realtime core_low_ns = 0.0, pkt_low_ns = 0.0, odu_low_ns = 0.0, apb_low_ns = 0.0;

  function automatic void check_reset_width(string name, realtime low_ns, real minimum_ns);
    if ($realtime - low_ns < minimum_ns)
      fail($sformatf("bench held %s low for %0.1f ns, its minimum is %0.0f ns", name, $realtime - low_ns, minimum_ns));
  endfunction

  always @(negedge core_rst_n) core_low_ns = $realtime;
  always @(negedge pkt_rst_n)  pkt_low_ns  = $realtime;
  always @(negedge odu_rst_n)  odu_low_ns  = $realtime;
  always @(negedge presetn)    apb_low_ns  = $realtime;
  always @(posedge core_rst_n) check_reset_width("core_rst_n", core_low_ns, CORE_RESET_NS);
  always @(posedge pkt_rst_n)  check_reset_width("pkt_rst_n", pkt_low_ns, PKT_RESET_NS);
  always @(posedge odu_rst_n)  check_reset_width("odu_rst_n", odu_low_ns, ODU_RESET_NS);
  always @(posedge presetn)    check_reset_width("presetn", apb_low_ns, APB_RESET_NS);

  task automatic hold_reset(realtime low_ns);
    while ($realtime - low_ns < RESET_HOLD_NS)
      #(1.0);
  endtask

  // ---------------------------------------------------------------------------
  // APB requester
  // ---------------------------------------------------------------------------
  bit apb_busy = 0;
  int apb_last_waits;
  bit apb_abandoned;

  initial begin
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input bit at_once = 0);
    int waits;
    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1;
    if (!at_once)
      @(negedge pclk);
    apb_abandoned = 0;
    apb_psel      = 1;
    apb_penable   = 0;
    apb_pwrite    = write;
    apb_paddr     = address;
    apb_pwdata    = write ? wdata : 32'h0;
    @(negedge pclk);
    apb_penable = 1;
    waits = 0;
    forever begin
      @(apb_sample);
      if (!presetn) begin
        apb_abandoned = 1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready is %b during an access to %03h", apb_pready, address));
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to %03h not completed after 200 pclk cycles", address));
        break;
      end
    end
    apb_last_waits = waits;
    rdata = apb_prdata;
    error = apb_pslverr;
    if (apb_pready === 1'b1 && apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
      fail($sformatf("apb_pslverr is unknown completing an access to %03h", address));
    if (apb_abandoned)
      error = 1;
    @(negedge pclk);
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_pwdata  = '0;
    apb_busy    = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error = 0);
    logic [31:0] rdata;
    bit error;
    apb_access(1, address, wdata, rdata, error);
    if (error != expect_error)
      fail($sformatf("APB write %08h to %03h ended with pslverr %0d, expected %0d", wdata, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input bit expect_error = 0);
    bit error;
    apb_access(0, address, 32'h0, rdata, error);
    if (error != expect_error)
      fail($sformatf("APB read of %03h ended with pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  function automatic logic [11:0] client_reg(int c, logic [11:0] offset);
    return 12'(12'h100 + 12'h40 * c + offset);
  endfunction

  // APB completer checks
  // Under presetn the bridge's flops take their reset at the next pclk edge,
  // so apb_pready is judged from the second sample of a reset on.
  bit apb_reset_seen = 0;

  always @(apb_sample) begin
    if (checks_on && presetn) begin
      if (!(apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite) && apb_prdata !== 32'h0)
        fail($sformatf("apb_prdata is %08h outside the completing cycle of a read", apb_prdata));
      if ($isunknown(apb_pready))
        fail("apb_pready is unknown");
    end
    if (checks_on && !presetn && apb_reset_seen && apb_pready !== 1'b0)
      fail($sformatf("apb_pready is %b while presetn is asserted", apb_pready));
    apb_reset_seen = !presetn;
  end

  // ---------------------------------------------------------------------------
  // Register programming
  // ---------------------------------------------------------------------------
  bit bench_enabled [CLIENTS];
  bit bench_live [CLIENTS];
  int reset_epoch = 0;
  int current_rate [CLIENTS];

  task automatic read_info();
    logic [31:0] value;
    apb_read(ADDR_INFO, value);
    if (value[31:16] != 16'h4746)
      fail($sformatf("INFO reads %08h, its top half is not 4746", value));
    if (num_clients == 0) begin
      num_clients = int'(value[7:0]);
      if (num_clients < 8 || num_clients > 16) begin
        fail($sformatf("INFO gives %0d clients", num_clients));
        finish_run();
      end
    end
    else if (int'(value[7:0]) != num_clients)
      fail($sformatf("INFO gives %0d clients, earlier %0d", value[7:0], num_clients));
  endtask

  task automatic expect_register(int c, logic [11:0] offset, logic [31:0] expected, string name);
    logic [31:0] value;
    apb_read(client_reg(c, offset), value);
    if (value != expected)
      fail($sformatf("client %0d %s reads %08h, expected %08h", c, name, value, expected));
  endtask

  task automatic program_clients(bit read_back = 0);
    logic [31:0] value;
    for (int c = 0; c < num_clients; c++) begin
      if (!cfg_enable[c])
        continue;
      reg_buf[c]  = {5'h0, 11'(cfg_buf_size[c]), 6'h0, 10'(cfg_buf_base[c])};
      reg_stg[c]  = {9'h0, 7'(cfg_stg_size[c]), 10'h0, 6'(cfg_stg_base[c])};
      reg_ramp[c] = 32'(cfg_ramp[c]);
      apb_write(client_reg(c, REG_BUF), reg_buf[c]);
      apb_write(client_reg(c, REG_STG), reg_stg[c]);
      apb_write(client_reg(c, REG_RATE), 32'(cfg_rate[c]));
      apb_write(client_reg(c, REG_RAMP), reg_ramp[c]);
      apb_write(client_reg(c, REG_XOFF), 32'(cfg_xoff[c]));
      current_rate[c] = cfg_rate[c];
      if (read_back) begin
        expect_register(c, REG_BUF, reg_buf[c], "BUF_REGION");
        expect_register(c, REG_STG, reg_stg[c], "STG_REGION");
        expect_register(c, REG_RATE, 32'(cfg_rate[c]), "RATE");
        expect_register(c, REG_RAMP, reg_ramp[c], "RAMP");
        expect_register(c, REG_XOFF, 32'(cfg_xoff[c]), "XOFF_WORDS");
      end
    end
    for (int c = 0; c < num_clients; c++)
      if (cfg_enable[c]) begin
        bench_enabled[c] = 1;
        apb_write(client_reg(c, REG_CTRL), 32'h1);
      end
    for (int c = 0; c < num_clients; c++)
      if (cfg_enable[c]) begin
        int polls;
        polls = 0;
        do begin
          apb_read(client_reg(c, REG_STATUS), value);
          polls++;
        end while (!value[17] && polls < 50);
        if (!value[17])
          fail($sformatf("client %0d not live after enable", c));
        bench_live[c] = value[17];
        if (int'(value[15:0]) != cfg_rate[c])
          fail($sformatf("client %0d STATUS rate %04h after enable, RATE written %04h", c, value[15:0], cfg_rate[c]));
      end
  endtask

  // ---------------------------------------------------------------------------
  // Register checks
  // ---------------------------------------------------------------------------
  localparam logic [11:0] CLIENT_OFFSETS [10] = '{REG_CTRL, REG_BUF, REG_STG, REG_RATE, REG_RAMP, REG_XOFF,
                                                 REG_STATUS, REG_FRAMES, REG_DROPS, REG_LEN_ERR};

  // Reset values
  // Every register reads zero after a core_clk reset. The flush beats may
  // count in BAD_DEST_CNT, or in client 15's DROP_CNT where 16 clients are
  // built, packets for clients outside the case may count in DROP_CNT once
  // the driver runs, and requests made since the release count in
  // UNDERRUN_CNT.
  task automatic check_reset_values(bit traffic_quiet);
    logic [31:0] value;
    for (int c = 0; c < num_clients; c++)
      foreach (CLIENT_OFFSETS[i]) begin
        if (!traffic_quiet && !cfg_enable[c] && CLIENT_OFFSETS[i] == REG_DROPS)
          continue;
        apb_read(client_reg(c, CLIENT_OFFSETS[i]), value);
        if (c == CLIENTS - 1 && num_clients == CLIENTS && CLIENT_OFFSETS[i] == REG_DROPS && value <= flush_epoch)
          value = 32'h0;
        if (value != 32'h0)
          fail($sformatf("client %0d register at offset %02h reads %08h after a core_clk reset",
                         c, CLIENT_OFFSETS[i], value));
      end
    apb_read(ADDR_BAD_DEST, value);
    if (traffic_quiet && value > flush_epoch)
      fail($sformatf("BAD_DEST_CNT reads %0d after a core_clk reset with %0d flush beats sent", value, flush_epoch));
    if (traffic_quiet) begin
      apb_read(ADDR_UNDERRUN, value);
      if (value != 32'h0)
        fail($sformatf("UNDERRUN_CNT reads %0d after a core_clk reset with no request made", value));
    end
  endtask

  // Disable
  // Every client is disabled with its staging filled to its target, so a
  // request for it afterwards finds unread words, which must not be sent.
  task automatic disable_clients();
    logic [31:0] value;
    for (int c = 0; c < num_clients; c++)
      if (bench_enabled[c]) begin
        bench_live[c] = 0;
        apb_write(client_reg(c, REG_CTRL), 32'h0);
      end
    for (int c = 0; c < num_clients; c++)
      if (bench_enabled[c]) begin
        int polls;
        polls = 0;
        do begin
          apb_read(client_reg(c, REG_STATUS), value);
          polls++;
        end while (value[17] && polls < 50);
        if (value[17])
          fail($sformatf("client %0d still live after its enable was cleared", c));
        if (value[16])
          fail($sformatf("client %0d STATUS shows a ramp in progress while it is not live", c));
        expect_register(c, REG_CTRL, 32'h0, "CTRL");
        bench_enabled[c] = 0;
      end
    #(100.0);
  endtask

  // Register rules
  // With every client disabled, each read-write register of each client
  // takes a value of its own with its unused bits set, and reads it back
  // with them clear. STATUS follows a RATE write at once, with RAMP set to
  // its smallest step. A write of any value clears a counter.
  task automatic check_register_values();
    logic [31:0] rate [CLIENTS], ramp [CLIENTS], xoff [CLIENTS], buffer [CLIENTS], staging [CLIENTS];
    logic [31:0] value;
    for (int c = 0; c < num_clients; c++) begin
      rate[c] = $urandom();
      apb_write(client_reg(c, REG_RAMP), {$urandom()} & 32'hFFFF_0000 | 32'h1);
      apb_write(client_reg(c, REG_RATE), rate[c]);
      expect_register(c, REG_STATUS, rate[c] & 32'h0000_FFFF, "STATUS after a RATE write while not live");
    end
    for (int c = 0; c < num_clients; c++) begin
      int base, size;
      rate[c] = $urandom();
      ramp[c] = $urandom();
      xoff[c] = $urandom();
      base    = 4 * $urandom_range(255);
      size    = 4 * $urandom_range((1024 - base) / 4, 1);
      buffer[c] = {$urandom()} & 32'hF800_FC00 | {5'h0, 11'(size), 6'h0, 10'(base)};
      base    = $urandom_range(63);
      size    = $urandom_range(64 - base, 1);
      staging[c] = {$urandom()} & 32'hFF80_FFC0 | {9'h0, 7'(size), 10'h0, 6'(base)};
      apb_write(client_reg(c, REG_CTRL), {$urandom()} & 32'hFFFF_FFFE);
      apb_write(client_reg(c, REG_RAMP), ramp[c]);
      apb_write(client_reg(c, REG_RATE), rate[c]);
      apb_write(client_reg(c, REG_XOFF), xoff[c]);
      apb_write(client_reg(c, REG_BUF), buffer[c]);
      apb_write(client_reg(c, REG_STG), staging[c]);
    end
    for (int c = 0; c < num_clients; c++) begin
      expect_register(c, REG_CTRL, 32'h0, "CTRL");
      expect_register(c, REG_RATE, rate[c] & 32'h0000_FFFF, "RATE");
      expect_register(c, REG_RAMP, ramp[c] & 32'h0000_FFFF, "RAMP");
      expect_register(c, REG_XOFF, xoff[c] & 32'h0000_07FF, "XOFF_WORDS");
      expect_register(c, REG_BUF, buffer[c] & 32'h07FF_03FF, "BUF_REGION");
      expect_register(c, REG_STG, staging[c] & 32'h007F_003F, "STG_REGION");
      expect_register(c, REG_STATUS, rate[c] & 32'h0000_FFFF, "STATUS");
    end
    for (int c = 0; c < num_clients; c++) begin
      apb_write(client_reg(c, REG_FRAMES), $urandom());
      apb_write(client_reg(c, REG_DROPS), $urandom());
      apb_write(client_reg(c, REG_LEN_ERR), $urandom());
    end
    for (int c = 0; c < num_clients; c++) begin
      expect_register(c, REG_FRAMES, 32'h0, "FRAME_CNT after a clear");
      expect_register(c, REG_DROPS, 32'h0, "DROP_CNT after a clear");
      expect_register(c, REG_LEN_ERR, 32'h0, "LEN_ERR_CNT after a clear");
    end
    apb_write(ADDR_BAD_DEST, $urandom());
    apb_read(ADDR_BAD_DEST, value);
    if (value != 32'h0)
      fail($sformatf("BAD_DEST_CNT reads %0d after a clear", value));
  endtask

  // Region edges
  // Writes on either side of each region rule, to a disabled client. A
  // rejected write leaves the register as it was.
  task automatic region_write(int c, logic [11:0] offset, logic [31:0] data, bit legal, logic [31:0] mask);
    logic [31:0] kept;
    apb_read(client_reg(c, offset), kept);
    apb_write(client_reg(c, offset), data, !legal);
    expect_register(c, offset, legal ? data & mask : kept,
                    $sformatf("%s after writing %08h", offset == REG_BUF ? "BUF_REGION" : "STG_REGION", data));
  endtask

  function automatic logic [31:0] buffer_word(int base, int size);
    return {5'h0, 11'(size), 6'h0, 10'(base)};
  endfunction

  function automatic logic [31:0] staging_word(int base, int size);
    return {9'h0, 7'(size), 10'h0, 6'(base)};
  endfunction

  task automatic check_region_edges(int c);
    region_write(c, REG_BUF, buffer_word(1020, 4) | 32'hF800_FC00, 1, 32'h07FF_03FF);
    region_write(c, REG_BUF, buffer_word(0, 1024), 1, 32'h07FF_03FF);
    region_write(c, REG_BUF, buffer_word(1020, 8), 0, 32'h07FF_03FF);
    region_write(c, REG_BUF, buffer_word(512, 516), 0, 32'h07FF_03FF);
    region_write(c, REG_BUF, buffer_word(0, 1028), 0, 32'h07FF_03FF);
    region_write(c, REG_BUF, buffer_word(1, 8), 0, 32'h07FF_03FF);
    region_write(c, REG_BUF, buffer_word(2, 8), 0, 32'h07FF_03FF);
    region_write(c, REG_BUF, buffer_word(8, 1), 0, 32'h07FF_03FF);
    region_write(c, REG_BUF, buffer_word(8, 6), 0, 32'h07FF_03FF);
    region_write(c, REG_BUF, buffer_word(508, 516), 1, 32'h07FF_03FF);
    // Sums past the field widths: base plus size is 2048 and 1088, which an
    // 11-bit sum would take for 0 and 64.
    region_write(c, REG_BUF, buffer_word(1020, 1028), 0, 32'h07FF_03FF);
    region_write(c, REG_BUF, buffer_word(60, 1028), 0, 32'h07FF_03FF);
    region_write(c, REG_STG, staging_word(63, 1) | 32'hFF80_FFC0, 1, 32'h007F_003F);
    region_write(c, REG_STG, staging_word(0, 64), 1, 32'h007F_003F);
    region_write(c, REG_STG, staging_word(1, 64), 0, 32'h007F_003F);
    region_write(c, REG_STG, staging_word(32, 33), 0, 32'h007F_003F);
    region_write(c, REG_STG, staging_word(63, 2), 0, 32'h007F_003F);
    region_write(c, REG_STG, staging_word(5, 0), 0, 32'h007F_003F);
    region_write(c, REG_STG, staging_word(32, 32), 1, 32'h007F_003F);
    // Base plus size is 190 and 128, which a 7-bit sum would take for 62 and 0.
    region_write(c, REG_STG, staging_word(63, 127), 0, 32'h007F_003F);
    region_write(c, REG_STG, staging_word(1, 127), 0, 32'h007F_003F);
  endtask

  // Address map
  // Reads of every word in the global block and the first client's block,
  // of the unused blocks around them and of the first block past the last
  // client, and reads off word alignment. Only mapped words answer without
  // apb_pslverr.
  task automatic check_address_map();
    logic [31:0] value;
    for (int offset = 0; offset < 12'h40; offset += 4) begin
      apb_read(12'(offset), value, offset > 12'h008);
      apb_read(client_reg(num_clients - 1, 12'(offset)), value, offset > 12'h024);
    end
    apb_read(12'h040, value, 1);
    apb_read(12'h080, value, 1);
    apb_read(12'h0C0, value, 1);
    apb_read(12'h0FC, value, 1);
    apb_read(client_reg(num_clients, REG_CTRL), value, 1);
    apb_read(client_reg(num_clients, REG_STATUS), value, 1);
    apb_read(12'hFC0, value, 1);
    apb_read(12'h7C4, value, 1);
    apb_read(12'h001, value, 1);
    apb_read(12'h006, value, 1);
    apb_read(client_reg(0, REG_RATE) | 12'h1, value, 1);
    apb_read(client_reg(1, REG_STATUS) | 12'h2, value, 1);
    apb_read(client_reg(2, REG_FRAMES) | 12'h3, value, 1);
    apb_write(12'h00C, 32'hFFFF_FFFF, 1);
    apb_write(client_reg(0, 12'h28), 32'hFFFF_FFFF, 1);
    apb_read(client_reg(0, REG_RAMP), value);
    apb_write(client_reg(0, REG_RAMP) | 12'h2, ~value, 1);
    expect_register(0, REG_RAMP, value, "RAMP after a write off word alignment");
  endtask

  // ---------------------------------------------------------------------------
  // Ingress driver
  // ---------------------------------------------------------------------------
  bit          driver_on = 0;
  int          driver_reaction = 0;
  bit          driver_late = 0;
  int          driver_gap_percent = 0;
  int          driver_pace = 0;
  int          driver_idle = 0;
  int          driver_quota = -1;
  int          drive_packet = -1;
  int          drive_beat;
  int          next_packet [CLIENTS];
  bit          driver_hold [CLIENTS];
  logic [15:0] xoff_seen [XOFF_REACTION];
  int          xoff_cycles [CLIENTS];
  int          packets_done = 0;
  longint      words_sent [CLIENTS];
  longint      frame_bytes_sent = 0;
  longint      window_sent_bytes = 0, window_sent_beats = 0;

  // packet ends, for the backlog
  realtime      packet_ends [CLIENTS][$];

  // bench-made beats offered right after a reset
  // extra_on_port is set on the falling edge that offers such a beat and
  // kept until the next one, because extra_active may already be cleared by
  // the transfer when the switch-side check samples the same edge.
  logic [151:0] extra_beats [$];
  bit           extra_active = 0;
  bit           extra_on_port = 0;

  // early ing_tlast: pad cycles owed
  int pad_owed = 0;
  int pad_window = 0;
  int pad_low = 0;
  int pad_checks = 0;

  function automatic bit ignores_xoff(int c);
    return c >= num_clients || !cfg_enable[c];
  endfunction

  // Client 0 alone
  // The tlast run keeps client 0's last packets back until every other
  // client has all its frames, so that its last descriptors are fetched while
  // no other client has one waiting.
  int solo_packets = 0;

  function automatic bit others_pending();
    for (int d = 1; d < num_clients; d++)
      if (rx_next[d] < expect_length[d].size())
        return 1;
    return 0;
  endfunction

  function automatic int pick_packet();
    int best;
    best = -1;
    if (driver_quota == 0)
      return -1;
    for (int c = 0; c < CLIENTS; c++) begin
      int p;
      if (next_packet[c] >= client_packets[c].size())
        continue;
      p = client_packets[c][next_packet[c]];
      if (driver_hold[c])
        continue;
      if (c == 0 && next_packet[c] >= client_packets[c].size() - solo_packets && others_pending())
        continue;
      if (!ignores_xoff(c) && (xoff_seen[driver_reaction][c] !== 1'b0 || !bench_enabled[c]))
        continue;
      // Late reaction: a packet whose client's ing_xoff has risen waits for
      // the last cycle that the reaction allows, and then goes first.
      if (driver_late && !ignores_xoff(c) && xoff_seen[0][c] === 1'b1) begin
        int age;
        age = 0;
        while (age < driver_reaction && xoff_seen[age][c] === 1'b1)
          age++;
        return age < driver_reaction ? -1 : p;
      end
      if (best < 0 || p < best)
        best = p;
    end
    return best;
  endfunction

  // Flush beat
  // A one-beat packet of length zero for client 15 is sent after a reset, so
  // that the rest of a packet that the reset cut ends before the next one.
  // Whether the port drops it with that rest or it is counted at admission,
  // no client's frames depend on it.
  int flush_epoch = 0;

  function automatic void queue_flush_beat();
    logic [151:0] word;
    word          = '0;
    word[151:148] = 4'hF;
    word[144]     = 1'b1;
    extra_beats.push_back(word);
    flush_epoch++;
  endfunction

  task automatic drive_beat_word(logic [151:0] word);
    ing_tvalid = 1;
    ing_tdata  = word[127:0];
    ing_tkeep  = word[143:128];
    ing_tlast  = word[144];
    ing_tdest  = word[151:148];
  endtask

  initial begin : ingress_driver
    ing_tvalid = 0;
    ing_tdata  = '0;
    ing_tkeep  = '0;
    ing_tlast  = 0;
    ing_tdest  = '0;
    for (int i = 0; i < XOFF_REACTION; i++)
      xoff_seen[i] = '1;
    forever begin
      @(pkt_sample);
      for (int i = XOFF_REACTION - 1; i > 0; i--)
        xoff_seen[i] = xoff_seen[i - 1];
      xoff_seen[0] = ing_xoff;
      for (int c = 0; c < CLIENTS; c++)
        xoff_cycles[c] = ing_xoff[c] === 1'b1 ? xoff_cycles[c] + 1 : 0;

      // transfer at this edge
      if (ing_tvalid && ing_tready === 1'b1) begin
        if (extra_active) begin
          void'(extra_beats.pop_front());
          if (ing_tlast)
            extra_active = 0;
        end
        else begin
          int p, c;
          p = drive_packet;
          c = pkt_client[p];
          // Admission may reserve the whole packet at its descriptor, so the
          // bound on words held counts every word of the packet at once.
          if (drive_beat == 0) begin
            release_offer     = 0;
            pkt_sent_ns[p]    = $realtime;
            pkt_free_bound[p] = cfg_buf_size[c] - int'(words_sent[c] - words_delivered[c]);
            pkt_xoff_cycles[p] = xoff_cycles[c];
          end
          if (pkt_drop[p] == DROP_NONE && drive_beat == 0) begin
            words_sent[c] += pkt_words[p];
            frame_bytes_sent += pkt_length[p] + 8 + (pkt_pfi[p] ? 4 : 0);
            if (window_open && !window_closed) begin
              window_sent_bytes += pkt_length[p] + 8 + (pkt_pfi[p] ? 4 : 0);
              window_sent_beats += pkt_beats[p];
            end
          end
          drive_beat++;
          if (drive_beat == pkt_beats[p]) begin
            if (pkt_drop[p] == DROP_NONE)
              packet_ends[c].push_back($realtime);
            if (pkt_kind[p] == KIND_EARLY && pkt_drop[p] == DROP_NONE) begin
              pad_owed   = pkt_words[p] - pkt_beats[p];
              pad_window = pad_owed + 16;
              pad_low    = 0;
            end
            driver_idle         = driver_pace * pkt_beats[p];
            drive_packet        = -1;
            packets_done++;
          end
        end
      end

      // pad check after an early ing_tlast
      if (pad_window > 0) begin
        if (ing_tready === 1'b0)
          pad_low++;
        pad_window--;
        if (pad_low >= pad_owed)
          pad_window = 0;
        if (pad_window == 0) begin
          pad_checks++;
          if (pad_low < pad_owed && !pkt_in_reset && !core_in_reset)
            fail($sformatf("ing_tready low for %0d cycles after an early ing_tlast that owes %0d pad words",
                           pad_low, pad_owed));
        end
      end

      @(negedge pkt_clk);
      if (drive_packet < 0 && !extra_active && extra_beats.size() > 0)
        extra_active = 1;
      if (driver_idle > 0)
        driver_idle--;
      else if (drive_packet < 0 && !extra_active && driver_on && !pkt_in_reset && !core_in_reset
               && $urandom_range(99) >= driver_gap_percent) begin
        drive_packet = pick_packet();
        if (drive_packet >= 0) begin
          drive_beat = 0;
          next_packet[pkt_client[drive_packet]]++;
          pkt_epoch[drive_packet] = reset_epoch;
          if (driver_quota > 0)
            driver_quota--;
        end
      end
      extra_on_port = extra_active;
      if (extra_active)
        drive_beat_word(extra_beats[0]);
      else if (drive_packet >= 0)
        drive_beat_word(beats[pkt_first[drive_packet] + drive_beat]);
      else begin
        ing_tvalid = 0;
        ing_tdata  = '0;
        ing_tkeep  = '0;
        ing_tlast  = 0;
        ing_tdest  = '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ingress checks
  // ---------------------------------------------------------------------------
  bit          xoff_rose [CLIENTS], xoff_fell [CLIENTS];
  int          xoff_settle [CLIENTS];
  int          not_live_cycles [CLIENTS];
  logic [15:0] xoff_previous;
  longint      words_delivered [CLIENTS];
  int          ingress_quiet = 0;

  // Switch side
  // The bench holds itself to the switch's part of the contract: the beats of
  // a packet in consecutive cycles, a beat kept while ing_tready is low, and
  // no packet started for an enabled client more than XOFF_REACTION cycles
  // after its ing_xoff rose. Packets for clients that are not built or not
  // enabled, and the flush beats, ignore ing_xoff on purpose.
  bit           switch_in_packet = 0, switch_stalled = 0;
  logic [152:0] switch_beat;
  int           xoff_high_run [CLIENTS];
  int           xoff_start_worst = 0;

  // A descriptor offered in the first cycle after an ingress reset meets
  // ing_xoff still high from the reset itself, not from a rise that the
  // reaction rule covers, so its start is not timed.
  bit           release_offer = 0;

  always @(pkt_sample) begin
    if (checks_on) begin
      for (int c = 0; c < CLIENTS; c++)
        xoff_high_run[c] = ing_xoff[c] === 1'b1 ? xoff_high_run[c] + 1 : 0;
      if (switch_in_packet && ing_tvalid !== 1'b1)
        fail("bench left ing_tvalid low inside a packet");
      if (switch_stalled && {ing_tvalid, ing_tlast, ing_tdest, ing_tkeep, ing_tdata} !== switch_beat)
        fail("bench changed a beat that ing_tready had not taken");
      if (ing_tvalid === 1'b1 && !switch_in_packet && !switch_stalled && !extra_on_port && !release_offer) begin
        int c;
        c = int'(ing_tdest);
        if (c < num_clients && cfg_enable[c]) begin
          if (xoff_high_run[c] > xoff_start_worst)
            xoff_start_worst = xoff_high_run[c];
          if (xoff_high_run[c] > XOFF_REACTION)
            fail($sformatf("bench started a packet for client %0d %0d pkt_clk cycles after its ing_xoff rose",
                           c, xoff_high_run[c]));
        end
      end
      switch_stalled = ing_tvalid === 1'b1 && ing_tready !== 1'b1;
      switch_beat    = {ing_tvalid, ing_tlast, ing_tdest, ing_tkeep, ing_tdata};
      if (ing_tvalid === 1'b1 && ing_tready === 1'b1)
        switch_in_packet = !ing_tlast;
    end
  end

  always @(pkt_sample) begin
    if (checks_on) begin
      if (pkt_in_reset || core_in_reset) begin
        if (ing_tready !== 1'b0)
          fail($sformatf("ing_tready is %b while the ingress logic is in reset", ing_tready));
        if (ing_xoff !== 16'hFFFF)
          fail($sformatf("ing_xoff is %04h while the ingress logic is in reset", ing_xoff));
        ingress_quiet = 64;
      end
      else begin
        if ($isunknown(ing_tready))
          fail("ing_tready is unknown");
        if ($isunknown(ing_xoff))
          fail($sformatf("ing_xoff is unknown (%b)", ing_xoff));
        if (ingress_quiet > 0)
          ingress_quiet--;
        for (int c = 0; c < CLIENTS; c++) begin
          if ((c >= num_clients || !cfg_enable[c]) && ing_xoff[c] !== 1'b1)
            fail($sformatf("ing_xoff[%0d] is low for a client that is %s", c,
                           num_clients == 0 ? "not live" : c >= num_clients ? "not built" : "disabled"));
          // A client is taken as not live from reset until its enable is
          // written, and from the moment STATUS shows it disabled. 16 cycles
          // cover the crossing of its XOFF bit.
          not_live_cycles[c] = c < num_clients && cfg_enable[c] && !bench_enabled[c] ? not_live_cycles[c] + 1 : 0;
          if (not_live_cycles[c] > 16 && ing_xoff[c] !== 1'b1)
            fail($sformatf("ing_xoff[%0d] is low while the client is not live", c));
          if (c < num_clients && !bench_live[c])
            xoff_settle[c] = 64;
          else if (xoff_settle[c] > 0)
            xoff_settle[c]--;
          if (ingress_quiet == 0 && c < num_clients && bench_live[c] && xoff_settle[c] == 0) begin
            if (ing_xoff[c] === 1'b1 && xoff_previous[c] === 1'b0)
              xoff_rose[c] = 1;
            if (ing_xoff[c] === 1'b0 && xoff_previous[c] === 1'b1 && xoff_rose[c])
              xoff_fell[c] = 1;
            // The buffer holds at most the words sent less the words of the
            // frames already seen at the egress, so XOFF may only be up
            // when that bound leaves less than XOFF_WORDS free.
            if (ing_xoff[c] === 1'b1
                && cfg_buf_size[c] - (words_sent[c] - words_delivered[c]) >= cfg_xoff[c])
              fail($sformatf("ing_xoff[%0d] is high with at most %0d of %0d words held, XOFF_WORDS %0d",
                             c, words_sent[c] - words_delivered[c], cfg_buf_size[c], cfg_xoff[c]));
          end
        end
      end
      xoff_previous = ing_xoff;
    end
  end

  // ---------------------------------------------------------------------------
  // Egress requester
  // ---------------------------------------------------------------------------
  int     request_mode = REQ_OFF;
  int     request_single = 0;
  int     request_list [$];
  bit     request_hold [CLIENTS];
  int     request_forced = 0;
  int     request_forced_client = 0;
  longint request_credit [CLIENTS];
  int     burst_client = -1;
  int     burst_left = 0;

  // Paced requests
  // One client is requested in exactly paced_rate/65,536 of the slots, spread
  // evenly by an accumulator, and the bench checks on itself that no 14
  // consecutive slots hold more than ceil(14 x paced_rate/65,536) of them.
  int     paced_rate = 0;
  int     paced_phase = 0;
  int     paced_limit = 0;
  int     paced_worst = 0;
  bit     paced_history [REFILL_CYCLES];

  function automatic int pick_weighted();
    longint total;
    int best;
    total = 0;
    best  = -1;
    for (int c = 0; c < num_clients; c++) begin
      if (!cfg_enable[c] || current_rate[c] <= 0 || request_hold[c])
        continue;
      request_credit[c] += current_rate[c];
      total += current_rate[c];
      if (best < 0 || request_credit[c] > request_credit[best])
        best = c;
    end
    if (best >= 0)
      request_credit[best] -= total;
    return best;
  endfunction

  initial begin : egress_requester
    egr_req_valid  = 0;
    egr_req_client = '0;
    forever begin
      int client;
      @(negedge odu_clk);
      client = -1;
      if (request_forced > 0) begin
        client = request_forced_client;
        request_forced--;
      end
      else case (request_mode)
        REQ_PROPORTIONAL: client = pick_weighted();
        REQ_GAPS:         if ($urandom_range(99) >= 30) client = pick_weighted();
        REQ_BURSTS: begin
          if (burst_left == 0) begin
            burst_client = pick_weighted();
            burst_left   = $urandom_range(12, 1);
          end
          if ($urandom_range(99) >= 10) begin
            client = burst_client;
            burst_left--;
          end
        end
        REQ_SINGLE:       client = request_single;
        REQ_LIST:         client = request_list.size() > 0 ? request_list.pop_front() : -1;
        REQ_PACED: begin
          paced_phase += paced_rate;
          if (paced_phase >= 65536) begin
            paced_phase -= 65536;
            client = request_single;
          end
        end
        default:          client = -1;
      endcase
      if (request_mode == REQ_PACED) begin
        int recent;
        recent = 0;
        for (int i = REFILL_CYCLES - 1; i > 0; i--)
          paced_history[i] = paced_history[i - 1];
        paced_history[0] = client == request_single;
        foreach (paced_history[i])
          recent += paced_history[i];
        if (recent > paced_worst)
          paced_worst = recent;
        if (recent > paced_limit)
          fail($sformatf("bench requested client %0d %0d times in %0d slots, its rate allows %0d",
                         request_single, recent, REFILL_CYCLES, paced_limit));
      end
      egr_req_valid  = client >= 0;
      egr_req_client = client >= 0 ? 4'(client) : 4'h0;
    end
  end

  // ---------------------------------------------------------------------------
  // Egress monitor
  // ---------------------------------------------------------------------------
  // Each answer is matched to the request four odu_clk cycles earlier. The
  // Gray word counts that cross between core_clk and odu_clk are not ports,
  // so the rule that each changes by one bit per source cycle is asserted in
  // the design itself. Here it is checked by its effect at regions of 3, 5
  // and 9 words: every valid word must be the next word of its client's
  // stream, never a repeat, a skip or a stale word, which the GFP receivers
  // verify byte by byte.
  bit      request_valid [5];
  int      request_client [5];
  bit      request_in_reset [5];
  longint  answers_valid = 0;
  longint  answers_underrun = 0;
  longint  underruns_client [CLIENTS];
  longint  egress_words [CLIENTS];
  realtime first_answer_ns [CLIENTS];

  // egr_data must be zero from the first odu_clk edge after a reset's
  // assertion, so it is judged at the second sample in reset.
  bit egress_reset_seen = 0;

  always @(odu_sample) begin
    bit in_reset;
    for (int i = 4; i > 0; i--) begin
      request_valid[i]    = request_valid[i - 1];
      request_client[i]   = request_client[i - 1];
      request_in_reset[i] = request_in_reset[i - 1];
    end
    in_reset            = odu_in_reset || core_in_reset;
    request_valid[0]    = egr_req_valid;
    request_client[0]   = int'(egr_req_client);
    request_in_reset[0] = in_reset;
    if (checks_on) begin
      if (in_reset) begin
        if (egr_data_valid !== 1'b0)
          fail($sformatf("egr_data_valid is %b during an egress reset", egr_data_valid));
        if (egress_reset_seen && egr_data !== '0)
          fail($sformatf("egr_data is %032h during an egress reset", egr_data));
      end
      else if (egr_data_valid !== 1'b0 && egr_data_valid !== 1'b1)
        fail("egr_data_valid is unknown");
      else if (!request_valid[4]) begin
        if (egr_data_valid)
          fail("egr_data_valid high in a cycle that answers no request (request to data is not four cycles)");
        else if (egr_data !== '0)
          fail($sformatf("egr_data is %032h in a cycle that answers no request", egr_data));
      end
      else if (request_in_reset[4]) begin
        if (egr_data_valid)
          fail("a request made during an egress reset is answered with egr_data_valid high");
      end
      else if (!egr_data_valid) begin
        answers_underrun++;
        underruns_client[request_client[4]]++;
        if (egr_data !== '0)
          fail($sformatf("egr_data is %032h on an underrun answer", egr_data));
        if (backlog_open)
          fail($sformatf("client %0d request answered with egr_data_valid low while its packets wait in the buffer",
                         request_client[4]));
      end
      else begin
        int c;
        c = request_client[4];
        answers_valid++;
        if (c >= num_clients || !bench_enabled[c])
          fail($sformatf("client %0d answered with egr_data_valid high while %s", c,
                         c >= num_clients ? "not built" : "disabled"));
        else if ($isunknown(egr_data))
          fail($sformatf("client %0d egress word has unknown bits: %032h", c, egr_data));
        else begin
          longint bytes_before;
          if ($realtime < watch_until_ns)
            check_foreign_word(c, egr_data);
          if (first_answer_ns[c] < 0.0)
            first_answer_ns[c] = $realtime;
          recent_words[c][egress_words[c] % HISTORY_WORDS] = egr_data;
          egress_words[c]++;
          if (backlog_open) begin
            backlog_words++;
            backlog_word_bytes.push_back(0);
            backlog_word_reads.push_back(0.0);
          end
          bytes_before = frame_bytes_client[c];
          for (int lane = 0; lane < 16; lane++) begin
            longint lane_before;
            int frame;
            lane_before = frame_bytes_client[c];
            frame       = rx_next[c];
            receive_byte(c, egr_data[8 * lane +: 8]);
            backlog_carried(c, lane, frame, int'(frame_bytes_client[c] - lane_before),
                            backlog_open ? backlog_words - 1 : -1);
          end
          backlog_last_word[c] = backlog_open ? backlog_words - 1 : -1;
          if (frame_bytes_client[c] != bytes_before)
            backlog_leading[c] = 0;
          else if (backlog_leading[c] && backlog_open)
            backlog_held_words++;
        end
      end
      backlog_cycle(request_valid[4] && !request_in_reset[4]);
    end
    egress_reset_seen = in_reset;
  end

  // Word history
  // After a client is enabled again with a moved staging region, a word that
  // it delivers must be neither one that it delivered before the disable nor
  // one of another client's. Words that hold an idle frame are left out,
  // because two streams can carry the same idle frames and core header.
  localparam int HISTORY_WORDS = 16;
  logic [127:0] recent_words [CLIENTS][HISTORY_WORDS];
  logic [127:0] stale_words [HISTORY_WORDS];
  int           stale_client = -1;
  realtime      watch_until_ns = 0.0;

  function automatic bit holds_idle(logic [127:0] word);
    for (int lane = 0; lane <= 12; lane++)
      if (word[8 * lane +: 32] == IDLE_LANES)
        return 1;
    return 0;
  endfunction

  function automatic void check_foreign_word(int c, logic [127:0] word);
    if (holds_idle(word))
      return;
    if (c == stale_client)
      for (int i = 0; i < HISTORY_WORDS; i++)
        if (stale_words[i] == word)
          fail($sformatf("client %0d word %032h after its enable is a word it delivered before the disable", c, word));
    for (int d = 0; d < num_clients; d++)
      if (d != c)
        for (int i = 0; i < HISTORY_WORDS && i < egress_words[d]; i++)
          if (recent_words[d][i] == word)
            fail($sformatf("client %0d word %032h is also a word of client %0d", c, word, d));
  endfunction

  // ---------------------------------------------------------------------------
  // GFP receivers
  // ---------------------------------------------------------------------------
  int          rx_sync [CLIENTS];
  bit          rx_payload [CLIENTS];
  int          rx_header_bytes [CLIENTS];
  logic [31:0] rx_window [CLIENTS];
  int          rx_left [CLIENTS];
  logic [42:0] rx_scrambler [CLIENTS];
  int          rx_scrambler_bits [CLIENTS];
  bit          rx_compare [CLIENTS];
  logic [7:0]  rx_frame [CLIENTS][$];
  int          rx_next [CLIENTS];
  longint      rx_stream_bytes [CLIENTS];
  int          rx_frames [CLIENTS];
  int          rx_cut [CLIENTS], rx_skipped [CLIENTS], rx_broken [CLIENTS];
  int          rx_header_index [CLIENTS];
  realtime     last_progress_ns;

  // loss allowed around a reset
  int loss_kind [CLIENTS];
  int loss_first [CLIENTS], loss_limit [CLIENTS];
  bit loss_anomaly [CLIENTS], loss_cut_allowed [CLIENTS];
  int loss_broken_allowed [CLIENTS];
  int loss_must_deliver [CLIENTS];
  int cut_budget = 0;

  // throughput
  longint  frame_bytes_all = 0;
  longint  frame_bytes_client [CLIENTS], idle_bytes_client [CLIENTS];
  bit      window_open = 0, window_closed = 0;
  realtime window_start_ns, window_end_ns;
  longint  window_start_bytes, window_end_bytes;
  longint  window_start_backlog, window_end_backlog;
  longint  window_start_client [CLIENTS], window_end_client [CLIENTS];
  longint  window_start_idle [CLIENTS], window_end_idle [CLIENTS];
  longint  window_frame_bytes = 0, window_frame_beats = 0, window_waiting_idle = 0;

  // Backlogged window
  // It opens at the first answer once requests run in every slot, and lasts
  // while every live client has at least three packets sent whole 100 ns ago
  // or more and not yet started at the egress. Staging and the
  // encapsulator's pipeline may hold the starts of two of them, so at least
  // one whole packet of every client waits in the buffer meanwhile.
  //
  // The window counts only what the block delivers while backlogged, so work
  // done before requests began is left out, as the bench sees it. While
  // requests are off, staging fills each client's target with idle frames
  // and the buffer reads the descriptors and first data words of the
  // client's next three frames, one pair for each prefetch entry. The words
  // that a client delivers before its first frame byte are left out of the
  // window's words, and the bytes that those reads supply (both headers, any
  // pFCS and up to 16 payload bytes of each frame) out of its first three
  // frames' bytes. Leaving out two frames' bytes gave 94.78% at eight
  // clients, above the read port's 94.69%.
  localparam real BUFFERED_NS       = 100.0;
  localparam int  READ_AHEAD_FRAMES = 3;
  bit      backlog_armed = 0, backlog_open = 0, backlog_done = 0;
  int      packets_whole [CLIENTS], frames_begun [CLIENTS];
  realtime backlog_start_ns, backlog_end_ns;
  longint  backlog_words = 0;
  longint  backlog_start_bytes, backlog_end_bytes;
  longint  backlog_frame_bytes = 0, backlog_frame_reads = 0;
  bit      backlog_leading [CLIENTS];
  int      backlog_first_frame [CLIENTS];
  longint  backlog_held_words = 0, backlog_ahead_bytes = 0;
  int      backlog_ahead_frames = 0;

  // Rate over the later part
  // Each window word keeps the frame bytes that it carried and the buffer
  // reads that those bytes cost, a frame's reads shared evenly over its
  // bytes. A core header is counted when its fourth byte arrives, so bytes
  // of it that came in the client's previous word are given back to that
  // word. Each client's frame ends are kept to count the frames in the later
  // part.
  //
  // The later part starts once every client has sent an idle frame after its
  // first frame byte of the window. Until then its frames start from the
  // prefetch entries filled while requests were off, which the busy read
  // port refills more slowly than they leave, so frame bytes come faster
  // than the read port allows. An idle frame goes out only where no frame
  // may start, so by then every entry filled before the window has left.
  // From the first frame of every client the rate was 96.34% at twelve
  // clients against the read port's 94.68%.
  localparam real BACKLOG_WINDOW_NS    = 1000.0;
  localparam int  BACKLOG_LATER_FRAMES = 11;
  localparam real BACKLOG_RESOLUTION   = 0.006;
  int      backlog_word_bytes [$];
  real     backlog_word_reads [$];
  longint  backlog_last_word [CLIENTS] = '{default: -1};
  longint  backlog_first_done [CLIENTS] = '{default: -1};
  longint  backlog_first_idle [CLIENTS] = '{default: -1};
  longint  backlog_frame_ends [CLIENTS][$];

  function automatic void backlog_carried(int c, int lane, int frame, int bytes, longint word);
    real per_byte;
    int earlier;
    if (bytes == 0 || frame < 0 || frame >= expect_length[c].size())
      return;
    per_byte = real'(frame_words(c, frame)) / real'(expect_length[c][frame]);
    earlier  = bytes == 4 && lane < 3 ? 3 - lane : 0;
    if (earlier > 0 && backlog_last_word[c] >= 0) begin
      backlog_word_bytes[backlog_last_word[c]] += earlier;
      backlog_word_reads[backlog_last_word[c]] += earlier * per_byte;
    end
    if (word >= 0) begin
      backlog_word_bytes[word] += bytes - earlier;
      backlog_word_reads[word] += (bytes - earlier) * per_byte;
    end
  endfunction

  // Bytes of frame k that its descriptor and first data word supply
  function automatic int read_ahead_bytes(int c, int k);
    int payload, fcs;
    fcs     = (expect_byte(c, expect_offset[c][k] + 4) & 8'h10) != 0 ? 4 : 0;
    payload = expect_length[c][k] - 8 - fcs;
    return 8 + fcs + (payload < 16 ? payload : 16);
  endfunction

  function automatic void backlog_cycle(bit answered);
    bit waiting;
    for (int c = 0; c < num_clients; c++)
      while (packet_ends[c].size() > 0 && packet_ends[c][0] <= $realtime - BUFFERED_NS) begin
        void'(packet_ends[c].pop_front());
        packets_whole[c]++;
      end
    if (backlog_armed && !backlog_open && !backlog_done && answered) begin
      backlog_open        = 1;
      backlog_start_ns    = $realtime;
      backlog_start_bytes = frame_bytes_all;
    end
    if (!backlog_open)
      return;
    waiting = 1;
    for (int c = 0; c < num_clients; c++)
      if (cfg_enable[c] && packets_whole[c] - frames_begun[c] < 3)
        waiting = 0;
    if (!waiting) begin
      backlog_open      = 0;
      backlog_done      = 1;
      backlog_end_ns    = $realtime;
      backlog_end_bytes = frame_bytes_all;
    end
  endfunction

  function automatic void rx_restart(int c);
    rx_sync[c]           = SYNC;
    rx_payload[c]        = 0;
    rx_header_bytes[c]   = 0;
    rx_window[c]         = '0;
    rx_scrambler[c]      = '0;
    rx_scrambler_bits[c] = 43;
    rx_frame[c].delete();
  endfunction

  function automatic bit frame_matches(int c, int k);
    if (k >= expect_length[c].size() || rx_frame[c].size() != expect_length[c][k])
      return 0;
    for (int j = 0; j < rx_frame[c].size(); j++)
      if (rx_frame[c][j] != expect_byte(c, expect_offset[c][k] + j))
        return 0;
    return 1;
  endfunction

  // A frame cut by an ingress reset keeps its length, carries zero bytes where
  // its payload went missing, and has its pFCS inverted over what was sent.
  function automatic bit frame_is_cut(int c, int k);
    int length, first_miss;
    bit pfi;
    logic [31:0] crc, fcs;
    if (k >= expect_length[c].size() || rx_frame[c].size() != expect_length[c][k])
      return 0;
    for (int j = 0; j < 8; j++)
      if (rx_frame[c][j] != expect_byte(c, expect_offset[c][k] + j))
        return 0;
    pfi    = rx_frame[c][4][4];
    length = rx_frame[c].size() - 8 - (pfi ? 4 : 0);
    first_miss = length;
    for (int j = 0; j < length; j++)
      if (rx_frame[c][8 + j] != expect_byte(c, expect_offset[c][k] + 8 + j)) begin
        first_miss = j;
        break;
      end
    for (int j = first_miss; j < length; j++)
      if (rx_frame[c][8 + j] != 8'h00)
        return 0;
    if (!pfi)
      return 1;
    crc = 32'hFFFF_FFFF;
    for (int j = 0; j < length; j++)
      crc = crc32_step(crc, rx_frame[c][8 + j]);
    fcs = {rx_frame[c][8 + length], rx_frame[c][9 + length], rx_frame[c][10 + length], rx_frame[c][11 + length]};
    return fcs == crc;
  endfunction

  // Field rules of every data frame, whatever the expect files say.
  function automatic void check_frame_fields(int c);
    logic [15:0] check;
    logic [31:0] crc, fcs;
    int length;
    bit pfi;
    check = crc16_pair({rx_frame[c][4], rx_frame[c][5]});
    if ({rx_frame[c][6], rx_frame[c][7]} != check)
      fail($sformatf("client %0d frame %0d: tHEC %02h%02h, CRC-16 of the type field is %04h",
                     c, rx_next[c], rx_frame[c][6], rx_frame[c][7], check));
    if (rx_frame[c][4][7:5] != 3'b000 || rx_frame[c][4][3:0] != 4'h0)
      fail($sformatf("client %0d frame %0d: type field %02h is not a client data frame without extension",
                     c, rx_next[c], rx_frame[c][4]));
    pfi = rx_frame[c][4][4];
    if (pfi && rx_frame[c].size() >= 12) begin
      length = rx_frame[c].size() - 12;
      crc = 32'hFFFF_FFFF;
      for (int j = 0; j < length; j++)
        crc = crc32_step(crc, rx_frame[c][8 + j]);
      fcs = {rx_frame[c][8 + length], rx_frame[c][9 + length], rx_frame[c][10 + length], rx_frame[c][11 + length]};
      if (fcs != ~crc && fcs != crc)
        fail($sformatf("client %0d frame %0d: pFCS %08h is neither the CRC-32 %08h nor its inverse",
                       c, rx_next[c], fcs, ~crc));
    end
  endfunction

  // A missing frame of a fixed-length run also counts as begun, so that its
  // packet no longer counts as waiting whole.
  int missing_frames [CLIENTS];
  int first_missing = -1;

  function automatic void report_missing(int c, int k);
    int p;
    p = frame_packet[c][k];
    if (fixed_run()) begin
      missing_frames[c]++;
      frames_begun[c]++;
      if (first_missing < 0 || p < first_missing)
        first_missing = p;
      return;
    end
    fail({$sformatf("client %0d frame %0d never arrived (packet %0d of the client, %0d bytes, %0d words, ",
                    c, k, pkt_order[p], pkt_length[p], pkt_words[p]),
          $sformatf("sent at %0.1f ns with at least %0d of %0d words free, ing_xoff high for %0d cycles)",
                    pkt_sent_ns[p], pkt_free_bound[p], cfg_buf_size[c], pkt_xoff_cycles[p])});
  endfunction

  function automatic void report_mismatch(int c);
    int k, first;
    k = rx_next[c];
    if (k >= expect_length[c].size()) begin
      fail($sformatf("client %0d: unexpected frame of %0d bytes after all %0d expected frames",
                     c, rx_frame[c].size(), expect_length[c].size()));
      return;
    end
    if (rx_frame[c].size() != expect_length[c][k]) begin
      fail($sformatf("client %0d frame %0d: %0d bytes received, %0d expected",
                     c, k, rx_frame[c].size(), expect_length[c][k]));
      return;
    end
    first = 0;
    for (int j = 0; j < rx_frame[c].size(); j++)
      if (rx_frame[c][j] != expect_byte(c, expect_offset[c][k] + j)) begin
        first = j;
        break;
      end
    fail($sformatf("client %0d frame %0d of %0d bytes: byte %0d is %02h, expected %02h",
                   c, k, rx_frame[c].size(), first, rx_frame[c][first], expect_byte(c, expect_offset[c][k] + first)));
  endfunction

  function automatic int frame_words(int c, int k);
    int length;
    length = expect_length[c][k] - 8;
    if (expect_byte(c, expect_offset[c][k] + 4) & 8'h10)
      length -= 4;
    return 1 + (length + 15) / 16;
  endfunction

  function automatic void close_loss(int c);
    loss_kind[c]           = LOSS_NONE;
    loss_cut_allowed[c]    = 0;
    loss_broken_allowed[c] = 0;
    loss_must_deliver[c]   = -1;
  endfunction

  function automatic void frame_done(int c);
    int k;
    if (rx_sync[c] != SYNC || !rx_compare[c])
      return;
    rx_frames[c]++;
    last_progress_ns    = $realtime;
    if (frame_matches(c, rx_next[c])) begin
      words_delivered[c] += frame_words(c, rx_next[c]);
      if (window_open && !window_closed) begin
        window_frame_bytes += expect_length[c][rx_next[c]];
        window_frame_beats += frame_words(c, rx_next[c]);
      end
      if (backlog_open) begin
        backlog_frame_bytes += expect_length[c][rx_next[c]];
        backlog_frame_reads += frame_words(c, rx_next[c]);
        backlog_frame_ends[c].push_back(backlog_words);
        if (rx_next[c] - backlog_first_frame[c] < READ_AHEAD_FRAMES) begin
          backlog_ahead_bytes += read_ahead_bytes(c, rx_next[c]);
          backlog_ahead_frames++;
        end
        if (rx_next[c] == backlog_first_frame[c])
          backlog_first_done[c] = backlog_words;
      end
      rx_next[c]++;
      if (loss_kind[c] == LOSS_ODU) begin
        if (loss_anomaly[c] || rx_next[c] > loss_first[c] + odu_loss_frames(c))
          close_loss(c);
        else
          loss_limit[c] = rx_next[c] + odu_loss_frames(c);
      end
      else if (loss_kind[c] != LOSS_NONE && (loss_anomaly[c] || rx_next[c] >= loss_limit[c]))
        close_loss(c);
    end
    else if (loss_kind[c] == LOSS_NONE) begin
      k = -1;
      for (int j = rx_next[c] + 1; j < rx_next[c] + 64 && j < expect_length[c].size(); j++)
        if (frame_matches(c, j)) begin
          k = j;
          break;
        end
      if (k >= 0) begin
        for (int j = rx_next[c]; j < k; j++)
          report_missing(c, j);
        words_delivered[c] += frame_words(c, k);
        rx_next[c] = k + 1;
      end
      else begin
        check_frame_fields(c);
        report_mismatch(c);
        rx_next[c]++;
      end
    end
    else if (loss_cut_allowed[c] && cut_budget > 0 && frame_is_cut(c, rx_next[c])) begin
      cut_budget--;
      words_delivered[c] += frame_words(c, rx_next[c]);
      rx_cut[c]++;
      rx_next[c]++;
      loss_cut_allowed[c] = 0;
      loss_anomaly[c]     = 1;
    end
    else begin
      k = -1;
      for (int j = rx_next[c] + 1; j < loss_limit[c] + 1 && j < expect_length[c].size(); j++)
        if (frame_matches(c, j)) begin
          k = j;
          break;
        end
      if (k >= 0 && loss_must_deliver[c] >= rx_next[c] && loss_must_deliver[c] < k) begin
        fail($sformatf("client %0d: frame %0d, which had started before the ingress reset, was lost",
                       c, loss_must_deliver[c]));
        k = -1;
      end
      if (k >= 0) begin
        words_delivered[c] += frame_words(c, k);
        rx_skipped[c] += k - rx_next[c];
        rx_next[c]     = k + 1;
        close_loss(c);
      end
      else if (loss_broken_allowed[c] > 0) begin
        loss_broken_allowed[c]--;
        rx_broken[c]++;
        loss_anomaly[c] = 1;
        loss_limit[c]   = rx_next[c] + odu_loss_frames(c);
      end
      else begin
        check_frame_fields(c);
        report_mismatch(c);
        rx_next[c]++;
      end
    end
    if (rx_next[c] == expect_length[c].size() && !window_closed && window_open) begin
      window_closed       = 1;
      window_end_ns       = $realtime;
      window_end_bytes    = frame_bytes_all;
      window_end_backlog  = frame_bytes_sent - frame_bytes_all;
      for (int i = 0; i < CLIENTS; i++) begin
        window_end_client[i] = frame_bytes_client[i];
        window_end_idle[i]   = idle_bytes_client[i];
      end
    end
    if (!window_open) begin
      bit all_going;
      all_going = 1;
      for (int i = 0; i < num_clients; i++)
        if (expect_length[i].size() > 2 && rx_frames[i] < 2)
          all_going = 0;
      if (all_going) begin
        window_open          = 1;
        window_start_ns      = $realtime;
        window_start_bytes   = frame_bytes_all;
        window_start_backlog = frame_bytes_sent - frame_bytes_all;
        for (int i = 0; i < CLIENTS; i++) begin
          window_start_client[i] = frame_bytes_client[i];
          window_start_idle[i]   = idle_bytes_client[i];
        end
      end
    end
  endfunction

  function automatic void header_done(int c, int next_sync);
    logic [31:0] header;
    int pli;
    header = rx_window[c] ^ HEADER_MASK;
    pli    = int'(header[31:16]);
    rx_sync[c] = next_sync;
    if (pli == 0) begin
      if (next_sync == SYNC) begin
        idle_bytes_client[c] += 4;
        if (window_open && !window_closed && packets_whole[c] > frames_begun[c])
          window_waiting_idle += 4;
        if (backlog_open && !backlog_leading[c] && backlog_first_idle[c] < 0)
          backlog_first_idle[c] = backlog_words - 1;
      end
      return;
    end
    if (pli < 4) begin
      if (next_sync == SYNC && loss_kind[c] != LOSS_ODU)
        fail($sformatf("client %0d: core header with PLI %0d, a control frame", c, pli));
      rx_sync[c] = HUNT;
      return;
    end
    rx_payload[c] = 1;
    rx_left[c]    = pli;
    rx_compare[c] = next_sync == SYNC && rx_scrambler_bits[c] >= 43;
    rx_frame[c].delete();
    for (int k = 3; k >= 0; k--)
      rx_frame[c].push_back(header[8 * k +: 8]);
    if (next_sync == SYNC) begin
      rx_header_index[c] = rx_next[c];
      frames_begun[c]++;
      frame_bytes_all       += 4;
      frame_bytes_client[c] += 4;
    end
  endfunction

  function automatic void receive_byte(int c, logic [7:0] data);
    rx_stream_bytes[c]++;
    if (rx_payload[c]) begin
      logic [7:0] plain;
      plain           = data ^ rx_scrambler[c][42:35];
      rx_scrambler[c] = {rx_scrambler[c][34:0], data};
      if (rx_scrambler_bits[c] < 43)
        rx_scrambler_bits[c] += 8;
      rx_frame[c].push_back(plain);
      if (rx_sync[c] == SYNC) begin
        frame_bytes_all++;
        frame_bytes_client[c]++;
      end
      rx_left[c]--;
      if (rx_left[c] == 0) begin
        rx_payload[c]      = 0;
        rx_header_bytes[c] = 0;
        frame_done(c);
        rx_header_index[c] = -1;
      end
      return;
    end
    rx_window[c] = {rx_window[c][23:0], data};
    if (rx_sync[c] == HUNT) begin
      if (header_valid(rx_window[c]))
        header_done(c, PRESYNC);
      return;
    end
    rx_header_bytes[c]++;
    if (rx_header_bytes[c] < 4)
      return;
    rx_header_bytes[c] = 0;
    if (header_valid(rx_window[c]))
      header_done(c, SYNC);
    else begin
      if (rx_sync[c] == SYNC) begin
        if (loss_kind[c] == LOSS_ODU) begin
          if (!loss_anomaly[c])
            loss_limit[c] = rx_next[c] + odu_loss_frames(c);
          loss_anomaly[c]      = 1;
          rx_scrambler_bits[c] = 0;
        end
        else
          fail($sformatf("client %0d: core header %08h fails its cHEC at stream byte %0d, frame %0d",
                         c, rx_window[c], rx_stream_bytes[c] - 4, rx_next[c]));
      end
      rx_sync[c] = HUNT;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reset events
  // ---------------------------------------------------------------------------
  // The packets that may be lost are those whose descriptor had been sent when
  // the reset began; every later packet must arrive.
  function automatic int first_frame_from(int c, int order);
    for (int i = order; i < client_packets[c].size(); i++)
      if (pkt_frame[client_packets[c][i]] >= 0)
        return pkt_frame[client_packets[c][i]];
    return expect_length[c].size();
  endfunction

  // An egress reset loses the staging words, so whole frames of the shortest
  // length that fit there, the two frames it cuts, the frame taken to regain
  // delineation and one more while the descrambler refills its 43 bits.
  function automatic int odu_loss_frames(int c);
    return (cfg_stg_size[c] * 16) / 72 + 4;
  endfunction

  function automatic void open_loss(int kind);
    cut_budget = kind == LOSS_PKT;
    if (kind == LOSS_CORE)
      reset_epoch++;
    for (int c = 0; c < num_clients; c++) begin
      if (!cfg_enable[c])
        continue;
      loss_kind[c]           = kind;
      loss_first[c]          = rx_next[c];
      loss_anomaly[c]        = 0;
      loss_cut_allowed[c]    = kind == LOSS_PKT;
      loss_broken_allowed[c] = kind == LOSS_ODU ? 2 : 0;
      loss_must_deliver[c]   = -1;
      if (kind == LOSS_ODU)
        loss_limit[c] = rx_next[c] + odu_loss_frames(c);
      else
        loss_limit[c] = first_frame_from(c, next_packet[c]);
      if (kind == LOSS_CORE) begin
        rx_restart(c);
        loss_anomaly[c]     = 1;
        words_sent[c]       = 0;
        words_delivered[c]  = 0;
        bench_live[c]       = 0;
        rx_frames[c]        = 0;
      end
    end
  endfunction

  // Frames still owed at the end may be counted lost only if they were in
  // flight at the reset.
  function automatic void settle_losses();
    for (int c = 0; c < num_clients; c++)
      if (loss_kind[c] != LOSS_NONE && loss_kind[c] != LOSS_ODU && rx_next[c] < expect_length[c].size()
          && expect_length[c].size() <= loss_limit[c]) begin
        if (loss_must_deliver[c] >= rx_next[c])
          fail($sformatf("client %0d: frame %0d, which had started before the ingress reset, was lost",
                         c, loss_must_deliver[c]));
        rx_skipped[c] += expect_length[c].size() - rx_next[c];
        rx_next[c]     = expect_length[c].size();
      end
  endfunction

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  realtime run_limit_ns = 200000.0;

  initial begin : watchdog
    realtime limit;
    void'($value$plusargs("limit_ns=%f", run_limit_ns));
    #1;
    limit = run_limit_ns;
    while ($realtime < limit) begin
      #(1000.0);
      if (driver_on && $realtime - last_progress_ns > 20000.0 && !all_frames_received()) begin
        fail($sformatf("no frame completed for 20 us; %s", progress_text()));
        finish_run();
      end
    end
    fail($sformatf("watchdog: run not finished after %0.0f ns; %s", limit, progress_text()));
    finish_run();
  end

  function automatic bit all_frames_received();
    for (int c = 0; c < num_clients; c++)
      if (rx_next[c] < expect_length[c].size())
        return 0;
    return 1;
  endfunction

  function automatic string progress_text();
    string text;
    text = $sformatf("%0d of %0d packets sent, ing_xoff %04h, frames per client:", packets_done, pkt_first.size(), ing_xoff);
    for (int c = 0; c < num_clients; c++)
      if (expect_length[c].size() > 0)
        text = {text, $sformatf(" %0d:%0d/%0d", c, rx_next[c], expect_length[c].size())};
    return text;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------
  task automatic wait_pclk(int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  // Once every packet is sent and no frame has completed for 5 us, the frames
  // still owed are reported missing and the run goes on to its counters.
  task automatic wait_all_frames();
    while (!all_frames_received()) begin
      #(100.0);
      if (packets_done == pkt_first.size() && $realtime - last_progress_ns > 5000.0)
        break;
    end
  endtask

  function automatic void report_owed_frames();
    for (int c = 0; c < num_clients; c++)
      for (int k = rx_next[c]; k < expect_length[c].size(); k++)
        report_missing(c, k);
  endfunction

  task automatic initial_reset(bit flush, realtime low_ns);
    core_rst_n = 0;
    pkt_rst_n  = 0;
    odu_rst_n  = 0;
    presetn    = 0;
    if (flush)
      queue_flush_beat();
    while ($realtime < low_ns)
      #(1.0);
    @(negedge core_clk) core_rst_n = 1;
    @(negedge pkt_clk)  pkt_rst_n  = 1;
    @(negedge odu_clk)  odu_rst_n  = 1;
    @(negedge pclk)     presetn    = 1;
    checks_on = 1;
  endtask

  task automatic start_traffic(int mode);
    for (int c = 0; c < CLIENTS; c++)
      request_credit[c] = 0;
    request_mode     = mode;
    driver_on        = 1;
    last_progress_ns = $realtime;
  endtask

  // Quiet egress
  // Requests stop and the answers in flight drain before counters are read.
  task automatic stop_requests();
    request_mode = REQ_OFF;
    repeat (8) @(negedge odu_clk);
    wait_pclk(4);
  endtask

  // Underrun accounting
  // Requests in consecutive slots for every client that is not built or not
  // enabled are answered with egr_data_valid low and counted, which ties
  // UNDERRUN_CNT to the answers after any reset.
  task automatic check_underrun_burst();
    logic [31:0] value;
    longint count_before;
    int count;
    stop_requests();
    for (int c = 0; c < CLIENTS; c++)
      if (c >= num_clients || !bench_enabled[c])
        request_list.push_back(c);
    count = request_list.size();
    if (count == 0)
      return;
    apb_write(ADDR_UNDERRUN, 32'h0);
    wait_pclk(2);
    count_before = answers_underrun;
    request_mode = REQ_LIST;
    while (request_list.size() > 0)
      @(negedge odu_clk);
    stop_requests();
    apb_read(ADDR_UNDERRUN, value);
    if (answers_underrun - count_before != count)
      fail($sformatf("%0d requests for clients that are not live gave %0d underrun answers",
                     count, answers_underrun - count_before));
    if (value != count)
      fail($sformatf("UNDERRUN_CNT reads %0d after %0d requests for clients that are not live", value, count));
  endtask

  // Counters
  // Only packets sent since the last core_clk reset count, because that reset
  // clears every counter.
  function automatic void count_planned();
    for (int c = 0; c < CLIENTS; c++) begin
      planned_drops[c]   = 0;
      planned_len_err[c] = 0;
    end
    planned_bad_dest = 0;
    for (int p = 0; p < pkt_first.size(); p++) begin
      if (pkt_epoch[p] != reset_epoch)
        continue;
      if (pkt_drop[p] == DROP_DEST)
        planned_bad_dest++;
      else if (pkt_drop[p] == DROP_ADMIT)
        planned_drops[pkt_client[p]]++;
      else if (pkt_kind[p] != KIND_GOOD)
        planned_len_err[pkt_client[p]]++;
    end
  endfunction

  task automatic check_counters(bit exact);
    logic [31:0] value;
    int flush;
    flush = flush_epoch;
    for (int c = 0; c < num_clients; c++) begin
      apb_read(client_reg(c, REG_DROPS), value);
      if (c == CLIENTS - 1 && num_clients == CLIENTS && exact && value > planned_drops[c] && value <= planned_drops[c] + flush)
        value = planned_drops[c];
      if (exact && value > planned_drops[c] && value <= planned_drops[c] + counter_slack[c])
        value = planned_drops[c];
      // The fixed-length runs judge DROP_CNT in their own report.
      if (!fixed_run() && (exact ? value != planned_drops[c] : value < planned_drops[c]))
        fail($sformatf("client %0d DROP_CNT reads %0d, %0d packets are dropped at admission", c, value, planned_drops[c]));
      apb_read(client_reg(c, REG_LEN_ERR), value);
      if (exact ? value != planned_len_err[c] + rx_cut[c]
                : (value < rx_cut[c] || value > planned_len_err[c] + rx_cut[c]))
        fail($sformatf("client %0d LEN_ERR_CNT reads %0d, %0d packets are marked in error and %0d frames were cut",
                       c, value, planned_len_err[c], rx_cut[c]));
      apb_read(client_reg(c, REG_FRAMES), value);
      if (exact && value > rx_frames[c] && value <= rx_frames[c] + counter_slack[c])
        value = rx_frames[c];
      if (exact ? value != rx_frames[c] : value < rx_frames[c] - rx_broken[c])
        fail($sformatf("client %0d FRAME_CNT reads %0d, %0d frames received", c, value, rx_frames[c]));
    end
    apb_read(ADDR_BAD_DEST, value);
    if (num_clients == CLIENTS)
      flush = 0;
    if (exact ? (value < planned_bad_dest || value > planned_bad_dest + flush)
              : value > planned_bad_dest + flush)
      fail($sformatf("BAD_DEST_CNT reads %0d, %0d packets have a client that is not built and %0d flush beats were sent",
                     value, planned_bad_dest, flush));
  endtask

  task automatic check_underrun_total();
    logic [31:0] value;
    stop_requests();
    apb_read(ADDR_UNDERRUN, value);
    if (value != answers_underrun)
      fail($sformatf("UNDERRUN_CNT reads %0d, %0d requests were answered with egr_data_valid low",
                     value, answers_underrun));
  endtask

  // First cycle after a reset
  // An APB read starts in the first pclk cycle after the release. For a pclk
  // reset it must be served normally. After a core_clk reset the bridge may
  // still see the core in reset for the synchronizer's cycles, so pslverr is
  // taken as well, and a second read must then succeed.
  task automatic first_cycle_apb(bit own_reset);
    logic [31:0] value;
    bit error;
    apb_access(0, ADDR_INFO, 32'h0, value, error, 1);
    if (apb_abandoned) begin
      note("APB read in the first pclk cycle after the release cut by presetn again");
      return;
    end
    if (!error && value != (32'h4746_0000 | num_clients))
      fail($sformatf("INFO read in the first pclk cycle after a reset returned %08h", value));
    if (error && own_reset)
      fail("APB read in the first pclk cycle after presetn ended with pslverr");
    if (error)
      read_info();
  endtask

  // Every reset is released just after a falling pkt_clk edge, with an
  // ingress beat offered, an egress request made in every odu_clk cycle and
  // an APB access set up at once, so that each port sees an access in its
  // first cycle after the release.
  task automatic release_with_accesses(input int which);
    @(negedge pkt_clk);
    #(0.05);
    if (!ing_tvalid && !extra_active) begin
      queue_flush_beat();
      extra_active  = 1;
      extra_on_port = 1;
      drive_beat_word(extra_beats[0]);
    end
    case (which)
      0:       pkt_rst_n  = 1;
      1:       core_rst_n = 1;
      2:       odu_rst_n  = 1;
      default: presetn    = 1;
    endcase
    fork
      first_cycle_apb(which == 3);
      begin
        @(pkt_sample);
        if (!ing_tvalid)
          fail("no ingress beat offered in the first pkt_clk cycle after the reset");
      end
      begin
        @(odu_sample);
        if (request_mode == REQ_OFF || !egr_req_valid)
          fail("no egress request in the first odu_clk cycle after the reset");
      end
    join
  endtask

  // Second reset in the drop state
  // After a release the side's reset passes two synchronizer edges, its own
  // clear takes the next cycle and its request falls one cleared cycle later,
  // at the fifth rising edge of its clock. The side then waits in the drop
  // state for the other side to see the fall, and the acknowledge of the
  // round just finished stays high for at least two more edges. The same
  // reset is asserted again half a cycle after that fifth edge, held for its
  // minimum width and released with accesses. The losses of the first reset
  // are allowed again, and a frame that had started before it must still
  // arrive.
  task automatic reset_in_drop(input int which);
    int must_deliver [CLIENTS];
    real width_ns;
    string name;
    case (which)
      0: begin
        wait (pkt_rst_n);
        repeat (5) @(posedge pkt_clk);
        @(negedge pkt_clk);
        #(0.05);
        pkt_rst_n = 0;
        width_ns  = PKT_RESET_NS;
        name      = "pkt_rst_n";
        for (int c = 0; c < CLIENTS; c++)
          must_deliver[c] = loss_must_deliver[c];
        open_loss(LOSS_PKT);
        for (int c = 0; c < CLIENTS; c++)
          loss_must_deliver[c] = must_deliver[c];
      end
      2: begin
        wait (odu_rst_n);
        repeat (5) @(posedge odu_clk);
        @(negedge odu_clk);
        #(0.05);
        odu_rst_n = 0;
        width_ns  = ODU_RESET_NS;
        name      = "odu_rst_n";
        open_loss(LOSS_ODU);
      end
      default: begin
        wait (presetn);
        repeat (5) @(posedge pclk);
        @(negedge pclk);
        #(0.05);
        presetn  = 0;
        width_ns = APB_RESET_NS;
        name     = "presetn";
      end
    endcase
    note($sformatf("%s asserted again in the drop state after its release", name));
    #(width_ns);
    release_with_accesses(which);
  endtask

  // A reset is taken mid-packet once a fifth of the packets are sent. The
  // packet should be long enough to start its frame before its last beat,
  // and is taken at once if that frame is already seen leaving.
  task automatic wait_frame_in_progress();
    realtime give_up;
    while (packets_done * 5 < pkt_first.size())
      @(negedge pkt_clk);
    give_up = $realtime + 4000.0;
    forever begin
      @(negedge pkt_clk);
      if (drive_packet >= 0 && !extra_active && pkt_drop[drive_packet] == DROP_NONE
          && pkt_beats[drive_packet] - drive_beat >= 4 && drive_beat >= 2) begin
        int c;
        bit long_packet;
        c = pkt_client[drive_packet];
        long_packet = pkt_beats[drive_packet] >= 30 && drive_beat >= pkt_beats[drive_packet] - 6;
        if (rx_header_index[c] == pkt_frame[drive_packet] && rx_payload[c])
          return;
        if (long_packet && $realtime > give_up - 2000.0) begin
          note("frame start not yet seen at the egress; reset taken late in a long packet");
          return;
        end
        if ($realtime > give_up) begin
          note("no long packet found; reset taken mid-packet");
          return;
        end
      end
      if ($realtime > give_up + 3000.0) begin
        fail("no packet in progress to take the reset in");
        return;
      end
    end
  endtask

  // Cut of a held descriptor
  // A client's prefetch slot that holds the descriptor of a cut packet must
  // drop it, or the client never starts another frame. The bench sees the
  // ports alone, so the slot is taken as held from their timing: the
  // client's earlier frames have all left and its packet is in the
  // fifteenth beat, with fewer words than a frame start needs. The parser
  // runs some nine core cycles behind the port, so the slot takes the
  // descriptor only just after pkt_rst_n falls, and holds it when the reset
  // reaches the parser about 3 ns later. The cut is made on client 10
  // where it is built, else on the second client from the top (client 6 at
  // eight clients).
  localparam real HELD_CUT_WAIT_NS = 10000.0;

  int held_client = -1, held_packet = -1, held_frame = -1;
  int held_frames, held_skipped, held_cuts, held_broken;

  function automatic int held_cut_client();
    return num_clients > 10 ? 10 : num_clients - 2;
  endfunction

  // The cut packet's frame must never leave, and the client's next frame
  // must follow within the wait.
  task automatic watch_held_cut();
    realtime give_up;
    int c;
    c       = held_client;
    give_up = $realtime + HELD_CUT_WAIT_NS;
    while (rx_next[c] <= held_frame && $realtime < give_up)
      #(10.0);
    if (rx_next[c] <= held_frame)
      fail({$sformatf("held descriptor cut: client %0d delivered no frame for %0.0f ns after the ingress reset ",
                      c, HELD_CUT_WAIT_NS),
            $sformatf("that cut its packet %0d with the descriptor held; the client has stalled", pkt_order[held_packet])});
    else if (rx_cut[c] != held_cuts)
      fail($sformatf("held descriptor cut: client %0d frame %0d left cut, although its packet %0d was cut before it started",
                     c, held_frame, pkt_order[held_packet]));
    else if (rx_skipped[c] == held_skipped)
      fail($sformatf("held descriptor cut: client %0d frame %0d left whole, although the ingress reset cut its packet %0d",
                     c, held_frame, pkt_order[held_packet]));
    else
      note($sformatf("client %0d: frame %0d of the cut packet passed over, frame %0d arrived %0.1f ns after the cut",
                     c, held_frame, rx_next[c] - 1, $realtime - pkt_low_ns));
  endtask

  // Every frame of the client after the cut packet must arrive whole and in
  // order, with the cut packet's frame the only one lost.
  function automatic void check_held_cut();
    int c, later, arrived;
    c = held_client;
    if (c < 0)
      return;
    later   = expect_length[c].size() - held_frame - 1;
    arrived = rx_frames[c] - held_frames;
    note($sformatf("client %0d: %0d of the %0d frames after its held descriptor's cut arrived, %0d lost, %0d cut, %0d broken",
                   c, arrived, later, rx_skipped[c] - held_skipped, rx_cut[c] - held_cuts, rx_broken[c] - held_broken));
    if (rx_next[c] != expect_length[c].size() || arrived != later || rx_skipped[c] != held_skipped + 1
        || rx_cut[c] != held_cuts || rx_broken[c] != held_broken)
      fail($sformatf("held descriptor cut: client %0d did not deliver its %0d frames after packet %0d whole and in order",
                     c, later, pkt_order[held_packet]));
  endfunction

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  task automatic run_reset_pkt();
    int c, frame;
    reset_pkt_behind_three();
    wait_frame_in_progress();
    c     = pkt_client[drive_packet];
    frame = pkt_frame[drive_packet];
    #(0.37);
    pkt_rst_n = 0;
    open_loss(LOSS_PKT);
    if (rx_header_index[c] == frame && rx_payload[c])
      loss_must_deliver[c] = frame;
    note($sformatf("pkt_rst_n asserted, client %0d packet %0d beat %0d of %0d, frame started %0d",
                   c, pkt_order[drive_packet], drive_beat, pkt_beats[drive_packet], loss_must_deliver[c] >= 0));
    repeat (24) @(negedge pkt_clk);
    fork
      release_with_accesses(0);
      reset_in_drop(0);
    join
    reset_pkt_unstarted(0, -1, -1, c);
    reset_pkt_unstarted(1, c, -1, c);
    reset_pkt_unstarted(0, -1, held_cut_client(), c);
    reset_pkt_unstarted(2, -1, -1, c);
    reset_pkt_unstarted(1, -1, 3, c);
    reset_pkt_beside_waiting();
  endtask

  // Ingress resets before a frame starts
  // Each is taken in the fifteenth beat of a long packet of a client whose
  // earlier frames have all left, so the cut packet's frame cannot have
  // started. It has no frame, and its descriptor must be passed over. In
  // the first the cut descriptor is the client's next one, already fetched.
  // In the second, requests for the client are held from before its next
  // packet, which then waits whole in the buffer, unable to start, with the
  // cut descriptor written behind it. The third is the first again, on one
  // chosen client. In the fourth two packets wait, so that the cut
  // descriptor is in the third prefetch entry. The fifth is the second
  // again on client 3, whose cut descriptor its second prefetch entry holds.
  // Before all of these, reset_pkt_behind_three holds three waiting
  // packets, so that the cut descriptor is read only after the reset.
  // The waiting packets must fit in the region below the ing_xoff threshold,
  // with two words to spare, or the cut packet would never be sent.
  function automatic bit waiting_fits(int c, int order, int count);
    int words;
    words = 0;
    for (int k = 0; k < count; k++) begin
      if (pkt_drop[client_packets[c][order + k]] != DROP_NONE)
        return 0;
      words += pkt_beats[client_packets[c][order + k]];
    end
    return words + 2 <= cfg_buf_size[c] - cfg_xoff[c];
  endfunction

  function automatic bit losses_open();
    for (int c = 0; c < num_clients; c++)
      if (loss_kind[c] != LOSS_NONE)
        return 1;
    return 0;
  endfunction

  int unstarted_frame, unstarted_cut_frame, unstarted_skipped, unstarted_cuts, unstarted_broken;

  task automatic reset_pkt_unstarted(input int hold, input int avoid, input int only, output int c);
    realtime give_up;
    int waiting, cut;
    bit held_slot;
    held_slot = only >= 0 && hold == 0;
    give_up = $realtime + 5000.0;
    while (losses_open() && $realtime < give_up)
      #(100.0);
    c = -1;
    give_up = $realtime + 10000.0;
    while (c < 0 && $realtime < give_up) begin
      @(negedge pkt_clk);
      for (int i = 0; i < num_clients && c < 0; i++) begin
        int order;
        order = next_packet[i];
        if (i == avoid || (only >= 0 && i != only) || !bench_enabled[i] || loss_kind[i] != LOSS_NONE
            || order + 1 >= client_packets[i].size() || order + hold >= client_packets[i].size()
            || (hold > 2 && order + hold + 1 >= client_packets[i].size()))
          continue;
        waiting = client_packets[i][order];
        cut     = client_packets[i][order + hold];
        if (pkt_drop[waiting] == DROP_NONE && pkt_drop[cut] == DROP_NONE && pkt_beats[cut] >= 20
            && rx_next[i] == pkt_frame[waiting] && !rx_payload[i]
            && (hold < 2 || waiting_fits(i, order, hold)))
          c = i;
      end
    end
    if (c < 0 && held_slot) begin
      fail($sformatf("held descriptor cut: client %0d never had its earlier frames gone ahead of a long packet", only));
      return;
    end
    if (c < 0) begin
      fail($sformatf("no client%s found with its earlier frames gone ahead of %0d packets and a long one",
                     only >= 0 ? $sformatf(" but %0d", only) : "", hold));
      return;
    end
    request_hold[c] = hold > 0;
    give_up = $realtime + 10000.0;
    do
      @(negedge pkt_clk);
    while (!(drive_packet == cut && drive_beat == 14 && !extra_active) && $realtime < give_up);
    if (drive_packet != cut) begin
      fail($sformatf("client %0d packet %0d was never sent", c, pkt_order[cut]));
      request_hold[c] = 0;
      return;
    end
    #(0.37);
    pkt_rst_n = 0;
    open_loss(LOSS_PKT);
    unstarted_frame     = pkt_frame[waiting];
    unstarted_cut_frame = pkt_frame[cut];
    unstarted_skipped   = rx_skipped[c];
    unstarted_cuts      = rx_cut[c];
    unstarted_broken    = rx_broken[c];
    note($sformatf("pkt_rst_n asserted again, client %0d packet %0d beat %0d of %0d, %s",
                   c, pkt_order[cut], drive_beat, pkt_beats[cut],
                   hold > 2 ? $sformatf("packets %0d to %0d waiting unstarted", pkt_order[waiting], pkt_order[waiting] + 2) :
                   hold > 1 ? $sformatf("packets %0d and %0d waiting unstarted", pkt_order[waiting], pkt_order[waiting] + 1) :
                   hold > 0 ? $sformatf("packet %0d waiting unstarted", pkt_order[waiting]) :
                   only >= 0 ? "its descriptor held in the prefetch slot" : "its descriptor fetched"));
    if (held_slot) begin
      held_client  = c;
      held_packet  = cut;
      held_frame   = pkt_frame[cut];
      held_frames  = rx_frames[c];
      held_skipped = rx_skipped[c];
      held_cuts    = rx_cut[c];
      held_broken  = rx_broken[c];
    end
    repeat (24) @(negedge pkt_clk);
    release_with_accesses(0);
    if (held_slot)
      fork
        watch_held_cut();
      join_none
    #(200.0);
    request_credit[c] = 0;
    request_hold[c]   = 0;
  endtask

  // Cut beside two waiting packets
  // Client 3 is held with two whole packets, one in each prefetch entry,
  // while client 1 takes a cut in its own second entry. Client 1's skip mark
  // lives for a cycle or so, and no other client may act on it. Client 3's
  // packets were whole in the buffer before the reset, so both their frames
  // must arrive.
  localparam int WAITING_CLIENT = 3;
  localparam int NEIGHBOR_CLIENT = 1;

  // The first packet must leave ing_xoff low, so that the second is sent, and
  // the region must hold both.
  function automatic bit pair_fits(int c, int order);
    int first, second;
    first  = client_packets[c][order];
    second = client_packets[c][order + 1];
    return waiting_fits(c, order, 1) && pkt_drop[second] == DROP_NONE
           && pkt_beats[first] + pkt_beats[second] + 2 <= cfg_buf_size[c];
  endfunction

  task automatic reset_pkt_beside_waiting();
    realtime give_up;
    int c, order, other, second_frame, skipped, cuts, broken;
    c = WAITING_CLIENT;
    give_up = $realtime + 5000.0;
    while (losses_open() && $realtime < give_up)
      #(100.0);

    // two packets held back
    order   = -1;
    give_up = $realtime + 10000.0;
    while (order < 0 && $realtime < give_up) begin
      @(negedge pkt_clk);
      order = next_packet[c];
      if (!bench_enabled[c] || loss_kind[c] != LOSS_NONE || order + 2 >= client_packets[c].size()
          || rx_next[c] != pkt_frame[client_packets[c][order]] || rx_payload[c] || !pair_fits(c, order))
        order = -1;
    end
    if (order < 0) begin
      fail($sformatf("client %0d never had its earlier frames gone ahead of two packets that its region holds", c));
      return;
    end
    request_hold[c] = 1;
    second_frame    = pkt_frame[client_packets[c][order + 1]];
    give_up         = $realtime + 10000.0;
    while ((next_packet[c] < order + 2 || drive_packet == client_packets[c][order + 1]) && $realtime < give_up)
      @(negedge pkt_clk);
    if (next_packet[c] < order + 2 || drive_packet == client_packets[c][order + 1]) begin
      fail($sformatf("client %0d packets %0d and %0d were never sent",
                     c, pkt_order[client_packets[c][order]], pkt_order[client_packets[c][order + 1]]));
      request_hold[c] = 0;
      return;
    end
    // The wait covers the FIFO crossing and both descriptor reads.
    #(300.0);
    note($sformatf("client %0d holds packets %0d and %0d whole and unstarted",
                   c, pkt_order[client_packets[c][order]], pkt_order[client_packets[c][order + 1]]));
    skipped = rx_skipped[c];
    cuts    = rx_cut[c];
    broken  = rx_broken[c];

    // the neighbor's cut in its second entry
    reset_pkt_unstarted(1, -1, NEIGHBOR_CLIENT, other);
    request_credit[c] = 0;
    request_hold[c]   = 0;

    give_up = $realtime + 10000.0;
    while (rx_next[c] <= second_frame && rx_skipped[c] == skipped && $realtime < give_up)
      #(1.0);
    if (rx_skipped[c] != skipped || rx_cut[c] != cuts || rx_broken[c] != broken)
      fail($sformatf("client %0d lost frame %0d or %0d of its waiting packets to client %0d's ingress reset (%0d lost, %0d cut, %0d broken)",
                     c, second_frame - 1, second_frame, NEIGHBOR_CLIENT,
                     rx_skipped[c] - skipped, rx_cut[c] - cuts, rx_broken[c] - broken));
    else if (rx_next[c] <= second_frame)
      fail($sformatf("client %0d did not deliver frame %0d of its waiting packets within %0.0f ns of their release",
                     c, second_frame, 10000.0));
    else
      note($sformatf("client %0d: frames %0d and %0d of its waiting packets arrived whole", c, second_frame - 1, second_frame));
  endtask

  // Cut behind three waiting packets
  // A client is held with three whole packets, one in each prefetch entry,
  // and the packet behind them is cut. Its descriptor is read only after
  // the slot leaves, so the skip rewrite alone marks it. The three waiting
  // frames must arrive whole, the cut one must be passed over, and the
  // client's next frame must follow. The regions of the twelve and
  // sixteen-client cases are too small for three waiting packets, so there
  // the cut is noted as not made.
  task automatic reset_pkt_behind_three();
    realtime give_up;
    int c, frames;
    bit possible;
    possible = 0;
    for (int i = 0; i < num_clients; i++)
      for (int order = 0; order + 3 < client_packets[i].size(); order++)
        if (waiting_fits(i, order, 3))
          possible = 1;
    if (!possible) begin
      note("no region holds three waiting packets below its ing_xoff threshold; the cut behind them is not made");
      return;
    end
    reset_pkt_unstarted(3, -1, -1, c);
    if (c < 0)
      return;

    give_up = $realtime + 10000.0;
    while (rx_next[c] <= unstarted_cut_frame + 1 && $realtime < give_up)
      #(1.0);
    frames = unstarted_cut_frame - unstarted_frame;
    if (rx_skipped[c] != unstarted_skipped + 1 || rx_cut[c] != unstarted_cuts || rx_broken[c] != unstarted_broken)
      fail($sformatf("client %0d: %0d frames lost, %0d cut and %0d broken around frames %0d to %0d, where only the cut packet's frame %0d may be lost",
                     c, rx_skipped[c] - unstarted_skipped, rx_cut[c] - unstarted_cuts, rx_broken[c] - unstarted_broken,
                     unstarted_frame, unstarted_cut_frame + 1, unstarted_cut_frame));
    else if (rx_next[c] <= unstarted_cut_frame + 1)
      fail($sformatf("client %0d delivered no frame after the cut frame %0d within %0.0f ns of its three waiting frames' release",
                     c, unstarted_cut_frame, 10000.0));
    else
      note($sformatf("client %0d: %0d waiting frames arrived whole, frame %0d of the cut packet passed over, frame %0d followed",
                     c, frames, unstarted_cut_frame, unstarted_cut_frame + 1));
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    bit error;
    int waits;
    wait_frame_in_progress();
    note($sformatf("core_rst_n asserted, client %0d packet %0d beat %0d of %0d",
                   pkt_client[drive_packet], pkt_order[drive_packet], drive_beat, pkt_beats[drive_packet]));
    #(0.29);
    core_rst_n = 0;
    open_loss(LOSS_CORE);
    for (int i = 0; i < CLIENTS; i++)
      bench_enabled[i] = 0;
    apb_access(0, ADDR_INFO, 32'h0, value, error);
    if (!error)
      fail("APB read during a core_clk reset ended without pslverr");
    // At once is read as without waiting on the core: one registered cycle of
    // the bridge is allowed.
    if (apb_last_waits > 1)
      fail($sformatf("APB read during a core_clk reset took %0d wait cycles, not at once", apb_last_waits));
    hold_reset(core_low_ns);
    release_with_accesses(1);

    check_reset_values(0);
    flush_epoch = 0;
    program_clients(1);
  endtask

  task automatic run_reset_odu();
    int started;
    do begin
      #(200.0);
      started = 1;
      for (int c = 0; c < num_clients; c++)
        if (expect_length[c].size() > 4 && rx_next[c] < 3)
          started = 0;
    end while (!started);
    @(negedge odu_clk);
    #(0.41);
    odu_rst_n = 0;
    open_loss(LOSS_ODU);
    note("odu_rst_n asserted");
    repeat (20) @(negedge odu_clk);
    fork
      release_with_accesses(2);
      reset_in_drop(2);
    join
  endtask

  // Pick order after an egress reset
  // The reset clears every fill count, so each live client's deficit is its
  // whole target when picks resume. Clients 0 to 2 have targets of 16 words
  // and client 4 one of 11. Their rates add up to more than the ODU4, which
  // the block does not police. Client 4 may be picked only after the other
  // three have taken 15 words between them, and client 0, tied for the
  // largest deficit, within the first three picks, so client 4's first word
  // is written at least 13 core cycles after client 0's. A count's crossing
  // and the alternate requests take off at most two odu_clk periods, and
  // more than 5 ns is required at the egress.
  localparam real PICK_GAP_NS = 5.0;

  task automatic check_pick_order();
    localparam int LATE = 4;
    int clients [4] = '{0, 1, 2, LATE};
    int rates [4]   = '{'hFFFF, 'hFFFF, 'hFFFF, 40000};
    int base, polls;
    logic [31:0] value;
    real gap;
    base = 0;
    foreach (clients[i]) begin
      int c;
      c = clients[i];
      cfg_stg_base[c] = base;
      cfg_stg_size[c] = i < 3 ? 16 : 12;
      cfg_rate[c]     = rates[i];
      current_rate[c] = rates[i];
      base           += cfg_stg_size[c];
      reg_stg[c]      = staging_word(cfg_stg_base[c], cfg_stg_size[c]);
      apb_write(client_reg(c, REG_STG), reg_stg[c]);
      apb_write(client_reg(c, REG_RAMP), 32'h0);
      apb_write(client_reg(c, REG_RATE), 32'(rates[i]));
    end
    if (staging_target(rates[0]) != 16 || staging_target(rates[3]) != 11)
      fail($sformatf("pick order: targets of %0d and %0d words, not 16 and 11",
                     staging_target(rates[0]), staging_target(rates[3])));
    foreach (clients[i]) begin
      close_loss(clients[i]);
      rx_restart(clients[i]);
      bench_enabled[clients[i]] = 1;
      apb_write(client_reg(clients[i], REG_CTRL), 32'h1);
    end
    foreach (clients[i]) begin
      polls = 0;
      do begin
        apb_read(client_reg(clients[i], REG_STATUS), value);
        polls++;
      end while (!value[17] && polls < 50);
      if (!value[17])
        fail($sformatf("pick order: client %0d not live after enable", clients[i]));
      bench_live[clients[i]] = value[17];
    end
    #(200.0);

    // every fill cleared at once
    @(negedge odu_clk);
    odu_rst_n = 0;
    repeat (24) @(negedge odu_clk);
    for (int i = 0; i < 120; i++)
      request_list.push_back(i % 2 ? LATE : 0);
    first_answer_ns[0]    = -1.0;
    first_answer_ns[LATE] = -1.0;
    odu_rst_n    = 1;
    request_mode = REQ_LIST;
    while (request_list.size() > 0)
      @(negedge odu_clk);
    stop_requests();

    gap = first_answer_ns[LATE] - first_answer_ns[0];
    note($sformatf("pick order: client %0d's first word %0.2f ns after client 0's", LATE, gap));
    if (first_answer_ns[0] < 0.0 || first_answer_ns[LATE] < 0.0)
      fail("pick order: no word for client 0 or client 4 within 120 requests after the egress reset");
    else if (gap <= PICK_GAP_NS)
      fail($sformatf("pick order: client %0d, with the smallest deficit, got its first word %0.2f ns after client 0's, not more than %0.1f ns",
                     LATE, gap, PICK_GAP_NS));
  endtask

  task automatic run_reset_apb();
    logic [31:0] value;
    bit error;
    int c;
    logic [31:0] new_ramp;
    c = 0;
    while (c < num_clients && !cfg_enable[c])
      c++;
    #(2000.0);
    new_ramp = reg_ramp[c] ^ 32'h0000_0101;
    fork
      apb_access(1, client_reg(c, REG_RAMP), new_ramp, value, error);
      begin
        wait (apb_psel && apb_penable);
        @(negedge pclk);
        if (apb_pready === 1'b1)
          note("the APB write ended before presetn could cut it");
        #(0.5);
        presetn = 0;
      end
    join
    if (!apb_abandoned)
      note("the APB access completed before presetn");
    apb_psel    = 0;
    apb_penable = 0;
    hold_reset(apb_low_ns);
    fork
      release_with_accesses(3);
      reset_in_drop(3);
    join

    // configuration kept
    for (int i = 0; i < num_clients; i++) begin
      if (!cfg_enable[i])
        continue;
      apb_read(client_reg(i, REG_CTRL), value);
      if (value != 1)
        fail($sformatf("client %0d CTRL reads %08h after presetn", i, value));
      apb_read(client_reg(i, REG_BUF), value);
      if (value != reg_buf[i])
        fail($sformatf("client %0d BUF_REGION reads %08h after presetn, written %08h", i, value, reg_buf[i]));
      apb_read(client_reg(i, REG_STG), value);
      if (value != reg_stg[i])
        fail($sformatf("client %0d STG_REGION reads %08h after presetn, written %08h", i, value, reg_stg[i]));
      apb_read(client_reg(i, REG_RATE), value);
      if (value != cfg_rate[i])
        fail($sformatf("client %0d RATE reads %08h after presetn", i, value));
      apb_read(client_reg(i, REG_XOFF), value);
      if (value != cfg_xoff[i])
        fail($sformatf("client %0d XOFF_WORDS reads %08h after presetn", i, value));
      apb_read(client_reg(i, REG_RAMP), value);
      if (value != reg_ramp[i] && !(i == c && value == new_ramp))
        fail($sformatf("client %0d RAMP reads %08h after presetn, written %08h", i, value, reg_ramp[i]));
    end
  endtask

  // Ramp path
  // A rate read from STATUS during a ramp lies between the start and the
  // target, is a whole number of steps from the start unless it has landed,
  // and has the ramp bit set while it differs from the target. Step k falls on
  // the k-th 256-cycle tick after the write, so a rate k steps on is seen no
  // earlier than k - 1 intervals after the write completed and no later than
  // k + 1 intervals, with 60 ns for the APB crossings.
  function automatic void check_ramp_value(int c, logic [31:0] value, int from, int to, int step, realtime elapsed);
    int distance, moved, done;
    real interval_ns;
    interval_ns = RAMP_INTERVAL * core_period;
    distance    = to > from ? to - from : from - to;
    moved       = to > from ? int'(value[15:0]) - from : from - int'(value[15:0]);
    if (moved < 0 || moved > distance) begin
      fail($sformatf("client %0d STATUS rate %04h leaves the ramp from %04h to %04h", c, value[15:0], from, to));
      return;
    end
    if (moved != distance && moved % step != 0) begin
      fail($sformatf("client %0d STATUS rate %04h is not a whole number of steps of %04h from %04h",
                     c, value[15:0], step, from));
      return;
    end
    done = moved == distance ? (distance + step - 1) / step : moved / step;
    if (elapsed < (done - 1) * interval_ns - 60.0 || elapsed > (done + 1) * interval_ns + 60.0)
      fail($sformatf("client %0d STATUS rate %04h, %0d steps of %04h from %04h, read %0.0f ns after the RATE write",
                     c, value[15:0], done, step, from, elapsed));
    if (value[16] != (moved != distance))
      fail($sformatf("client %0d STATUS ramp bit %0d with rate %04h and RATE %04h", c, value[16], value[15:0], to));
    if (!value[17])
      fail($sformatf("client %0d not live during a ramp", c));
  endfunction

  // Hitless resize
  // The requester follows STATUS, as the framer's schedule would.
  task automatic resize(int c, int other, int target, int other_target, int step);
    logic [31:0] value;
    realtime start_ns, other_start_ns, landed_ns;
    int previous, steps, other_previous;
    bit landed;
    apb_write(client_reg(c, REG_RAMP), 32'(step));
    if (other >= 0)
      apb_write(client_reg(other, REG_RAMP), 32'(step));
    previous       = current_rate[c];
    other_previous = other >= 0 ? current_rate[other] : 0;
    steps          = ((target > previous ? target - previous : previous - target) + step - 1) / step;
    apb_write(client_reg(c, REG_RATE), 32'(target));
    start_ns = $realtime;
    if (other >= 0) begin
      apb_write(client_reg(other, REG_RATE), 32'(other_target));
      other_start_ns = $realtime;
    end
    landed = 0;
    while (!landed) begin
      apb_read(client_reg(c, REG_STATUS), value);
      check_ramp_value(c, value, previous, target, step, $realtime - start_ns);
      current_rate[c] = int'(value[15:0]);
      if (other >= 0) begin
        logic [31:0] other_value;
        apb_read(client_reg(other, REG_STATUS), other_value);
        check_ramp_value(other, other_value, other_previous, other_target, step, $realtime - other_start_ns);
        current_rate[other] = int'(other_value[15:0]);
      end
      if (int'(value[15:0]) == target) begin
        landed    = 1;
        landed_ns = $realtime;
      end
      if ($realtime - start_ns > (steps + 4) * RAMP_INTERVAL * core_period + 2000.0) begin
        fail($sformatf("client %0d ramp from %04h to %04h by %04h not landed after %0.0f ns",
                       c, previous, target, step, $realtime - start_ns));
        landed = 1;
      end
    end
    note($sformatf("client %0d rate %04h to %04h in %0d steps landed after %0.0f ns",
                   c, previous, target, steps, landed_ns - start_ns));
    if (other >= 0) begin
      while (current_rate[other] != other_target
             && $realtime - start_ns < (steps + 8) * RAMP_INTERVAL * core_period + 4000.0) begin
        apb_read(client_reg(other, REG_STATUS), value);
        check_ramp_value(other, value, other_previous, other_target, step, $realtime - other_start_ns);
        current_rate[other] = int'(value[15:0]);
      end
      if (current_rate[other] != other_target)
        fail($sformatf("client %0d ramp to %04h did not land", other, other_target));
    end
  endtask

  // Ramp timing
  // Once the traffic has drained, the client with the largest staging region
  // is set at once to the highest rate its region allows, up to 0x4900, and
  // ramps from there down to 0x0380 and back, by a step that leaves a part
  // step at the end. It then ramps the same way from the top of the RATE
  // range, because at twelve clients the regions allow no rate with bit 14
  // set, and a distance to the goal that loses that bit lands early.
  task automatic check_ramp_timing();
    localparam int LOW_RATE  = 'h0380;
    localparam int RAMP_STEP = 'h0A00;
    localparam int TOP_RATE  = 'hFFFF;
    localparam int TOP_STEP  = 'h1A00;
    int c, high;
    c = -1;
    for (int i = 0; i < num_clients; i++)
      if (bench_live[i] && (c < 0 || cfg_stg_size[i] > cfg_stg_size[c]))
        c = i;
    if (c < 0)
      return;
    high = rate_limit(cfg_stg_size[c]);
    if (high > 'h4900)
      high = 'h4900;
    apb_write(client_reg(c, REG_RAMP), 32'h0);
    apb_write(client_reg(c, REG_RATE), 32'(high));
    expect_register(c, REG_STATUS, 32'h0002_0000 | 32'(high), "STATUS after a RATE write with RAMP zero");
    current_rate[c] = high;
    resize(c, -1, LOW_RATE, 0, RAMP_STEP);
    resize(c, -1, high, 0, RAMP_STEP);

    apb_write(client_reg(c, REG_RAMP), 32'h0);
    apb_write(client_reg(c, REG_RATE), 32'(TOP_RATE));
    expect_register(c, REG_STATUS, 32'h0002_0000 | 32'(TOP_RATE), "STATUS after a RATE write with RAMP zero");
    current_rate[c] = TOP_RATE;
    resize(c, -1, LOW_RATE, 0, TOP_STEP);
    resize(c, -1, TOP_RATE, 0, TOP_STEP);
  endtask

  // Rates held apart
  // Once the traffic has drained, every live client is given a RATE of its
  // own with RAMP zero, and then a RAMP of one. A RAMP write starts no ramp,
  // so after two ramp intervals every client's STATUS must still give its
  // own RATE with no ramp in progress, whichever client the shared step unit
  // served meanwhile. RATE and RAMP are then set back as programmed.
  task automatic check_rate_hold();
    logic [31:0] value;
    int rate [CLIENTS];
    for (int c = 0; c < num_clients; c++)
      if (bench_live[c]) begin
        rate[c] = 'h0400 + 'h0B00 * c;
        apb_write(client_reg(c, REG_RATE), 32'(rate[c]));
      end
    for (int c = 0; c < num_clients; c++)
      if (bench_live[c])
        apb_write(client_reg(c, REG_RAMP), 32'h1);
    #(2.0 * RAMP_INTERVAL * core_period + 100.0);
    for (int c = 0; c < num_clients; c++)
      if (bench_live[c]) begin
        apb_read(client_reg(c, REG_STATUS), value);
        if (value[15:0] != 16'(rate[c]) || value[16])
          fail($sformatf("client %0d STATUS %08h after a RAMP write alone, RATE %04h", c, value, rate[c]));
      end
    for (int c = 0; c < num_clients; c++)
      if (bench_live[c]) begin
        apb_write(client_reg(c, REG_RAMP), 32'h0);
        apb_write(client_reg(c, REG_RATE), 32'(cfg_rate[c]));
        apb_write(client_reg(c, REG_RAMP), 32'(cfg_ramp[c]));
        current_rate[c] = cfg_rate[c];
      end
  endtask

  // Highest rate whose staging target (14 odu_clk cycles of drain plus two
  // words) fits a staging region of the given size.
  function automatic int rate_limit(int words);
    return int'((real'(words - 2) - 0.01) / real'(REFILL_CYCLES) * 65536.0);
  endfunction

  task automatic run_resize();
    int up, down, headroom, best, delta, step;
    logic [31:0] value;
    up       = -1;
    down     = -1;
    best     = 0;
    for (int c = 0; c < num_clients; c++)
      if (cfg_enable[c]) begin
        headroom = rate_limit(cfg_stg_size[c]) - cfg_rate[c];
        if (up < 0 || headroom > best) begin
          up   = c;
          best = headroom;
        end
      end
    for (int c = 0; c < num_clients; c++)
      if (cfg_enable[c] && c != up && (down < 0 || cfg_rate[c] > cfg_rate[down]))
        down = c;
    while (!window_open)
      #(200.0);
    #(1000.0);
    if (down >= 0 && best > 0) begin
      delta = best < cfg_rate[down] / 2 ? best : cfg_rate[down] / 2;
      step  = cfg_ramp[up] > 0 ? cfg_ramp[up] : 1;
      if (delta / step > 16)
        step = (delta + 15) / 16;
      resize(up, down, cfg_rate[up] + delta, cfg_rate[down] - delta, step);
      #(1000.0);
      resize(up, down, cfg_rate[up], cfg_rate[down], step);
    end
    else begin
      delta = cfg_rate[up] / 2;
      step  = cfg_ramp[up] > 0 ? cfg_ramp[up] : 1;
      if (delta / step > 16)
        step = (delta + 15) / 16;
      resize(up, -1, cfg_rate[up] - delta, 0, step);
      #(1000.0);
      resize(up, -1, cfg_rate[up], 0, step);
    end
    #(1000.0);

    // rejected region writes
    apb_write(client_reg(up, REG_STG), reg_stg[up] ^ 32'h0001_0000, 1);
    apb_read(client_reg(up, REG_STG), value);
    if (value != reg_stg[up])
      fail($sformatf("client %0d STG_REGION reads %08h after a rejected write, was %08h", up, value, reg_stg[up]));
    apb_write(client_reg(up, REG_BUF), reg_buf[up] ^ 32'h0004_0000, 1);
    apb_read(client_reg(up, REG_BUF), value);
    if (value != reg_buf[up])
      fail($sformatf("client %0d BUF_REGION reads %08h after a rejected write, was %08h", up, value, reg_buf[up]));
    for (int c = 0; c < num_clients; c++)
      if (!cfg_enable[c]) begin
        logic [31:0] count_before;
        apb_read(client_reg(c, REG_STG), count_before);
        apb_write(client_reg(c, REG_STG), {9'h0, 7'd8, 10'h0, 6'd60}, 1);
        apb_write(client_reg(c, REG_STG), {9'h0, 7'd0, 10'h0, 6'd0}, 1);
        apb_read(client_reg(c, REG_STG), value);
        if (value != count_before)
          fail($sformatf("client %0d STG_REGION reads %08h after rejected writes, was %08h", c, value, count_before));
        apb_write(client_reg(c, REG_BUF), {5'h0, 11'd8, 6'h0, 10'd2}, 1);
        apb_write(client_reg(c, REG_BUF), {5'h0, 11'd8, 6'h0, 10'd1020}, 1);
        break;
      end
    apb_read(12'h00C, value, 1);
    apb_write(12'h0FC, 32'h1, 1);
    apb_read(client_reg(num_clients, REG_CTRL), value, 1);
    apb_read(client_reg(0, 12'h28), value, 1);
  endtask

  // Re-enable with a moved staging region
  // The client with the most staging words beyond its target is stopped with
  // a frame in progress, its read offset in mid-region and unread words in
  // staging. It is disabled, its region is shrunk to its target plus one word
  // at the top end, so that it ends where the next region begins, and it is
  // enabled again. Its stream must restart from a cleared scrambler.
  int counter_slack [CLIENTS];

  function automatic int staging_target(int rate);
    return int'($ceil(real'(rate) * real'(REFILL_CYCLES) / 65536.0)) + 2;
  endfunction

  // Frame cut at its last word
  // With the client's requests held, staging holds its target and nothing of
  // the client is in flight. Single requests then draw the stream forward
  // until the refill that one more request causes is the last word of the
  // frame in progress. That request and the disable are placed so that this
  // word is in the encapsulator's last stage in the first core_clk cycle
  // with ENABLE low. The word never enters staging, so FRAME_CNT must not
  // count its frame. The read count changes two odu_clk edges after the
  // request is sampled, and the word reaches the last stage eleven core_clk
  // edges after the first edge that sees the change, two of them in the
  // synchronizer. ENABLE falls ten core_clk edges after the first edge that
  // follows the start of the access.
  localparam int CUT_READ_ODU_EDGES = 2;
  localparam int CUT_REFILL_EDGES   = 11;
  localparam int CUT_DISABLE_EDGES  = 10;

  realtime last_odu_edge_ns = 0.0;
  realtime last_core_edge_ns = 0.0;

  always @(posedge odu_clk)
    last_odu_edge_ns = $realtime;

  always @(posedge core_clk)
    last_core_edge_ns = $realtime;

  function automatic realtime next_core_edge(realtime at_ns);
    return last_core_edge_ns + $ceil((at_ns - last_core_edge_ns) / core_period) * core_period;
  endfunction

  task automatic single_request(int c);
    longint delivered;
    delivered = egress_words[c];
    @(posedge odu_clk);
    request_forced_client = c;
    request_forced        = 1;
    repeat (8) @(posedge odu_clk);
    if (egress_words[c] != delivered + 1)
      fail($sformatf("a single request of client %0d delivered %0d words", c, egress_words[c] - delivered));
    #(40.0);
  endtask

  task automatic disable_on_last_word(int c);
    logic [31:0] frames_before, frames_after;
    realtime     start_ns, edge_ns, request_ns, change_ns;
    int          target, steps;
    bit          placed;
    target = staging_target(cfg_rate[c]);
    steps  = 0;
    while (rx_payload[c] && (rx_left[c] + 15) / 16 > target + 1 && steps < 64) begin
      single_request(c);
      steps++;
    end
    if (!rx_payload[c] || (rx_left[c] + 15) / 16 != target + 1) begin
      fail($sformatf("client %0d: no frame ends in the next refill after %0d single requests", c, steps));
      apb_write(client_reg(c, REG_CTRL), 32'h0);
      return;
    end
    apb_read(client_reg(c, REG_FRAMES), frames_before);

    // find an access start whose disable meets the refill
    placed = 0;
    while (!placed) begin
      @(negedge pclk);
      start_ns = $realtime + APB_PERIOD;
      edge_ns  = next_core_edge(start_ns) + (CUT_DISABLE_EDGES - CUT_REFILL_EDGES) * core_period;
      for (int j = 2; j < 64 && !placed; j++) begin
        request_ns = last_odu_edge_ns + j * ODU_PERIOD;
        change_ns  = request_ns + CUT_READ_ODU_EDGES * ODU_PERIOD;
        if (change_ns > edge_ns - core_period + 0.05 && change_ns < edge_ns - 0.05)
          placed = 1;
      end
    end
    fork
      begin
        #(request_ns - ODU_PERIOD - $realtime);
        request_forced_client = c;
        request_forced        = 1;
      end
      apb_write(client_reg(c, REG_CTRL), 32'h0);
    join
    #(50.0);
    apb_read(client_reg(c, REG_FRAMES), frames_after);
    note($sformatf("client %0d disabled as the last word of frame %0d reached staging, after %0d single requests; FRAME_CNT %0d, then %0d",
                   c, rx_next[c], steps, frames_before, frames_after));
    if (frames_after != frames_before)
      fail($sformatf("client %0d FRAME_CNT counts a frame whose last word met the disable before staging (%0d, then %0d)",
                     c, frames_before, frames_after));
  endtask

  task automatic run_reenable();
    logic [31:0] value;
    realtime give_up;
    longint underruns_before;
    int c, slack, best, new_size, new_base, neighbour, offset, polls, resume;
    c    = -1;
    best = 1;
    for (int i = 0; i < num_clients; i++)
      if (cfg_enable[i]) begin
        slack = cfg_stg_size[i] - staging_target(cfg_rate[i]);
        if (slack > best) begin
          c    = i;
          best = slack;
        end
      end
    if (c < 0) begin
      fail("no client has two staging words beyond its target to give up");
      return;
    end
    new_size  = staging_target(cfg_rate[c]) + 1;
    new_base  = cfg_stg_base[c] + cfg_stg_size[c] - new_size;
    neighbour = -1;
    for (int i = 0; i < num_clients; i++)
      if (cfg_enable[i] && cfg_stg_base[i] == cfg_stg_base[c] + cfg_stg_size[c])
        neighbour = i;

    // stop with a frame in progress and the offset in mid-region
    while (rx_next[c] < 4)
      #(50.0);
    driver_hold[c] = 1;
    give_up = $realtime + 3000.0;
    while (!(rx_payload[c] && egress_words[c] % cfg_stg_size[c] != 0 && (rx_left[c] + 15) / 16 > staging_target(cfg_rate[c]) + 6)
           && $realtime < give_up)
      @(negedge odu_clk);
    request_hold[c] = 1;
    offset = int'(egress_words[c] % cfg_stg_size[c]);
    note($sformatf("client %0d stopped after %0d words, read offset %0d of %0d, %s",
                   c, egress_words[c], offset, cfg_stg_size[c], rx_payload[c] ? "frame in progress" : "between frames"));
    if (offset == 0 || !rx_payload[c])
      fail($sformatf("client %0d could not be stopped mid-frame with its read offset in mid-region", c));
    #(200.0);

    // disable on a frame's last word, check it is not served, move the region
    bench_live[c] = 0;
    disable_on_last_word(c);
    for (int i = 0; i < HISTORY_WORDS; i++)
      stale_words[i] = recent_words[c][i];
    stale_client = c;
    polls = 0;
    do begin
      apb_read(client_reg(c, REG_STATUS), value);
      polls++;
    end while (value[17] && polls < 50);
    if (value[17])
      fail($sformatf("client %0d still live after its enable was cleared", c));
    bench_enabled[c] = 0;
    #(100.0);
    underruns_before      = underruns_client[c];
    request_forced_client = c;
    request_forced        = 8;
    repeat (16) @(negedge odu_clk);
    if (underruns_client[c] - underruns_before != 8)
      fail($sformatf("8 requests for client %0d while it is not live gave %0d underrun answers",
                     c, underruns_client[c] - underruns_before));
    reg_stg[c] = {9'h0, 7'(new_size), 10'h0, 6'(new_base)};
    apb_write(client_reg(c, REG_STG), reg_stg[c]);
    apb_read(client_reg(c, REG_STG), value);
    if (value != reg_stg[c])
      fail($sformatf("client %0d STG_REGION reads %08h, written %08h", c, value, reg_stg[c]));

    // enable again
    bench_enabled[c] = 1;
    apb_write(client_reg(c, REG_CTRL), 32'h1);
    polls = 0;
    do begin
      apb_read(client_reg(c, REG_STATUS), value);
      polls++;
    end while (!value[17] && polls < 50);
    if (!value[17])
      fail($sformatf("client %0d not live after its enable was set again", c));
    note($sformatf("client %0d live again with staging base %0d, %0d words (was %0d, %0d words)",
                   c, new_base, new_size, cfg_stg_base[c], cfg_stg_size[c]));
    cfg_stg_base[c] = new_base;
    cfg_stg_size[c] = new_size;

    // The packets sent before the disable may have lost their frames from
    // the one in progress on. Every later one must arrive.
    resume = first_frame_from(c, next_packet[c]);
    counter_slack[c] = resume - rx_next[c];
    rx_skipped[c]   += resume - rx_next[c];
    rx_next[c]       = resume;
    rx_restart(c);
    rx_header_index[c] = -1;
    words_sent[c]      = 0;
    words_delivered[c] = 0;
    bench_live[c]      = 1;
    watch_until_ns     = $realtime + 3000.0;
    request_credit[c]  = 0;
    request_hold[c]    = 0;
    driver_hold[c]     = 0;
    if (neighbour >= 0)
      note($sformatf("client %0d, whose staging region follows, has %0d frames so far", neighbour, rx_next[neighbour]));
  endtask

  task automatic run_stage_odd();
    while (!window_open)
      #(200.0);
    run_reenable();
    request_mode = REQ_GAPS;
    #(3000.0);
    request_mode = REQ_BURSTS;
    #(3000.0);
    request_mode = REQ_PROPORTIONAL;
  endtask

  task automatic run_xoff();
    int client;
    longint count_before;
    #(4000.0);
    client = -1;
    for (int c = 0; c < num_clients; c++)
      if (cfg_enable[c] && (client < 0 || cfg_stg_size[c] < cfg_stg_size[client]))
        client = c;
    request_mode   = REQ_OFF;
    repeat (2) @(negedge odu_clk);
    count_before         = underruns_client[client];
    request_single = client;
    request_mode   = REQ_SINGLE;
    repeat (40 + 8 * cfg_stg_size[client]) @(negedge odu_clk);
    request_mode   = REQ_PROPORTIONAL;
    note($sformatf("client %0d, staging %0d words, requested in every slot: %0d underruns",
                   client, cfg_stg_size[client], underruns_client[client] - count_before));
    if (underruns_client[client] == count_before)
      fail($sformatf("client %0d requested in every slot with %0d staging words never underran",
                     client, cfg_stg_size[client]));
  endtask

  // Backlog
  // Requests are held off until every client's ing_xoff is high, so each
  // buffer holds its threshold's worth of packets, and then run in every slot
  // while the ingress goes on.
  task automatic run_backlog();
    realtime give_up;
    bit full;
    int held;
    give_up = $realtime + 10000.0;
    do begin
      @(negedge pkt_clk);
      full = 1;
      for (int c = 0; c < num_clients; c++)
        if (cfg_enable[c] && xoff_high_run[c] < 32)
          full = 0;
    end while (!full && $realtime < give_up);
    if (!full)
      fail("the buffers did not fill up to ing_xoff with requests held off");
    held = 0;
    for (int c = 0; c < num_clients; c++)
      held += next_packet[c];
    note($sformatf("%0d packets held with requests off; requests start in every slot", held));
    for (int c = 0; c < CLIENTS; c++) begin
      request_credit[c]      = 0;
      backlog_leading[c]     = 1;
      backlog_first_frame[c] = rx_next[c];
      backlog_first_idle[c]  = -1;
    end
    request_mode  = REQ_PROPORTIONAL;
    backlog_armed = 1;
  endtask

  // Fill
  // Requests are held until every live client's ing_xoff has been high for
  // 32 pkt_clk cycles, while the ingress sends back to back and reacts to
  // ing_xoff as late as the contract allows. Requests then go to every live
  // client in turn in every slot.
  task automatic run_fill();
    realtime give_up;
    bit full;
    int held;
    give_up = $realtime + 20000.0;
    do begin
      @(negedge pkt_clk);
      full = 1;
      for (int c = 0; c < num_clients; c++)
        if (cfg_enable[c] && xoff_high_run[c] < 32)
          full = 0;
    end while (!full && $realtime < give_up);
    if (!full)
      fail("the buffers did not fill up to ing_xoff with requests held off");
    held = 0;
    for (int c = 0; c < num_clients; c++)
      held += next_packet[c];
    note($sformatf("%0d packets sent with requests off; requests start in every slot", held));
    for (int c = 0; c < CLIENTS; c++)
      request_credit[c] = 0;
    request_mode = REQ_PROPORTIONAL;
  endtask

  // Backlog at every phase
  // The backlogged window is repeated, each time with requests held until
  // every client's ing_xoff is high. Between windows the ingress of each
  // client stops at one packet index, the first of the next window's phase
  // in the eight-packet length pattern that no client has passed, and
  // requests go on until every buffer is empty and staging holds idle frames
  // alone. Requests then wait until every ing_xoff is high and 100 ns more,
  // so that every packet held counts as whole. Each window then starts as
  // the first did after reset. Staging left full of frame words gave rates
  // up to 4% above the read port's share over the short windows, because
  // that stock drains for longer than the window lasts. A window closes by
  // the three-packet rule or
  // once every client has delivered PHASE_FRAMES frames after its first. A
  // window that closes with fewer is listed and not judged, and its phase is
  // entered again.
  localparam int  PHASE_PATTERN    = 8;
  localparam int  PHASE_ROUNDS     = 4;
  localparam int  PHASE_FRAMES     = 7;
  localparam int  PHASE_TRIES      = 2;
  localparam int  PHASE_IDLE_SLOTS = 16;
  localparam real PHASE_RESOLUTION = 0.0008;
  int  phase_base [$], phase_first [$], phase_end [$], phase_of [$], phase_frames [$];
  real phase_start_ns [$], phase_end_ns [$];
  int  phase_word_bytes [$];
  real phase_word_reads [$];
  int  phase_frame_client [$], phase_frame_index [$], phase_frame_word [$], phase_frame_window [$];

  task automatic enter_phase(int phase);
    realtime give_up;
    bit held, drained;
    int stop;
    give_up = $realtime + 20000.0;

    // ingress held at one packet index of the phase
    stop = 0;
    for (int c = 0; c < num_clients; c++)
      if (cfg_enable[c] && next_packet[c] + 1 > stop)
        stop = next_packet[c] + 1;
    stop += (phase - stop % PHASE_PATTERN + PHASE_PATTERN) % PHASE_PATTERN;
    do begin
      @(posedge pkt_clk);
      held = 1;
      for (int c = 0; c < num_clients; c++)
        if (cfg_enable[c]) begin
          if (next_packet[c] >= stop)
            driver_hold[c] = 1;
          else
            held = 0;
        end
    end while (!held && $realtime < give_up);

    // buffers drained, staging refilled with idle frames
    do begin
      @(posedge odu_clk);
      drained = 1;
      for (int c = 0; c < num_clients; c++)
        if (cfg_enable[c] && rx_next[c] != next_packet[c])
          drained = 0;
    end while (!drained && $realtime < give_up);
    repeat (PHASE_IDLE_SLOTS * num_clients) @(negedge odu_clk);
    request_mode = REQ_OFF;
    repeat (8) @(negedge odu_clk);
    for (int c = 0; c < CLIENTS; c++)
      driver_hold[c] = 0;
    if (!held || !drained)
      fail($sformatf("the buffers did not drain to phase %0d of the length pattern between windows", phase));
  endtask

  task automatic run_backlog_phases();
    int judged_windows;
    judged_windows = 0;
    for (int window = 0; window < PHASE_TRIES * PHASE_PATTERN * PHASE_ROUNDS
                         && judged_windows < PHASE_PATTERN * PHASE_ROUNDS; window++) begin
      realtime give_up;
      bit full, judged;
      int phase, first, last;
      phase = judged_windows % PHASE_PATTERN;
      if (window > 0)
        enter_phase(phase);

      // hold until full
      give_up = $realtime + 10000.0;
      do begin
        @(negedge pkt_clk);
        full = 1;
        for (int c = 0; c < num_clients; c++)
          if (cfg_enable[c] && xoff_high_run[c] < 32)
            full = 0;
      end while (!full && $realtime < give_up);
      if (!full) begin
        fail($sformatf("the buffers did not fill up to ing_xoff with requests held off before window %0d", window));
        break;
      end
      #(BUFFERED_NS);

      // window
      backlog_armed = 0;
      backlog_open  = 0;
      backlog_done  = 0;
      backlog_words = 0;
      backlog_frame_bytes = 0;
      backlog_frame_reads = 0;
      backlog_held_words  = 0;
      backlog_word_bytes.delete();
      backlog_word_reads.delete();
      for (int c = 0; c < CLIENTS; c++) begin
        request_credit[c]      = 0;
        backlog_leading[c]     = 1;
        backlog_first_frame[c] = rx_next[c];
        backlog_last_word[c]   = -1;
        backlog_first_done[c]  = -1;
        backlog_first_idle[c]  = -1;
        backlog_frame_ends[c].delete();
      end
      request_mode  = REQ_PROPORTIONAL;
      backlog_armed = 1;
      do begin
        @(posedge odu_clk);
        judged = backlog_open;
        for (int c = 0; c < num_clients; c++)
          if (cfg_enable[c] && backlog_frame_ends[c].size() <= PHASE_FRAMES)
            judged = 0;
      end while (!backlog_done && !judged);
      if (judged) begin
        backlog_open   = 0;
        backlog_done   = 1;
        backlog_end_ns = $realtime;
      end

      // keep the judged part
      first = 0;
      last  = 0;
      phase_frames.push_back(-1);
      for (int c = 0; c < num_clients; c++)
        if (cfg_enable[c]) begin
          int later;
          later = backlog_frame_ends[c].size() - 1;
          if (backlog_first_frame[c] % PHASE_PATTERN != phase)
            fail($sformatf("window %0d entered client %0d at frame %0d, not at phase %0d", window, c,
                           backlog_first_frame[c], phase));
          if (later >= 0 && backlog_first_done[c] > first)
            first = int'(backlog_first_done[c]);
          if (later >= PHASE_FRAMES && backlog_frame_ends[c][PHASE_FRAMES] > last)
            last = int'(backlog_frame_ends[c][PHASE_FRAMES]);
          if (phase_frames[window] < 0 || later < phase_frames[window])
            phase_frames[window] = later;
        end
      judged_windows += phase_frames[window] >= PHASE_FRAMES;
      phase_base.push_back(phase_word_bytes.size());
      phase_first.push_back(first);
      phase_end.push_back(last);
      phase_of.push_back(phase);
      phase_start_ns.push_back(backlog_start_ns);
      phase_end_ns.push_back(backlog_end_ns);
      foreach (backlog_word_bytes[i]) begin
        phase_word_bytes.push_back(backlog_word_bytes[i]);
        phase_word_reads.push_back(backlog_word_reads[i]);
      end
      for (int c = 0; c < num_clients; c++)
        foreach (backlog_frame_ends[c][k]) begin
          phase_frame_window.push_back(window);
          phase_frame_client.push_back(c);
          phase_frame_index.push_back(backlog_first_frame[c] + k);
          phase_frame_word.push_back(int'(backlog_frame_ends[c][k]));
        end
    end
    backlog_armed = 0;
    for (int c = 0; c < CLIENTS; c++)
      request_credit[c] = 0;
    request_mode = REQ_PROPORTIONAL;
  endtask

  // RATE beyond the staging region
  // The staging target follows RATE alone, so a RATE above what a region
  // serves asks for more words than the region holds. The smallest region
  // that lies between two others has its RATE raised to 0xFFFF in
  // mid-traffic, while its requests go on at the old rate. The block may
  // refuse the write with apb_pslverr. If it takes it, the client's stream
  // must stay intact, and the staging monitor of the directed runs checks
  // that no word lands outside the client's region or over an unread one.
  localparam int RATE_HIGHEST = 'hFFFF;

  task automatic run_rate_region();
    logic [31:0] value;
    string outcome;
    bit error;
    int c;
    c = -1;
    for (int i = 0; i < num_clients; i++) begin
      bit below, above;
      below = 0;
      above = 0;
      for (int j = 0; j < num_clients; j++)
        if (cfg_enable[i] && cfg_enable[j] && j != i) begin
          below |= cfg_stg_base[j] + cfg_stg_size[j] == cfg_stg_base[i];
          above |= cfg_stg_base[j] == cfg_stg_base[i] + cfg_stg_size[i];
        end
      if (below && above && (c < 0 || cfg_stg_size[i] < cfg_stg_size[c]))
        c = i;
    end
    if (c < 0) begin
      fail("no staging region lies between two others");
      return;
    end
    if (staging_target(RATE_HIGHEST) <= cfg_stg_size[c]) begin
      fail($sformatf("client %0d staging region of %0d words serves RATE %04h", c, cfg_stg_size[c], RATE_HIGHEST));
      return;
    end
    while (!window_open)
      #(200.0);
    #(500.0);
    apb_access(1, client_reg(c, REG_RATE), 32'(RATE_HIGHEST), value, error);
    outcome = error ? "refused with apb_pslverr" : "taken";
    note($sformatf("client %0d, staging words %0d to %0d, RATE %04h to %04h (target %0d words): %s", c,
                   cfg_stg_base[c], cfg_stg_base[c] + cfg_stg_size[c] - 1, cfg_rate[c], RATE_HIGHEST,
                   staging_target(RATE_HIGHEST), outcome));
    apb_read(client_reg(c, REG_RATE), value);
    if (value != (error ? cfg_rate[c] : RATE_HIGHEST))
      fail($sformatf("client %0d RATE reads %04h after a %s write of %04h", c, value,
                     error ? "refused" : "taken", RATE_HIGHEST));
  endtask

  // Refill loop
  // One client alone, at a RATE that asks for its whole staging region, is
  // requested in every odu_clk slot while its packets arrive, and no request
  // may find its staging empty. The two clocks' edges walk through every
  // phase of each other in about 5 us. The staging monitor of the directed
  // runs measures the loop while the window is open.
  bit refill_window = 0;

  task automatic run_refill_loop();
    longint underruns_before;
    realtime opened_ns;
    int c, live;
    c    = -1;
    live = 0;
    for (int i = 0; i < num_clients; i++)
      if (cfg_enable[i]) begin
        c = i;
        live++;
      end
    if (live != 1 || staging_target(cfg_rate[c]) > cfg_stg_size[c]) begin
      fail($sformatf("the refill loop run needs one client whose region holds its target, the case has %0d", live));
      return;
    end
    #(500.0);
    underruns_before = underruns_client[c];
    opened_ns        = $realtime;
    refill_window    = 1;
    wait_all_frames();
    refill_window = 0;
    note($sformatf("client %0d alone at RATE %04h, staging %0d words, requested in every slot for %0.0f ns: %0d underruns",
                   c, cfg_rate[c], cfg_stg_size[c], $realtime - opened_ns, underruns_client[c] - underruns_before));
    if (underruns_client[c] != underruns_before)
      fail($sformatf("client %0d at RATE %04h underran %0d times with its staging region of %0d words",
                     c, cfg_rate[c], underruns_client[c] - underruns_before, cfg_stg_size[c]));
  endtask

  // Newcomer beside a paced client
  // Client a has packets and is requested at exactly its RATE, and client b
  // has neither. b is enabled and disabled again and again, so that it joins
  // the pick with its staging empty, and then, live with a staging region
  // sized for the higher rate, has its RATE stepped up and down with RAMP 0.
  // a's staging region holds the target of its RATE, so no request of a may
  // be answered with egr_data_valid low in either phase.
  localparam int  NEWCOMER_ROUNDS    = 40;
  localparam int  NEWCOMER_STEPS     = 10;
  localparam int  NEWCOMER_STEP_RATE = 18724;
  localparam int  NEWCOMER_LOW_RATE  = 100;
  localparam int  NEWCOMER_STEP_STG  = 6;

  task automatic newcomer_phase(int a, string phase, longint underruns_before, longint register_before);
    logic [31:0] value;
    apb_read(ADDR_UNDERRUN, value);
    $display("FIGURE newcomer_%s_underruns %0d", phase, underruns_client[a] - underruns_before);
    note($sformatf("%s phase: client %0d answered %0d requests with egr_data_valid low, UNDERRUN_CNT rose by %0d, at most %0d requests in %0d slots",
                   phase, a, underruns_client[a] - underruns_before, value - register_before, paced_worst, REFILL_CYCLES));
    if (underruns_client[a] != underruns_before || value != register_before)
      fail($sformatf("%s phase: client %0d underran %0d times (egr_data_valid low, UNDERRUN_CNT up by %0d) at RATE %0d with a staging region of %0d words and at most %0d requests in any %0d slots",
                     phase, a, underruns_client[a] - underruns_before, value - register_before, cfg_rate[a], cfg_stg_size[a],
                     paced_limit, REFILL_CYCLES));
  endtask

  task automatic run_newcomer();
    logic [31:0] value;
    longint underruns_before, register_before;
    int a, b, polls;
    a = -1;
    b = -1;
    for (int c = 0; c < num_clients; c++)
      if (cfg_enable[c] && client_packets[c].size() > 0)
        a = c;
      else if (cfg_enable[c])
        b = c;
    if (a < 0 || b < 0) begin
      fail("the newcomer run needs one client with packets and one without");
      return;
    end
    note($sformatf("client %0d paced at RATE %0d, at most %0d requests in %0d slots; client %0d the newcomer",
                   a, cfg_rate[a], paced_limit, REFILL_CYCLES, b));
    #(1000.0);

    // enable and disable
    bench_live[b] = 0;
    apb_write(client_reg(b, REG_CTRL), 32'h0);
    #(40.0);
    bench_enabled[b] = 0;
    #($urandom_range(500, 200));
    underruns_before = underruns_client[a];
    apb_read(ADDR_UNDERRUN, value);
    register_before = value;
    for (int round = 0; round < NEWCOMER_ROUNDS; round++) begin
      bench_enabled[b] = 1;
      apb_write(client_reg(b, REG_CTRL), 32'h1);
      #($urandom_range(500, 200));
      apb_write(client_reg(b, REG_CTRL), 32'h0);
      #(40.0);
      bench_enabled[b] = 0;
      #($urandom_range(200, 100));
    end
    newcomer_phase(a, "enable", underruns_before, register_before);

    // RATE steps
    apb_write(client_reg(b, REG_STG), staging_word(cfg_stg_base[b], NEWCOMER_STEP_STG));
    cfg_stg_size[b] = NEWCOMER_STEP_STG;
    apb_write(client_reg(b, REG_RATE), 32'(NEWCOMER_LOW_RATE));
    current_rate[b] = NEWCOMER_LOW_RATE;
    bench_enabled[b] = 1;
    apb_write(client_reg(b, REG_CTRL), 32'h1);
    polls = 0;
    do begin
      apb_read(client_reg(b, REG_STATUS), value);
      polls++;
    end while (!value[17] && polls < 50);
    if (!value[17])
      fail($sformatf("client %0d not live after enable", b));
    bench_live[b] = value[17];
    #($urandom_range(500, 200));
    underruns_before = underruns_client[a];
    apb_read(ADDR_UNDERRUN, value);
    register_before = value;
    for (int round = 0; round < NEWCOMER_STEPS; round++) begin
      apb_write(client_reg(b, REG_RATE), 32'(NEWCOMER_STEP_RATE));
      #($urandom_range(500, 200));
      apb_write(client_reg(b, REG_RATE), 32'(NEWCOMER_LOW_RATE));
      #($urandom_range(500, 200));
    end
    newcomer_phase(a, "step", underruns_before, register_before);

    // The case must outlast both phases, or a's packets were not always waiting.
    if (next_packet[a] >= client_packets[a].size())
      fail($sformatf("client %0d sent all its %0d packets before the phases ended", a, client_packets[a].size()));
    note($sformatf("client %0d: %0d of %0d packets sent when the phases ended", a, next_packet[a], client_packets[a].size()));
    request_mode = REQ_SINGLE;
  endtask

  // First packet after a reset
  // The bench sends no packet of its own after a reset. After power-up, after
  // a pkt_clk reset with ing_tvalid low throughout, and after a core_clk reset
  // and a new set-up, two packets go to the client back to back and both must
  // be framed in order. After the pkt_clk reset the next descriptor is
  // offered from the first pkt_clk cycle after the release. Last, a pkt_clk
  // reset cuts a packet with ing_tvalid high through the reset, the rest of
  // that packet must be discarded and the next packet framed.
  localparam real FIRST_WAIT_NS = 3000.0;

  int first_client = 0;

  task automatic first_pair_framed(string after, string tag, int order, int frame_count_base);
    logic [31:0] frames, drops, errors;
    realtime give_up;
    int second, got;
    second = pkt_frame[client_packets[first_client][order + 1]];
    got    = rx_frames[first_client];
    give_up = $realtime + FIRST_WAIT_NS;
    while ((next_packet[first_client] < order + 2 || drive_packet >= 0) && $realtime < give_up)
      @(negedge pkt_clk);
    give_up = $realtime + FIRST_WAIT_NS;
    while (rx_next[first_client] <= second && $realtime < give_up)
      #(10.0);
    #(100.0);
    got = rx_frames[first_client] - got;
    apb_read(client_reg(first_client, REG_FRAMES), frames);
    apb_read(client_reg(first_client, REG_DROPS), drops);
    apb_read(client_reg(first_client, REG_LEN_ERR), errors);
    note($sformatf("after %s: %0d of the 2 packets sent back to back framed, FRAME_CNT %0d, DROP_CNT %0d, LEN_ERR_CNT %0d",
                   after, got, frames, drops, errors));
    $display("FIGURE first_packet_%s_frames %0d", tag, got);
    if (got != 2 || rx_next[first_client] != second + 1 || frames != frame_count_base + 2)
      fail($sformatf("after %s: the first packet after the reset was not framed, %0d of 2 frames at the egress, FRAME_CNT %0d where %0d are due, DROP_CNT %0d, LEN_ERR_CNT %0d",
                     after, got, frames, frame_count_base + 2, drops, errors));
  endtask

  // The descriptor goes on the port just after a falling pkt_clk edge and the
  // reset is released with it, so the port sees it in its first cycle.
  task automatic release_pkt_with_descriptor(realtime width_ns);
    int p;
    #(width_ns);
    @(negedge pkt_clk);
    #(0.05);
    if (drive_packet < 0) begin
      p = client_packets[first_client][next_packet[first_client]];
      drive_packet  = p;
      drive_beat    = 0;
      release_offer = 1;
      next_packet[first_client]++;
      pkt_epoch[p] = reset_epoch;
      drive_beat_word(beats[pkt_first[p]]);
    end
    pkt_rst_n = 1;
    @(pkt_sample);
    if (ing_tvalid !== 1'b1)
      fail("no ingress beat offered in the first pkt_clk cycle after the reset");
  endtask

  task automatic run_first_packet();
    realtime width_ns, give_up;
    int cut, next, frames_before, skipped_before, cut_before;

    // power-up
    first_pair_framed("power-up", "power_up", 0, 0);

    // pkt_clk reset between packets
    #(100.0);
    width_ns = $urandom_range(116, 18);
    @(negedge pkt_clk);
    #(0.05);
    pkt_rst_n = 0;
    note($sformatf("pkt_rst_n asserted for %0.0f ns with ing_tvalid low", width_ns));
    driver_quota = 0;
    release_pkt_with_descriptor(width_ns);
    driver_quota = 1;
    first_pair_framed("pkt_rst_n", "pkt_reset", 2, 2);

    // core_clk reset and a new set-up
    #(100.0);
    @(negedge core_clk);
    #(0.29);
    core_rst_n = 0;
    open_loss(LOSS_CORE);
    for (int c = 0; c < CLIENTS; c++) begin
      bench_enabled[c] = 0;
      bench_live[c]    = 0;
    end
    note("core_rst_n asserted with ing_tvalid low");
    #(CORE_RESET_NS + 40.0);
    @(negedge core_clk);
    core_rst_n = 1;
    wait_pclk(8);
    read_info();
    program_clients();
    driver_quota = 2;
    first_pair_framed("core_rst_n", "core_reset", 4, 0);

    // pkt_clk reset that cuts a packet
    #(100.0);
    cut  = client_packets[first_client][6];
    next = client_packets[first_client][7];
    frames_before  = rx_frames[first_client];
    skipped_before = rx_skipped[first_client];
    cut_before     = rx_cut[first_client];
    driver_quota = 2;
    give_up = $realtime + FIRST_WAIT_NS;
    while (!(drive_packet == cut && drive_beat == 6) && $realtime < give_up)
      @(negedge pkt_clk);
    if (drive_packet != cut) begin
      fail($sformatf("packet %0d was never sent", pkt_order[cut]));
      return;
    end
    #(0.37);
    pkt_rst_n = 0;
    open_loss(LOSS_PKT);
    width_ns = $urandom_range(116, 18);
    note($sformatf("pkt_rst_n asserted for %0.0f ns in beat %0d of %0d of packet %0d, ing_tvalid held high",
                   width_ns, drive_beat, pkt_beats[cut], pkt_order[cut]));
    #(width_ns);
    @(negedge pkt_clk);
    #(0.05);
    pkt_rst_n = 1;
    first_pair_after_cut(cut, next, frames_before, skipped_before, cut_before);
  endtask

  task automatic first_pair_after_cut(int cut, int next, int frames_before, int skipped_before, int cut_before);
    logic [31:0] frames, drops, errors, bad;
    realtime give_up;
    string cut_outcome, next_outcome;
    give_up = $realtime + 2 * FIRST_WAIT_NS;
    while (rx_next[first_client] <= pkt_frame[next] && $realtime < give_up)
      #(10.0);
    #(100.0);
    apb_read(client_reg(first_client, REG_FRAMES), frames);
    apb_read(client_reg(first_client, REG_DROPS), drops);
    apb_read(client_reg(first_client, REG_LEN_ERR), errors);
    apb_read(ADDR_BAD_DEST, bad);
    cut_outcome  = "framed whole";
    if (rx_cut[first_client] != cut_before)
      cut_outcome = "framed cut";
    else if (rx_skipped[first_client] != skipped_before)
      cut_outcome = "not framed";
    next_outcome = rx_next[first_client] > pkt_frame[next] ? "framed" : "missing";
    note($sformatf("after the cut: packet %0d %s, packet %0d %s, FRAME_CNT %0d, DROP_CNT %0d, LEN_ERR_CNT %0d, BAD_DEST_CNT %0d",
                   pkt_order[cut], cut_outcome, pkt_order[next], next_outcome, frames, drops, errors, bad));
    $display("FIGURE first_packet_cut_frames %0d", rx_frames[first_client] - frames_before);
    if (rx_next[first_client] <= pkt_frame[next])
      fail($sformatf("after a pkt_rst_n that cut packet %0d, the next packet %0d was not framed", pkt_order[cut], pkt_order[next]));
    else if (rx_skipped[first_client] == skipped_before && rx_cut[first_client] == cut_before)
      fail($sformatf("after a pkt_rst_n that cut packet %0d, its frame left whole", pkt_order[cut]));
    else if (frames != rx_frames[first_client] || errors != rx_cut[first_client] || bad != 0 || drops > 1)
      fail($sformatf("after a pkt_rst_n that cut packet %0d, the rest of it was not discarded: FRAME_CNT %0d for %0d frames, LEN_ERR_CNT %0d for %0d cut, DROP_CNT %0d, BAD_DEST_CNT %0d",
                     pkt_order[cut], frames, rx_frames[first_client], errors, rx_cut[first_client], drops, bad));
  endtask

  // ---------------------------------------------------------------------------
  // Test mode
  // ---------------------------------------------------------------------------
  // With test_mode high every clock root takes scan_clk and the reset
  // synchronizers are passed by. The four functional clocks are stopped low
  // before the switch, so that no root sees a glitch, and the block must then
  // come out of reset, answer the APB port, make client 0 live, lower its
  // ing_xoff and send its idle frames, all on scan_clk. scan_en stays low, so
  // every flop captures as in functional operation.
  task automatic scan_apb(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, input bit expect_error = 0);
    int waits;
    @(negedge scan_clk);
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : 32'h0;
    @(negedge scan_clk);
    apb_penable = 1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 100) begin
      @(negedge scan_clk);
      waits++;
    end
    rdata = apb_prdata;
    if (apb_pready !== 1'b1)
      fail($sformatf("test mode: APB access to %03h not completed after 100 scan_clk cycles", address));
    else if (apb_pslverr !== expect_error)
      fail($sformatf("test mode: APB access to %03h ended with pslverr %b", address, apb_pslverr));
    @(negedge scan_clk);
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_pwdata  = '0;
  endtask

  task automatic run_test_mode();
    localparam logic [127:0] IDLE_WORD = {4{IDLE_LANES}};
    logic [31:0] value;
    int waits;
    checks_on      = 0;
    request_mode   = REQ_OFF;
    driver_on      = 0;
    repeat (4) @(negedge pclk);
    clocks_stopped = 1;
    #(20.0);
    test_mode    = 1;
    scan_running = 1;
    #(20.0);
    core_rst_n = 0;
    pkt_rst_n  = 0;
    odu_rst_n  = 0;
    presetn    = 0;
    hold_reset($realtime);
    @(negedge scan_clk);
    core_rst_n = 1;
    pkt_rst_n  = 1;
    odu_rst_n  = 1;
    presetn    = 1;
    repeat (40) @(negedge scan_clk);

    // registers and enable
    scan_apb(0, ADDR_INFO, 32'h0, value);
    if (value != (32'h4746_0000 | num_clients))
      fail($sformatf("test mode: INFO reads %08h", value));
    scan_apb(1, client_reg(0, REG_BUF), buffer_word(0, 64), value);
    scan_apb(1, client_reg(0, REG_STG), staging_word(0, 4), value);
    scan_apb(1, client_reg(0, REG_RATE), 32'h2000, value);
    scan_apb(1, client_reg(0, REG_XOFF), 32'd8, value);
    scan_apb(1, client_reg(0, REG_CTRL), 32'h1, value);
    waits = 0;
    do begin
      scan_apb(0, client_reg(0, REG_STATUS), 32'h0, value);
      waits++;
    end while (!value[17] && waits < 20);
    if (value != 32'h0002_2000)
      fail($sformatf("test mode: client 0 STATUS reads %08h after its enable", value));

    // ingress flow control
    waits = 0;
    while (ing_xoff[0] !== 1'b0 && waits < 40) begin
      @(negedge scan_clk);
      waits++;
    end
    if (ing_xoff !== 16'hFFFE)
      fail($sformatf("test mode: ing_xoff is %04h with client 0 live and its region empty", ing_xoff));
    if (ing_tready !== 1'b1)
      fail("test mode: ing_tready is low with the ingress idle");

    // egress: three requests for client 0, then one for client 1
    repeat (40) @(negedge scan_clk);
    for (int cycle = 0; cycle < 10; cycle++) begin
      egr_req_valid  = cycle < 4;
      egr_req_client = cycle < 3 ? 4'd0 : 4'd1;
      @(negedge scan_clk);
      if (cycle >= 3 && cycle < 6) begin
        if (egr_data_valid !== 1'b1 || egr_data !== IDLE_WORD)
          fail($sformatf("test mode: request for client 0 answered with valid %b, data %032h",
                         egr_data_valid, egr_data));
      end
      else if (egr_data_valid !== 1'b0 || egr_data !== '0)
        fail($sformatf("test mode: egress cycle %0d has valid %b, data %032h", cycle, egr_data_valid, egr_data));
    end
    repeat (20) @(negedge scan_clk);
    scan_apb(0, ADDR_UNDERRUN, 32'h0, value);
    if (value != 1)
      fail($sformatf("test mode: UNDERRUN_CNT reads %0d after one request for a client that is not live", value));
    note("test mode: reset, registers, enable, ing_xoff and egress served on scan_clk");
  endtask

  // ---------------------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------------------
  function automatic real window_gbps();
    if (!window_open || !window_closed || window_end_ns <= window_start_ns)
      return 0.0;
    return real'(window_end_bytes - window_start_bytes) * 8.0 / (window_end_ns - window_start_ns);
  endfunction

  task automatic report_workload();
    real gbps;
    gbps = window_gbps();
    $display("FIGURE egress_gbps %0.2f", gbps);
    note($sformatf("steady window %0.0f ns to %0.0f ns, %0d frame bytes", window_start_ns, window_end_ns,
                   window_end_bytes - window_start_bytes));
    if (!window_closed)
      fail("the workload never reached a steady window");
    else if (gbps < EGRESS_BAR_GBPS)
      fail($sformatf("egress carries %0.2f Gb/s of GFP frames, the bar is %0.1f Gb/s", gbps, EGRESS_BAR_GBPS));
  endtask

  // Ingress-limited rate
  // The ingress moves one beat per pkt_clk cycle and a packet of L bytes takes
  // 1 + ceil(L/16) beats, so frames can leave at 7.2 Gb/s x frame bytes /
  // (1 + ceil(L/16)), never above the egress rate. The formula is taken over
  // the packets sent in the window. The bytes held between ingress and egress
  // may differ at the two ends of the window, which moves the measured rate
  // by that difference over the window's bytes. The tolerance is that share
  // plus 1% for the window's edges, which fall on byte and beat boundaries.
  task automatic report_short();
    real gbps, bound, tolerance, egress_gbps;
    longint delivered, backlog_change;
    gbps        = window_gbps();
    delivered   = window_end_bytes - window_start_bytes;
    egress_gbps = 128.0 / ODU_PERIOD;
    bound       = 8.0 / PKT_PERIOD * real'(window_sent_bytes) / real'(window_sent_beats > 0 ? window_sent_beats : 1);
    if (bound > egress_gbps)
      bound = egress_gbps;
    backlog_change = window_end_backlog - window_start_backlog;
    if (backlog_change < 0)
      backlog_change = -backlog_change;
    tolerance = 0.01 + real'(backlog_change) / real'(delivered + 1);
    $display("FIGURE short_gbps %0.2f", gbps);
    $display("FIGURE short_bound_gbps %0.2f", bound);
    note($sformatf("short packets: %0.2f Gb/s measured over %0d bytes, %0.2f Gb/s by the ingress formula, tolerance %0.1f%%",
                   gbps, delivered, bound, 100.0 * tolerance));
    if (!window_closed)
      fail("the short-packet run never reached a steady window");
    else if (tolerance > 0.05)
      fail($sformatf("the bytes held changed by %0d over a window of %0d bytes, too much to measure the rate",
                     backlog_change, delivered));
    else if (gbps < bound * (1.0 - tolerance) || gbps > bound * (1.0 + tolerance))
      fail($sformatf("short packets deliver %0.2f Gb/s, the ingress formula gives %0.2f Gb/s (tolerance %0.1f%%)",
                     gbps, bound, 100.0 * tolerance));
  endtask

  // Rate of one or two clients
  // The clients are requested in every odu_clk slot and fed short packets back
  // to back. Over the steady window the GFP frame bytes delivered must reach
  // 99% of the lesser of the egress rate and the ingress formula, 7.2 Gb/s x
  // frame bytes / (1 + ceil(L/16)), taken over the frames delivered in the
  // window. Idle bytes in the window are given beside it. None may go out
  // while a packet of the client has been whole at the ingress pins for
  // 100 ns and has not begun, since a frame may start once its packet is in
  // the buffer (interface specification, section 4.2). The change of the
  // frame bytes held between the ingress pins and the egress over the window,
  // as a share of the bytes delivered, is the figure's resolution against
  // the ingress formula.
  localparam real RATE_SHARE     = 0.99;
  localparam real RATE_WINDOW_NS = 10000.0;

  task automatic report_rate(string name);
    real gbps, formula, egress, bound, window_ns;
    longint idle, held_change;
    gbps        = window_gbps();
    window_ns   = window_end_ns - window_start_ns;
    egress      = 128.0 / ODU_PERIOD;
    formula     = 8.0 / PKT_PERIOD * real'(window_frame_bytes) / real'(window_frame_beats > 0 ? window_frame_beats : 1);
    bound       = formula < egress ? formula : egress;
    held_change = window_end_backlog - window_start_backlog;
    idle        = 0;
    for (int c = 0; c < num_clients; c++)
      idle += window_end_idle[c] - window_start_idle[c];
    $display("FIGURE %s_gbps %0.2f", name, gbps);
    $display("FIGURE %s_formula_gbps %0.2f", name, formula);
    $display("FIGURE %s_bound_gbps %0.2f", name, RATE_SHARE * bound);
    $display("FIGURE %s_idle_bytes %0d", name, idle);
    $display("FIGURE %s_idle_gbps %0.2f", name, window_ns > 0.0 ? real'(idle) * 8.0 / window_ns : 0.0);
    $display("FIGURE %s_waiting_idle_gbps %0.2f", name, window_ns > 0.0 ? real'(window_waiting_idle) * 8.0 / window_ns : 0.0);
    $display("FIGURE %s_window_ns %0.0f", name, window_ns);
    $display("FIGURE %s_held_change_bytes %0d", name, held_change);
    $display("FIGURE %s_resolution_pct %0.2f", name,
             100.0 * real'(held_change < 0 ? -held_change : held_change) / real'(window_end_bytes - window_start_bytes + 1));
    note($sformatf("%s: %0.2f Gb/s of GFP frames over %0.0f ns, ingress formula %0.2f Gb/s, egress %0.2f Gb/s, %0d idle bytes, %0d of them with a packet whole for %0.0f ns",
                   name, gbps, window_ns, formula, egress, idle, window_waiting_idle, BUFFERED_NS));
    if (!window_closed)
      fail($sformatf("%s: the run never reached a steady window", name));
    else if (window_ns < RATE_WINDOW_NS)
      fail($sformatf("%s: the steady window lasted %0.0f ns, under the %0.0f ns needed", name, window_ns, RATE_WINDOW_NS));
    else if (gbps < RATE_SHARE * bound)
      fail($sformatf("%s: %0.2f Gb/s of GFP frames, under 99%% of %0.2f Gb/s, the lesser of the ingress formula (%0.2f Gb/s) and the egress rate; %0.2f Gb/s of idle frames",
                     name, gbps, bound, formula, real'(idle) * 8.0 / window_ns));
    if (window_closed && window_ns > 0.0 && window_waiting_idle > 0)
      fail($sformatf("%s: %0d idle bytes (%s_waiting_idle_gbps %0.2f) went out while a packet had been whole for %0.0f ns",
                     name, window_waiting_idle, name, real'(window_waiting_idle) * 8.0 / window_ns, BUFFERED_NS));
  endtask

  // Drops and frames
  // Every packet of a fixed-length run must be admitted and framed. DROP_CNT
  // and FRAME_CNT of each live client are given beside the frames decoded,
  // and the run fails once on any drop or missing frame, naming the first
  // packet lost in the case's order. Where 16 clients are built, the flush
  // beats count in client 15's DROP_CNT and are taken off it.
  task automatic report_fixed(string name);
    logic [31:0] drops, frames;
    int dropped, missing;
    dropped = 0;
    missing = 0;
    for (int c = 0; c < num_clients; c++) begin
      if (!cfg_enable[c])
        continue;
      apb_read(client_reg(c, REG_DROPS), drops);
      apb_read(client_reg(c, REG_FRAMES), frames);
      if (c == CLIENTS - 1 && num_clients == CLIENTS && drops >= flush_epoch)
        drops -= flush_epoch;
      $display("FIGURE %s_c%0d_drop_cnt %0d", name, c, drops);
      $display("FIGURE %s_c%0d_frame_cnt %0d", name, c, frames);
      $display("FIGURE %s_c%0d_frames %0d", name, c, rx_frames[c]);
      $display("FIGURE %s_c%0d_missing %0d", name, c, missing_frames[c]);
      dropped += int'(drops);
      missing += missing_frames[c];
    end
    $display("FIGURE %s_drop_cnt %0d", name, dropped);
    $display("FIGURE %s_missing %0d", name, missing);
    $display("FIGURE %s_first_missing %0d", name, first_missing);
    if (dropped > 0 || missing > 0)
      fail($sformatf("%s: DROP_CNT counts %0d and %0d frames never arrived, the first of them from packet %0d of %0d (client %0d, sent at %0.1f ns)",
                     name, dropped, missing, first_missing, pkt_first.size(),
                     first_missing >= 0 ? pkt_client[first_missing] : -1,
                     first_missing >= 0 ? pkt_sent_ns[first_missing] : 0.0));
  endtask

  // Frame share while backlogged
  // The contract allows idle frames only where no frame may start, but the
  // buffer reads one word per core_clk cycle and a frame needs every word of
  // its packet, descriptor included. Frames of 65-byte packets without pFCS
  // can therefore leave at 97.3 Gb/s at most, below the egress rate, and idle
  // frames fill the rest. The frame bytes must reach 99% of the lesser of the
  // words delivered and that read-port limit, taken over the frames completed
  // in the window, so idle frames beyond what the read port forces stay under
  // 1% of the words. The share is judged without the work done before
  // requests began (see the backlogged window), and must then stay within the
  // read port's limit too. The share with that work is printed beside it.
  //
  // A start-up loss of a fixed number of words weighs too much in a window
  // under 1,000 ns, so a shorter window fails the run as before. The rate
  // over the later part, the slope of a line fitted to the frame bytes, is
  // judged at every count against the same bound and the read port's share
  // over the same bytes. The slope swings with the case's lengths, which
  // repeat every eight packets of a client. It strayed from the read port's
  // share by up to 1.5% over one repeat and 0.6% over 1.3 repeats at 8 and
  // 12 clients, so the later part needs 11 frames of every client and the
  // upper check allows 0.6%.
  task automatic report_backlog();
    real share, raw_share, limit, bound, window_ns;
    real bytes_slope, reads_slope, bytes_offset, rate, rate_limit, rate_bound, fixed;
    longint words, bytes;
    int first, later, later_frames;
    words     = backlog_words - backlog_held_words;
    bytes     = backlog_end_bytes - backlog_start_bytes - backlog_ahead_bytes;
    window_ns = backlog_end_ns - backlog_start_ns;
    if (!backlog_done || words <= 0 || backlog_frame_reads == 0) begin
      fail("the backlogged window never opened and closed");
      return;
    end
    raw_share = real'(backlog_end_bytes - backlog_start_bytes) / real'(16 * backlog_words);
    share     = real'(bytes) / real'(16 * words);
    limit     = (real'(backlog_frame_bytes) / real'(backlog_frame_reads) / core_period) / (16.0 / ODU_PERIOD);
    if (limit > 1.0)
      limit = 1.0;
    bound = BACKLOG_SHARE * limit;
    $display("FIGURE backlog_frame_pct %0.2f", 100.0 * raw_share);
    $display("FIGURE backlog_share_pct %0.2f", 100.0 * share);
    $display("FIGURE backlog_bound_pct %0.2f", 100.0 * bound);
    note($sformatf("backlogged %0.0f ns to %0.0f ns: %0d words, %0.2f%% frame bytes, read port allows %0.2f%%, bound %0.2f%%",
                   backlog_start_ns, backlog_end_ns, backlog_words, 100.0 * raw_share, 100.0 * limit, 100.0 * bound));
    note($sformatf("without %0d idle words held before requests and %0d bytes of %0d frames read ahead: %0d words, %0.2f%% frame bytes",
                   backlog_held_words, backlog_ahead_bytes, backlog_ahead_frames, words, 100.0 * share));
    if (window_ns < BACKLOG_WINDOW_NS)
      fail($sformatf("the backlogged window lasted %0.0f ns, too short to measure", window_ns));
    else if (share < bound)
      fail($sformatf("frame bytes are %0.2f%% of the words delivered while packets wait, below %0.2f%%",
                     100.0 * share, 100.0 * bound));
    else if (share > limit)
      fail($sformatf("frame bytes are %0.2f%% of the words delivered while packets wait, above the read port's %0.2f%%",
                     100.0 * share, 100.0 * limit));

    // rate over the later part
    first = 0;
    for (int c = 0; c < num_clients; c++)
      if (cfg_enable[c]) begin
        if (backlog_first_done[c] < 0) begin
          fail($sformatf("client %0d delivered no whole frame in the backlogged window", c));
          return;
        end
        if (backlog_first_idle[c] < 0) begin
          $display("FIGURE backlog_later_word -1");
          fail($sformatf("client %0d sent no idle frame after its first frame of the backlogged window, so the later part never started", c));
          return;
        end
        if (backlog_first_idle[c] > first)
          first = int'(backlog_first_idle[c]);
      end
    later        = backlog_word_bytes.size() - first;
    later_frames = -1;
    for (int c = 0; c < num_clients; c++)
      if (cfg_enable[c]) begin
        int frames;
        frames = 0;
        foreach (backlog_frame_ends[c][k])
          frames += backlog_frame_ends[c][k] > first;
        if (later_frames < 0 || frames < later_frames)
          later_frames = frames;
      end
    if (later < 2) begin
      fail($sformatf("the backlogged window ends %0d words after the start-up, too short to measure", later));
      return;
    end
    backlog_fit(first, bytes_slope, reads_slope, bytes_offset);
    if (bytes_slope <= 0.0 || reads_slope <= 0.0) begin
      fail("no frame bytes in the later part of the backlogged window");
      return;
    end
    rate       = bytes_slope / 16.0;
    rate_limit = bytes_slope / reads_slope * (ODU_PERIOD / core_period) / 16.0;
    if (rate_limit > 1.0)
      rate_limit = 1.0;
    rate_bound = BACKLOG_SHARE * rate_limit;
    fixed      = -bytes_offset / bytes_slope;
    $display("FIGURE backlog_rate_pct %0.2f", 100.0 * rate);
    $display("FIGURE backlog_rate_limit_pct %0.2f", 100.0 * rate_limit);
    $display("FIGURE backlog_rate_bound_pct %0.2f", 100.0 * rate_bound);
    $display("FIGURE backlog_fixed_words %0.1f", fixed);
    $display("FIGURE backlog_later_frames %0d", later_frames);
    $display("FIGURE backlog_later_word %0d", first);
    note($sformatf("later part from word %0d, %0d words, at least %0d frames of every client: rate %0.2f%% frame bytes, read port allows %0.2f%%, bound %0.2f%%, fixed loss %0.1f words",
                   first, later, later_frames, 100.0 * rate, 100.0 * rate_limit, 100.0 * rate_bound, fixed));
    if (later_frames < BACKLOG_LATER_FRAMES)
      fail($sformatf("the later part of the backlogged window holds %0d frames of a client, under %0d, too short to measure",
                     later_frames, BACKLOG_LATER_FRAMES));
    if (rate < rate_bound)
      fail($sformatf("frame bytes come at %0.2f%% of the words delivered while packets wait, below %0.2f%%",
                     100.0 * rate, 100.0 * rate_bound));
    else if (rate > rate_limit * (1.0 + BACKLOG_RESOLUTION))
      fail($sformatf("frame bytes come at %0.2f%% of the words delivered while packets wait, above the read port's %0.2f%%",
                     100.0 * rate, 100.0 * rate_limit));
  endtask

  // Line fit over the later part
  // Least squares of the cumulative frame bytes and buffer reads against the
  // cumulative words, from word first of the window to its end. A loss
  // before word first moves only the offset of the line.
  function automatic void backlog_fit(int first, output real bytes_slope, output real reads_slope,
                                      output real bytes_offset);
    real x_mean, bytes_mean, reads_mean, xx, xb, xr, bytes_sum, reads_sum;
    int count;
    count      = backlog_word_bytes.size() - first;
    bytes_sum  = 0.0;
    reads_sum  = 0.0;
    x_mean     = 0.0;
    bytes_mean = 0.0;
    reads_mean = 0.0;
    for (int i = 0; i < backlog_word_bytes.size(); i++) begin
      bytes_sum += backlog_word_bytes[i];
      reads_sum += backlog_word_reads[i];
      if (i >= first) begin
        x_mean     += i + 1;
        bytes_mean += bytes_sum;
        reads_mean += reads_sum;
      end
    end
    x_mean     /= count;
    bytes_mean /= count;
    reads_mean /= count;

    xx        = 0.0;
    xb        = 0.0;
    xr        = 0.0;
    bytes_sum = 0.0;
    reads_sum = 0.0;
    for (int i = 0; i < backlog_word_bytes.size(); i++) begin
      bytes_sum += backlog_word_bytes[i];
      reads_sum += backlog_word_reads[i];
      if (i >= first) begin
        xx += (i + 1 - x_mean) * (i + 1 - x_mean);
        xb += (i + 1 - x_mean) * (bytes_sum - bytes_mean);
        xr += (i + 1 - x_mean) * (reads_sum - reads_mean);
      end
    end
    bytes_slope  = xb / xx;
    reads_slope  = xr / xx;
    bytes_offset = bytes_mean - bytes_slope * x_mean;
  endfunction

  // Common slope over the windows
  // Each window's judged part, from the word by which every client has
  // delivered its first frame of the window to the word by which every client
  // has delivered PHASE_FRAMES more, is fitted with its own offset and one
  // slope for all windows. The windows enter the length pattern at every
  // phase PHASE_ROUNDS times, so the judged parts hold whole repeats of every
  // client's pattern.
  task automatic report_backlog_phases();
    real xx, xb, xr, bytes_slope, reads_slope, rate, rate_limit, rate_bound;
    int windows, judged, fewest, least;
    int count_of [PHASE_PATTERN];
    int judged_frames [CLIENTS];
    windows = phase_first.size();
    foreach (count_of[p])
      count_of[p] = 0;
    foreach (judged_frames[c])
      judged_frames[c] = 0;
    xx = 0.0;
    xb = 0.0;
    xr = 0.0;
    fewest = -1;
    for (int window = 0; window < windows; window++) begin
      real x_mean, bytes_mean, reads_mean, bytes_sum, reads_sum, offset;
      int base, first, last, count;
      base  = phase_base[window];
      first = phase_first[window];
      last  = phase_end[window];
      count = last - first;
      note($sformatf("window %0d at phase %0d, %0.0f ns to %0.0f ns: judged from word %0d to %0d, %0d frames of the fewest client after its first",
                     window, phase_of[window], phase_start_ns[window], phase_end_ns[window], first, last,
                     phase_frames[window]));
      if (fewest < 0 || phase_frames[window] < fewest)
        fewest = phase_frames[window];
      if (phase_frames[window] < PHASE_FRAMES || count < 2)
        continue;
      count_of[phase_of[window]]++;
      foreach (phase_frame_window[k])
        if (phase_frame_window[k] == window && phase_frame_word[k] > first && phase_frame_word[k] <= last)
          judged_frames[phase_frame_client[k]]++;

      // window means
      x_mean     = 0.0;
      bytes_mean = 0.0;
      reads_mean = 0.0;
      bytes_sum  = 0.0;
      reads_sum  = 0.0;
      for (int i = 0; i < last; i++) begin
        bytes_sum += phase_word_bytes[base + i];
        reads_sum += phase_word_reads[base + i];
        if (i >= first) begin
          x_mean     += i + 1;
          bytes_mean += bytes_sum;
          reads_mean += reads_sum;
        end
      end
      x_mean     /= count;
      bytes_mean /= count;
      reads_mean /= count;

      // window sums
      bytes_sum = 0.0;
      reads_sum = 0.0;
      for (int i = 0; i < last; i++) begin
        bytes_sum += phase_word_bytes[base + i];
        reads_sum += phase_word_reads[base + i];
        if (i >= first) begin
          xx += (i + 1 - x_mean) * (i + 1 - x_mean);
          xb += (i + 1 - x_mean) * (bytes_sum - bytes_mean);
          xr += (i + 1 - x_mean) * (reads_sum - reads_mean);
        end
      end
    end

    // figures
    least = -1;
    for (int c = 0; c < num_clients; c++)
      if (cfg_enable[c] && (least < 0 || judged_frames[c] < least))
        least = judged_frames[c];
    judged = 0;
    foreach (count_of[p])
      judged += count_of[p];
    $display("FIGURE backlog_phases_windows %0d", windows);
    $display("FIGURE backlog_phases_judged_windows %0d", judged);
    $display("FIGURE backlog_phases_window_frames %0d", fewest);
    $display("FIGURE backlog_phases_frames %0d", least);
    if ($test$plusargs("backlog_dump"))
      dump_phases();
    foreach (count_of[p])
      if (count_of[p] != PHASE_ROUNDS) begin
        fail($sformatf("%0d windows entered at phase %0d of the length pattern held %0d frames of every client, not %0d",
                       count_of[p], p, PHASE_FRAMES, PHASE_ROUNDS));
        return;
      end
    bytes_slope = xb / xx;
    reads_slope = xr / xx;
    if (bytes_slope <= 0.0 || reads_slope <= 0.0) begin
      fail("no frame bytes in the judged parts of the backlogged windows");
      return;
    end
    rate       = bytes_slope / 16.0;
    rate_limit = bytes_slope / reads_slope * (ODU_PERIOD / core_period) / 16.0;
    if (rate_limit > 1.0)
      rate_limit = 1.0;
    rate_bound = BACKLOG_SHARE * rate_limit;
    $display("FIGURE backlog_phases_rate_pct %0.3f", 100.0 * rate);
    $display("FIGURE backlog_phases_limit_pct %0.3f", 100.0 * rate_limit);
    $display("FIGURE backlog_phases_bound_pct %0.3f", 100.0 * rate_bound);
    $display("FIGURE backlog_phases_resolution_pct %0.3f", 100.0 * PHASE_RESOLUTION);
    note($sformatf("%0d of %0d windows judged, %0d frames of the fewest client: rate %0.3f%% frame bytes, read port allows %0.3f%%, bound %0.3f%%",
                   judged, windows, least, 100.0 * rate, 100.0 * rate_limit, 100.0 * rate_bound));
    if (rate < rate_bound)
      fail($sformatf("frame bytes come at %0.3f%% of the words delivered over the phased windows, below %0.3f%%",
                     100.0 * rate, 100.0 * rate_bound));
    else if (rate > rate_limit * (1.0 + PHASE_RESOLUTION))
      fail($sformatf("frame bytes come at %0.3f%% of the words delivered over the phased windows, above the read port's %0.3f%%",
                     100.0 * rate, 100.0 * rate_limit));
  endtask

  function automatic void dump_phases();
    $display("DUMP clients %0d", num_clients);
    foreach (phase_first[window]) begin
      int size;
      size = (window + 1 < phase_base.size() ? phase_base[window + 1] : phase_word_bytes.size()) - phase_base[window];
      $display("DUMP window %0d first %0d end %0d", window, phase_first[window], phase_end[window]);
      for (int i = 0; i < size; i++)
        $display("DUMP word %0d %0d %0.6f", i, phase_word_bytes[phase_base[window] + i],
                  phase_word_reads[phase_base[window] + i]);
      foreach (phase_frame_window[k])
        if (phase_frame_window[k] == window)
          $display("DUMP frame %0d %0d %0d %0d", phase_frame_client[k], phase_frame_index[k],
                    expect_length[phase_frame_client[k]][phase_frame_index[k]], phase_frame_word[k]);
    end
    $display("DUMP end");
  endfunction

  // Full rate of the largest packets: a client that carries them must not
  // send idle frames in the steady window.
  task automatic report_region();
    int largest;
    real idle_share;
    largest = -1;
    for (int c = 0; c < num_clients; c++)
      if (cfg_enable[c] && expect_length[c].size() > 2
          && (largest < 0 || max_packet_words[c] > max_packet_words[largest]))
        largest = c;
    if (largest < 0 || !window_closed)
      return;
    idle_share = real'(window_end_idle[largest] - window_start_idle[largest])
               / real'(window_end_idle[largest] - window_start_idle[largest]
                       + window_end_client[largest] - window_start_client[largest] + 1);
    note($sformatf("client %0d, largest packet %0d words: %0.2f%% idle bytes in the steady window",
                   largest, max_packet_words[largest], 100.0 * idle_share));
    if (idle_share > 0.02)
      fail($sformatf("client %0d with packets of %0d words sends %0.1f%% idle bytes in the steady window",
                     largest, max_packet_words[largest], 100.0 * idle_share));
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------
  initial begin : main
    string cases_root, case_name;
    bit reset_run, register_run, first_run;
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    cases_root = "tests/cases";
    void'($value$plusargs("cases=%s", cases_root));
    case_dir = {cases_root, "/", case_name};
    reset_run = test_name.substr(0, 4) == "reset";
    register_run = test_name == "tlast";
    first_run = test_name == "first_packet";

    build_crc_tables();
    for (int c = 0; c < CLIENTS; c++) begin
      bench_enabled[c]       = 0;
      bench_live[c]          = 0;
      xoff_settle[c]         = 64;
      xoff_cycles[c]         = 0;
      current_rate[c]        = 0;
      next_packet[c]         = 0;
      words_sent[c]          = 0;
      words_delivered[c]     = 0;
      rx_next[c]             = 0;
      rx_frames[c]           = 0;
      rx_cut[c]              = 0;
      rx_skipped[c]          = 0;
      rx_broken[c]           = 0;
      rx_header_index[c]     = -1;
      rx_stream_bytes[c]     = 0;
      underruns_client[c]    = 0;
      first_answer_ns[c]     = -1.0;
      egress_words[c]        = 0;
      frame_bytes_client[c]  = 0;
      idle_bytes_client[c]   = 0;
      xoff_rose[c]           = 0;
      xoff_fell[c]           = 0;
      not_live_cycles[c]     = 0;
      xoff_high_run[c]       = 0;
      driver_hold[c]         = 0;
      request_hold[c]        = 0;
      counter_slack[c]       = 0;
      packets_whole[c]       = 0;
      frames_begun[c]        = 0;
      backlog_leading[c]     = 0;
      backlog_first_frame[c] = -1;
      missing_frames[c]      = 0;
      close_loss(c);
      rx_restart(c);
    end
    for (int i = 0; i < 5; i++) begin
      request_valid[i]    = 0;
      request_client[i]   = 0;
      request_in_reset[i] = 0;
    end
    xoff_previous = '1;

    load_config();
    load_ingress();
    for (int c = 0; c < CLIENTS; c++)
      load_expect(c);

    // The first-packet run sends nothing of its own after the power-up reset.
    initial_reset(!first_run, first_run ? POWER_UP_NS : RESET_HOLD_NS);
    wait_pclk(2);
    read_info();
    for (int c = num_clients; c < CLIENTS; c++)
      if (cfg_enable[c]) begin
        fail($sformatf("case %s enables client %0d, and INFO gives %0d clients", case_name, c, num_clients));
        finish_run();
      end
    if (register_run)
      check_reset_values(1);
    parse_packets();
    check_case();
    note($sformatf("run %s: %0d clients, %0d packets in %0d beats", test_name, num_clients, pkt_first.size(),
                   beats.size()));
    program_clients(register_run);

    // The xoff and drop runs react as late as the contract allows.
    driver_reaction = test_name == "xoff" || drop_run() ? XOFF_REACTION - 1 : 0;
    driver_late     = test_name == "xoff";
    if (test_name == "tlast" || test_name == "stage_odd")
      driver_gap_percent = 10;
    if (test_name == "tlast")
      solo_packets = 2;

    // Reset runs keep the ingress below the egress rate, so that frames leave
    // while their packets still arrive. The ingress reset run takes four
    // resets and spreads its traffic wider to leave room for them.
    if (reset_run)
      driver_pace = test_name == "reset_pkt" ? 2 : 1;

    // The newcomer run paces its one requested client at its RATE, and the
    // first-packet run requests its client in every slot and sends its
    // packets two at a time.
    for (int c = num_clients - 1; c >= 0; c--)
      if (cfg_enable[c] && client_packets[c].size() > 0) begin
        request_single = c;
        first_client   = c;
      end
    paced_rate  = cfg_rate[request_single];
    paced_limit = (paced_rate * REFILL_CYCLES + 65535) / 65536;
    if (first_run)
      driver_quota = 2;
    if (test_name == "backlog" || test_name == "backlog_phases" || fill_run())
      start_traffic(REQ_OFF);
    else if (test_name == "newcomer")
      start_traffic(REQ_PACED);
    else if (first_run)
      start_traffic(REQ_SINGLE);
    else
      start_traffic(REQ_PROPORTIONAL);

    case (test_name)
      "reset_pkt":   run_reset_pkt();
      "reset_core":  run_reset_core();
      "reset_odu":   run_reset_odu();
      "reset_apb":   run_reset_apb();
      "resize":      run_resize();
      "stage_odd":   run_stage_odd();
      "xoff":        run_xoff();
      "backlog":     run_backlog();
      "backlog_phases": run_backlog_phases();
      "rate_region": run_rate_region();
      "refill_loop": run_refill_loop();
      "newcomer":    run_newcomer();
      "first_packet": run_first_packet();
      "fill_16", "fill_1": run_fill();
      default:       ;
    endcase

    wait_all_frames();
    settle_losses();
    report_owed_frames();
    stop_requests();

    // results
    for (int c = 0; c < num_clients; c++)
      if (expect_length[c].size() > 0 || rx_frames[c] > 0)
        note($sformatf("client %0d: %0d frames, %0d cut, %0d lost, %0d broken, %0d underruns, %0d words",
                       c, rx_frames[c], rx_cut[c], rx_skipped[c], rx_broken[c], underruns_client[c], egress_words[c]));
    if (test_name == "workload")
      report_workload();
    if (test_name == "short")
      report_short();
    if (test_name == "region")
      report_region();
    if (test_name == "backlog")
      report_backlog();
    if (test_name == "backlog_phases")
      report_backlog_phases();
    if (rate_run())
      report_rate(test_name);
    if (fixed_run())
      report_fixed(test_name);
    if (test_name == "tlast")
      note($sformatf("%0d early ing_tlast packets checked for their pad cycles", pad_checks));
    if (test_name == "tlast" && pad_checks == 0) begin
      bit early;
      early = 0;
      for (int p = 0; p < pkt_first.size(); p++)
        if (pkt_kind[p] == KIND_EARLY && pkt_drop[p] == DROP_NONE)
          early = 1;
      if (early)
        fail("no early ing_tlast was checked for its pad cycles");
    end
    if (test_name == "xoff") begin
      bit toggled;
      note($sformatf("packets started up to %0d pkt_clk cycles after their client's ing_xoff rose", xoff_start_worst));
      if (xoff_start_worst != XOFF_REACTION)
        fail($sformatf("no packet was started %0d cycles after its client's ing_xoff rose", XOFF_REACTION));
      toggled = 0;
      for (int c = 0; c < num_clients; c++)
        if (xoff_rose[c] && xoff_fell[c])
          toggled = 1;
      if (!toggled)
        fail("no client saw ing_xoff rise and fall again");
    end
    if (test_name == "reset_pkt") begin
      int cuts;
      cuts = 0;
      for (int c = 0; c < num_clients; c++)
        cuts += rx_cut[c];
      note($sformatf("%0d frames completed with zeros after the ingress reset", cuts));
      check_held_cut();
    end

    // The first-packet run has its own counter checks, and its core_clk reset
    // clears UNDERRUN_CNT in mid-run.
    count_planned();
    if (!reset_run && !first_run)
      check_underrun_total();
    check_counters(!reset_run && !first_run);
    if (test_name == "resize")
      check_ramp_timing();
    if (test_name == "tlast")
      check_rate_hold();
    disable_clients();
    check_underrun_burst();
    if (test_name == "reset_odu")
      check_pick_order();
    if (register_run) begin
      check_register_values();
      check_region_edges(0);
      check_address_map();
    end
    if (test_name == "tlast")
      run_test_mode();
    finish_run();
  end

endmodule
