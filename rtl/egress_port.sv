// -----------------------------------------------------------------------------
// egress_port.sv : egress request pipeline and staging read pointers
// -----------------------------------------------------------------------------

module egress_port #(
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
  output logic [5:0]               mem_raddr,
  input  logic [127:0]             mem_rdata
);

  localparam int N = NUM_CLIENTS;

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  logic       req_valid_q;
  logic [3:0] req_client_q;

  always_ff @(posedge clk) begin
    if (!stop_n) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= egr_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_client_q <= egr_req_client;
  end

  // ---------------------------------------------------------------------------
  // Read-pointer lookup
  // ---------------------------------------------------------------------------

  logic [5:0] read_offset [N];
  logic [7:0] read_count  [N];

  logic       look_active;
  logic [5:0] look_base;
  logic [5:0] look_last;
  logic [7:0] look_written;
  logic [5:0] look_offset;
  logic [7:0] look_count;
  logic       look_hit;
  logic       look_underrun;

  logic       hit_q;
  logic [3:0] hit_client_q;
  logic [5:0] hit_offset_q;
  logic [7:0] hit_count_q;
  logic       bypass;

  always_comb begin
    look_active  = 1'b0;
    look_base    = 6'd0;
    look_last    = 6'd0;
    look_written = 8'd0;
    look_offset  = 6'd0;
    look_count   = 8'd0;
    for (int c = 0; c < N; c++) begin
      if (req_client_q == 4'(c)) begin
        look_active  = active[c];
        look_base    = base[6 * c +: 6];
        look_last    = last[6 * c +: 6];
        look_written = wr_count[8 * c +: 8];
        look_offset  = read_offset[c];
        look_count   = read_count[c];
      end
    end
  end

  // The previous lookup's pointers are written back a cycle later, so a
  // request for the same client takes them from the lookup register.
  assign bypass = hit_q && hit_client_q == req_client_q;

  logic [5:0] offset_now;
  logic [7:0] count_now;

  assign offset_now    = bypass ? hit_offset_q : look_offset;
  assign count_now     = bypass ? hit_count_q : look_count;
  assign look_hit      = stop_n && req_valid_q && look_active && look_written != count_now;
  assign look_underrun = stop_n && req_valid_q && !look_hit;

  always_ff @(posedge clk) begin
    if (!stop_n) begin
      hit_q <= 1'b0;
    end else begin
      hit_q <= look_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (look_hit) begin
      hit_client_q <= req_client_q;
      hit_offset_q <= offset_now == look_last ? 6'd0 : offset_now + 6'd1;
      hit_count_q  <= count_now + 8'd1;
      mem_raddr    <= look_base + offset_now;
    end
  end

  assign mem_ren = hit_q;

  // ---------------------------------------------------------------------------
  // Pointer write-back
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < N; c++) begin : g_pointer
    always_ff @(posedge clk) begin
      if (!clear_n || load[c]) begin
        read_offset[c]      <= 6'd0;
        read_count[c]       <= 8'd0;
        rd_gray[8 * c +: 8] <= 8'd0;
      end else if (hit_q && hit_client_q == 4'(c)) begin
        read_offset[c]      <= hit_offset_q;
        read_count[c]       <= hit_count_q;
        rd_gray[8 * c +: 8] <= hit_count_q ^ (hit_count_q >> 1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Underrun count
  // ---------------------------------------------------------------------------

  logic [3:0] underrun_count;
  logic [3:0] underrun_next;

  assign underrun_next = underrun_count + 4'd1;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      underrun_count <= 4'd0;
      underrun_gray  <= 4'd0;
    end else if (look_underrun) begin
      underrun_count <= underrun_next;
      underrun_gray  <= underrun_next ^ (underrun_next >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Port gate
  // ---------------------------------------------------------------------------

  // The gate comes from the port's own reset synchronizer. It closes
  // egr_data_valid asynchronously with one gate at the pin, and clears the
  // output register from the first edge. A short reset can end before the
  // group stop arrives, so the port stays closed until the stop has been seen
  // and released.
  logic closed_q;
  logic closed_next;
  logic stop_seen_q;
  logic port_open;

  assign closed_next = !gate_n || (closed_q && !(stop_seen_q && stop_n));
  assign port_open   = stop_n && !closed_next;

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

  // ---------------------------------------------------------------------------
  // Staging read and output register
  // ---------------------------------------------------------------------------

  // egr_data leaves straight from its register, whose synchronous clear
  // takes the reset, because the reset ports leave too little time for a
  // gate on 128 bits.
  logic         read_q;
  logic         data_valid_q;
  logic [127:0] data_q;

  always_ff @(posedge clk) begin
    if (!stop_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= hit_q;
    end
  end

  always_ff @(posedge clk) begin
    data_valid_q <= read_q && port_open;
    data_q       <= read_q && port_open ? mem_rdata : 128'd0;
  end

  assign egr_data       = data_q;
  assign egr_data_valid = data_valid_q & open_n;

endmodule
