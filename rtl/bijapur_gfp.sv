// -----------------------------------------------------------------------------
// bijapur_gfp.sv : Bijapur-GFP top level
// -----------------------------------------------------------------------------

// The client count of a build comes from the project define
// BIJAPUR_GFP_CLIENTS, which only the twelve-client configuration's design
// description sets (specification, section 9.1); the top keeps its name in
// every configuration.
`ifndef BIJAPUR_GFP_CLIENTS
`define BIJAPUR_GFP_CLIENTS 8
`endif

module bijapur_gfp #(
  parameter int NUM_CLIENTS = `BIJAPUR_GFP_CLIENTS
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pkt_clk,
  input  logic         pkt_rst_n,
  input  logic         odu_clk,
  input  logic         odu_rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_clk,

  input  logic         ing_tvalid,
  output logic         ing_tready,
  input  logic [127:0] ing_tdata,
  input  logic [15:0]  ing_tkeep,
  input  logic         ing_tlast,
  input  logic [3:0]   ing_tdest,
  output logic [15:0]  ing_xoff,

  input  logic         egr_req_valid,
  input  logic [3:0]   egr_req_client,
  output logic [127:0] egr_data,
  output logic         egr_data_valid,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int N = NUM_CLIENTS;

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // Clock roots
  // ---------------------------------------------------------------------------

  logic core_clk_root;
  logic pkt_clk_root;
  logic odu_clk_root;
  logic pclk_root;

  clock_mux u_core_clk_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_root)
  );

  clock_mux u_pkt_clk_mux (
    .clk       (pkt_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (pkt_clk_root)
  );

  clock_mux u_odu_clk_mux (
    .clk       (odu_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (odu_clk_root)
  );

  clock_mux u_pclk_mux (
    .clk       (pclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (pclk_root)
  );

  // ---------------------------------------------------------------------------
  // Local resets
  // ---------------------------------------------------------------------------

  logic core_local_n;
  logic pkt_local_n;
  logic odu_local_n;
  logic pclk_local_n;

  reset_sync u_core_rst_sync (
    .clk       (core_clk_root),
    .test_mode (test_mode),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_local_n)
  );

  reset_sync u_pkt_rst_sync (
    .clk       (pkt_clk_root),
    .test_mode (test_mode),
    .rst_in_n  (pkt_rst_n),
    .rst_out_n (pkt_local_n)
  );

  reset_sync u_odu_rst_sync (
    .clk       (odu_clk_root),
    .test_mode (test_mode),
    .rst_in_n  (odu_rst_n),
    .rst_out_n (odu_local_n)
  );

  reset_sync u_pclk_rst_sync (
    .clk       (pclk_root),
    .test_mode (test_mode),
    .rst_in_n  (presetn),
    .rst_out_n (pclk_local_n)
  );

  // ---------------------------------------------------------------------------
  // Port and bridge resets
  // ---------------------------------------------------------------------------

  // Each port has its own synchronizer of both its resets, to be placed at
  // its pins, so that the reset closes the handshake outputs at once, ahead of
  // the group handshake that resets the logic behind them. The bridge sees a
  // core reset the same way.
  logic pkt_gate_n;
  logic odu_gate_n;
  logic pclk_core_n;

  reset_sync #(
    .INPUTS (2)
  ) u_ing_port_rst_sync (
    .clk       (pkt_clk_root),
    .test_mode (test_mode),
    .rst_in_n  ({pkt_rst_n, core_rst_n}),
    .rst_out_n (pkt_gate_n)
  );

  reset_sync #(
    .INPUTS (2)
  ) u_egr_port_rst_sync (
    .clk       (odu_clk_root),
    .test_mode (test_mode),
    .rst_in_n  ({odu_rst_n, core_rst_n}),
    .rst_out_n (odu_gate_n)
  );

  // The handshake outputs also close on the raw resets, so that assertion
  // reaches them through plain gates that the 0.8 ns reset bound times, not
  // through the synchronizer's asynchronous arc.
  logic pkt_open_n;
  logic odu_open_n;

  assign pkt_open_n = pkt_gate_n & pkt_rst_n & core_rst_n;
  assign odu_open_n = odu_gate_n & odu_rst_n & core_rst_n;

  reset_sync u_pclk_core_rst_sync (
    .clk       (pclk_root),
    .test_mode (test_mode),
    .rst_in_n  (core_rst_n),
    .rst_out_n (pclk_core_n)
  );

  // ---------------------------------------------------------------------------
  // Reset groups
  // ---------------------------------------------------------------------------

  logic ing_pkt_req;
  logic ing_pkt_seen;
  logic ing_pkt_stop_n;
  logic ing_pkt_clear_n;
  logic ing_core_req;
  logic ing_core_seen;
  logic ing_core_stop_n;
  logic ing_core_clear_n;

  reset_group u_ing_pkt_group (
    .clk         (pkt_clk_root),
    .local_rst_n (pkt_local_n),
    .other_req   (ing_core_req),
    .other_seen  (ing_core_seen),
    .req         (ing_pkt_req),
    .seen        (ing_pkt_seen),
    .stop_n      (ing_pkt_stop_n),
    .clear_n     (ing_pkt_clear_n)
  );

  reset_group u_ing_core_group (
    .clk         (core_clk_root),
    .local_rst_n (core_local_n),
    .other_req   (ing_pkt_req),
    .other_seen  (ing_pkt_seen),
    .req         (ing_core_req),
    .seen        (ing_core_seen),
    .stop_n      (ing_core_stop_n),
    .clear_n     (ing_core_clear_n)
  );

  logic egr_odu_req;
  logic egr_odu_seen;
  logic egr_odu_stop_n;
  logic egr_odu_clear_n;
  logic egr_core_req;
  logic egr_core_seen;
  logic egr_core_stop_n;
  logic egr_core_clear_n;

  reset_group u_egr_odu_group (
    .clk         (odu_clk_root),
    .local_rst_n (odu_local_n),
    .other_req   (egr_core_req),
    .other_seen  (egr_core_seen),
    .req         (egr_odu_req),
    .seen        (egr_odu_seen),
    .stop_n      (egr_odu_stop_n),
    .clear_n     (egr_odu_clear_n)
  );

  reset_group u_egr_core_group (
    .clk         (core_clk_root),
    .local_rst_n (core_local_n),
    .other_req   (egr_odu_req),
    .other_seen  (egr_odu_seen),
    .req         (egr_core_req),
    .seen        (egr_core_seen),
    .stop_n      (egr_core_stop_n),
    .clear_n     (egr_core_clear_n)
  );

  logic apb_pclk_req;
  logic apb_pclk_seen;
  logic apb_pclk_stop_n;
  logic apb_pclk_clear_n;
  logic apb_core_req;
  logic apb_core_seen;
  logic apb_core_stop_n;
  logic apb_core_clear_n;

  reset_group u_apb_pclk_group (
    .clk         (pclk_root),
    .local_rst_n (pclk_local_n),
    .other_req   (apb_core_req),
    .other_seen  (apb_core_seen),
    .req         (apb_pclk_req),
    .seen        (apb_pclk_seen),
    .stop_n      (apb_pclk_stop_n),
    .clear_n     (apb_pclk_clear_n)
  );

  reset_group u_apb_core_group (
    .clk         (core_clk_root),
    .local_rst_n (core_local_n),
    .other_req   (apb_pclk_req),
    .other_seen  (apb_pclk_seen),
    .req         (apb_core_req),
    .seen        (apb_core_seen),
    .stop_n      (apb_core_stop_n),
    .clear_n     (apb_core_clear_n)
  );

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  logic [15:0]  xoff;
  logic [7:0]   fifo_level;
  logic         fifo_wr_en;
  logic [127:0] fifo_wr_data;
  logic         fifo_wr_error;
  logic         fifo_valid;
  logic [127:0] fifo_data;
  logic         fifo_error;
  logic         fifo_ready;

  ingress_port #(
    .NUM_CLIENTS (N)
  ) u_ingress_port (
    .clk           (pkt_clk_root),
    .stop_n        (ing_pkt_stop_n),
    .gate_n        (pkt_gate_n),
    .open_n        (pkt_open_n),
    .ing_tvalid    (ing_tvalid),
    .ing_tready    (ing_tready),
    .ing_tdata     (ing_tdata),
    .ing_tkeep     (ing_tkeep),
    .ing_tlast     (ing_tlast),
    .ing_tdest     (ing_tdest),
    .ing_xoff      (ing_xoff),
    .core_clk      (core_clk_root),
    .xoff          (xoff),
    .fifo_level    (fifo_level),
    .fifo_wr_en    (fifo_wr_en),
    .fifo_wr_data  (fifo_wr_data),
    .fifo_wr_error (fifo_wr_error)
  );

  ingress_fifo u_ingress_fifo (
    .scan_en    (scan_en),
    .wr_clk     (pkt_clk_root),
    .wr_stop_n  (ing_pkt_stop_n),
    .wr_clear_n (ing_pkt_clear_n),
    .wr_en      (fifo_wr_en),
    .wr_data    (fifo_wr_data),
    .wr_error   (fifo_wr_error),
    .wr_level   (fifo_level),
    .rd_clk     (core_clk_root),
    .rd_stop_n  (ing_core_stop_n),
    .rd_clear_n (ing_core_clear_n),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_error (fifo_error),
    .fifo_ready (fifo_ready)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic            reg_req;
  logic            reg_write;
  logic [11:0]     reg_addr;
  logic [31:0]     reg_wdata;
  logic            reg_done;
  logic [31:0]     reg_rdata;
  logic            reg_error;

  logic [N-1:0]    cfg_enable;
  logic [N*10-1:0] cfg_buf_base;
  logic [N*11-1:0] cfg_buf_size;
  logic [N*6-1:0]  cfg_stg_base;
  logic [N*7-1:0]  cfg_stg_size;
  logic [N*16-1:0] cfg_rate;
  logic [N*16-1:0] cfg_ramp;
  logic [N*11-1:0] cfg_xoff_words;
  logic [N*16-1:0] cur_rate;
  logic [N-1:0]    ramp_busy;
  logic [N-1:0]    client_live;
  logic [N-1:0]    ev_frame;
  logic [N-1:0]    ev_drop;
  logic [N-1:0]    ev_len_err;
  logic            ev_bad_dest;
  logic [3:0]      ev_underrun;

  apb_bridge u_apb_bridge (
    .pclk         (pclk_root),
    .pclk_rst_n   (pclk_local_n),
    .pclk_stop_n  (apb_pclk_stop_n),
    .pclk_clear_n (apb_pclk_clear_n),
    .core_reset_n (pclk_core_n),
    .core_seen    (apb_pclk_seen),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .core_clk     (core_clk_root),
    .core_stop_n  (apb_core_stop_n),
    .core_clear_n (apb_core_clear_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_done     (reg_done),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error)
  );

  regfile #(
    .NUM_CLIENTS (N)
  ) u_regfile (
    .clk            (core_clk_root),
    .rst_n          (core_local_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .cfg_enable     (cfg_enable),
    .cfg_buf_base   (cfg_buf_base),
    .cfg_buf_size   (cfg_buf_size),
    .cfg_stg_base   (cfg_stg_base),
    .cfg_stg_size   (cfg_stg_size),
    .cfg_rate       (cfg_rate),
    .cfg_ramp       (cfg_ramp),
    .cfg_xoff_words (cfg_xoff_words),
    .cur_rate       (cur_rate),
    .ramp_busy      (ramp_busy),
    .client_live    (client_live),
    .ev_frame       (ev_frame),
    .ev_drop        (ev_drop),
    .ev_len_err     (ev_len_err),
    .ev_bad_dest    (ev_bad_dest),
    .ev_underrun    (ev_underrun)
  );

  // ---------------------------------------------------------------------------
  // Packet buffer, refill pick and encapsulator
  // ---------------------------------------------------------------------------

  logic            pick_valid;
  logic [3:0]      pick_client;
  logic            seq_valid;
  logic            seq_read;
  logic            seq_start;
  logic            pf_ready;
  logic [1:0]      pf_store;
  logic [13:0]     pf_len;
  logic            pf_pfi;
  logic [7:0]      pf_upi;
  logic [127:0]    pb_word;
  logic [31:0]     pb_fcs;
  logic [N-1:0]    pb_first;
  logic [1:0]      pb_store;
  logic [N*8-1:0]  stg_rd_count;
  logic            stg_wr_valid;
  logic [3:0]      stg_wr_client;
  logic [127:0]    stg_wr_data;

  packet_buffer #(
    .NUM_CLIENTS (N)
  ) u_packet_buffer (
    .clk            (core_clk_root),
    .rst_n          (core_local_n),
    .ing_rst_n      (ing_core_stop_n),
    .scan_en        (scan_en),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_error     (fifo_error),
    .fifo_ready     (fifo_ready),
    .cfg_enable     (cfg_enable),
    .client_live    (client_live),
    .cfg_buf_base   (cfg_buf_base),
    .cfg_buf_size   (cfg_buf_size),
    .cfg_xoff_words (cfg_xoff_words),
    .xoff           (xoff),
    .ev_drop        (ev_drop),
    .ev_len_err     (ev_len_err),
    .ev_bad_dest    (ev_bad_dest),
    .pick_valid     (pick_valid),
    .pick_client    (pick_client),
    .seq_valid      (seq_valid),
    .seq_read       (seq_read),
    .seq_start      (seq_start),
    .pf_ready       (pf_ready),
    .pf_store       (pf_store),
    .pf_len         (pf_len),
    .pf_pfi         (pf_pfi),
    .pf_upi         (pf_upi),
    .pb_word        (pb_word),
    .pb_fcs         (pb_fcs),
    .pb_first       (pb_first),
    .pb_store       (pb_store)
  );

  idle_ctrl #(
    .NUM_CLIENTS (N)
  ) u_idle_ctrl (
    .clk               (core_clk_root),
    .rst_n             (core_local_n),
    .egr_rst_n         (egr_core_stop_n),
    .cfg_enable        (cfg_enable),
    .client_live       (client_live),
    .cfg_rate          (cfg_rate),
    .cfg_stg_size      (cfg_stg_size),
    .cfg_ramp          (cfg_ramp),
    .cur_rate          (cur_rate),
    .ramp_busy         (ramp_busy),
    .stg_rd_count      (stg_rd_count),
    .pick_valid        (pick_valid),
    .pick_client       (pick_client)
  );

  gfp_encap #(
    .NUM_CLIENTS (N)
  ) u_gfp_encap (
    .clk           (core_clk_root),
    .rst_n         (core_local_n),
    .egr_rst_n     (egr_core_stop_n),
    .scan_en       (scan_en),
    .cfg_enable    (cfg_enable),
    .client_live   (client_live),
    .pick_valid    (pick_valid),
    .pick_client   (pick_client),
    .seq_valid     (seq_valid),
    .seq_read      (seq_read),
    .seq_start     (seq_start),
    .pf_ready      (pf_ready),
    .pf_store      (pf_store),
    .pf_len        (pf_len),
    .pf_pfi        (pf_pfi),
    .pf_upi        (pf_upi),
    .pb_word       (pb_word),
    .pb_fcs        (pb_fcs),
    .pb_first      (pb_first),
    .pb_store      (pb_store),
    .stg_wr_valid  (stg_wr_valid),
    .stg_wr_client (stg_wr_client),
    .stg_wr_data   (stg_wr_data),
    .ev_frame      (ev_frame)
  );

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------

  logic [N-1:0]   odu_active;
  logic [N*6-1:0] odu_base;
  logic [N*6-1:0] odu_last;
  logic [N*8-1:0] odu_wr_count;
  logic [N-1:0]   odu_load;
  logic [N*8-1:0] odu_rd_gray;
  logic [3:0]     odu_underrun_gray;
  logic           stg_mem_ren;
  logic [5:0]     stg_mem_raddr;
  logic [127:0]   stg_mem_rdata;

  egress_staging #(
    .NUM_CLIENTS (N)
  ) u_egress_staging (
    .scan_en           (scan_en),
    .core_clk          (core_clk_root),
    .core_rst_n        (core_local_n),
    .core_stop_n       (egr_core_stop_n),
    .core_clear_n      (egr_core_clear_n),
    .cfg_enable        (cfg_enable),
    .cfg_stg_base      (cfg_stg_base),
    .cfg_stg_size      (cfg_stg_size),
    .client_live       (client_live),
    .stg_wr_valid      (stg_wr_valid),
    .stg_wr_client     (stg_wr_client),
    .stg_wr_data       (stg_wr_data),
    .stg_rd_count      (stg_rd_count),
    .underrun_events   (ev_underrun),
    .odu_clk           (odu_clk_root),
    .odu_stop_n        (egr_odu_stop_n),
    .odu_clear_n       (egr_odu_clear_n),
    .odu_active        (odu_active),
    .odu_base          (odu_base),
    .odu_last          (odu_last),
    .odu_wr_count      (odu_wr_count),
    .odu_load          (odu_load),
    .odu_rd_gray       (odu_rd_gray),
    .odu_underrun_gray (odu_underrun_gray),
    .mem_ren           (stg_mem_ren),
    .mem_raddr         (stg_mem_raddr),
    .mem_rdata         (stg_mem_rdata)
  );

  egress_port #(
    .NUM_CLIENTS (N)
  ) u_egress_port (
    .clk            (odu_clk_root),
    .stop_n         (egr_odu_stop_n),
    .clear_n        (egr_odu_clear_n),
    .gate_n         (odu_gate_n),
    .open_n         (odu_open_n),
    .egr_req_valid  (egr_req_valid),
    .egr_req_client (egr_req_client),
    .egr_data       (egr_data),
    .egr_data_valid (egr_data_valid),
    .active         (odu_active),
    .base           (odu_base),
    .last           (odu_last),
    .wr_count       (odu_wr_count),
    .load           (odu_load),
    .rd_gray        (odu_rd_gray),
    .underrun_gray  (odu_underrun_gray),
    .mem_ren        (stg_mem_ren),
    .mem_raddr      (stg_mem_raddr),
    .mem_rdata      (stg_mem_rdata)
  );

endmodule
