// -----------------------------------------------------------------------------
// ingress_fifo.sv : two-clock ingress FIFO, pkt_clk to core_clk
// -----------------------------------------------------------------------------

module ingress_fifo (
  input  logic         scan_en,

  input  logic         wr_clk,
  input  logic         wr_stop_n,
  input  logic         wr_clear_n,
  input  logic         wr_en,
  input  logic [127:0] wr_data,
  input  logic         wr_error,
  output logic [7:0]   wr_level,

  input  logic         rd_clk,
  input  logic         rd_stop_n,
  input  logic         rd_clear_n,
  output logic         fifo_valid,
  output logic [127:0] fifo_data,
  output logic         fifo_error,
  input  logic         fifo_ready
);

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic       write;
  logic [7:0] wr_ptr;
  logic [7:0] wr_ptr_next;
  logic [7:0] wr_gray;
  logic [7:0] rd_gray_sync;
  logic [7:0] rd_ptr_seen;
  logic [7:0] rd_ptr_seen_next;
  logic       error_bits [128];
  logic [7:0] rd_gray;

  assign write       = wr_en & wr_stop_n;
  assign wr_ptr_next = wr_ptr + 8'd1;

  always_ff @(posedge wr_clk) begin
    if (!wr_clear_n) begin
      wr_ptr  <= 8'd0;
      wr_gray <= 8'd0;
    end else if (write) begin
      wr_ptr  <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) begin
      error_bits[wr_ptr[6:0]] <= wr_error;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_rd_sync
    sync_bit u_sync (
      .clk (wr_clk),
      .d   (rd_gray[i]),
      .q   (rd_gray_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rd_ptr_seen_next[i] = ^(rd_gray_sync >> i);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_clear_n) begin
      rd_ptr_seen <= 8'd0;
      wr_level    <= 8'd0;
    end else begin
      rd_ptr_seen <= rd_ptr_seen_next;
      wr_level    <= wr_ptr - rd_ptr_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic         mem_ren;
  logic [6:0]   mem_raddr;
  logic [127:0] mem_rdata;

  for (genvar half = 0; half < 2; half++) begin : g_mem
    ram_2clk_128x64 u_ram (
      .wclk    (wr_clk),
      .rclk    (rd_clk),
      .scan_en (scan_en),
      .wen     (write),
      .waddr   (wr_ptr[6:0]),
      .wdata   (wr_data[64 * half +: 64]),
      .ren     (mem_ren),
      .raddr   (mem_raddr),
      .rdata   (mem_rdata[64 * half +: 64])
    );
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  // A read is decided in one cycle, issued to the macro from registers in
  // the next and lands in the output queue in the one after, so three queue
  // entries keep one word per cycle flowing. The FIFO is empty when the
  // synchronized write count equals the read count, compared in Gray code so
  // that no conversion stands between the synchronizer and the decision.
  logic [7:0] rd_ptr;
  logic [7:0] rd_ptr_next;
  logic [7:0] wr_gray_sync;
  logic       issue;
  logic       issue_q;
  logic       land_q;
  logic       land_error_q;
  logic [1:0] queue_count;
  logic       pop;
  logic [2:0] credit_used;

  for (genvar i = 0; i < 8; i++) begin : g_wr_sync
    sync_bit u_sync (
      .clk (rd_clk),
      .d   (wr_gray[i]),
      .q   (wr_gray_sync[i])
    );
  end

  assign pop         = fifo_valid & fifo_ready;
  assign rd_ptr_next = rd_ptr + 8'd1;
  assign credit_used = {1'b0, queue_count} + {2'b0, issue_q} + {2'b0, land_q};
  assign issue       = rd_stop_n && wr_gray_sync != rd_gray && (credit_used < 3'd3 || pop);

  always_ff @(posedge rd_clk) begin
    if (!rd_clear_n) begin
      rd_ptr  <= 8'd0;
      rd_gray <= 8'd0;
    end else if (issue) begin
      rd_ptr  <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_stop_n) begin
      issue_q <= 1'b0;
      land_q  <= 1'b0;
    end else begin
      issue_q <= issue;
      land_q  <= issue_q;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (issue) begin
      mem_raddr <= rd_ptr[6:0];
    end
  end

  always_ff @(posedge rd_clk) begin
    if (issue_q) begin
      land_error_q <= error_bits[mem_raddr];
    end
  end

  assign mem_ren = issue_q;

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------

  logic [127:0] queue_data  [3];
  logic         queue_error [3];
  logic [1:0]   queue_after_pop;

  assign queue_after_pop = queue_count - {1'b0, pop};

  always_ff @(posedge rd_clk) begin
    if (!rd_stop_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_after_pop + {1'b0, land_q};
    end
  end

  // The packet buffer's ready arrives late in the cycle, so each entry's next
  // word is prepared for both outcomes and the pop only makes the last choice.
  for (genvar e = 0; e < 3; e++) begin : g_queue
    logic [127:0] hold_data;
    logic         hold_error;
    logic [127:0] shift_data;
    logic         shift_error;

    always_comb begin
      hold_data  = queue_data[e];
      hold_error = queue_error[e];
      if (land_q && queue_count == 2'(e)) begin
        hold_data  = mem_rdata;
        hold_error = land_error_q;
      end
    end

    always_comb begin
      shift_data  = queue_data[e < 2 ? e + 1 : e];
      shift_error = queue_error[e < 2 ? e + 1 : e];
      if (land_q && queue_count == 2'(e + 1)) begin
        shift_data  = mem_rdata;
        shift_error = land_error_q;
      end
    end

    always_ff @(posedge rd_clk) begin
      queue_data[e]  <= pop ? shift_data : hold_data;
      queue_error[e] <= pop ? shift_error : hold_error;
    end
  end

  assign fifo_valid = queue_count != 2'd0 && rd_stop_n;
  assign fifo_data  = queue_data[0];
  assign fifo_error = queue_error[0];

endmodule
