// -----------------------------------------------------------------------------
// packet_buffer.sv : per-client packet regions in four SRAM banks
// -----------------------------------------------------------------------------

module packet_buffer #(
  parameter int NUM_CLIENTS = 12
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ing_rst_n,
  input  logic                      scan_en,

  input  logic                      fifo_valid,
  input  logic [127:0]              fifo_data,
  input  logic                      fifo_error,
  output logic                      fifo_ready,

  input  logic [NUM_CLIENTS-1:0]    cfg_enable,
  input  logic [NUM_CLIENTS-1:0]    client_live,
  input  logic [NUM_CLIENTS*10-1:0] cfg_buf_base,
  input  logic [NUM_CLIENTS*11-1:0] cfg_buf_size,
  input  logic [NUM_CLIENTS*11-1:0] cfg_xoff_words,

  output logic [15:0]               xoff,
  output logic [NUM_CLIENTS-1:0]    ev_drop,
  output logic [NUM_CLIENTS-1:0]    ev_len_err,
  output logic                      ev_bad_dest,

  input  logic                      pick_valid,
  input  logic [3:0]                pick_client,
  input  logic                      seq_valid,
  input  logic                      seq_read,
  input  logic                      seq_start,
  output logic                      pf_ready,
  output logic [13:0]               pf_len,
  output logic                      pf_pfi,
  output logic [7:0]                pf_upi,
  output logic [1:0]                pf_store,
  output logic [127:0]              pb_word,
  output logic [31:0]               pb_fcs,
  output logic [NUM_CLIENTS-1:0]    pb_first,
  output logic [1:0]                pb_store
);

  localparam int N = NUM_CLIENTS;

  // Longest packet admitted, bytes
  localparam int MAX_LENGTH = 16368;

  // Data words of a packet held before its frame may start (256 bytes)
  localparam int CUT_THROUGH = 16;

  // Descriptor fields kept in the buffer copy of a descriptor word
  localparam int DESC_FCS_VALID  = 17;
  localparam int DESC_SKIP       = 18;
  localparam int DESC_NEXT       = 64;
  localparam int DESC_NEXT_VALID = 75;

  localparam logic [31:0] CRC32_POLY = 32'h04C11DB7;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  // CRC-32 over a 16-byte word, lane 0 first, MSB first
  function automatic logic [31:0] crc32_word(input logic [31:0] state, input logic [127:0] word);
    logic [31:0] crc;
    logic        feedback;
    crc = state;
    for (int lane = 0; lane < 16; lane++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = crc[31] ^ word[8*lane + bit_index];
        crc      = {crc[30:0], 1'b0};
        if (feedback) begin
          crc = crc ^ CRC32_POLY;
        end
      end
    end
    return crc;
  endfunction

  // Rows of the CRC-32 update as masks, for balanced XOR trees
  function automatic logic [31:0] crc32_state_row(input int i);
    logic [31:0] row;
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column = crc32_word(32'd1 << j, 128'd0);
      row[j] = column[i];
    end
    return row;
  endfunction

  function automatic logic [127:0] crc32_data_row(input int i);
    logic [127:0] row;
    logic [31:0]  column;
    for (int k = 0; k < 128; k++) begin
      column = crc32_word(32'd0, 128'd1 << k);
      row[k] = column[i];
    end
    return row;
  endfunction

  // Start value that leading zero bytes turn into all ones
  function automatic logic [31:0] crc32_start(input int bytes);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 8*bytes; i++) begin
      if (crc[0]) begin
        crc = ((crc ^ CRC32_POLY) >> 1) | 32'h8000_0000;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  function automatic logic bit_of(input logic [N-1:0] vector, input logic [3:0] client);
    logic result;
    result = 1'b0;
    for (int c = 0; c < N; c++) begin
      if (client == 4'(c)) begin
        result = vector[c];
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Client configuration
  // ---------------------------------------------------------------------------

  logic [N-1:0]  active;
  logic [9:0]    region_base [N];
  logic [10:0]   region_size [N];
  logic [9:0]    region_last_q [N];

  assign active = cfg_enable & client_live;

  for (genvar c = 0; c < N; c++) begin : g_region
    assign region_base[c] = cfg_buf_base[c*10 +: 10];
    assign region_size[c] = cfg_buf_size[c*11 +: 11];

    always_ff @(posedge clk) begin
      region_last_q[c] <= 10'(region_base[c] + region_size[c] - 11'd1);
    end
  end

  // Address a words after addr inside client c's region (a <= size). The
  // wrapped sum and the overflow test are formed beside the plain sum.
  function automatic logic [9:0] region_step(input logic [9:0] addr, input logic [10:0] a, input logic [9:0] last, input logic [10:0] size);
    logic [12:0] sum;
    logic [12:0] wrapped;
    logic [12:0] beyond;
    sum     = {3'b000, addr} + {2'b00, a};
    wrapped = {3'b000, addr} + {2'b00, a} - {2'b00, size};
    beyond  = {3'b000, addr} + {2'b00, a} - {3'b000, last} - 13'd1;
    return beyond[12] ? sum[9:0] : wrapped[9:0];
  endfunction

  function automatic logic [9:0] region_next(input logic [9:0] addr, input logic [9:0] base, input logic [9:0] last);
    return (addr == last) ? base : addr + 10'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // Shared state declarations
  // ---------------------------------------------------------------------------

  // Writer
  logic [11:0]  alloc_count_q [N];
  logic [9:0]   alloc_addr_q  [N];
  logic [11:0]  visible_q     [N];
  logic [10:0]  free_q        [N];

  // Reader: next descriptor, prefetch slot, the entry behind it and frame
  // in progress
  logic [11:0]  next_count_q  [N];
  logic [11:0]  next_count_d  [N];
  logic [9:0]   next_addr_q   [N];

  logic [1:0]   slot_desc_q   [N];
  logic [1:0]   slot_word_q   [N];
  logic [11:0]  slot_count_q  [N];
  logic [9:0]   slot_addr_q   [N];
  logic [9:0]   slot_first_q  [N];
  logic [11:0]  slot_end_q    [N];
  logic [13:0]  slot_len_q    [N];
  logic         slot_pfi_q    [N];
  logic [7:0]   slot_upi_q    [N];
  logic [31:0]  slot_fcs_q    [N];
  logic         slot_done_q   [N];
  logic         slot_skip_q   [N];
  logic [1:0]   slot_store_q  [N];

  logic [1:0]   ahead_desc_q  [N];
  logic [1:0]   ahead_word_q  [N];
  logic [11:0]  ahead_count_q [N];
  logic [9:0]   ahead_addr_q  [N];
  logic [9:0]   ahead_first_q [N];
  logic [11:0]  ahead_end_q   [N];
  logic [13:0]  ahead_len_q   [N];
  logic         ahead_pfi_q   [N];
  logic [7:0]   ahead_upi_q   [N];
  logic [31:0]  ahead_fcs_q   [N];
  logic         ahead_done_q  [N];
  logic         ahead_skip_q  [N];
  logic [1:0]   ahead_store_q [N];

  logic [1:0]   after_desc_q  [N];
  logic [1:0]   after_word_q  [N];
  logic [11:0]  after_count_q [N];
  logic [9:0]   after_addr_q  [N];
  logic [9:0]   after_first_q [N];
  logic [11:0]  after_end_q   [N];
  logic [13:0]  after_len_q   [N];
  logic         after_pfi_q   [N];
  logic [7:0]   after_upi_q   [N];
  logic [31:0]  after_fcs_q   [N];
  logic         after_done_q  [N];
  logic         after_skip_q  [N];
  logic [1:0]   after_store_q [N];

  logic         frame_valid_q [N];
  logic [11:0]  frame_count_q [N];
  logic [11:0]  read_count_q  [N];
  logic [9:0]   read_addr_q   [N];
  logic [11:0]  frame_end_q   [N];
  logic [31:0]  frame_fcs_q   [N];

  logic [N-1:0] ready_q;

  // Reads that the prefetch may issue for each client
  logic [N-1:0] desc_open;
  logic [N-1:0] first_open;
  logic [N-1:0] ahead_open;
  logic [N-1:0] after_open;
  logic [N-1:0] cand_word_open;
  logic [N-1:0] next_wait;
  logic [N-1:0] first_landed;
  logic [1:0]   first_store [N];
  logic [N-1:0] slot_new_q;
  logic [N-1:0] slot_leaving;
  logic [N-1:0] next_moving;
  logic [N-1:0] there_moved;
  logic [N-1:0] pair_moved_ok;
  logic [11:0]  choose_next_count [N];
  logic [9:0]   choose_next_addr [N];
  logic [11:0]  desc_room_q [N];
  logic [11:0]  pair_room_q [N];
  logic [9:0]   next_addr_d [N];
  logic [N-1:0] ahead_new_q;
  logic [N-1:0] after_new_q;

  localparam logic [1:0] NONE    = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] HELD    = 2'd2;

  // ---------------------------------------------------------------------------
  // Ingress parser, first stage
  // ---------------------------------------------------------------------------

  // Parser stage 1 holds one word from the ingress FIFO or one zero word of
  // an aborted packet. Stage 2 holds one word to be written.
  logic         p1_valid_q;
  logic [127:0] p1_data_q;
  logic         p1_error_q;
  logic [12:0]  p1_words_q;
  logic         p1_advance;
  logic         p1_load;

  logic         p2_valid_q;
  logic         p2_advance;

  // Packet being parsed
  logic         pk_busy_q;
  logic         pk_store_q;
  logic         pk_fill_q;
  logic [3:0]   pk_client_q;
  logic [12:0]  pk_left_q;
  logic [9:0]   pk_addr_q;
  logic [11:0]  pk_desc_count_q;
  logic [9:0]   pk_desc_addr_q;
  logic [13:0]  pk_len_q;
  logic         pk_pfi_q;
  logic [7:0]   pk_upi_q;

  // Aborted packets
  logic         abort_now;
  logic         abort_started;

  // Completion writes waiting for their bank
  logic [2:0]   rewrite_count_q;
  logic         rewrite_full;
  logic [2:0]   rewrite_coming;

  logic [12:0]  fifo_words;
  logic [16:0]  fifo_round;

  assign fifo_round = {1'b0, fifo_data[15:0]} + 17'd15;
  assign fifo_words = fifo_round[16:4];

  logic         fill_word;

  assign p1_advance = p1_valid_q && (!p2_valid_q || p2_advance) && !rewrite_full && (ing_rst_n || pk_fill_q);
  assign fill_word  = pk_fill_q && pk_busy_q && (!p1_valid_q || (p1_advance && (pk_left_q != 13'd1)));
  assign fifo_ready = ing_rst_n && !pk_fill_q && !abort_now && (!p1_valid_q || p1_advance);
  assign p1_load    = (fifo_valid && fifo_ready) || fill_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid_q <= 1'b0;
    end else if (!ing_rst_n && !pk_fill_q) begin
      p1_valid_q <= 1'b0;
    end else if (p1_load) begin
      p1_valid_q <= 1'b1;
    end else if (p1_advance) begin
      p1_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_load) begin
      p1_data_q  <= fill_word ? 128'd0 : fifo_data;
      p1_error_q <= fill_word ? 1'b1 : fifo_error;
      p1_words_q <= fifo_words;
    end
  end

  // Descriptor fields
  logic [3:0]  d_client;
  logic [15:0] d_length;
  logic        d_known;
  logic        d_active;
  logic        d_length_ok;
  logic [10:0] d_need;
  logic [10:0] d_free;
  logic        d_room;
  logic        d_admit;

  // Allocation not yet visible in free_q
  logic        pend_valid_q;
  logic [1:0]  pend_age_q;
  logic [3:0]  pend_client_q;
  logic [10:0] pend_need_q;
  logic [11:0] d_need_total;

  assign d_client    = p1_data_q[127:124];
  assign d_length    = p1_data_q[15:0];
  assign d_known     = 32'(d_client) < N;
  assign d_active    = bit_of(active, d_client);
  assign d_length_ok = (d_length != 16'd0) && (d_length <= 16'(MAX_LENGTH));
  assign d_need      = 11'(p1_words_q) + 11'd1;

  always_comb begin
    d_free = '0;
    for (int c = 0; c < N; c++) begin
      if (d_client == 4'(c)) begin
        d_free = free_q[c];
      end
    end
  end

  always_comb begin
    if (pend_valid_q && (pend_client_q == d_client)) begin
      d_need_total = {1'b0, d_need} + {1'b0, pend_need_q};
    end else begin
      d_need_total = {1'b0, d_need};
    end
  end

  assign d_room  = {1'b0, d_free} >= d_need_total;
  assign d_admit = d_known && d_active && d_length_ok && d_room;

  // Word kinds leaving stage 1
  logic p1_desc;
  logic p1_data_word;
  logic p1_last;

  assign p1_desc      = p1_advance && !pk_busy_q;
  assign p1_data_word = p1_advance && pk_busy_q;
  assign p1_last      = p1_data_word && (pk_left_q == 13'd1);

  // ---------------------------------------------------------------------------
  // Ingress parser, packet state
  // ---------------------------------------------------------------------------

  logic [9:0]  d_alloc_addr;
  logic [11:0] d_alloc_count;
  logic [9:0]  d_region_last;
  logic [10:0] d_region_size;

  always_comb begin
    d_alloc_addr  = '0;
    d_alloc_count = '0;
    d_region_last = '0;
    d_region_size = '0;
    for (int c = 0; c < N; c++) begin
      if (d_client == 4'(c)) begin
        d_alloc_addr  = alloc_addr_q[c];
        d_alloc_count = alloc_count_q[c];
        d_region_last = region_last_q[c];
        d_region_size = region_size[c];
      end
    end
  end

  logic [9:0]  pk_region_last;
  logic [10:0] pk_region_size;

  always_comb begin
    pk_region_last = '0;
    pk_region_size = '0;
    for (int c = 0; c < N; c++) begin
      if (pk_client_q == 4'(c)) begin
        pk_region_last = region_last_q[c];
        pk_region_size = region_size[c];
      end
    end
  end

  logic pk_active;

  assign pk_active = bit_of(active, pk_client_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_busy_q  <= 1'b0;
      pk_store_q <= 1'b0;
      pk_fill_q  <= 1'b0;
    end else if (abort_now) begin
      pk_busy_q  <= abort_started;
      pk_store_q <= abort_started;
      pk_fill_q  <= abort_started;
    end else if (!ing_rst_n && !pk_fill_q) begin
      pk_busy_q  <= 1'b0;
      pk_store_q <= 1'b0;
    end else if (p1_desc) begin
      pk_busy_q  <= p1_words_q != 13'd0;
      pk_store_q <= d_admit;
      pk_fill_q  <= 1'b0;
    end else begin
      if (p1_last) begin
        pk_busy_q <= 1'b0;
        pk_fill_q <= 1'b0;
      end
      // A client disabled mid-packet: the rest is discarded
      if (pk_busy_q && pk_store_q && !pk_active) begin
        pk_store_q <= 1'b0;
        pk_fill_q  <= 1'b0;
        if (pk_fill_q) begin
          pk_busy_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p1_desc) begin
      pk_client_q     <= d_client;
      pk_left_q       <= p1_words_q;
      pk_addr_q       <= region_step(d_alloc_addr, 11'd1, d_region_last, d_region_size);
      pk_desc_count_q <= d_alloc_count;
      pk_desc_addr_q  <= d_alloc_addr;
      pk_len_q        <= d_length[13:0];
      pk_pfi_q        <= p1_data_q[16];
      pk_upi_q        <= p1_data_q[31:24];
    end else if (p1_data_word) begin
      pk_left_q <= pk_left_q - 13'd1;
      pk_addr_q <= region_step(pk_addr_q, 11'd1, pk_region_last, pk_region_size);
    end
  end

  // An ingress reset cuts the packet being stored: a started frame is filled
  // with zero words, an unstarted one is skipped by the reader.
  logic [11:0] pk_end_count;
  logic [3:0]  s2_client_q;
  logic        pk_start_now;

  assign pk_end_count  = pk_desc_count_q + 12'(pk_len_q[13:4]) + 12'(pk_len_q[3:0] != 4'd0) + 12'd1;
  assign pk_start_now  = seq_valid && seq_start && (s2_client_q == pk_client_q) && (slot_count_q[pk_client_q] == pk_desc_count_q);
  assign abort_now     = !ing_rst_n && pk_busy_q && pk_store_q && !pk_fill_q && pk_active && (pk_left_q != 13'd0);
  assign abort_started = (frame_valid_q[pk_client_q] && (frame_count_q[pk_client_q] == pk_desc_count_q)) || pk_start_now;

  // ---------------------------------------------------------------------------
  // Ingress parser, second stage
  // ---------------------------------------------------------------------------

  logic         p2_desc_q;
  logic         p2_first_q;
  logic         p2_last_q;
  logic         p2_error_q;
  logic         p2_new_q;
  logic [3:0]   p2_client_q;
  logic [9:0]   p2_addr_q;
  logic [127:0] p2_data_q;
  logic [3:0]   p2_tail_q;
  logic [10:0]  p2_need_q;
  logic [11:0]  p2_desc_count_q;
  logic [9:0]   p2_desc_addr_q;
  logic [13:0]  p2_len_q;
  logic         p2_pfi_q;
  logic [7:0]   p2_upi_q;
  logic [11:0]  p2_end_q;

  logic         p2_push;
  logic         p2_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid_q <= 1'b0;
      p2_new_q   <= 1'b0;
    end else begin
      p2_new_q <= p1_desc && d_admit;
      if (p1_advance && (p1_desc ? d_admit : pk_store_q) && !(p1_data_word && !pk_active)) begin
        p2_valid_q <= 1'b1;
      end else if (p2_advance || p2_drop) begin
        p2_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p1_advance) begin
      p2_desc_q       <= p1_desc;
      p2_first_q      <= p1_data_word && (pk_left_q == 13'(pk_len_q[13:4]) + 13'(pk_len_q[3:0] != 4'd0));
      p2_last_q       <= p1_last;
      p2_error_q      <= p1_error_q || pk_fill_q;
      p2_client_q     <= p1_desc ? d_client : pk_client_q;
      p2_addr_q       <= p1_desc ? d_alloc_addr : pk_addr_q;
      p2_data_q       <= p1_desc ? {96'd0, p1_data_q[31:24], 7'd0, p1_data_q[16:0]} : p1_data_q;
      p2_tail_q       <= pk_len_q[3:0];
      p2_need_q       <= d_need;
      p2_desc_count_q <= pk_desc_count_q;
      p2_desc_addr_q  <= pk_desc_addr_q;
      p2_len_q        <= pk_len_q;
      p2_pfi_q        <= pk_pfi_q;
      p2_upi_q        <= pk_upi_q;
      p2_end_q        <= pk_end_count;
    end
  end

  // Allocation follows the admission one cycle later
  for (genvar c = 0; c < N; c++) begin : g_alloc
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        alloc_count_q[c] <= '0;
        alloc_addr_q[c]  <= '0;
      end else if (!active[c]) begin
        alloc_count_q[c] <= '0;
        alloc_addr_q[c]  <= region_base[c];
      end else if (p2_new_q && (p2_client_q == 4'(c))) begin
        alloc_count_q[c] <= alloc_count_q[c] + 12'(p2_need_q);
        alloc_addr_q[c]  <= region_step(alloc_addr_q[c], p2_need_q, region_last_q[c], region_size[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid_q <= 1'b0;
      pend_age_q   <= '0;
    end else if (p1_desc && d_admit) begin
      pend_valid_q <= 1'b1;
      pend_age_q   <= 2'd2;
    end else if (pend_age_q != 2'd0) begin
      pend_age_q   <= pend_age_q - 2'd1;
      pend_valid_q <= pend_age_q != 2'd1;
    end else begin
      pend_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_desc && d_admit) begin
      pend_client_q <= d_client;
      pend_need_q   <= d_need;
    end
  end

  // ---------------------------------------------------------------------------
  // Parser events
  // ---------------------------------------------------------------------------

  logic [N-1:0] drop_event_q;
  logic [N-1:0] error_event_q;
  logic         bad_dest_event_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_event_q     <= '0;
      error_event_q    <= '0;
      bad_dest_event_q <= 1'b0;
    end else begin
      bad_dest_event_q <= p1_desc && !d_known;
      for (int c = 0; c < N; c++) begin
        drop_event_q[c]  <= (p1_desc && d_known && !d_admit && (d_client == 4'(c)))
                         || (abort_now && !abort_started && (pk_client_q == 4'(c)));
        error_event_q[c] <= (p1_desc && (p1_words_q == 13'd0) && p1_error_q && (d_client == 4'(c)))
                         || (p1_last && p1_error_q && !pk_fill_q && (pk_client_q == 4'(c)))
                         || (abort_now && abort_started && (pk_client_q == 4'(c)));
      end
    end
  end

  assign ev_drop     = drop_event_q;
  assign ev_len_err  = error_event_q;
  assign ev_bad_dest = bad_dest_event_q;

  // ---------------------------------------------------------------------------
  // pFCS
  // ---------------------------------------------------------------------------

  // The packet is taken as if padded with zero bytes in front to whole words,
  // so its last byte ends a word. The remainder then starts from the value
  // that the padding turns into all ones, and needs no correction at the end.
  // Each CRC word is the previous and current data words shifted by the pad.
  logic [3:0]   crc_pad;
  logic [127:0] crc_previous_q;
  logic [255:0] crc_pair;
  logic [127:0] crc_word;

  assign crc_pad  = 4'd0 - p2_tail_q;
  assign crc_pair = {p2_data_q, p2_first_q ? 128'd0 : crc_previous_q} >> {5'd16 - {1'b0, crc_pad}, 3'b000};
  assign crc_word = crc_pair[127:0];

  always_ff @(posedge clk) begin
    if (p2_push && !p2_desc_q) begin
      crc_previous_q <= p2_data_q;
    end
  end

  // Stage A: data term of the CRC word, as partial terms of four lanes each
  logic [31:0]  crc_part [4];

  for (genvar g = 0; g < 4; g++) begin : g_crc_group
    for (genvar i = 0; i < 32; i++) begin : g_crc_term
      localparam logic [127:0] ROW = crc32_data_row(i);
      assign crc_part[g][i] = ^(crc_word[32*g +: 32] & ROW[32*g +: 32]);
    end
  end

  typedef struct packed {
    logic [3:0]  client;
    logic [11:0] count;
    logic [9:0]  addr;
    logic [13:0] len;
    logic        pfi;
    logic [7:0]  upi;
    logic        error;
    logic [11:0] end_count;
    logic        next_valid;
    logic [10:0] next_need;
  } done_t;

  done_t        p2_done;

  assign p2_done.client = p2_client_q;
  assign p2_done.count  = p2_desc_count_q;
  assign p2_done.addr   = p2_desc_addr_q;
  assign p2_done.len    = p2_len_q;
  assign p2_done.pfi    = p2_pfi_q;
  assign p2_done.upi    = p2_upi_q;
  assign p2_done.end_count  = p2_end_q;
  assign p2_done.next_valid = 1'b0;
  assign p2_done.next_need  = '0;
  assign p2_done.error  = p2_error_q;

  logic         crc_a_valid_q;
  logic         crc_a_first_q;
  logic         crc_a_last_q;
  logic [3:0]   crc_a_pad_q;
  logic [31:0]  crc_a_part_q [4];
  done_t        crc_a_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_a_valid_q <= 1'b0;
    end else begin
      crc_a_valid_q <= p2_push && !p2_desc_q;
    end
  end

  always_ff @(posedge clk) begin
    crc_a_first_q <= p2_first_q;
    crc_a_last_q  <= p2_last_q;
    crc_a_pad_q   <= crc_pad;
    crc_a_part_q  <= crc_part;
    crc_a_done_q  <= p2_done;
  end

  // Stage B: running remainder
  logic [31:0]  crc_start;
  logic [31:0]  crc_state_q;
  logic [31:0]  crc_state_base;
  logic [31:0]  crc_state_shifted;
  logic [31:0]  crc_state_next;

  always_comb begin
    crc_start = '0;
    for (int pad = 0; pad < 16; pad++) begin
      if (crc_a_pad_q == 4'(pad)) begin
        crc_start = crc32_start(pad);
      end
    end
  end

  assign crc_state_base = crc_a_first_q ? crc_start : crc_state_q;

  for (genvar i = 0; i < 32; i++) begin : g_crc_state
    localparam logic [31:0] ROW = crc32_state_row(i);
    assign crc_state_shifted[i] = ^(crc_state_base & ROW);
  end

  assign crc_state_next = crc_state_shifted ^ crc_a_part_q[0] ^ crc_a_part_q[1] ^ crc_a_part_q[2] ^ crc_a_part_q[3];

  always_ff @(posedge clk) begin
    if (crc_a_valid_q) begin
      crc_state_q <= crc_state_next;
    end
  end

  logic         crc_done_valid_q;
  logic [31:0]  crc_remainder;
  done_t        crc_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_done_valid_q <= 1'b0;
    end else begin
      crc_done_valid_q <= crc_a_valid_q && crc_a_last_q;
    end
  end

  always_ff @(posedge clk) begin
    crc_done_q <= crc_a_done_q;
    if (next_for_a) begin
      crc_done_q.next_valid <= 1'b1;
      crc_done_q.next_need  <= p2_need_q;
    end
  end

  assign crc_remainder = crc_state_q;

  // Sent complemented, and not complemented for a packet in error
  logic [31:0] crc_fcs;

  assign crc_fcs = crc_done_q.error ? crc_remainder : ~crc_remainder;

  // Next packet's length for the descriptor before it
  //
  // A packet admitted while the completion of the client's packet before it
  // is still on its way puts its length into that completion, which the
  // descriptor rewrite writes beside the pFCS. A reader that fetches the
  // earlier descriptor then knows where the next two descriptors stand.
  logic        next_for_a;
  logic        next_for_done;
  logic [4:0]  next_for_queue;
  logic [11:0] p2_new_count;

  always_comb begin
    p2_new_count = '0;
    for (int c = 0; c < N; c++) begin
      if (p2_client_q == 4'(c)) begin
        p2_new_count = alloc_count_q[c];
      end
    end
  end

  assign next_for_a    = p2_new_q && crc_a_valid_q && crc_a_last_q && (crc_a_done_q.client == p2_client_q)
                       && (crc_a_done_q.end_count == p2_new_count);
  assign next_for_done = p2_new_q && crc_done_valid_q && (crc_done_q.client == p2_client_q)
                       && (crc_done_q.end_count == p2_new_count);

  // ---------------------------------------------------------------------------
  // Descriptor rewrites
  // ---------------------------------------------------------------------------

  // A completed packet's descriptor word gets its pFCS; the descriptor of a
  // packet cut by an ingress reset before its frame started gets SKIP.
  typedef struct packed {
    logic [3:0]  client;
    logic [11:0] count;
    logic [9:0]  addr;
    logic [13:0] len;
    logic        pfi;
    logic [7:0]  upi;
    logic [31:0] fcs;
    logic        skip;
    logic [11:0] end_count;
    logic        next_valid;
    logic [10:0] next_need;
  } rewrite_t;

  rewrite_t    rewrite_q [5];
  rewrite_t    rewrite_in;
  logic        rewrite_load;
  logic        rewrite_push;
  logic        rewrite_write;
  logic        rewrite_bypass;

  rewrite_t    rewrite_completion;

  always_comb begin
    rewrite_in.client = pk_client_q;
    rewrite_in.count  = pk_desc_count_q;
    rewrite_in.addr   = pk_desc_addr_q;
    rewrite_in.len    = pk_len_q;
    rewrite_in.pfi    = pk_pfi_q;
    rewrite_in.upi    = pk_upi_q;
    rewrite_in.fcs    = '0;
    rewrite_in.skip   = 1'b1;
    rewrite_in.end_count  = pk_end_count;
    rewrite_in.next_valid = 1'b0;
    rewrite_in.next_need  = '0;
  end

  always_comb begin
    rewrite_completion.client = crc_done_q.client;
    rewrite_completion.count  = crc_done_q.count;
    rewrite_completion.addr   = crc_done_q.addr;
    rewrite_completion.len    = crc_done_q.len;
    rewrite_completion.pfi    = crc_done_q.pfi;
    rewrite_completion.upi    = crc_done_q.upi;
    rewrite_completion.fcs    = crc_fcs;
    rewrite_completion.skip   = 1'b0;
    rewrite_completion.end_count  = crc_done_q.end_count;
    rewrite_completion.next_valid = crc_done_q.next_valid || next_for_done;
    rewrite_completion.next_need  = next_for_done ? p2_need_q : crc_done_q.next_need;
  end

  // Completions are at least two cycles apart, so a skip request waits at
  // most one cycle for a free load slot.
  logic        skip_request_q;
  rewrite_t    skip_q;
  logic        completion_load;
  logic        skip_load;

  assign completion_load = crc_done_valid_q && bit_of(active, crc_done_q.client);
  assign skip_load       = skip_request_q && !completion_load;
  assign rewrite_load    = completion_load || skip_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_request_q <= 1'b0;
    end else if (abort_now && !abort_started) begin
      skip_request_q <= 1'b1;
    end else if (skip_load) begin
      skip_request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (abort_now && !abort_started) begin
      skip_q <= rewrite_in;
    end
  end

  // Stage 1 stops once the queue and the completions on their way fill four
  // of the five entries. The fifth takes a skip request, so no load is lost.
  assign rewrite_coming = rewrite_count_q + 3'(crc_a_valid_q && crc_a_last_q) + 3'(crc_done_valid_q) + 3'(p2_valid_q && p2_last_q);
  assign rewrite_full   = rewrite_coming >= 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewrite_count_q <= '0;
    end else begin
      rewrite_count_q <= rewrite_count_q + 3'(rewrite_load) - 3'(rewrite_push);
    end
  end

  // No load finds the queue full
  assert property (@(posedge clk) disable iff (!rst_n)
    !(rewrite_load && !rewrite_push && (rewrite_count_q == 3'd5)));

  // A queued completion takes the next packet's length where it stands
  // after this cycle's shift
  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (rewrite_push) begin
        if (i < 4) begin
          rewrite_q[i] <= rewrite_q[i+1];
          if (next_for_queue[i+1]) begin
            rewrite_q[i].next_valid <= 1'b1;
            rewrite_q[i].next_need  <= p2_need_q;
          end
        end
        if (rewrite_load && (3'(i) == rewrite_count_q - 3'd1)) begin
          rewrite_q[i] <= completion_load ? rewrite_completion : skip_q;
        end
      end else begin
        if (next_for_queue[i]) begin
          rewrite_q[i].next_valid <= 1'b1;
          rewrite_q[i].next_need  <= p2_need_q;
        end
        if (rewrite_load && (3'(i) == rewrite_count_q)) begin
          rewrite_q[i] <= completion_load ? rewrite_completion : skip_q;
        end
      end
    end
  end

  logic         rewrite_valid;
  rewrite_t     rewrite_head;
  logic [127:0] rewrite_word;

  assign rewrite_valid = rewrite_count_q != 3'd0;
  assign rewrite_head  = rewrite_q[0];
  assign rewrite_word  = {52'd0, rewrite_head.next_valid, rewrite_head.next_need, rewrite_head.fcs, rewrite_head.upi, 5'd0, rewrite_head.skip, !rewrite_head.skip, rewrite_head.pfi, 2'b00, rewrite_head.len};

  for (genvar i = 0; i < 5; i++) begin : g_next_queue
    assign next_for_queue[i] = p2_new_q && (3'(i) < rewrite_count_q) && !rewrite_q[i].skip
                             && (rewrite_q[i].client == p2_client_q) && (rewrite_q[i].end_count == p2_new_count);
  end

  // Descriptor prefetch waits while a skip rewrite of the client is queued
  logic [N-1:0] skip_waiting;

  always_comb begin
    skip_waiting = '0;
    for (int c = 0; c < N; c++) begin
      if (skip_request_q && (skip_q.client == 4'(c))) begin
        skip_waiting[c] = 1'b1;
      end
    end
    for (int i = 0; i < 5; i++) begin
      for (int c = 0; c < N; c++) begin
        if ((3'(i) < rewrite_count_q) && rewrite_q[i].skip && (rewrite_q[i].client == 4'(c))) begin
          skip_waiting[c] = 1'b1;
        end
      end
    end
  end

  // Completion seen by the reader one cycle after its write is queued
  logic         event_valid_q;
  rewrite_t     event_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid_q <= 1'b0;
    end else begin
      event_valid_q <= rewrite_push && !rewrite_head.skip;
    end
  end

  always_ff @(posedge clk) begin
    event_q <= rewrite_head;
  end

  // A completion whose descriptor the reader already holds, in an entry or
  // as the frame in progress, reaches it through the event alone, so its
  // descriptor word is not written again. This keeps the bank of the
  // descriptors free when many clients write short packets in step.
  logic [N-1:0] desc_held;

  always_comb begin
    rewrite_bypass = 1'b0;
    for (int c = 0; c < N; c++) begin
      if (rewrite_head.client == 4'(c)) begin
        rewrite_bypass = !rewrite_head.skip && desc_held[c];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank write queues
  // ---------------------------------------------------------------------------

  // Two entries per bank. Entry 0 is the head; once committed it is written
  // at the end of the cycle and leaves the queue.
  logic [1:0]   queue_live_q   [4];
  logic         queue_commit_q [4];
  logic [7:0]   queue_addr_q   [4][2];
  logic [127:0] queue_data_q   [4][2];
  logic [3:0]   queue_room;

  for (genvar b = 0; b < 4; b++) begin : g_room
    assign queue_room[b] = !(queue_live_q[b][0] && queue_live_q[b][1]) || queue_commit_q[b];
  end

  logic [1:0]   p2_bank;
  logic [1:0]   rewrite_bank;

  assign p2_bank      = p2_addr_q[1:0];
  assign rewrite_bank = rewrite_head.addr[1:0];
  assign p2_drop      = p2_valid_q && (!bit_of(active, p2_client_q) || (abort_now && !abort_started));
  assign p2_advance   = p2_valid_q && !p2_drop && queue_room[p2_bank];
  assign p2_push      = p2_advance;
  assign rewrite_write = rewrite_valid && !rewrite_bypass && queue_room[rewrite_bank] && !(p2_push && (p2_bank == rewrite_bank));
  assign rewrite_push  = rewrite_write || (rewrite_valid && rewrite_bypass);

  // Words pushed count as in the buffer; reads of queued words are forwarded
  for (genvar c = 0; c < N; c++) begin : g_visible
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        visible_q[c] <= '0;
      end else if (!active[c]) begin
        visible_q[c] <= '0;
      end else if (abort_now && !abort_started && (pk_client_q == 4'(c))) begin
        visible_q[c] <= pk_end_count;
      end else if (p2_push && (p2_client_q == 4'(c))) begin
        visible_q[c] <= visible_q[c] + 12'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read request and bank arbitration (pick stage S2)
  // ---------------------------------------------------------------------------

  // Pick pipeline in step with the encapsulator
  always_ff @(posedge clk) begin
    s2_client_q <= pick_client;
  end

  // Prefetch candidate, chosen a cycle ahead: a descriptor, or the first
  // data word of the packet whose descriptor the slot holds or awaits
  logic        cand_valid_q;
  logic [3:0]  cand_client_q;
  logic        cand_first_q;
  logic        cand_pair_q;
  logic [9:0]  cand_addr_q;
  logic [9:0]  cand_base_q;
  logic [9:0]  cand_last_q;
  logic [11:0] cand_count_q;

  logic        pick_read;
  logic        cand_still;
  logic        prefetch_read;
  logic        read_valid;
  logic [9:0]  read_addr;
  logic [9:0]  pick_addr;

  // The frame's next data word
  always_comb begin
    pick_addr = '0;
    for (int c = 0; c < N; c++) begin
      if (s2_client_q == 4'(c)) begin
        pick_addr = read_addr_q[c];
      end
    end
  end

  always_comb begin
    cand_still = 1'b0;
    for (int c = 0; c < N; c++) begin
      if (cand_client_q == 4'(c)) begin
        cand_still = cand_first_q ? cand_word_open[c] : (desc_open[c] && (cand_count_q == next_count_q[c]));
      end
    end
  end

  assign pick_read     = seq_valid && seq_read;
  assign prefetch_read = !pick_read && cand_valid_q && cand_still;
  assign read_valid    = pick_read || prefetch_read;
  assign read_addr     = pick_read ? pick_addr : cand_addr_q;

  // Read tag: kind, client and slot position travel with the read
  localparam logic [1:0] READ_WORD  = 2'd1;
  localparam logic [1:0] READ_DESC  = 2'd2;
  localparam logic [1:0] READ_FIRST = 2'd3;

  logic [1:0]  read_kind;

  always_comb begin
    if (pick_read) begin
      read_kind = READ_WORD;
    end else if (prefetch_read) begin
      read_kind = cand_first_q ? READ_FIRST : READ_DESC;
    end else begin
      read_kind = 2'd0;
    end
  end

  // Bank input registers
  logic       bank_ce_q   [4];
  logic       bank_we_q   [4];
  logic [7:0] bank_addr_q [4];

  // Forwarding from a queued write to the same word
  logic         forward;
  logic [127:0] forward_data;

  always_comb begin
    forward      = 1'b0;
    forward_data = '0;
    for (int b = 0; b < 4; b++) begin
      if (read_addr[1:0] == 2'(b)) begin
        if (queue_live_q[b][0] && !queue_commit_q[b] && (queue_addr_q[b][0] == read_addr[9:2])) begin
          forward      = 1'b1;
          forward_data = queue_data_q[b][0];
        end
        if (queue_live_q[b][1] && (queue_addr_q[b][1] == read_addr[9:2])) begin
          forward      = 1'b1;
          forward_data = queue_data_q[b][1];
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank

    logic       bank_read;
    logic       head_free;
    logic       issue_write;
    logic       pop;
    logic [1:0] live_after_pop;
    logic       push_p2;
    logic       push_rewrite;

    assign bank_read   = read_valid && (read_addr[1:0] == 2'(b));
    assign pop         = queue_commit_q[b];
    assign head_free   = pop ? queue_live_q[b][1] : queue_live_q[b][0];
    assign issue_write = !bank_read && head_free;
    assign push_p2     = p2_push && (p2_bank == 2'(b));
    assign push_rewrite = rewrite_write && (rewrite_bank == 2'(b));

    assign live_after_pop = pop ? {1'b0, queue_live_q[b][1]} : queue_live_q[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce_q[b]      <= 1'b0;
        bank_we_q[b]      <= 1'b0;
        queue_live_q[b]   <= '0;
        queue_commit_q[b] <= 1'b0;
      end else begin
        bank_ce_q[b]      <= bank_read || issue_write;
        bank_we_q[b]      <= !bank_read;
        queue_commit_q[b] <= issue_write;
        if (push_p2 || push_rewrite) begin
          if (!live_after_pop[0]) begin
            queue_live_q[b] <= 2'b01;
          end else begin
            queue_live_q[b] <= 2'b11;
          end
        end else begin
          queue_live_q[b] <= live_after_pop;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (bank_read) begin
        bank_addr_q[b] <= read_addr[9:2];
      end else if (issue_write) begin
        bank_addr_q[b] <= pop ? queue_addr_q[b][1] : queue_addr_q[b][0];
      end
    end

    logic [7:0]   push_addr;
    logic [127:0] push_data;

    assign push_addr = push_p2 ? p2_addr_q[9:2] : rewrite_head.addr[9:2];
    assign push_data = push_p2 ? p2_data_q : rewrite_word;

    always_ff @(posedge clk) begin
      if (pop) begin
        queue_addr_q[b][0] <= queue_addr_q[b][1];
        queue_data_q[b][0] <= queue_data_q[b][1];
      end
      if ((push_p2 || push_rewrite) && !live_after_pop[0]) begin
        queue_addr_q[b][0] <= push_addr;
        queue_data_q[b][0] <= push_data;
      end
      if ((push_p2 || push_rewrite) && live_after_pop[0]) begin
        queue_addr_q[b][1] <= push_addr;
        queue_data_q[b][1] <= push_data;
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Banks and read data
  // ---------------------------------------------------------------------------

  logic [127:0] bank_rdata [4];

  for (genvar b = 0; b < 4; b++) begin : g_ram
    ram_sp_256x128 u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_ce_q[b]),
      .we      (bank_we_q[b]),
      .addr    (bank_addr_q[b]),
      .wdata   (queue_data_q[b][0]),
      .rdata   (bank_rdata[b])
    );
  end

  // Read tag and forwarded word, two stages to the read-data register
  logic [1:0]   r3_kind_q;
  logic [3:0]   r3_client_q;
  logic [11:0]  r3_count_q;
  logic [1:0]   r3_bank_q;
  logic         r3_forward_q;
  logic [127:0] r3_forward_data_q;

  logic [1:0]   r4_kind_q;
  logic [3:0]   r4_client_q;
  logic [11:0]  r4_count_q;
  logic [1:0]   r4_bank_q;
  logic         r4_forward_q;
  logic [127:0] r4_forward_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_kind_q <= '0;
      r4_kind_q <= '0;
    end else begin
      r3_kind_q <= read_kind;
      r4_kind_q <= r3_kind_q;
    end
  end

  always_ff @(posedge clk) begin
    r3_client_q       <= pick_read ? s2_client_q : cand_client_q;
    r3_count_q        <= cand_count_q;
    r3_bank_q         <= read_addr[1:0];
    r3_forward_q      <= forward;
    r3_forward_data_q <= forward_data;
    r4_client_q       <= r3_client_q;
    r4_count_q        <= r3_count_q;
    r4_bank_q         <= r3_bank_q;
    r4_forward_q      <= r3_forward_q;
    r4_forward_data_q <= r3_forward_data_q;
  end

  // Each pair of banks is muxed at its channel, then the pairs
  logic [127:0] pair_rdata [2];
  logic [127:0] read_data;

  assign pair_rdata[0] = r4_bank_q[0] ? bank_rdata[1] : bank_rdata[0];
  assign pair_rdata[1] = r4_bank_q[0] ? bank_rdata[3] : bank_rdata[2];
  assign read_data     = r4_bank_q[1] ? pair_rdata[1] : pair_rdata[0];

  logic [1:0]   rd_kind_q;
  logic [3:0]   rd_client_q;
  logic [11:0]  rd_count_q;
  logic [127:0] rd_data_q;
  logic [10:0]  rd_need_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_kind_q <= '0;
    end else begin
      rd_kind_q <= r4_kind_q;
    end
  end

  // Words from a returned descriptor to the next one, formed beside the
  // read-data register so that the next position needs no adder after it
  logic [13:0] r4_len;

  assign r4_len = r4_forward_q ? r4_forward_data_q[13:0] : read_data[13:0];

  always_ff @(posedge clk) begin
    rd_client_q <= r4_client_q;
    rd_count_q  <= r4_count_q;
    rd_data_q   <= r4_forward_q ? r4_forward_data_q : read_data;
    rd_need_q   <= 11'(r4_len[13:4]) + ((r4_len[3:0] != 4'd0) ? 11'd2 : 11'd1);
  end

  assign pb_word = rd_data_q;

  // Descriptor fields of a returned descriptor
  logic [13:0] rd_desc_len;
  logic [10:0] rd_desc_words;

  assign rd_desc_len   = rd_data_q[13:0];
  assign rd_desc_words = 11'(rd_desc_len[13:4]) + 11'(rd_desc_len[3:0] != 4'd0);


  // ---------------------------------------------------------------------------
  // Prefetch candidate
  // ---------------------------------------------------------------------------

  // A client wants its next descriptor while an entry is empty or the slot
  // leaves in this cycle, once the descriptor's position is known and the
  // descriptor is in the buffer, and the first data word of an entry's
  // packet once that word is in the buffer. The slot's word comes first.
  // The descriptor test holds the words beyond the next position in a
  // register and compares them with the length of a move in this cycle, so
  // a position that moves is chosen at once. The word flags are registered
  // and stand one cycle behind, so slot_new_q covers the cycle after the
  // slot changes, and ahead_new_q and after_new_q the cycle after an entry
  // behind it is issued or moves up.
  logic [N-1:0] first_visible_q;
  logic [N-1:0] ahead_visible_q;
  logic [N-1:0] after_visible_q;
  logic [N-1:0] want_first;
  logic [N-1:0] want_desc;
  logic [N-1:0] desc_there;
  logic [N-1:0] desc_pair;

  // Words pushed beyond the next descriptor, as it stands after this cycle,
  // and beyond the descriptors held; negative while that packet is still
  // being written
  logic [11:0]  slot_ahead  [N];
  logic [11:0]  behind_ahead [N];
  logic [11:0]  behind_after [N];

  for (genvar c = 0; c < N; c++) begin : g_ahead
    assign slot_ahead[c]   = visible_q[c] - slot_count_q[c];
    assign behind_ahead[c] = visible_q[c] - ahead_count_q[c];
    assign behind_after[c] = visible_q[c] - after_count_q[c];
  end

  logic cand_issue_desc;

  assign cand_issue_desc = prefetch_read && !cand_first_q;

  for (genvar c = 0; c < N; c++) begin : g_want
    logic room;

    assign room           = (slot_desc_q[c] == NONE) || (ahead_desc_q[c] == NONE) || (after_desc_q[c] == NONE);
    assign desc_open[c]   = active[c] && room && !skip_waiting[c] && !next_wait[c];
    assign first_open[c]  = active[c] && (slot_desc_q[c] != NONE) && (slot_word_q[c] == NONE) && !slot_skip_q[c];
    assign ahead_open[c]  = active[c] && (ahead_desc_q[c] != NONE) && (ahead_word_q[c] == NONE) && !ahead_skip_q[c];
    assign after_open[c]  = active[c] && (after_desc_q[c] != NONE) && (after_word_q[c] == NONE) && !after_skip_q[c];
    assign want_first[c]  = first_open[c] && first_visible_q[c] && !slot_new_q[c];
    assign desc_there[c]  = !desc_room_q[c][11] && (next_moving[c] ? there_moved[c] : (desc_room_q[c] != 12'd0));
    assign desc_pair[c]   = !pair_room_q[c][11] && (next_moving[c] ? pair_moved_ok[c] : (pair_room_q[c] != 12'd0));
    assign want_desc[c]   = active[c] && (room || slot_leaving[c]) && !skip_waiting[c] && (!next_wait[c] || next_moving[c]) && desc_there[c];
    assign cand_word_open[c] = (first_open[c] && (cand_count_q == slot_count_q[c]))
                          || (ahead_open[c] && (cand_count_q == ahead_count_q[c]))
                          || (after_open[c] && (cand_count_q == after_count_q[c]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_visible_q[c] <= 1'b0;
        ahead_visible_q[c] <= 1'b0;
        after_visible_q[c] <= 1'b0;
      end else begin
        first_visible_q[c] <= !slot_ahead[c][11] && (slot_ahead[c] > 12'd1);
        ahead_visible_q[c] <= !behind_ahead[c][11] && (behind_ahead[c] > 12'd1);
        after_visible_q[c] <= !behind_after[c][11] && (behind_after[c] > 12'd1);
      end
    end
  end

  // Round robin from choose_next_q over the clients that want a read
  logic [15:0]  want_other;
  logic [N-1:0] want_word_ok;
  logic [N-1:0] want_ahead;
  logic [N-1:0] want_after;
  logic [N-1:0] want_desc_ok;

  // The candidate's own kind of read is left out for its client, whose
  // state changes if it issues in this cycle
  for (genvar c = 0; c < N; c++) begin : g_want_ok
    logic cand_here;

    assign cand_here       = cand_valid_q && (cand_client_q == 4'(c));
    assign want_ahead[c]   = ahead_open[c] && ahead_visible_q[c] && !ahead_new_q[c];
    assign want_after[c]   = after_open[c] && after_visible_q[c] && !after_new_q[c];
    assign want_word_ok[c] = (want_first[c] || want_ahead[c] || want_after[c]) && !(cand_here && cand_first_q);
    assign want_desc_ok[c] = want_desc[c] && !(cand_here && !cand_first_q && !next_moving[c]);
  end

  logic [31:0] want_twice;
  logic [31:0] want_rotated;
  logic [3:0]  choose_next_q;
  logic        choose_valid;
  logic [3:0]  choose;

  always_comb begin
    want_other = '0;
    for (int c = 0; c < N; c++) begin
      want_other[c] = want_word_ok[c] || want_desc_ok[c];
    end
  end

  assign want_twice   = {want_other, want_other};
  assign want_rotated = want_twice >> choose_next_q;

  always_comb begin
    choose_valid = 1'b0;
    choose       = '0;
    for (int i = 15; i >= 0; i--) begin
      if (want_rotated[i]) begin
        choose_valid = 1'b1;
        choose       = choose_next_q + 4'(i);
      end
    end
  end

  logic        choose_first;
  logic        choose_pair;
  logic [9:0]  choose_addr;
  logic [9:0]  choose_base;
  logic [9:0]  choose_last;
  logic [11:0] choose_count;

  always_comb begin
    choose_first = 1'b0;
    choose_pair  = 1'b0;
    choose_addr  = '0;
    choose_base  = '0;
    choose_last  = '0;
    choose_count = '0;
    for (int c = 0; c < N; c++) begin
      if (choose == 4'(c)) begin
        choose_first = (want_first[c] && want_word_ok[c]) || !want_desc_ok[c];
        choose_pair  = desc_pair[c];
        choose_base  = region_base[c];
        choose_last  = region_last_q[c];
        if (want_first[c] && want_word_ok[c]) begin
          choose_addr  = slot_first_q[c];
          choose_count = slot_count_q[c];
        end else if (want_desc_ok[c]) begin
          choose_addr  = choose_next_addr[c];
          choose_count = choose_next_count[c];
        end else if (want_ahead[c]) begin
          choose_addr  = ahead_first_q[c];
          choose_count = ahead_count_q[c];
        end else begin
          choose_addr  = after_first_q[c];
          choose_count = after_count_q[c];
        end
      end
    end
  end

  // A descriptor that issues is followed at once by its first data word
  // when that word is already in the buffer. Otherwise a candidate that
  // issues or lapses is replaced, and one that waits for the pick's read
  // is kept.
  logic       cand_follow;
  logic       cand_replace;
  logic [9:0] cand_next_addr;

  assign cand_follow    = cand_issue_desc && cand_pair_q;
  assign cand_replace   = prefetch_read || !cand_valid_q || !cand_still;
  assign cand_next_addr = region_next(cand_addr_q, cand_base_q, cand_last_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid_q  <= 1'b0;
      choose_next_q <= '0;
    end else if (cand_follow) begin
      cand_valid_q <= 1'b1;
    end else if (cand_replace) begin
      cand_valid_q <= choose_valid;
      if (choose_valid) begin
        choose_next_q <= choose + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cand_follow) begin
      cand_first_q <= 1'b1;
      cand_addr_q  <= cand_next_addr;
    end else if (cand_replace) begin
      cand_client_q <= choose;
      cand_first_q  <= choose_first;
      cand_pair_q   <= choose_pair;
      cand_addr_q   <= choose_addr;
      cand_base_q   <= choose_base;
      cand_last_q   <= choose_last;
      cand_count_q  <= choose_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Reader state per client
  // ---------------------------------------------------------------------------

  logic [N-1:0] xoff_q;

  for (genvar c = 0; c < N; c++) begin : g_reader

    logic        picked;
    logic        read_now;
    logic        start_now;
    logic        desc_issue;
    logic        desc_back;
    logic        desc_skip;
    logic        first_issue;
    logic        first_back;
    logic        event_slot;
    logic        event_frame;
    logic        cut_slot;
    logic        slot_drop;
    logic        slot_taken;
    logic [11:0] release_count;
    logic [11:0] room_q;
    logic [9:0]  next_read_addr;

    assign next_read_addr = region_next(start_now ? slot_first_q[c] : read_addr_q[c], region_base[c], region_last_q[c]);

    assign picked      = seq_valid && (s2_client_q == 4'(c));
    assign read_now    = picked && seq_read;
    assign start_now   = picked && seq_start;
    assign desc_issue  = cand_issue_desc && (cand_client_q == 4'(c)) && (slot_desc_q[c] == NONE);
    assign desc_back   = (rd_kind_q == READ_DESC) && (rd_client_q == 4'(c)) && (slot_desc_q[c] == PENDING) && (rd_count_q == slot_count_q[c]);
    assign first_issue = prefetch_read && cand_first_q && (cand_client_q == 4'(c)) && first_open[c] && (cand_count_q == slot_count_q[c]);
    assign first_back  = (rd_kind_q == READ_FIRST) && (rd_client_q == 4'(c)) && (slot_word_q[c] == PENDING) && (rd_count_q == slot_count_q[c]);
    assign desc_skip   = desc_back && (rd_data_q[DESC_SKIP] || slot_skip_q[c]);
    assign event_slot  = event_valid_q && (event_q.client == 4'(c)) && (slot_desc_q[c] != NONE) && (event_q.count == slot_count_q[c]);
    assign event_frame = event_valid_q && (event_q.client == 4'(c)) && frame_valid_q[c] && (event_q.count == frame_count_q[c]);
    assign cut_slot    = abort_now && !abort_started && (pk_client_q == 4'(c))
                       && (((slot_desc_q[c] != NONE) && (slot_count_q[c] == pk_desc_count_q)) || (desc_issue && (cand_count_q == pk_desc_count_q)));
    assign slot_drop   = desc_skip || ((slot_desc_q[c] == HELD) && slot_skip_q[c]);
    assign slot_taken  = start_now || slot_drop;
    assign slot_leaving[c] = slot_taken;

    // The same events for the two entries behind the slot
    logic ahead_issue;
    logic ahead_back;
    logic ahead_skip;
    logic ahead_first_issue;
    logic ahead_first_back;
    logic event_ahead;
    logic cut_ahead;
    logic ahead_drop;

    assign ahead_issue       = cand_issue_desc && (cand_client_q == 4'(c)) && (slot_desc_q[c] != NONE) && (ahead_desc_q[c] == NONE);
    assign ahead_back        = (rd_kind_q == READ_DESC) && (rd_client_q == 4'(c)) && (ahead_desc_q[c] == PENDING) && (rd_count_q == ahead_count_q[c]);
    assign ahead_first_issue = prefetch_read && cand_first_q && (cand_client_q == 4'(c)) && ahead_open[c] && (cand_count_q == ahead_count_q[c]);
    assign ahead_first_back  = (rd_kind_q == READ_FIRST) && (rd_client_q == 4'(c)) && (ahead_word_q[c] == PENDING) && (rd_count_q == ahead_count_q[c]);
    assign ahead_skip        = ahead_back && (rd_data_q[DESC_SKIP] || ahead_skip_q[c]);
    assign event_ahead       = event_valid_q && (event_q.client == 4'(c)) && (ahead_desc_q[c] != NONE) && (event_q.count == ahead_count_q[c]);
    assign cut_ahead         = abort_now && !abort_started && (pk_client_q == 4'(c))
                             && (((ahead_desc_q[c] != NONE) && (ahead_count_q[c] == pk_desc_count_q)) || (ahead_issue && (cand_count_q == pk_desc_count_q)));

    logic after_issue;
    logic after_back;
    logic after_skip;
    logic after_first_issue;
    logic after_first_back;
    logic event_after;
    logic cut_after;
    logic after_drop;

    assign after_issue       = cand_issue_desc && (cand_client_q == 4'(c)) && (slot_desc_q[c] != NONE) && (ahead_desc_q[c] != NONE);
    assign after_back        = (rd_kind_q == READ_DESC) && (rd_client_q == 4'(c)) && (after_desc_q[c] == PENDING) && (rd_count_q == after_count_q[c]);
    assign after_first_issue = prefetch_read && cand_first_q && (cand_client_q == 4'(c)) && after_open[c] && (cand_count_q == after_count_q[c]);
    assign after_first_back  = (rd_kind_q == READ_FIRST) && (rd_client_q == 4'(c)) && (after_word_q[c] == PENDING) && (rd_count_q == after_count_q[c]);
    assign after_skip        = after_back && (rd_data_q[DESC_SKIP] || after_skip_q[c]);
    assign event_after       = event_valid_q && (event_q.client == 4'(c)) && (after_desc_q[c] != NONE) && (event_q.count == after_count_q[c]);
    assign cut_after         = abort_now && !abort_started && (pk_client_q == 4'(c))
                             && (((after_desc_q[c] != NONE) && (after_count_q[c] == pk_desc_count_q)) || (after_issue && (cand_count_q == pk_desc_count_q)));

    // One entry leaves per cycle. An entry to be skipped behind one that
    // leaves keeps its skip flag and leaves a cycle later from its new place.
    assign ahead_drop = !slot_taken && (ahead_skip || ((ahead_desc_q[c] == HELD) && ahead_skip_q[c]));
    assign after_drop = !slot_taken && !ahead_drop && (after_skip || ((after_desc_q[c] == HELD) && after_skip_q[c]));

    // Each entry's first data word has a store of its own in the
    // encapsulator: a new entry takes the store that no other entry holds
    logic [1:0] free_store;

    always_comb begin
      free_store = 2'd0;
      for (int k = 2; k >= 0; k--) begin
        if (!((slot_desc_q[c] != NONE) && (slot_store_q[c] == 2'(k)))
            && !((ahead_desc_q[c] != NONE) && (ahead_store_q[c] == 2'(k)))
            && !((after_desc_q[c] != NONE) && (after_store_q[c] == 2'(k)))) begin
          free_store = 2'(k);
        end
      end
    end

    assign first_landed[c] = first_back || ahead_first_back || after_first_back;

    assign desc_held[c] = ((slot_desc_q[c] != NONE) && (slot_count_q[c] == rewrite_head.count))
                        || ((ahead_desc_q[c] != NONE) && (ahead_count_q[c] == rewrite_head.count))
                        || ((after_desc_q[c] != NONE) && (after_count_q[c] == rewrite_head.count))
                        || (frame_valid_q[c] && (frame_count_q[c] == rewrite_head.count));
    assign first_store[c]  = first_back ? slot_store_q[c] : ahead_first_back ? ahead_store_q[c] : after_store_q[c];

    // Next descriptor. Its position moves on as soon as the length of the
    // descriptor there is known: from its own return, from the NEXT field of
    // the descriptor before it, or from its admission while the reader waits
    // for it. A lone client's reads then overlap instead of forming a chain.
    logic        next_issued_q;
    logic        need_known_q;
    logic [10:0] need_q;
    logic        last_valid_q;
    logic [11:0] last_count_q;
    logic        own_need;
    logic        told_need;
    logic        admitted_need;
    logic        need_now_valid;
    logic [10:0] need_now;
    logic        next_issue;
    logic        next_move;
    logic [9:0]  next_addr_step;

    // A returning descriptor's place against the next position, compared a
    // cycle ahead from the read tag
    logic        ret_here;
    logic        own_q;
    logic        told_q;
    logic [11:0] last_count_d;
    logic        last_valid_d;

    assign ret_here     = (r4_kind_q == READ_DESC) && (r4_client_q == 4'(c)) && active[c]
                        && (((slot_desc_q[c] == PENDING) && (slot_count_q[c] == r4_count_q))
                            || ((ahead_desc_q[c] == PENDING) && (ahead_count_q[c] == r4_count_q))
                            || ((after_desc_q[c] == PENDING) && (after_count_q[c] == r4_count_q)));
    assign last_count_d = next_move ? next_count_q[c] : last_count_q;
    assign last_valid_d = active[c] && (next_move || last_valid_q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        own_q  <= 1'b0;
        told_q <= 1'b0;
      end else begin
        own_q  <= ret_here && (r4_count_q == next_count_d[c]);
        told_q <= ret_here && last_valid_d && (r4_count_q == last_count_d);
      end
    end

    assign own_need      = active[c] && own_q;
    assign told_need     = active[c] && told_q && rd_data_q[DESC_NEXT_VALID];
    assign admitted_need = p2_new_q && (p2_client_q == 4'(c)) && (alloc_count_q[c] == next_count_q[c]);
    assign next_issue    = cand_issue_desc && (cand_client_q == 4'(c));

    always_comb begin
      need_now_valid = 1'b1;
      if (need_known_q) begin
        need_now = need_q;
      end else if (own_need) begin
        need_now = rd_need_q;
      end else if (told_need) begin
        need_now = rd_data_q[DESC_NEXT +: 11];
      end else if (admitted_need) begin
        need_now = p2_need_q;
      end else begin
        need_now       = '0;
        need_now_valid = 1'b0;
      end
    end

    assign next_move = (next_issued_q || next_issue) && need_now_valid;

    assign next_count_d[c] = !active[c] ? 12'd0 : next_move ? next_count_q[c] + 12'(need_now) : next_count_q[c];
    assign next_addr_d[c]  = next_move ? next_addr_step : next_addr_q[c];
    assign next_addr_step  = region_step(next_addr_q[c], need_now, region_last_q[c], region_size[c]);

    // The chooser takes the candidate as issuing. Where it does not issue,
    // the candidate is kept and this choice is not used, and where it
    // lapses the chosen position fails cand_still and is chosen again.
    logic cand_desc_here;

    assign cand_desc_here  = cand_valid_q && !cand_first_q && (cand_client_q == 4'(c));
    assign next_moving[c]  = (next_issued_q || cand_desc_here) && need_now_valid;

    // Whether the moved position's descriptor, and the word after it, are
    // in the buffer, compared for each source of the length so that the
    // source only selects
    always_comb begin
      if (need_known_q) begin
        there_moved[c]   = desc_room_q[c] > 12'(need_q);
        pair_moved_ok[c] = pair_room_q[c] > 12'(need_q);
      end else if (own_need) begin
        there_moved[c]   = desc_room_q[c] > 12'(rd_need_q);
        pair_moved_ok[c] = pair_room_q[c] > 12'(rd_need_q);
      end else if (told_need) begin
        there_moved[c]   = desc_room_q[c] > 12'(rd_data_q[DESC_NEXT +: 11]);
        pair_moved_ok[c] = pair_room_q[c] > 12'(rd_data_q[DESC_NEXT +: 11]);
      end else begin
        there_moved[c]   = desc_room_q[c] > 12'(p2_need_q);
        pair_moved_ok[c] = pair_room_q[c] > 12'(p2_need_q);
      end
    end
    assign choose_next_count[c] = next_moving[c] ? next_count_q[c] + 12'(need_now) : next_count_q[c];
    assign choose_next_addr[c]  = next_moving[c] ? next_addr_step : next_addr_q[c];

    // Words in the buffer beyond the next descriptor, formed for both
    // positions so that the late move only selects. The word that stage two
    // offers counts if its bank queue has room. Where it is dropped instead,
    // the client is being cut or disabled, and its count then jumps past
    // that word or the reader restarts.
    logic        room_word;
    logic [11:0] room_stay;
    logic [11:0] room_moved;
    logic [11:0] pair_moved;

    assign room_word  = p2_valid_q && (p2_client_q == 4'(c)) && queue_room[p2_bank];
    assign room_stay  = !active[c] ? 12'd0 : room_word ? visible_q[c] - next_count_q[c] + 12'd1 : visible_q[c] - next_count_q[c];
    assign room_moved = room_stay - 12'(need_now);
    assign pair_moved = room_stay + ~12'(need_now);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        desc_room_q[c] <= '0;
        pair_room_q[c] <= '0;
      end else if (next_move && active[c]) begin
        desc_room_q[c] <= room_moved;
        pair_room_q[c] <= pair_moved;
      end else begin
        desc_room_q[c] <= room_stay;
        pair_room_q[c] <= room_stay - 12'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_count_q[c]  <= '0;
        next_addr_q[c]   <= '0;
        next_issued_q    <= 1'b0;
        need_known_q     <= 1'b0;
        last_valid_q     <= 1'b0;
      end else if (!active[c]) begin
        next_count_q[c]  <= '0;
        next_addr_q[c]   <= region_base[c];
        next_issued_q    <= 1'b0;
        need_known_q     <= 1'b0;
        last_valid_q     <= 1'b0;
      end else if (next_move) begin
        next_count_q[c]  <= next_count_d[c];
        next_addr_q[c]   <= next_addr_d[c];
        next_issued_q    <= 1'b0;
        need_known_q     <= own_need && rd_data_q[DESC_NEXT_VALID];
        last_valid_q     <= 1'b1;
      end else begin
        next_issued_q    <= next_issued_q || next_issue;
        need_known_q     <= need_now_valid;
      end
    end

    // The descriptor before the next one, whose NEXT field gives the next
    // one's length. A descriptor that returns where the reader waits also
    // gives the length of the one after it.
    always_ff @(posedge clk) begin
      if (next_move) begin
        last_count_q <= next_count_q[c];
      end
    end

    always_ff @(posedge clk) begin
      if (next_move) begin
        need_q <= rd_data_q[DESC_NEXT +: 11];
      end else begin
        need_q <= need_now;
      end
    end

    assign next_wait[c] = next_issued_q;

    // Entry behind the slot, with this cycle's changes
    logic [1:0]  ahead_desc_next;
    logic [1:0]  ahead_word_next;
    logic        ahead_skip_next;
    logic        ahead_done_next;
    logic [11:0] ahead_count_next;
    logic [9:0]  ahead_addr_next;
    logic [9:0]  ahead_first_next;
    logic [11:0] ahead_end_next;
    logic [13:0] ahead_len_next;
    logic        ahead_pfi_next;
    logic [7:0]  ahead_upi_next;
    logic [31:0] ahead_fcs_next;
    logic [1:0]  ahead_store_next;

    always_comb begin
      ahead_desc_next  = ahead_desc_q[c];
      ahead_word_next  = ahead_word_q[c];
      ahead_skip_next  = ahead_skip_q[c];
      ahead_done_next  = ahead_done_q[c];
      ahead_count_next = ahead_count_q[c];
      ahead_addr_next  = ahead_addr_q[c];
      ahead_first_next = ahead_first_q[c];
      ahead_end_next   = ahead_end_q[c];
      ahead_len_next   = ahead_len_q[c];
      ahead_pfi_next   = ahead_pfi_q[c];
      ahead_upi_next   = ahead_upi_q[c];
      ahead_fcs_next   = ahead_fcs_q[c];
      ahead_store_next = ahead_store_q[c];

      if (ahead_issue) begin
        ahead_desc_next  = PENDING;
        ahead_skip_next  = cut_ahead;
        ahead_done_next  = 1'b0;
        ahead_count_next = cand_count_q;
        ahead_addr_next  = cand_addr_q;
        ahead_first_next = cand_next_addr;
        ahead_store_next = free_store;
      end else begin
        if (ahead_back) begin
          ahead_desc_next = HELD;
        end
        if (cut_ahead || (ahead_back && rd_data_q[DESC_SKIP])) begin
          ahead_skip_next = 1'b1;
        end
        if (event_ahead || (ahead_back && rd_data_q[DESC_FCS_VALID])) begin
          ahead_done_next = 1'b1;
        end
      end

      if (ahead_first_issue) begin
        ahead_word_next = PENDING;
      end else if (ahead_first_back) begin
        ahead_word_next = HELD;
      end

      if (ahead_back) begin
        ahead_end_next = ahead_count_q[c] + 12'(rd_desc_words) + 12'd1;
        ahead_len_next = rd_desc_len;
        ahead_pfi_next = rd_data_q[16];
        ahead_upi_next = rd_data_q[31:24];
      end
      if (event_ahead) begin
        ahead_fcs_next = event_q.fcs;
      end else if (ahead_back && rd_data_q[DESC_FCS_VALID]) begin
        ahead_fcs_next = rd_data_q[63:32];
      end
    end

    // Entry behind that one, with this cycle's changes
    logic [1:0]  after_desc_next;
    logic [1:0]  after_word_next;
    logic        after_skip_next;
    logic        after_done_next;
    logic [11:0] after_count_next;
    logic [9:0]  after_addr_next;
    logic [9:0]  after_first_next;
    logic [11:0] after_end_next;
    logic [13:0] after_len_next;
    logic        after_pfi_next;
    logic [7:0]  after_upi_next;
    logic [31:0] after_fcs_next;
    logic [1:0]  after_store_next;

    always_comb begin
      after_desc_next  = after_desc_q[c];
      after_word_next  = after_word_q[c];
      after_skip_next  = after_skip_q[c];
      after_done_next  = after_done_q[c];
      after_count_next = after_count_q[c];
      after_addr_next  = after_addr_q[c];
      after_first_next = after_first_q[c];
      after_end_next   = after_end_q[c];
      after_len_next   = after_len_q[c];
      after_pfi_next   = after_pfi_q[c];
      after_upi_next   = after_upi_q[c];
      after_fcs_next   = after_fcs_q[c];
      after_store_next = after_store_q[c];

      if (after_issue) begin
        after_desc_next  = PENDING;
        after_skip_next  = cut_after;
        after_done_next  = 1'b0;
        after_count_next = cand_count_q;
        after_addr_next  = cand_addr_q;
        after_first_next = cand_next_addr;
        after_store_next = free_store;
      end else begin
        if (after_back) begin
          after_desc_next = HELD;
        end
        if (cut_after || (after_back && rd_data_q[DESC_SKIP])) begin
          after_skip_next = 1'b1;
        end
        if (event_after || (after_back && rd_data_q[DESC_FCS_VALID])) begin
          after_done_next = 1'b1;
        end
      end

      if (after_first_issue) begin
        after_word_next = PENDING;
      end else if (after_first_back) begin
        after_word_next = HELD;
      end

      if (after_back) begin
        after_end_next = after_count_q[c] + 12'(rd_desc_words) + 12'd1;
        after_len_next = rd_desc_len;
        after_pfi_next = rd_data_q[16];
        after_upi_next = rd_data_q[31:24];
      end
      if (event_after) begin
        after_fcs_next = event_q.fcs;
      end else if (after_back && rd_data_q[DESC_FCS_VALID]) begin
        after_fcs_next = rd_data_q[63:32];
      end
    end

    // The entries move up when the slot is taken or the entry behind it
    // leaves
    logic ahead_moves;

    assign ahead_moves = slot_taken || ahead_drop;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ahead_desc_q[c] <= NONE;
        ahead_word_q[c] <= NONE;
        ahead_skip_q[c] <= 1'b0;
        ahead_done_q[c] <= 1'b0;
        after_desc_q[c] <= NONE;
        after_word_q[c] <= NONE;
        after_skip_q[c] <= 1'b0;
        after_done_q[c] <= 1'b0;
      end else if (!active[c]) begin
        ahead_desc_q[c] <= NONE;
        ahead_word_q[c] <= NONE;
        ahead_skip_q[c] <= 1'b0;
        ahead_done_q[c] <= 1'b0;
        after_desc_q[c] <= NONE;
        after_word_q[c] <= NONE;
        after_skip_q[c] <= 1'b0;
        after_done_q[c] <= 1'b0;
      end else if (ahead_moves) begin
        ahead_desc_q[c] <= after_desc_next;
        ahead_word_q[c] <= after_word_next;
        ahead_skip_q[c] <= after_skip_next;
        ahead_done_q[c] <= after_done_next;
        after_desc_q[c] <= NONE;
        after_word_q[c] <= NONE;
        after_skip_q[c] <= 1'b0;
        after_done_q[c] <= 1'b0;
      end else begin
        ahead_desc_q[c] <= ahead_desc_next;
        ahead_word_q[c] <= ahead_word_next;
        ahead_skip_q[c] <= ahead_skip_next;
        ahead_done_q[c] <= ahead_done_next;
        if (after_drop) begin
          after_desc_q[c] <= NONE;
          after_word_q[c] <= NONE;
          after_skip_q[c] <= 1'b0;
          after_done_q[c] <= 1'b0;
        end else begin
          after_desc_q[c] <= after_desc_next;
          after_word_q[c] <= after_word_next;
          after_skip_q[c] <= after_skip_next;
          after_done_q[c] <= after_done_next;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (ahead_moves) begin
        ahead_count_q[c] <= after_count_next;
        ahead_addr_q[c]  <= after_addr_next;
        ahead_first_q[c] <= after_first_next;
        ahead_end_q[c]   <= after_end_next;
        ahead_len_q[c]   <= after_len_next;
        ahead_pfi_q[c]   <= after_pfi_next;
        ahead_upi_q[c]   <= after_upi_next;
        ahead_fcs_q[c]   <= after_fcs_next;
        ahead_store_q[c] <= after_store_next;
      end else begin
        ahead_count_q[c] <= ahead_count_next;
        ahead_addr_q[c]  <= ahead_addr_next;
        ahead_first_q[c] <= ahead_first_next;
        ahead_end_q[c]   <= ahead_end_next;
        ahead_len_q[c]   <= ahead_len_next;
        ahead_pfi_q[c]   <= ahead_pfi_next;
        ahead_upi_q[c]   <= ahead_upi_next;
        ahead_fcs_q[c]   <= ahead_fcs_next;
        ahead_store_q[c] <= ahead_store_next;
      end
      after_count_q[c] <= after_count_next;
      after_addr_q[c]  <= after_addr_next;
      after_first_q[c] <= after_first_next;
      after_end_q[c]   <= after_end_next;
      after_len_q[c]   <= after_len_next;
      after_pfi_q[c]   <= after_pfi_next;
      after_upi_q[c]   <= after_upi_next;
      after_fcs_q[c]   <= after_fcs_next;
      after_store_q[c] <= after_store_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ahead_new_q[c] <= 1'b0;
        after_new_q[c] <= 1'b0;
      end else begin
        ahead_new_q[c] <= ahead_issue || ahead_moves;
        after_new_q[c] <= after_issue;
      end
    end

    // Prefetch slot state. A slot taken by a start or a drop is replaced by
    // the entry behind it.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_desc_q[c] <= NONE;
        slot_skip_q[c] <= 1'b0;
        slot_done_q[c] <= 1'b0;
      end else if (!active[c]) begin
        slot_desc_q[c] <= NONE;
        slot_skip_q[c] <= 1'b0;
        slot_done_q[c] <= 1'b0;
      end else if (slot_taken) begin
        slot_desc_q[c] <= ahead_desc_next;
        slot_skip_q[c] <= ahead_skip_next;
        slot_done_q[c] <= ahead_done_next;
      end else begin
        if (desc_issue) begin
          slot_desc_q[c] <= PENDING;
          slot_done_q[c] <= 1'b0;
          slot_skip_q[c] <= cut_slot;
        end else if (desc_back) begin
          slot_desc_q[c] <= HELD;
        end
        if (cut_slot && !desc_issue) begin
          slot_skip_q[c] <= 1'b1;
        end
        if (event_slot || (desc_back && rd_data_q[DESC_FCS_VALID])) begin
          slot_done_q[c] <= 1'b1;
        end
      end
    end

    // The first data word itself is kept by the encapsulator
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_word_q[c] <= NONE;
      end else if (!active[c]) begin
        slot_word_q[c] <= NONE;
      end else if (slot_taken) begin
        slot_word_q[c] <= ahead_word_next;
      end else if (first_issue) begin
        slot_word_q[c] <= PENDING;
      end else if (first_back) begin
        slot_word_q[c] <= HELD;
      end
    end

    // First data word read issued in the previous cycle
    logic word_young_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_young_q <= 1'b0;
      end else begin
        word_young_q <= first_issue || ahead_first_issue;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_new_q[c] <= 1'b0;
      end else begin
        slot_new_q[c] <= desc_issue || slot_taken;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_taken) begin
        slot_count_q[c] <= ahead_count_next;
        slot_addr_q[c]  <= ahead_addr_next;
        slot_first_q[c] <= ahead_first_next;
        slot_end_q[c]   <= ahead_end_next;
        slot_len_q[c]   <= ahead_len_next;
        slot_pfi_q[c]   <= ahead_pfi_next;
        slot_upi_q[c]   <= ahead_upi_next;
        slot_fcs_q[c]   <= ahead_fcs_next;
        slot_store_q[c] <= ahead_store_next;
      end else begin
        if (desc_issue) begin
          slot_count_q[c]  <= cand_count_q;
          slot_addr_q[c]   <= cand_addr_q;
          slot_first_q[c]  <= cand_next_addr;
          slot_store_q[c]  <= free_store;
        end
        if (desc_back) begin
          slot_end_q[c] <= slot_count_q[c] + 12'(rd_desc_words) + 12'd1;
          slot_len_q[c] <= rd_desc_len;
          slot_pfi_q[c] <= rd_data_q[16];
          slot_upi_q[c] <= rd_data_q[31:24];
        end
        if (event_slot) begin
          slot_fcs_q[c] <= event_q.fcs;
        end else if (desc_back && rd_data_q[DESC_FCS_VALID]) begin
          slot_fcs_q[c] <= rd_data_q[63:32];
        end
      end
    end

    // Frame in progress
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frame_valid_q[c] <= 1'b0;
        frame_count_q[c] <= '0;
        read_count_q[c]  <= '0;
        read_addr_q[c]   <= '0;
        frame_end_q[c]   <= '0;
      end else if (!active[c]) begin
        frame_valid_q[c] <= 1'b0;
        frame_count_q[c] <= '0;
        read_count_q[c]  <= '0;
        read_addr_q[c]   <= '0;
        frame_end_q[c]   <= '0;
      end else if (start_now) begin
        frame_valid_q[c] <= 1'b1;
        frame_count_q[c] <= slot_count_q[c];
        read_count_q[c]  <= slot_count_q[c] + 12'd2;
        read_addr_q[c]   <= next_read_addr;
        frame_end_q[c]   <= slot_end_q[c];
      end else if (read_now) begin
        read_count_q[c] <= read_count_q[c] + 12'd1;
        read_addr_q[c]  <= next_read_addr;
      end
    end

    always_ff @(posedge clk) begin
      if (start_now) begin
        frame_fcs_q[c] <= event_slot ? event_q.fcs : slot_fcs_q[c];
      end else if (event_frame) begin
        frame_fcs_q[c] <= event_q.fcs;
      end
    end

    // Start allowed once the descriptor is held, the first data word is held
    // or was read two cycles or more before this one, and the packet is
    // complete or has its cut-through words in. A word read that early lands
    // in its store no later than the start's own S2 cycle, two cycles before
    // S4 reads the store, and while the slot still matches its count.
    logic word_due;

    assign word_due = (slot_word_q[c] == HELD) || ((slot_word_q[c] == PENDING) && !word_young_q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q[c] <= 1'b0;
      end else begin
        ready_q[c] <= active[c] && !slot_taken && !cut_slot && !slot_skip_q[c]
                   && (slot_desc_q[c] == HELD) && word_due
                   && (slot_done_q[c] || event_slot
                       || (((slot_end_q[c] - slot_count_q[c]) > 12'(CUT_THROUGH + 1))
                           && !slot_ahead[c][11] && (slot_ahead[c] > 12'(CUT_THROUGH))));
      end
    end

    // Words before the oldest word still needed are free
    always_comb begin
      if (read_count_q[c] != frame_end_q[c]) begin
        release_count = read_count_q[c];
      end else if (slot_desc_q[c] != NONE) begin
        release_count = slot_count_q[c];
      end else begin
        release_count = next_count_q[c];
      end
    end

    // The region's end beyond the oldest word, one cycle ahead of free_q
    always_ff @(posedge clk) begin
      room_q <= release_count + {1'b0, region_size[c]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_q[c] <= '0;
      end else if (!active[c]) begin
        free_q[c] <= '0;
      end else begin
        free_q[c] <= 11'(room_q - alloc_count_q[c]);
      end
    end

    // XOFF leaves as a plain register, all ones while the ingress is in reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        xoff_q[c] <= 1'b1;
      end else begin
        xoff_q[c] <= !ing_rst_n || !active[c] || (free_q[c] < cfg_xoff_words[c*11 +: 11]);
      end
    end

  end


  // ---------------------------------------------------------------------------
  // Outputs to the encapsulator
  // ---------------------------------------------------------------------------

  // Slot fields for the pick in S2, looked up in S1
  logic [13:0] s1_len;
  logic        s1_pfi;
  logic [7:0]  s1_upi;

  always_comb begin
    s1_len = '0;
    s1_pfi = 1'b0;
    s1_upi = '0;
    for (int c = 0; c < N; c++) begin
      if (pick_client == 4'(c)) begin
        s1_len = slot_len_q[c];
        s1_pfi = slot_pfi_q[c];
        s1_upi = slot_upi_q[c];
      end
    end
  end

  logic [13:0] s2_len_q;
  logic        s2_pfi_q;
  logic [7:0]  s2_upi_q;

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      s2_len_q <= s1_len;
      s2_pfi_q <= s1_pfi;
      s2_upi_q <= s1_upi;
    end
  end

  assign pf_ready = bit_of(ready_q, s2_client_q);
  always_comb begin
    pf_store = '0;
    for (int c = 0; c < N; c++) begin
      if (s2_client_q == 4'(c)) begin
        pf_store = slot_store_q[c];
      end
    end
  end
  assign pf_len   = s2_len_q;
  assign pf_pfi   = s2_pfi_q;
  assign pf_upi   = s2_upi_q;

  // pFCS of the frame in progress at S2, delivered with the read data
  logic [31:0] s2_fcs;
  logic [31:0] s3_fcs_q;
  logic [31:0] s4_fcs_q;
  logic [31:0] fcs_q;

  always_comb begin
    s2_fcs = '0;
    for (int c = 0; c < N; c++) begin
      if (s2_client_q == 4'(c)) begin
        s2_fcs = frame_fcs_q[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    s3_fcs_q <= s2_fcs;
    s4_fcs_q <= s3_fcs_q;
    fcs_q    <= s4_fcs_q;
  end

  assign pb_fcs = fcs_q;

  // The read-data register holds the first data word of one of a client's
  // entries, for the store that pb_store names
  assign pb_first = first_landed;

  always_comb begin
    pb_store = '0;
    for (int c = 0; c < N; c++) begin
      if (rd_client_q == 4'(c)) begin
        pb_store = first_store[c];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Flow control
  // ---------------------------------------------------------------------------

  always_comb begin
    xoff = '1;
    for (int c = 0; c < N; c++) begin
      xoff[c] = xoff_q[c];
    end
  end

endmodule
