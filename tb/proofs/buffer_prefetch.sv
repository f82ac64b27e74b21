// -----------------------------------------------------------------------------
// buffer_prefetch.sv : prefetch invariant and packet buffer miter
// -----------------------------------------------------------------------------

// Without VARIANT the invariant below is proved on the packet buffer. With
// VARIANT the buffer is compared with packet_buffer_variant, and with
// ASSUME_INVARIANT the invariant is assumed of the original copy only, so the
// variant's own state stays free. FALSE_INVARIANT swaps in a claim that does
// not hold, which the proof must refuse, and FALSE_RELATION claims the pair
// flags of the two copies equal, which the comparison must refuse.
module buffer_prefetch #(
  parameter int NUM_CLIENTS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ing_rst_n,
  input  logic                      scan_en,
  input  logic                      fifo_valid,
  input  logic [127:0]              fifo_data,
  input  logic                      fifo_error,
  input  logic [NUM_CLIENTS-1:0]    cfg_enable,
  input  logic [NUM_CLIENTS-1:0]    client_live,
  input  logic [NUM_CLIENTS*10-1:0] cfg_buf_base,
  input  logic [NUM_CLIENTS*11-1:0] cfg_buf_size,
  input  logic [NUM_CLIENTS*11-1:0] cfg_xoff_words,
  input  logic                      pick_valid,
  input  logic [3:0]                pick_client,
  input  logic                      seq_valid,
  input  logic                      seq_read,
  input  logic                      seq_start
);

  localparam int N = NUM_CLIENTS;

  // ---------------------------------------------------------------------------
  // Original
  // ---------------------------------------------------------------------------

  logic                      fifo_ready;
  logic [15:0]               xoff;
  logic [N-1:0]              ev_drop;
  logic [N-1:0]              ev_len_err;
  logic                      ev_bad_dest;
  logic                      pf_ready;
  logic [1:0]                pf_store;
  logic [13:0]               pf_len;
  logic                      pf_pfi;
  logic [7:0]                pf_upi;
  logic [127:0]              pb_word;
  logic [31:0]               pb_fcs;
  logic [N-1:0]              pb_first;
  logic [1:0]                pb_store;

  packet_buffer #(
    .NUM_CLIENTS (N)
  ) u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .ing_rst_n      (ing_rst_n),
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

  // ---------------------------------------------------------------------------
  // Power-up
  // ---------------------------------------------------------------------------

  // Every reset is asserted for the first cycles, as at power-up. After that
  // each reset is a free input of its own.
  localparam int POWER_UP = 4;

  logic [2:0] cycles = '0;
  logic       powered;

  assign powered = cycles == 3'(POWER_UP);

  always_ff @(posedge clk) begin
    if (!powered) begin
      cycles <= cycles + 3'd1;
    end
  end

  always_comb begin
    if (!powered) begin
      assume (!rst_n && !ing_rst_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Invariant
  // ---------------------------------------------------------------------------

  // A descriptor candidate is chosen only from a client whose descriptor is
  // visible, so the pair flag that it carries was sampled while desc_ahead
  // was not negative. The candidate's own copy of that visibility is kept
  // here, loaded and held as the candidate is.
  logic         cand_visible_q;
  logic         chosen_visible;
  logic [N-1:0] desc_visible;
  logic [N-1:0] desc_pair;
  logic [N-1:0] desc_negative;

  for (genvar c = 0; c < N; c++) begin : g_client
    assign desc_visible[c]  = u_original.desc_visible_q[c];
    assign desc_pair[c]     = u_original.desc_pair_q[c];
    assign desc_negative[c] = u_original.desc_ahead[c][11];
  end

  always_comb begin
    chosen_visible = 1'b0;
    for (int c = 0; c < N; c++) begin
      if (u_original.choose == 4'(c)) begin
        chosen_visible = desc_visible[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (u_original.cand_follow) begin
      cand_visible_q <= cand_visible_q;
    end else if (u_original.cand_replace) begin
      cand_visible_q <= chosen_visible;
    end
  end

  logic invariant;

`ifdef FALSE_INVARIANT
  // Wrong on purpose: one word ahead makes a descriptor visible without a pair
  assign invariant = (desc_visible & ~desc_pair) == '0;
`elsif NEGATIVE_AHEAD
  assign invariant = desc_negative == '0;
`else
  assign invariant = (desc_pair & ~desc_visible) == '0
                  && (!u_original.cand_valid_q || u_original.cand_first_q || cand_visible_q);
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

  logic                      v_fifo_ready;
  logic [15:0]               v_xoff;
  logic [N-1:0]              v_ev_drop;
  logic [N-1:0]              v_ev_len_err;
  logic                      v_ev_bad_dest;
  logic                      v_pf_ready;
  logic [1:0]                v_pf_store;
  logic [13:0]               v_pf_len;
  logic                      v_pf_pfi;
  logic [7:0]                v_pf_upi;
  logic [127:0]              v_pb_word;
  logic [31:0]               v_pb_fcs;
  logic [N-1:0]              v_pb_first;
  logic [1:0]                v_pb_store;

  packet_buffer_variant #(
    .NUM_CLIENTS (N)
  ) u_variant (
    .clk            (clk),
    .rst_n          (rst_n),
    .ing_rst_n      (ing_rst_n),
    .scan_en        (scan_en),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_error     (fifo_error),
    .fifo_ready     (v_fifo_ready),
    .cfg_enable     (cfg_enable),
    .client_live    (client_live),
    .cfg_buf_base   (cfg_buf_base),
    .cfg_buf_size   (cfg_buf_size),
    .cfg_xoff_words (cfg_xoff_words),
    .xoff           (v_xoff),
    .ev_drop        (v_ev_drop),
    .ev_len_err     (v_ev_len_err),
    .ev_bad_dest    (v_ev_bad_dest),
    .pick_valid     (pick_valid),
    .pick_client    (pick_client),
    .seq_valid      (seq_valid),
    .seq_read       (seq_read),
    .seq_start      (seq_start),
    .pf_ready       (v_pf_ready),
    .pf_store       (v_pf_store),
    .pf_len         (v_pf_len),
    .pf_pfi         (v_pf_pfi),
    .pf_upi         (v_pf_upi),
    .pb_word        (v_pb_word),
    .pb_fcs         (v_pb_fcs),
    .pb_first       (v_pb_first),
    .pb_store       (v_pb_store)
  );

  logic ports_equal;

  assign ports_equal = fifo_ready == v_fifo_ready && xoff == v_xoff && ev_drop == v_ev_drop
                    && ev_len_err == v_ev_len_err && ev_bad_dest == v_ev_bad_dest
                    && pf_ready == v_pf_ready && pf_len == v_pf_len && pf_pfi == v_pf_pfi
                    && pf_upi == v_pf_upi && pb_word == v_pb_word && pb_fcs == v_pb_fcs
                    && pb_first == v_pb_first && pf_store == v_pf_store && pb_store == v_pb_store;

  // Bank pins compared, read data shared
  logic [3:0] pins_equal;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign pins_equal[b] = u_original.g_ram[b].u_bank.u_macro.ce_in == u_variant.g_ram[b].u_bank.u_macro.ce_in
                        && u_original.g_ram[b].u_bank.u_macro.we_in == u_variant.g_ram[b].u_bank.u_macro.we_in
                        && u_original.g_ram[b].u_bank.u_macro.addr_in == u_variant.g_ram[b].u_bank.u_macro.addr_in
                        && u_original.g_ram[b].u_bank.u_macro.wd_in == u_variant.g_ram[b].u_bank.u_macro.wd_in;

    always_comb begin
      assume (u_original.g_ram[b].u_bank.u_macro.data_q == u_variant.g_ram[b].u_bank.u_macro.data_q);
    end
  end

  always_comb begin
    assert (ports_equal && pins_equal == 4'hF);
  end

`ifdef RELATION
  // ---------------------------------------------------------------------------
  // Relation between the copies
  // ---------------------------------------------------------------------------

  // Every register of the two copies is equal, which the generated file
  // claims, except the pair flags: a client's flag may differ only while its
  // descriptor is not visible, and the candidate's only while it is not a
  // valid descriptor candidate. These claims are proved with the rest.
  logic [N-1:0] pair_related;

  for (genvar c = 0; c < N; c++) begin : g_pair
`ifdef FALSE_RELATION
    // Wrong on purpose: the mutated flag keeps the original's value
    assign pair_related[c] = u_original.desc_pair_q[c] == u_variant.desc_pair_q[c];
`else
    assign pair_related[c] = u_original.desc_pair_q[c] == u_variant.desc_pair_q[c] || !desc_visible[c];
`endif
  end

  always_comb begin
    assert (pair_related == '1);
    assert (u_original.cand_pair_q == u_variant.cand_pair_q || !u_original.cand_valid_q || u_original.cand_first_q);
  end

`ifndef NETLIST_CLAIMS
`include "relation.svh"
`endif
`endif
`endif

endmodule
