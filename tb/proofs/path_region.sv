// -----------------------------------------------------------------------------
// path_region.sv : region copy invariant and egress path miter
// -----------------------------------------------------------------------------

// Without VARIANT the invariant below is proved on the egress path. With
// VARIANT the path is compared with egress_path_variant, and with
// ASSUME_INVARIANT the invariant is assumed of the original copy only.
// FALSE_INVARIANT swaps in a claim that does not hold, which the proof must
// refuse, and FALSE_RELATION claims core_last of the two copies equal, which
// the comparison must refuse. Both clocks and all seven resets are free inputs.
module path_region #(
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
  input  logic                     stg_wr_valid,
  input  logic [3:0]               stg_wr_client,
  input  logic [127:0]             stg_wr_data,
  input  logic                     odu_clk,
  input  logic                     odu_stop_n,
  input  logic                     odu_clear_n,
  input  logic                     gate_n,
  input  logic                     open_n,
  input  logic                     egr_req_valid,
  input  logic [3:0]               egr_req_client
);

  localparam int N = NUM_CLIENTS;

  typedef enum logic [1:0] {
    OFF  = 2'd0,
    LOAD = 2'd1,
    ARM  = 2'd2,
    LIVE = 2'd3
  } link_t;

  // ---------------------------------------------------------------------------
  // Original
  // ---------------------------------------------------------------------------

  logic [N-1:0]   client_live;
  logic [N*8-1:0] stg_rd_count;
  logic [3:0]     underrun_events;
  logic [127:0]   egr_data;
  logic           egr_data_valid;

  egress_path #(
    .NUM_CLIENTS (N)
  ) u_original (
    .scan_en         (scan_en),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_stop_n     (core_stop_n),
    .core_clear_n    (core_clear_n),
    .cfg_enable      (cfg_enable),
    .cfg_stg_base    (cfg_stg_base),
    .cfg_stg_size    (cfg_stg_size),
    .client_live     (client_live),
    .stg_wr_valid    (stg_wr_valid),
    .stg_wr_client   (stg_wr_client),
    .stg_wr_data     (stg_wr_data),
    .stg_rd_count    (stg_rd_count),
    .underrun_events (underrun_events),
    .odu_clk         (odu_clk),
    .odu_stop_n      (odu_stop_n),
    .odu_clear_n     (odu_clear_n),
    .gate_n          (gate_n),
    .open_n          (open_n),
    .egr_req_valid   (egr_req_valid),
    .egr_req_client  (egr_req_client),
    .egr_data        (egr_data),
    .egr_data_valid  (egr_data_valid)
  );

  // ---------------------------------------------------------------------------
  // Power-up
  // ---------------------------------------------------------------------------

  // Every reset is asserted until each clock has ticked POWER_UP times, as at
  // power-up. After that each reset is a free input of its own.
  localparam int POWER_UP = 4;

  logic [2:0] core_ticks = '0;
  logic [2:0] odu_ticks  = '0;
  logic       powered;

  assign powered = core_ticks == 3'(POWER_UP) && odu_ticks == 3'(POWER_UP);

  always_ff @(posedge core_clk) begin
    if (core_ticks != 3'(POWER_UP)) begin
      core_ticks <= core_ticks + 3'd1;
    end
  end

  always_ff @(posedge odu_clk) begin
    if (odu_ticks != 3'(POWER_UP)) begin
      odu_ticks <= odu_ticks + 3'd1;
    end
  end

  always_comb begin
    if (!powered) begin
      assume (!core_rst_n && !core_stop_n && !core_clear_n && !odu_stop_n && !odu_clear_n && !gate_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Original's state
  // ---------------------------------------------------------------------------

  link_t  [N-1:0] link_q;
  logic   [N-1:0] link_req;
  logic   [N-1:0] core_load;
  logic   [N-1:0] load_q;
  logic   [N-1:0] loaded_q;
  logic   [N-1:0] ack_q;
  logic   [N-1:0] req_stage1;
  logic   [N-1:0] req_stage2;

  for (genvar c = 0; c < N; c++) begin : g_client
    assign link_q[c]     = link_t'(u_original.u_staging.link_q[c]);
    assign link_req[c]   = u_original.u_staging.link_req[c];
    assign core_load[c]  = u_original.u_staging.core_load[c];
    assign load_q[c]     = u_original.u_staging.g_odu_link[c].load_q;
    assign loaded_q[c]   = u_original.u_staging.g_odu_link[c].loaded_q;
    assign ack_q[c]      = u_original.u_staging.g_odu_link[c].ack_q;
    assign req_stage1[c] = u_original.u_staging.g_odu_link[c].u_req_sync.stage1;
    assign req_stage2[c] = u_original.u_staging.g_odu_link[c].u_req_sync.stage2;
  end

  logic       look_hit;
  logic       bypass;
  logic       hit_q;
  logic [3:0] hit_client_q;
  logic [3:0] req_client_q;

  assign look_hit     = u_original.u_port.look_hit;
  assign bypass       = u_original.u_port.bypass;
  assign hit_q        = u_original.u_port.hit_q;
  assign hit_client_q = u_original.u_port.hit_client_q;
  assign req_client_q = u_original.u_port.req_client_q;

  // ---------------------------------------------------------------------------
  // Region copies taken from a core reset
  // ---------------------------------------------------------------------------

  // reset_last: core_last holds the value of a core reset, not of a load.
  // copy_reset: the odu side's copy of the region was taken from such a
  // core_last. hit_taint and offset_taint: the lookup register's offset and
  // a client's read offset were computed from such a copy. Each is loaded
  // and held exactly as the register that it follows.
  logic [N-1:0] reset_last;
  logic [N-1:0] copy_reset;
  logic [N-1:0] offset_taint;
  logic         hit_taint;
  logic         look_copy;
  logic         look_taint;

  for (genvar c = 0; c < N; c++) begin : g_taint
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        reset_last[c] <= 1'b1;
      end else if (core_load[c]) begin
        reset_last[c] <= 1'b0;
      end
    end

    always_ff @(posedge odu_clk) begin
      if (!odu_clear_n) begin
        copy_reset[c] <= 1'b0;
      end else if (load_q[c]) begin
        copy_reset[c] <= reset_last[c];
      end
    end

    always_ff @(posedge odu_clk) begin
      if (!odu_clear_n || load_q[c]) begin
        offset_taint[c] <= 1'b0;
      end else if (hit_q && hit_client_q == 4'(c)) begin
        offset_taint[c] <= hit_taint;
      end
    end
  end

  always_comb begin
    look_copy  = 1'b0;
    look_taint = 1'b0;
    for (int c = 0; c < N; c++) begin
      if (req_client_q == 4'(c)) begin
        look_copy  = copy_reset[c];
        look_taint = bypass ? hit_taint : offset_taint[c];
      end
    end
  end

  always_ff @(posedge odu_clk) begin
    if (look_hit) begin
      hit_taint <= look_copy || look_taint;
    end
  end

  // ---------------------------------------------------------------------------
  // Invariant
  // ---------------------------------------------------------------------------

  // A copy taken from a core reset is used by at most the one lookup that
  // its acknowledge allows before the dropped request clears it, and the
  // offset computed from it is cleared by the next load before the client
  // is active again, so it never reaches the staging read address.
  logic [N-1:0] client_ok;
  logic         hit_ok;
  logic         read_ok;

  for (genvar c = 0; c < N; c++) begin : g_check
    assign client_ok[c] = (!load_q[c] || (!ack_q[c] && !loaded_q[c]))
                       && (!reset_last[c] || (link_q[c] == OFF && !link_req[c]))
                       && (!copy_reset[c] || !loaded_q[c] || !req_stage1[c])
                       && (!copy_reset[c] || !ack_q[c] || !req_stage2[c])
                       && (!offset_taint[c] || (!ack_q[c] && !loaded_q[c]));
  end

  always_comb begin
    hit_ok = 1'b1;
    for (int c = 0; c < N; c++) begin
      if (hit_q && hit_taint && hit_client_q == 4'(c) && (ack_q[c] || loaded_q[c])) begin
        hit_ok = 1'b0;
      end
    end
  end

  assign read_ok = !look_hit || !look_taint;

  logic invariant;

`ifdef FALSE_INVARIANT
  // Wrong on purpose: a copy taken from a core reset is never looked up
  assign invariant = !look_hit || !look_copy;
`else
  assign invariant = client_ok == '1 && hit_ok && read_ok;
`endif

  always_comb begin
    if (powered) begin
`ifdef ASSUME_INVARIANT
      assume (invariant);
`else
      assert (invariant);
`endif
    end
  end

`ifdef VARIANT
  // ---------------------------------------------------------------------------
  // Variant and comparison
  // ---------------------------------------------------------------------------

  logic [N-1:0]   v_client_live;
  logic [N*8-1:0] v_stg_rd_count;
  logic [3:0]     v_underrun_events;
  logic [127:0]   v_egr_data;
  logic           v_egr_data_valid;

  egress_path_variant #(
    .NUM_CLIENTS (N)
  ) u_variant (
    .scan_en         (scan_en),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_stop_n     (core_stop_n),
    .core_clear_n    (core_clear_n),
    .cfg_enable      (cfg_enable),
    .cfg_stg_base    (cfg_stg_base),
    .cfg_stg_size    (cfg_stg_size),
    .client_live     (v_client_live),
    .stg_wr_valid    (stg_wr_valid),
    .stg_wr_client   (stg_wr_client),
    .stg_wr_data     (stg_wr_data),
    .stg_rd_count    (v_stg_rd_count),
    .underrun_events (v_underrun_events),
    .odu_clk         (odu_clk),
    .odu_stop_n      (odu_stop_n),
    .odu_clear_n     (odu_clear_n),
    .gate_n          (gate_n),
    .open_n          (open_n),
    .egr_req_valid   (egr_req_valid),
    .egr_req_client  (egr_req_client),
    .egr_data        (v_egr_data),
    .egr_data_valid  (v_egr_data_valid)
  );

  logic ports_equal;

  assign ports_equal = client_live == v_client_live && stg_rd_count == v_stg_rd_count
                    && underrun_events == v_underrun_events && egr_data == v_egr_data
                    && egr_data_valid == v_egr_data_valid;

  // Staging macro pins compared, read data shared
  logic [1:0] pins_equal;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign pins_equal[h] = u_original.u_staging.g_mem[h].u_ram.u_macro.wen_in == u_variant.u_staging.g_mem[h].u_ram.u_macro.wen_in
                        && u_original.u_staging.g_mem[h].u_ram.u_macro.waddr_in == u_variant.u_staging.g_mem[h].u_ram.u_macro.waddr_in
                        && u_original.u_staging.g_mem[h].u_ram.u_macro.wdata_in == u_variant.u_staging.g_mem[h].u_ram.u_macro.wdata_in
                        && u_original.u_staging.g_mem[h].u_ram.u_macro.wmask_in == u_variant.u_staging.g_mem[h].u_ram.u_macro.wmask_in
                        && u_original.u_staging.g_mem[h].u_ram.u_macro.ren_in == u_variant.u_staging.g_mem[h].u_ram.u_macro.ren_in
                        && u_original.u_staging.g_mem[h].u_ram.u_macro.raddr_in == u_variant.u_staging.g_mem[h].u_ram.u_macro.raddr_in;

    always_comb begin
      assume (u_original.u_staging.g_mem[h].u_ram.u_macro.data_q == u_variant.u_staging.g_mem[h].u_ram.u_macro.data_q);
    end
  end

  always_comb begin
    assert (ports_equal && pins_equal == 2'b11);
  end

`ifdef RELATION
  // ---------------------------------------------------------------------------
  // Relation between the copies
  // ---------------------------------------------------------------------------

  // Every register of the two copies is equal, which the generated file
  // claims, except the region's last word and what is computed from it: each
  // may differ only while the original's marks above say that it holds or
  // was computed from a core reset. These claims are proved with the rest.
  logic [N-1:0] last_related;

  for (genvar c = 0; c < N; c++) begin : g_last
`ifdef FALSE_RELATION
    // Wrong on purpose: the mutated register keeps the original's value
    assign last_related[c] = u_original.u_staging.core_last[c] == u_variant.u_staging.core_last[c]
`else
    assign last_related[c] = (u_original.u_staging.core_last[c] == u_variant.u_staging.core_last[c] || reset_last[c])
`endif
                          && (u_original.u_staging.odu_last[6 * c +: 6] == u_variant.u_staging.odu_last[6 * c +: 6] || copy_reset[c])
                          && (u_original.u_port.read_offset[c] == u_variant.u_port.read_offset[c] || offset_taint[c]);
  end

  always_comb begin
    assert (last_related == '1);
    assert (u_original.u_port.hit_offset_q == u_variant.u_port.hit_offset_q || hit_taint);
  end

`ifndef NETLIST_CLAIMS
`include "relation.svh"
`endif
`endif
`endif

endmodule
