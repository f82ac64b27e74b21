// -----------------------------------------------------------------------------
// egress_port_read.sv : egress port with its staging read as seen
// -----------------------------------------------------------------------------

// The staging macro takes its read address only with its read enable, so the
// address is shown only while the enable is high.
module egress_port_read #(
  parameter int NUM_CLIENTS = 8
) (
  input  logic                     clk,
  input  logic                     stop_n,
  input  logic                     clear_n,
  input  logic                     gate_n,
  input  logic                     open_n,
  input  logic                     egr_req_valid,
  input  logic [3:0]               egr_req_client,
  output logic [127:0]             egr_data,
  output logic                     egr_data_valid,
  input  logic [NUM_CLIENTS-1:0]   active,
  input  logic [NUM_CLIENTS*6-1:0] base,
  input  logic [NUM_CLIENTS*6-1:0] last,
  input  logic [NUM_CLIENTS*8-1:0] wr_count,
  input  logic [NUM_CLIENTS-1:0]   load,
  output logic [NUM_CLIENTS*8-1:0] rd_gray,
  output logic [3:0]               underrun_gray,
  output logic                     mem_ren,
  output logic [5:0]               mem_read_address,
  input  logic [127:0]             mem_rdata
);

  logic [5:0] mem_raddr;

  egress_port #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_port (
    .clk            (clk),
    .stop_n         (stop_n),
    .clear_n        (clear_n),
    .gate_n         (gate_n),
    .open_n         (open_n),
    .egr_req_valid  (egr_req_valid),
    .egr_req_client (egr_req_client),
    .egr_data       (egr_data),
    .egr_data_valid (egr_data_valid),
    .active         (active),
    .base           (base),
    .last           (last),
    .wr_count       (wr_count),
    .load           (load),
    .rd_gray        (rd_gray),
    .underrun_gray  (underrun_gray),
    .mem_ren        (mem_ren),
    .mem_raddr      (mem_raddr),
    .mem_rdata      (mem_rdata)
  );

  assign mem_read_address = mem_ren ? mem_raddr : 6'd0;

endmodule
