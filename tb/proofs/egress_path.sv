// -----------------------------------------------------------------------------
// egress_path.sv : staging and egress port joined as in the top
// -----------------------------------------------------------------------------

// The staging region copy reaches the ports only through the egress port, so
// the two are compared together. Their resets are left free, which admits
// every order that the reset groups of the top can give.
module egress_path #(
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
  input  logic                     gate_n,
  input  logic                     open_n,
  input  logic                     egr_req_valid,
  input  logic [3:0]               egr_req_client,
  output logic [127:0]             egr_data,
  output logic                     egr_data_valid
);

  localparam int N = NUM_CLIENTS;

  logic [N-1:0]   odu_active;
  logic [N*6-1:0] odu_base;
  logic [N*6-1:0] odu_last;
  logic [N*8-1:0] odu_wr_count;
  logic [N-1:0]   odu_load;
  logic [N*8-1:0] odu_rd_gray;
  logic [3:0]     odu_underrun_gray;
  logic           mem_ren;
  logic [5:0]     mem_raddr;
  logic [127:0]   mem_rdata;

  egress_staging #(
    .NUM_CLIENTS (N)
  ) u_staging (
    .scan_en           (scan_en),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .core_stop_n       (core_stop_n),
    .core_clear_n      (core_clear_n),
    .cfg_enable        (cfg_enable),
    .cfg_stg_base      (cfg_stg_base),
    .cfg_stg_size      (cfg_stg_size),
    .client_live       (client_live),
    .stg_wr_valid      (stg_wr_valid),
    .stg_wr_client     (stg_wr_client),
    .stg_wr_data       (stg_wr_data),
    .stg_rd_count      (stg_rd_count),
    .underrun_events   (underrun_events),
    .odu_clk           (odu_clk),
    .odu_stop_n        (odu_stop_n),
    .odu_clear_n       (odu_clear_n),
    .odu_active        (odu_active),
    .odu_base          (odu_base),
    .odu_last          (odu_last),
    .odu_wr_count      (odu_wr_count),
    .odu_load          (odu_load),
    .odu_rd_gray       (odu_rd_gray),
    .odu_underrun_gray (odu_underrun_gray),
    .mem_ren           (mem_ren),
    .mem_raddr         (mem_raddr),
    .mem_rdata         (mem_rdata)
  );

  egress_port #(
    .NUM_CLIENTS (N)
  ) u_port (
    .clk            (odu_clk),
    .stop_n         (odu_stop_n),
    .clear_n        (odu_clear_n),
    .gate_n         (gate_n),
    .open_n         (open_n),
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
    .mem_ren        (mem_ren),
    .mem_raddr      (mem_raddr),
    .mem_rdata      (mem_rdata)
  );

endmodule
