// -----------------------------------------------------------------------------
// ingress_port.sv : AXI4-Stream ingress, length check and padding
// -----------------------------------------------------------------------------

module ingress_port #(
  parameter int NUM_CLIENTS = 8
) (
  input  logic         clk,
  input  logic         stop_n,
  input  logic         gate_n,
  input  logic         open_n,

  input  logic         ing_tvalid,
  output logic         ing_tready,
  input  logic [127:0] ing_tdata,
  input  logic [15:0]  ing_tkeep,
  input  logic         ing_tlast,
  input  logic [3:0]   ing_tdest,
  output logic [15:0]  ing_xoff,

  input  logic         core_clk,
  input  logic [15:0]  xoff,

  input  logic [7:0]   fifo_level,
  output logic         fifo_wr_en,
  output logic [127:0] fifo_wr_data,
  output logic         fifo_wr_error
);

  localparam int N = NUM_CLIENTS;

  // ---------------------------------------------------------------------------
  // Thresholds
  // ---------------------------------------------------------------------------

  // The level lags the write pointer by one cycle and a beat can be in the
  // input register and the write register at once, so a word may go in up to
  // a level of 125 and a new beat may be taken up to 124.
  localparam logic [7:0] WRITE_LIMIT  = 8'd125;
  localparam logic [7:0] ACCEPT_LIMIT = 8'd124;

  typedef enum logic [2:0] {
    SKIP = 3'd0,
    DESC = 3'd1,
    DATA = 3'd2,
    PAD  = 3'd3
  } state_t;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic         tready_q;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic [3:0]   beat_dest;
  logic         beat_load;
  logic         beat_take;

  assign beat_load = ing_tvalid & tready_q & gate_n;

  always_ff @(posedge clk) begin
    if (!stop_n) begin
      beat_valid <= 1'b0;
    end else if (beat_load) begin
      beat_valid <= 1'b1;
    end else if (beat_take) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_data <= ing_tdata;
      beat_keep <= ing_tkeep;
      beat_last <= ing_tlast;
      beat_dest <= ing_tdest;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor fields
  // ---------------------------------------------------------------------------

  logic [15:0] desc_length;
  logic [11:0] desc_words;
  logic        desc_empty;
  logic        desc_single;
  logic [15:0] desc_keep;

  assign desc_length = beat_data[15:0];
  assign desc_words  = desc_length[15:4] + {11'd0, |desc_length[3:0]};
  assign desc_empty  = desc_length == 16'd0;
  assign desc_single = (desc_length[15:4] == 12'd0 && desc_length[3:0] != 4'd0) || desc_length == 16'd16;

  always_comb begin
    desc_keep = 16'hffff;
    if (desc_length[3:0] != 4'd0) begin
      desc_keep = (16'd1 << desc_length[3:0]) - 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  state_t      state_q;
  state_t      state_next;
  logic [11:0] remaining_q;
  logic [11:0] remaining_next;
  logic        final_q;
  logic        final_next;
  logic [15:0] keep_q;
  logic        room;
  logic        write;
  logic [1:0]  write_kind;
  logic        write_error;

  localparam logic [1:0] WRITE_DATA = 2'd0;
  localparam logic [1:0] WRITE_DESC = 2'd1;
  localparam logic [1:0] WRITE_PAD  = 2'd2;

  assign room = fifo_level <= WRITE_LIMIT;

  always_comb begin
    state_next     = state_q;
    remaining_next = remaining_q;
    final_next     = final_q;
    beat_take      = 1'b0;
    write          = 1'b0;
    write_kind     = WRITE_DATA;
    write_error    = 1'b0;

    case (state_q)

      // Beats up to and including the next tlast are dropped
      SKIP: begin
        if (beat_valid) begin
          beat_take = 1'b1;
          if (beat_last) begin
            state_next = DESC;
          end
        end
      end

      DESC: begin
        if (beat_valid && room) begin
          beat_take      = 1'b1;
          write          = 1'b1;
          write_kind     = WRITE_DESC;
          remaining_next = desc_words;
          final_next     = desc_single;
          if (desc_empty) begin
            write_error = ~beat_last;
            state_next  = beat_last ? DESC : SKIP;
          end else begin
            state_next = beat_last ? PAD : DATA;
          end
        end
      end

      DATA: begin
        if (beat_valid && room) begin
          beat_take      = 1'b1;
          write          = 1'b1;
          remaining_next = remaining_q - 12'd1;
          final_next     = remaining_q == 12'd2;
          if (final_q) begin
            write_error = ~beat_last || beat_keep != keep_q;
            state_next  = beat_last ? DESC : SKIP;
          end else if (beat_last) begin
            state_next = PAD;
          end
        end
      end

      // The beat in the input register waits while the pad words go in
      PAD: begin
        if (room) begin
          write          = 1'b1;
          write_kind     = WRITE_PAD;
          write_error    = final_q;
          remaining_next = remaining_q - 12'd1;
          final_next     = remaining_q == 12'd2;
          if (final_q) begin
            state_next = DESC;
          end
        end
      end

      default: begin
        state_next = SKIP;
      end

    endcase
  end

  // Packet open at the pins: a beat without ing_tlast has been taken and
  // ing_tvalid has stayed high since. The flop has no reset, so that a reset
  // leaves the port dropping the rest of a packet only when it cut one.
  logic pins_open_q;
  logic pins_open_next;

  always_comb begin
    pins_open_next = pins_open_q;
    if (!ing_tvalid) begin
      pins_open_next = 1'b0;
    end else if (beat_load) begin
      pins_open_next = !ing_tlast;
    end
  end

  always_ff @(posedge clk) begin
    pins_open_q <= pins_open_next;
  end

  always_ff @(posedge clk) begin
    if (!stop_n) begin
      state_q <= pins_open_next ? SKIP : DESC;
    end else begin
      state_q <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    remaining_q <= remaining_next;
    final_q     <= final_next;
  end

  always_ff @(posedge clk) begin
    if (state_q == DESC && beat_take) begin
      keep_q <= desc_keep;
    end
  end

  // ---------------------------------------------------------------------------
  // Port gate
  // ---------------------------------------------------------------------------

  // The gate comes from the port's own reset synchronizer and closes the
  // handshake outputs asynchronously, with one gate each at the pins. A short
  // reset can end before the group stop arrives, so the port stays closed
  // until the stop has been seen and released.
  logic closed_q;
  logic closed_next;
  logic stop_seen_q;

  assign closed_next = !gate_n || (closed_q && !(stop_seen_q && stop_n));

  always_ff @(posedge clk) begin
    if (!gate_n) begin
      closed_q    <= 1'b1;
      stop_seen_q <= 1'b0;
    end else if (closed_q) begin
      stop_seen_q <= stop_seen_q | ~stop_n;
      if (stop_seen_q && stop_n) begin
        closed_q    <= 1'b0;
        stop_seen_q <= 1'b0;
      end
    end
  end

  assign ing_tready = tready_q & open_n;

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!stop_n || closed_next) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= state_next != PAD && fifo_level <= ACCEPT_LIMIT;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO write register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!stop_n) begin
      fifo_wr_en <= 1'b0;
    end else begin
      fifo_wr_en <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      fifo_wr_error <= write_error;
      case (write_kind)
        WRITE_DESC: fifo_wr_data <= {beat_dest, beat_data[123:0]};
        WRITE_PAD:  fifo_wr_data <= 128'd0;
        default:    fifo_wr_data <= beat_data;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // XOFF
  // ---------------------------------------------------------------------------

  // The packet buffer's XOFF leaves through a gate, so each bit is registered
  // in core_clk before it crosses. Clients from N up are never live.
  logic [N-1:0]  xoff_launch;
  logic [N-1:0]  xoff_sync;
  logic [15:0]   xoff_held;

  always_ff @(posedge core_clk) begin
    xoff_launch <= xoff[N-1:0];
  end

  for (genvar i = 0; i < N; i++) begin : g_xoff
    sync_bit u_sync (
      .clk (clk),
      .d   (xoff_launch[i]),
      .q   (xoff_sync[i])
    );
  end

  always_comb begin
    xoff_held = '1;
    if (stop_n && !closed_q) begin
      xoff_held[N-1:0] = xoff_sync;
    end
  end

  assign ing_xoff = xoff_held | {16{~open_n}};

endmodule
