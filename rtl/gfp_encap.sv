// -----------------------------------------------------------------------------
// gfp_encap.sv : GFP-F framing, scrambling and byte packing
// -----------------------------------------------------------------------------

module gfp_encap #(
  parameter int NUM_CLIENTS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   egr_rst_n,
  input  logic                   scan_en,

  input  logic [NUM_CLIENTS-1:0] cfg_enable,
  input  logic [NUM_CLIENTS-1:0] client_live,

  input  logic                   pick_valid,
  input  logic [3:0]             pick_client,

  output logic                   seq_valid,
  output logic                   seq_read,
  output logic                   seq_start,
  input  logic                   pf_ready,
  input  logic [1:0]             pf_store,
  input  logic [13:0]            pf_len,
  input  logic                   pf_pfi,
  input  logic [7:0]             pf_upi,
  input  logic [127:0]           pb_word,
  input  logic [31:0]            pb_fcs,
  input  logic [NUM_CLIENTS-1:0] pb_first,
  input  logic [1:0]             pb_store,

  output logic                   stg_wr_valid,
  output logic [3:0]             stg_wr_client,
  output logic [127:0]           stg_wr_data,
  output logic [NUM_CLIENTS-1:0] ev_frame
);

  localparam int N = NUM_CLIENTS;

  // Core header scrambling word, B6 first
  localparam logic [31:0] CORE_MASK = 32'hB6AB31E0;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  // CRC-16 (x^16 + x^12 + x^5 + 1), initial value zero, MSB first
  function automatic logic [15:0] crc16(input logic [15:0] data);
    logic [15:0] crc;
    logic        feedback;
    crc = '0;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc      = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  // Byte k of a 32-bit field sent most significant byte first
  function automatic logic [7:0] field_byte(input logic [31:0] field, input logic [1:0] k);
    return field[8*(3-int'(k)) +: 8];
  endfunction

  // Core header as sent: PLI, cHEC, scrambled
  function automatic logic [31:0] core_header(input logic [13:0] length, input logic pfi);
    logic [15:0] pli;
    pli = {2'b00, length} + 16'd4 + {13'd0, pfi, 2'b00};
    return {pli, crc16(pli)} ^ CORE_MASK;
  endfunction

  // Type header and tHEC: PTI 000, PFI, EXI 0000, UPI
  function automatic logic [31:0] type_header(input logic pfi, input logic [7:0] upi);
    logic [15:0] field;
    field = {3'b000, pfi, 4'b0000, upi};
    return {field, crc16(field)};
  endfunction

  // ---------------------------------------------------------------------------
  // Client state
  // ---------------------------------------------------------------------------

  logic [N-1:0] active;

  assign active = cfg_enable & client_live;

  function automatic logic active_of(input logic [N-1:0] vector, input logic [3:0] client);
    logic result;
    result = 1'b0;
    for (int c = 0; c < N; c++) begin
      if (client == 4'(c)) begin
        result = vector[c];
      end
    end
    return result;
  endfunction

  // Stream position of one client. In a frame, remain counts the frame
  // bytes left at the start of the next word; between frames it holds the
  // bytes left of the idle frame in progress.
  typedef struct packed {
    logic        frame;
    logic [13:0] remain;
    logic [13:0] position;
    logic [13:0] length;
    logic        pfi;
    logic [7:0]  upi;
    logic [1:0]  header;
    logic [9:0]  reads;
    logic        read;
  } seq_t;

  seq_t seq_q [N];

  // ---------------------------------------------------------------------------
  // S1: state lookup
  // ---------------------------------------------------------------------------

  logic       s1_valid_q;
  logic       s1_write_q;
  logic [3:0] s1_client_q;
  seq_t       s1_state_q;
  seq_t       s1_lookup;

  always_comb begin
    s1_lookup = '0;
    for (int c = 0; c < N; c++) begin
      if (pick_client == 4'(c)) begin
        s1_lookup = seq_q[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s1_write_q <= 1'b0;
    end else begin
      s1_valid_q <= pick_valid && active_of(active, pick_client);
      s1_write_q <= egr_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    s1_client_q <= pick_client;
    s1_state_q  <= s1_lookup;
  end

  // ---------------------------------------------------------------------------
  // S2: frame start decision and state update
  // ---------------------------------------------------------------------------

  logic       last_valid_q;
  logic [3:0] last_client_q;
  seq_t       last_state_q;

  logic        s2_valid;
  seq_t        s2_state;
  logic        s2_room;
  logic [3:0]  s2_x;
  logic [3:0]  s2_short;
  logic [3:0]  s2_lane;
  logic        s2_start;
  logic        s2_early;
  logic [9:0]  s2_b_words;
  logic [9:0]  s2_b_reads;
  logic [13:0] s2_b_remain;
  logic [9:0]  s2_reads_left;
  seq_t        s2_next;

  // The previous pick of the same client has not reached seq_q yet
  assign s2_state = (last_valid_q && (last_client_q == s1_client_q)) ? last_state_q : s1_state_q;
  assign s2_valid = s1_valid_q && active_of(active, s1_client_q);

  // The current frame or idle frame ends at lane s2_x of this word
  assign s2_room = !s2_state.frame || (s2_state.remain[13:4] == 10'd0);
  assign s2_x    = s2_state.frame ? s2_state.remain[3:0] : {2'b00, s2_state.remain[1:0]};

  // A new frame starts right behind the current frame or idle frame, at
  // lane s2_x, unless it would reach its pFCS in this word. A packet that
  // short starts at a later idle frame boundary instead.
  assign s2_short = (pf_len[13:4] == 10'd0) && (pf_len[3:0] < 4'd9) ? 4'd9 - pf_len[3:0] : 4'd0;

  always_comb begin
    if (s2_x >= s2_short) begin
      s2_lane = s2_x;
    end else if ((s2_x + 4'd4) >= s2_short) begin
      s2_lane = s2_x + 4'd4;
    end else begin
      s2_lane = s2_x + 4'd8;
    end
  end

  // The first data word comes from the prefetch store, into this word if
  // the frame starts below lane 8 and into the next one otherwise, so the
  // reads begin at the second data word.
  assign s2_start = s2_valid && s2_room && pf_ready;
  assign s2_early = s2_start && (s2_lane < 4'd8);

  assign s2_b_words    = 10'((pf_len + 14'd15) >> 4);
  assign s2_b_reads    = s2_b_words - 10'd1;
  assign s2_b_remain   = pf_len + {11'd0, pf_pfi, 2'b00} + {10'd0, s2_lane} - 14'd8;
  assign s2_reads_left = s2_state.reads - {9'd0, s2_state.read};

  always_comb begin
    s2_next = s2_state;
    if (s2_start) begin
      s2_next.frame    = 1'b1;
      s2_next.remain   = s2_b_remain;
      s2_next.position = 14'd16 - {10'd0, s2_lane};
      s2_next.length   = pf_len;
      s2_next.pfi      = pf_pfi;
      s2_next.upi      = pf_upi;
      s2_next.header   = (s2_lane >= 4'd13) ? 2'(s2_lane - 4'd12) : 2'd0;
      s2_next.reads    = s2_b_reads;
      s2_next.read     = s2_early && (s2_b_reads != 10'd0);
    end else if (s2_state.frame && s2_room) begin
      s2_next        = '0;
      s2_next.remain = {12'd0, s2_x[1:0]};
    end else if (s2_state.frame) begin
      s2_next.remain   = s2_state.remain - 14'd16;
      s2_next.position = s2_state.position + 14'd16;
      s2_next.header   = 2'd0;
      s2_next.reads    = s2_reads_left;
      s2_next.read     = s2_reads_left != 10'd0;
    end
  end

  for (genvar c = 0; c < N; c++) begin : g_seq
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seq_q[c] <= '0;
      end else if (!active[c]) begin
        seq_q[c] <= '0;
      end else if (s2_valid && (s1_client_q == 4'(c))) begin
        seq_q[c] <= s2_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid_q <= 1'b0;
    end else begin
      last_valid_q <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_client_q <= s1_client_q;
    last_state_q  <= s2_next;
  end

  assign seq_valid = s2_valid;
  assign seq_read  = s2_valid && s2_state.frame && s2_state.read;
  assign seq_start = s2_start;

  // ---------------------------------------------------------------------------
  // S3: word layout
  // ---------------------------------------------------------------------------

  logic        s3_valid_q;
  logic        s3_write_q;
  logic [3:0]  s3_client_q;
  seq_t        s3_state_q;
  logic        s3_room_q;
  logic [3:0]  s3_x_q;
  logic [3:0]  s3_lane_q;
  logic        s3_start_q;
  logic [1:0]  s3_store_q;
  logic        s3_read_q;
  logic [13:0] s3_b_length_q;
  logic        s3_b_pfi_q;
  logic [7:0]  s3_b_upi_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid_q <= 1'b0;
      s3_write_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid;
      s3_write_q <= s1_write_q && egr_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    s3_client_q   <= s1_client_q;
    s3_state_q    <= s2_state;
    s3_room_q     <= s2_room;
    s3_x_q        <= s2_x;
    s3_lane_q     <= s2_lane;
    s3_start_q    <= s2_start;
    s3_store_q    <= pf_store;
    s3_read_q     <= seq_read;
    s3_b_length_q <= pf_len;
    s3_b_pfi_q    <= pf_pfi;
    s3_b_upi_q    <= pf_upi;
  end

  // Lanes before the first unit ends: core header tail or idle tail
  logic [3:0]  s3_head;
  logic [4:0]  s3_a_end;
  logic [4:0]  s3_a_count;
  logic [2:0]  s3_fcs_bytes;
  logic [2:0]  s3_type_end;
  logic [5:0]  s3_payload_end;
  logic [5:0]  s3_payload_low;
  logic        s3_payload_small;
  logic [5:0]  s3_start_byte;
  logic [4:0]  s3_shift;
  logic [4:0]  s3_b_count;
  logic [4:0]  s3_pa_count;
  logic        s3_frame_end;

  assign s3_head      = s3_state_q.frame ? {2'd0, s3_state_q.header} : s3_x_q;
  assign s3_a_end     = (s3_state_q.frame && !s3_room_q) ? 5'd16 : {1'b0, s3_x_q};
  assign s3_a_count   = s3_a_end - {1'b0, s3_head};
  assign s3_fcs_bytes = s3_state_q.pfi ? 3'd4 : 3'd0;

  // Type header bytes still to send, at the front of the payload area part
  always_comb begin
    if (s3_state_q.frame && (s3_state_q.position[13:3] == 11'd0) && (({1'b0, s3_state_q.position[2:0]} + {2'd0, s3_state_q.header}) < 4'd8)) begin
      s3_type_end = 3'(4'd8 - {1'b0, s3_state_q.position[2:0]} - {2'd0, s3_state_q.header});
    end else begin
      s3_type_end = 3'd0;
    end
  end

  // Payload ends at part index s3_payload_end, which is negative while the
  // pFCS of a frame that ended its payload in the last word is finished
  assign s3_payload_small = s3_state_q.remain[13:5] == 9'd0;
  assign s3_payload_low   = {1'b0, s3_state_q.remain[4:0]} - {3'd0, s3_fcs_bytes} - {4'd0, s3_state_q.header};

  always_comb begin
    if (!s3_payload_small) begin
      s3_payload_end = 6'd16;
    end else if (!s3_payload_low[5] && (s3_payload_low > 6'd16)) begin
      s3_payload_end = 6'd16;
    end else begin
      s3_payload_end = s3_payload_low;
    end
  end

  // Funnel shift over {new, held, four zero bytes}: part index i takes byte
  // i + s3_shift. Payload byte p0 = position + head - 8 is at part index 0.
  // In the word after a start at lane 8 or later, p0 <= 0 and the first data
  // word is already the held word.
  assign s3_start_byte = {2'd0, s3_state_q.position[3:0]} + {4'd0, s3_state_q.header};

  always_comb begin
    if ((s3_state_q.position[13:4] == 10'd0) && (s3_start_byte <= 6'd8)) begin
      s3_shift = 5'(s3_start_byte - 6'd4);
    end else begin
      s3_shift = {1'b0, 4'(s3_start_byte[3:0] - 4'd9)} + 5'd5;
    end
  end

  assign s3_b_count   = (s3_start_q && (s3_lane_q < 4'd12)) ? 5'(5'd12 - {1'b0, s3_lane_q}) : 5'd0;
  assign s3_pa_count  = s3_a_count + s3_b_count;
  assign s3_frame_end = s3_state_q.frame && (s3_state_q.remain != 14'd0) && (s3_state_q.remain <= 14'd16);

  // ---------------------------------------------------------------------------
  // S4: headers
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        frame;
    logic        start;
    logic        read;
    logic        frame_end;
    logic [3:0]  head;
    logic [4:0]  a_end;
    logic [3:0]  b_start;
    logic [4:0]  a_count;
    logic [2:0]  type_end;
    logic [5:0]  payload_end;
    logic [4:0]  shift;
    logic [4:0]  pa_count;
    logic [31:0] a_core;
    logic [31:0] a_type;
    logic [31:0] b_core;
    logic [31:0] b_type;
  } word_t;

  logic       s4_valid_q;
  logic       s4_write_q;
  logic [3:0] s4_client_q;
  logic [1:0] s4_store_q;
  word_t      s4_word_q;
  word_t      s3_word;

  always_comb begin
    s3_word.frame       = s3_state_q.frame;
    s3_word.start       = s3_start_q;
    s3_word.read        = s3_read_q;
    s3_word.frame_end   = s3_frame_end;
    s3_word.head        = s3_head;
    s3_word.a_end       = s3_a_end;
    s3_word.b_start     = s3_lane_q;
    s3_word.a_count     = s3_a_count;
    s3_word.type_end    = s3_type_end;
    s3_word.payload_end = s3_payload_end;
    s3_word.shift       = s3_shift;
    s3_word.pa_count    = s3_pa_count;
    s3_word.a_core      = core_header(s3_state_q.length, s3_state_q.pfi);
    s3_word.a_type      = type_header(s3_state_q.pfi, s3_state_q.upi);
    s3_word.b_core      = core_header(s3_b_length_q, s3_b_pfi_q);
    s3_word.b_type      = type_header(s3_b_pfi_q, s3_b_upi_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid_q <= 1'b0;
      s4_write_q <= 1'b0;
    end else begin
      s4_valid_q <= s3_valid_q && active_of(active, s3_client_q);
      s4_write_q <= s3_write_q && egr_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    s4_client_q <= s3_client_q;
    s4_store_q  <= s3_store_q;
    s4_word_q   <= s3_word;
  end

  // Held word lookup: the last payload word taken in for each client
  logic [127:0] held_word [N];
  logic [127:0] s4_held;

  always_comb begin
    s4_held = '0;
    for (int c = 0; c < N; c++) begin
      if (s4_client_q == 4'(c)) begin
        s4_held = held_word[c];
      end
    end
  end

  // Prefetch stores: the first data words of each client's next three
  // packets, written from the read data as the packet buffer returns them.
  // The packet buffer names the store of each word and of each start. Its
  // index never reaches 3; the read takes store 2 there, so that it is defined
  // for every index.
  logic [127:0] first_word [N][3];
  logic [127:0] s4_first;

  for (genvar c = 0; c < N; c++) begin : g_first
    for (genvar k = 0; k < 3; k++) begin : g_store

      logic first_clk;

      clock_gate u_first_gate (
        .clk         (clk),
        .enable      (pb_first[c] && (pb_store == 2'(k))),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
      );

      logic [127:0] first_q;

      always_ff @(posedge first_clk) begin
        first_q <= pb_word;
      end

      assign first_word[c][k] = first_q;

    end
  end

  always_comb begin
    s4_first = '0;
    for (int c = 0; c < N; c++) begin
      if (s4_client_q == 4'(c)) begin
        s4_first = s4_store_q[1] ? first_word[c][2] : first_word[c][s4_store_q[0]];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // C1: payload area part
  // ---------------------------------------------------------------------------

  logic         c1_valid_q;
  logic         c1_write_q;
  logic [3:0]   c1_client_q;
  word_t        c1_word_q;
  logic [127:0] c1_held_q;
  logic [127:0] c1_first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid_q <= 1'b0;
      c1_write_q <= 1'b0;
    end else begin
      c1_valid_q <= s4_valid_q && active_of(active, s4_client_q);
      c1_write_q <= s4_write_q && egr_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    c1_client_q <= s4_client_q;
    c1_word_q   <= s4_word_q;
    c1_held_q   <= s4_held;
    c1_first_q  <= s4_first;
  end

  logic         held_valid_q;
  logic [3:0]   held_client_q;
  logic [127:0] held_last_q;
  logic [127:0] c1_held;
  logic [127:0] c1_held_next;
  logic         c1_valid;

  assign c1_valid = c1_valid_q && active_of(active, c1_client_q);
  assign c1_held  = (held_valid_q && (held_client_q == c1_client_q)) ? held_last_q : c1_held_q;

  // A starting frame's first data word is held from its start on
  always_comb begin
    if (c1_word_q.start) begin
      c1_held_next = c1_first_q;
    end else if (c1_word_q.read) begin
      c1_held_next = pb_word;
    end else begin
      c1_held_next = c1_held;
    end
  end

  // Each client's held word has its own clock gate
  for (genvar c = 0; c < N; c++) begin : g_held

    logic held_clk;

    clock_gate u_held_gate (
      .clk         (clk),
      .enable      (c1_valid && (c1_client_q == 4'(c))),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    logic [127:0] held_q;

    always_ff @(posedge held_clk) begin
      held_q <= c1_held_next;
    end

    assign held_word[c] = held_q;

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
    end else begin
      held_valid_q <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_client_q <= c1_client_q;
    held_last_q   <= c1_held_next;
  end

  // Payload bytes of the current frame
  logic [287:0] c1_funnel_source;
  logic [287:0] c1_funnel_shifted;
  logic [127:0] c1_funnel;

  assign c1_funnel_source  = {pb_word, c1_held, 32'd0};
  assign c1_funnel_shifted = c1_funnel_source >> {c1_word_q.shift, 3'b000};
  assign c1_funnel         = c1_funnel_shifted[127:0];

  // First payload bytes of a starting frame
  logic [4:0]   c1_b_offset;
  logic [127:0] c1_first;

  assign c1_b_offset = c1_word_q.a_count + 5'd4;
  assign c1_first    = c1_first_q << {c1_b_offset, 3'b000};

  logic [127:0] c1_part;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (5'(i) < c1_word_q.a_count) begin
        if (i < int'(c1_word_q.type_end)) begin
          c1_part[8*i +: 8] = field_byte(c1_word_q.a_type, 2'(3'(i) - c1_word_q.type_end));
        end else if ($signed(6'(i)) < $signed(c1_word_q.payload_end)) begin
          c1_part[8*i +: 8] = c1_funnel[8*i +: 8];
        end else begin
          c1_part[8*i +: 8] = field_byte(pb_fcs, 2'(6'(i) - c1_word_q.payload_end));
        end
      end else if (5'(i) < (c1_word_q.a_count + 5'd4)) begin
        c1_part[8*i +: 8] = field_byte(c1_word_q.b_type, 2'(5'(i) - c1_word_q.a_count));
      end else begin
        c1_part[8*i +: 8] = c1_first[8*i +: 8];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // C2: scrambling and core headers
  // ---------------------------------------------------------------------------

  logic         c2_valid_q;
  logic         c2_write_q;
  logic [3:0]   c2_client_q;
  word_t        c2_word_q;
  logic [127:0] c2_part_q;
  logic [42:0]  c2_scramble_q;

  // The x^43 + 1 state of each client: the last 43 payload area bits sent
  logic [42:0]  scramble_q [N];
  logic [42:0]  c1_scramble;

  always_comb begin
    c1_scramble = '0;
    for (int c = 0; c < N; c++) begin
      if (c1_client_q == 4'(c)) begin
        c1_scramble = scramble_q[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid_q <= 1'b0;
      c2_write_q <= 1'b0;
    end else begin
      c2_valid_q <= c1_valid;
      c2_write_q <= c1_write_q && egr_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    c2_client_q   <= c1_client_q;
    c2_word_q     <= c1_word_q;
    c2_part_q     <= c1_part;
    c2_scramble_q <= c1_scramble;
  end

  logic         scramble_valid_q;
  logic [3:0]   scramble_client_q;
  logic [42:0]  scramble_last_q;
  logic [42:0]  c2_state;
  logic         c2_valid;

  assign c2_valid = c2_valid_q && active_of(active, c2_client_q);
  assign c2_state = (scramble_valid_q && (scramble_client_q == c2_client_q)) ? scramble_last_q : c2_scramble_q;

  // Part bits in transmit order: bit b is byte b/8, bit 7 - b%8
  logic [127:0] c2_serial;
  logic [127:0] c2_scrambled;

  always_comb begin
    for (int b = 0; b < 128; b++) begin
      c2_serial[b] = c2_part_q[8*(b/8) + 7 - (b%8)];
    end
  end

  // y[b] = x[b] ^ y[b-43], with the state standing for y[-43..-1]
  always_comb begin
    for (int b = 0; b < 128; b++) begin
      c2_scrambled[b] = c2_serial[b] ^ c2_state[b%43];
      if (b >= 43) begin
        c2_scrambled[b] = c2_scrambled[b] ^ c2_serial[b-43];
      end
      if (b >= 86) begin
        c2_scrambled[b] = c2_scrambled[b] ^ c2_serial[b-86];
      end
    end
  end

  logic [170:0] c2_history;
  logic [170:0] c2_history_shifted;
  logic [42:0]  c2_state_next;

  assign c2_history         = {c2_scrambled, c2_state};
  assign c2_history_shifted = c2_history >> {c2_word_q.pa_count, 3'b000};
  assign c2_state_next      = c2_history_shifted[42:0];

  for (genvar c = 0; c < N; c++) begin : g_scramble
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        scramble_q[c] <= '0;
      end else if (!active[c]) begin
        scramble_q[c] <= '0;
      end else if (c2_valid && (c2_client_q == 4'(c))) begin
        scramble_q[c] <= c2_state_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scramble_valid_q <= 1'b0;
    end else begin
      scramble_valid_q <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    scramble_client_q <= c2_client_q;
    scramble_last_q   <= c2_state_next;
  end

  // Scrambled part bytes back in lane order
  logic [127:0] c2_part_scrambled;

  always_comb begin
    for (int b = 0; b < 128; b++) begin
      c2_part_scrambled[8*(b/8) + 7 - (b%8)] = c2_scrambled[b];
    end
  end

  // Output lanes: core header or idle tail, first part, idle frames up to
  // the new frame's core header, second part, or idle frames to the end
  logic [127:0] c2_first_part;
  logic [127:0] c2_second_part;
  logic [4:0]   c2_second_shift;
  logic [4:0]   c2_b_core_end;
  logic [127:0] c2_data;

  assign c2_second_shift = {1'b0, c2_word_q.b_start} + 5'd4 - c2_word_q.a_count;
  assign c2_first_part   = c2_part_scrambled << {c2_word_q.head, 3'b000};
  assign c2_second_part  = c2_part_scrambled << {c2_second_shift, 3'b000};
  assign c2_b_core_end   = {1'b0, c2_word_q.b_start} + 5'd4;

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      if (4'(l) < c2_word_q.head) begin
        if (c2_word_q.frame) begin
          c2_data[8*l +: 8] = field_byte(c2_word_q.a_core, 2'(l) - c2_word_q.head[1:0]);
        end else begin
          c2_data[8*l +: 8] = field_byte(CORE_MASK, 2'(l) - c2_word_q.head[1:0]);
        end
      end else if (5'(l) < c2_word_q.a_end) begin
        c2_data[8*l +: 8] = c2_first_part[8*l +: 8];
      end else if (c2_word_q.start && (4'(l) >= c2_word_q.b_start) && (5'(l) < c2_b_core_end)) begin
        c2_data[8*l +: 8] = field_byte(c2_word_q.b_core, 2'(l) - c2_word_q.b_start[1:0]);
      end else if (c2_word_q.start && (5'(l) >= c2_b_core_end)) begin
        c2_data[8*l +: 8] = c2_second_part[8*l +: 8];
      end else begin
        c2_data[8*l +: 8] = field_byte(CORE_MASK, 2'(5'(l) - c2_word_q.a_end));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Staging write
  // ---------------------------------------------------------------------------

  logic         wr_valid_q;
  logic [3:0]   wr_client_q;
  logic [127:0] wr_data_q;
  logic [N-1:0] frame_event_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid_q    <= 1'b0;
      frame_event_q <= '0;
    end else begin
      wr_valid_q <= c2_valid && c2_write_q && egr_rst_n;
      for (int c = 0; c < N; c++) begin
        frame_event_q[c] <= c2_valid && c2_write_q && egr_rst_n && c2_word_q.frame_end && (c2_client_q == 4'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_client_q <= c2_client_q;
    wr_data_q   <= c2_data;
  end

  assign stg_wr_valid  = wr_valid_q;
  assign stg_wr_client = wr_client_q;
  assign stg_wr_data   = wr_data_q;
  assign ev_frame      = frame_event_q;

endmodule
