// -----------------------------------------------------------------------------
// egress_staging.sv : staging memory and per-client counts, core to odu_clk
// -----------------------------------------------------------------------------

module egress_staging #(
  parameter int NUM_CLIENTS = 8
) (
  input  logic                     scan_en,

  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     core_stop_n,
  input  logic                     core_clear_n,
  input  logic [NUM_CLIENTS-1:0]   cfg_enable,
  input  logic [NUM_CLIENTS*6-1:0] cfg_stg_base,
  input  logic [NUM_CLIENTS*7-1:0] cfg_stg_size,
  output logic [NUM_CLIENTS-1:0]   client_live,
  input  logic                     stg_wr_valid,
  input  logic [3:0]               stg_wr_client,
  input  logic [127:0]             stg_wr_data,
  output logic [NUM_CLIENTS*8-1:0] stg_rd_count,
  output logic [3:0]               underrun_events,

  input  logic                     odu_clk,
  input  logic                     odu_stop_n,
  input  logic                     odu_clear_n,
  output logic [NUM_CLIENTS-1:0]   odu_active,
  output logic [NUM_CLIENTS*6-1:0] odu_base,
  output logic [NUM_CLIENTS*6-1:0] odu_last,
  output logic [NUM_CLIENTS*8-1:0] odu_wr_count,
  output logic [NUM_CLIENTS-1:0]   odu_load,
  input  logic [NUM_CLIENTS*8-1:0] odu_rd_gray,
  input  logic [3:0]               odu_underrun_gray,
  input  logic                     mem_ren,
  input  logic [5:0]               mem_raddr,
  output logic [127:0]             mem_rdata
);

  localparam int N = NUM_CLIENTS;

  // ---------------------------------------------------------------------------
  // Core side: enable handshake
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    OFF  = 2'd0,
    LOAD = 2'd1,
    ARM  = 2'd2,
    LIVE = 2'd3
  } link_t;

  link_t [N-1:0]  link_q;
  logic  [N-1:0]  link_req;
  logic  [N-1:0]  link_ack;
  logic  [N-1:0]  odu_ack;
  logic  [N-1:0]  core_load;
  logic  [5:0]    core_base [N];
  logic  [5:0]    core_last [N];

  for (genvar c = 0; c < N; c++) begin : g_core_link

    sync_bit u_ack_sync (
      .clk (core_clk),
      .d   (odu_ack[c]),
      .q   (link_ack[c])
    );

    // The request and acknowledge run a full four-phase cycle: a client
    // disabled while arming stays in ARM until the odu side has answered,
    // and leaves OFF only after that answer has dropped again, so the odu
    // side never misses a request or copies a region that is changing.
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        link_q[c] <= OFF;
      end else begin
        case (link_q[c])
          OFF: begin
            if (cfg_enable[c] && !link_ack[c]) begin
              link_q[c] <= LOAD;
            end
          end
          LOAD: begin
            link_q[c] <= cfg_enable[c] ? ARM : OFF;
          end
          ARM: begin
            if (link_ack[c]) begin
              link_q[c] <= cfg_enable[c] ? LIVE : OFF;
            end
          end
          default: begin
            if (!cfg_enable[c]) begin
              link_q[c] <= OFF;
            end
          end
        endcase
      end
    end

    assign core_load[c]   = link_q[c] == OFF && cfg_enable[c] && !link_ack[c];
    assign client_live[c] = link_q[c] == LIVE;

    // The request crosses from a register of its own
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        link_req[c] <= 1'b0;
      end else begin
        link_req[c] <= link_q[c] == ARM || link_q[c] == LIVE;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        core_base[c] <= 6'd0;
        core_last[c] <= 6'd0;
      end else if (core_load[c]) begin
        core_base[c] <= cfg_stg_base[6 * c +: 6];
        core_last[c] <= 6'(cfg_stg_size[7 * c +: 7] - 7'd1);
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Core side: staging writes
  // ---------------------------------------------------------------------------

  logic [5:0]   write_offset  [N];
  logic [5:0]   write_pointer [N];
  logic [N-1:0] write_hit;
  logic [5:0]   write_address;
  logic         mem_wen;
  logic [5:0]   mem_waddr;
  logic [127:0] mem_wdata;
  logic [3:0]   mem_wclient;

  for (genvar c = 0; c < N; c++) begin : g_write_hit
    assign write_hit[c] = core_stop_n && stg_wr_valid && stg_wr_client == 4'(c) && client_live[c];
  end

  // Each client keeps its next address beside its offset, so the write
  // takes only a multiplexer after the client arrives.
  always_comb begin
    write_address = 6'd0;
    for (int c = 0; c < N; c++) begin
      if (stg_wr_client == 4'(c)) begin
        write_address = write_pointer[c];
      end
    end
  end

  for (genvar c = 0; c < N; c++) begin : g_write_offset
    logic wrap;

    assign wrap = write_offset[c] == core_last[c];

    always_ff @(posedge core_clk) begin
      if (core_load[c]) begin
        write_offset[c]  <= 6'd0;
        write_pointer[c] <= cfg_stg_base[6 * c +: 6];
      end else if (!core_clear_n) begin
        write_offset[c]  <= 6'd0;
        write_pointer[c] <= core_base[c];
      end else if (write_hit[c]) begin
        write_offset[c]  <= wrap ? 6'd0 : write_offset[c] + 6'd1;
        write_pointer[c] <= wrap ? core_base[c] : write_pointer[c] + 6'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_clear_n) begin
      mem_wen <= 1'b0;
    end else begin
      mem_wen <= |write_hit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (|write_hit) begin
      mem_waddr   <= write_address;
      mem_wdata   <= stg_wr_data;
      mem_wclient <= stg_wr_client;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side: write counts
  // ---------------------------------------------------------------------------

  // A count steps in the cycle that its word enters the macro, so the odu
  // side never sees a count ahead of the data.
  logic [7:0]        write_count [N];
  logic [N-1:0][7:0] write_gray;

  for (genvar c = 0; c < N; c++) begin : g_write_count
    logic [7:0] count_next;

    assign count_next = write_count[c] + 8'd1;

    always_ff @(posedge core_clk) begin
      if (!core_clear_n || core_load[c]) begin
        write_count[c] <= 8'd0;
        write_gray[c]  <= 8'd0;
      end else if (mem_wen && mem_wclient == 4'(c)) begin
        write_count[c] <= count_next;
        write_gray[c]  <= count_next ^ (count_next >> 1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core side: read counts
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < N; c++) begin : g_read_count
    logic [7:0] gray_sync;
    logic [7:0] count_next;
    logic [7:0] count_q;

    for (genvar b = 0; b < 8; b++) begin : g_bit
      sync_bit u_sync (
        .clk (core_clk),
        .d   (odu_rd_gray[8 * c + b]),
        .q   (gray_sync[b])
      );
    end

    always_comb begin
      for (int b = 0; b < 8; b++) begin
        count_next[b] = ^(gray_sync >> b);
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_clear_n || core_load[c]) begin
        count_q <= 8'd0;
      end else begin
        count_q <= count_next;
      end
    end

    assign stg_rd_count[8 * c +: 8] = count_q;
  end

  // ---------------------------------------------------------------------------
  // Core side: underrun events
  // ---------------------------------------------------------------------------

  logic [3:0] underrun_sync;
  logic [3:0] underrun_next;
  logic [3:0] underrun_seen;
  logic [3:0] underrun_delta;

  for (genvar b = 0; b < 4; b++) begin : g_underrun_sync
    sync_bit u_sync (
      .clk (core_clk),
      .d   (odu_underrun_gray[b]),
      .q   (underrun_sync[b])
    );
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      underrun_next[b] = ^(underrun_sync >> b);
    end
  end

  assign underrun_delta = underrun_next - underrun_seen;

  always_ff @(posedge core_clk) begin
    if (!core_clear_n) begin
      underrun_seen   <= 4'd0;
      underrun_events <= 4'd0;
    end else begin
      underrun_seen   <= underrun_next;
      underrun_events <= underrun_delta;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  for (genvar half = 0; half < 2; half++) begin : g_mem
    ram_2clk_64x64 u_ram (
      .wclk    (core_clk),
      .rclk    (odu_clk),
      .scan_en (scan_en),
      .wen     (mem_wen),
      .waddr   (mem_waddr),
      .wdata   (mem_wdata[64 * half +: 64]),
      .ren     (mem_ren),
      .raddr   (mem_raddr),
      .rdata   (mem_rdata[64 * half +: 64])
    );
  end

  // ---------------------------------------------------------------------------
  // Odu side: enable handshake and region copy
  // ---------------------------------------------------------------------------

  // The region is copied and the read state cleared one cycle before the
  // acknowledge rises, so the core side sees cleared read counts first.
  for (genvar c = 0; c < N; c++) begin : g_odu_link
    logic req_sync;
    logic load_q;
    logic loaded_q;
    logic ack_q;

    sync_bit u_req_sync (
      .clk (odu_clk),
      .d   (link_req[c]),
      .q   (req_sync)
    );

    always_ff @(posedge odu_clk) begin
      if (!odu_clear_n || !req_sync) begin
        load_q   <= 1'b0;
        loaded_q <= 1'b0;
        ack_q    <= 1'b0;
      end else begin
        load_q   <= !ack_q && !load_q && !loaded_q;
        loaded_q <= load_q;
        ack_q    <= ack_q | loaded_q;
      end
    end

    always_ff @(posedge odu_clk) begin
      if (!odu_clear_n) begin
        odu_base[6 * c +: 6] <= 6'd0;
        odu_last[6 * c +: 6] <= 6'd0;
      end else if (load_q) begin
        odu_base[6 * c +: 6] <= core_base[c];
        odu_last[6 * c +: 6] <= core_last[c];
      end
    end

    assign odu_ack[c]    = ack_q;
    assign odu_active[c] = ack_q & odu_stop_n;
    assign odu_load[c]   = load_q;
  end

  // ---------------------------------------------------------------------------
  // Odu side: write counts
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < N; c++) begin : g_odu_count
    logic [7:0] gray_sync;
    logic [7:0] count_next;
    logic [7:0] count_q;

    for (genvar b = 0; b < 8; b++) begin : g_bit
      sync_bit u_sync (
        .clk (odu_clk),
        .d   (write_gray[c][b]),
        .q   (gray_sync[b])
      );
    end

    always_comb begin
      for (int b = 0; b < 8; b++) begin
        count_next[b] = ^(gray_sync >> b);
      end
    end

    always_ff @(posedge odu_clk) begin
      if (!odu_clear_n || odu_load[c]) begin
        count_q <= 8'd0;
      end else begin
        count_q <= count_next;
      end
    end

    assign odu_wr_count[8 * c +: 8] = count_q;
  end

  // ---------------------------------------------------------------------------
  // Gray count checks
  // ---------------------------------------------------------------------------

  // Each count that crosses changes by at most one bit per cycle of its own
  // clock, except in the cycle after a clear or a region load. The checks
  // keep to the forms that synthesis front ends read.
  function automatic logic one_step(logic [7:0] current, logic [7:0] previous);
    logic [7:0] change;
    change = current ^ previous;
    return (change & (change - 8'd1)) == 8'd0;
  endfunction

  for (genvar c = 0; c < N; c++) begin : g_gray_check
    assert property (@(posedge core_clk) disable iff (!core_rst_n)
      !$past(core_clear_n) || $past(core_load[c]) || one_step(write_gray[c], $past(write_gray[c])));

    assert property (@(posedge odu_clk) disable iff (!odu_stop_n)
      !$past(odu_clear_n) || $past(odu_load[c]) || one_step(odu_rd_gray[8 * c +: 8], $past(odu_rd_gray[8 * c +: 8])));
  end

  assert property (@(posedge odu_clk) disable iff (!odu_stop_n)
    !$past(odu_clear_n) || one_step({4'd0, odu_underrun_gray}, {4'd0, $past(odu_underrun_gray)}));

endmodule
