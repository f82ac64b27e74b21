// -----------------------------------------------------------------------------
// apb_bridge.sv : APB3 completer, pclk to core_clk handshake
// -----------------------------------------------------------------------------

module apb_bridge (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        pclk_stop_n,
  input  logic        pclk_clear_n,
  input  logic        core_reset_n,
  input  logic        core_seen,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_clk,
  input  logic        core_stop_n,
  input  logic        core_clear_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // ---------------------------------------------------------------------------
  // pclk side
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    WAIT = 2'd1,
    DONE = 2'd2
  } access_t;

  access_t     access_q;
  logic        req_toggle;
  logic        ack_toggle;
  logic        ack_sync;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] answer_rdata;
  logic        answer_error;
  logic        core_reset_q;
  logic        core_down;
  logic        start;

  sync_bit u_ack_sync (
    .clk (pclk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  // Core reset seen from pclk
  // The synchronizer's output falls with core_rst_n, ahead of the group
  // handshake, and is registered once so that every state bit takes the same
  // decision. The group's view holds it until the handshake has recovered.
  always_ff @(posedge pclk) begin
    core_reset_q <= !core_reset_n;
  end

  assign core_down = core_reset_q | core_seen;

  // A transfer whose setup phase fell in the reset release is taken up in
  // its access phase, so psel alone starts one.
  assign start = access_q == IDLE && apb_psel && !core_down && pclk_stop_n;

  always_ff @(posedge pclk) begin
    if (!pclk_clear_n) begin
      req_toggle <= 1'b0;
    end else if (start) begin
      req_toggle <= ~req_toggle;
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      hold_write <= apb_pwrite;
      hold_addr  <= apb_paddr;
      hold_wdata <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      access_q    <= IDLE;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
      case (access_q)
        IDLE: begin
          if (apb_psel && core_down) begin
            access_q    <= DONE;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (start) begin
            access_q <= WAIT;
          end
        end
        WAIT: begin
          if (core_down) begin
            access_q    <= DONE;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (ack_sync == req_toggle) begin
            access_q    <= DONE;
            apb_pready  <= 1'b1;
            apb_pslverr <= answer_error;
            apb_prdata  <= hold_write ? 32'd0 : answer_rdata;
          end
        end
        default: begin
          access_q <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // core_clk side
  // ---------------------------------------------------------------------------

  logic req_sync;
  logic seen_toggle;
  logic busy_q;
  logic issue_q;

  sync_bit u_req_sync (
    .clk (core_clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_clear_n) begin
      seen_toggle <= 1'b0;
      ack_toggle  <= 1'b0;
    end else begin
      if (core_stop_n && !busy_q && req_sync != seen_toggle) begin
        seen_toggle <= req_sync;
      end
      if (core_stop_n && busy_q && reg_done) begin
        ack_toggle <= seen_toggle;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_stop_n) begin
      busy_q  <= 1'b0;
      issue_q <= 1'b0;
    end else begin
      issue_q <= !busy_q && req_sync != seen_toggle;
      if (!busy_q && req_sync != seen_toggle) begin
        busy_q <= 1'b1;
      end else if (reg_done) begin
        busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_stop_n && !busy_q && req_sync != seen_toggle) begin
      reg_write <= hold_write;
      reg_addr  <= hold_addr;
      reg_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (busy_q && reg_done) begin
      answer_rdata <= reg_rdata;
      answer_error <= reg_error;
    end
  end

  assign reg_req = issue_q;

endmodule
