// -----------------------------------------------------------------------------
// idle_ctrl.sv : drain rates, staging deficits and refill pick
// -----------------------------------------------------------------------------

module idle_ctrl #(
  parameter int NUM_CLIENTS = 12
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      egr_rst_n,

  input  logic [NUM_CLIENTS-1:0]    cfg_enable,
  input  logic [NUM_CLIENTS-1:0]    client_live,
  input  logic [NUM_CLIENTS*16-1:0] cfg_rate,
  input  logic [NUM_CLIENTS*7-1:0]  cfg_stg_size,
  input  logic [NUM_CLIENTS*16-1:0] cfg_ramp,
  output logic [NUM_CLIENTS*16-1:0] cur_rate,
  output logic [NUM_CLIENTS-1:0]    ramp_busy,

  input  logic [NUM_CLIENTS*8-1:0]  stg_rd_count,

  output logic                      pick_valid,
  output logic [3:0]                pick_client
);

  localparam int N = NUM_CLIENTS;

  // Target = ceil(rate * 14 / 65536) + 2, for a refill loop of 14 odu_clk
  // cycles. The rate is multiplied by 896 (14 x 64) and the result scaled
  // by 2^-22.
  localparam int TARGET_SHIFT = 22;

  // ---------------------------------------------------------------------------
  // Client state
  // ---------------------------------------------------------------------------

  logic [N-1:0] active;
  logic [N-1:0] allow;

  assign active = cfg_enable & client_live;
  assign allow  = active & {N{egr_rst_n}};

  // ---------------------------------------------------------------------------
  // Rate ramp
  // ---------------------------------------------------------------------------

  logic [15:0] rate_q [N];
  logic [7:0]  interval_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_q <= '0;
    end else begin
      interval_q <= interval_q + 8'd1;
    end
  end

  // One shared step unit visits client c at interval count c
  logic        step_sel_valid;
  logic [3:0]  step_sel;

  assign step_sel       = interval_q[3:0];
  assign step_sel_valid = (interval_q[7:4] == 4'd0) && (32'(step_sel) < N);

  logic        step_a_valid_q;
  logic [3:0]  step_a_client_q;
  logic [15:0] step_a_rate_q;
  logic [15:0] step_a_goal_q;
  logic [15:0] step_a_ramp_q;

  logic [15:0] sel_rate;
  logic [15:0] sel_goal;
  logic [15:0] sel_ramp;

  always_comb begin
    sel_rate = '0;
    sel_goal = '0;
    sel_ramp = '0;
    for (int c = 0; c < N; c++) begin
      if (step_sel == 4'(c)) begin
        sel_rate = rate_q[c];
        sel_goal = cfg_rate[c*16 +: 16];
        sel_ramp = cfg_ramp[c*16 +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_a_valid_q <= 1'b0;
    end else begin
      step_a_valid_q <= step_sel_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_a_client_q <= step_sel;
    step_a_rate_q   <= sel_rate;
    step_a_goal_q   <= sel_goal;
    step_a_ramp_q   <= sel_ramp;
  end

  // Distance to the goal
  logic [16:0] step_up_diff;
  logic [15:0] step_down_diff;

  assign step_up_diff   = {1'b0, step_a_goal_q} - {1'b0, step_a_rate_q};
  assign step_down_diff = step_a_rate_q - step_a_goal_q;

  logic        step_b_valid_q;
  logic [3:0]  step_b_client_q;
  logic [15:0] step_b_rate_q;
  logic [15:0] step_b_goal_q;
  logic [15:0] step_b_ramp_q;
  logic [15:0] step_b_dist_q;
  logic        step_b_up_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_b_valid_q <= 1'b0;
    end else begin
      step_b_valid_q <= step_a_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    step_b_client_q <= step_a_client_q;
    step_b_rate_q   <= step_a_rate_q;
    step_b_goal_q   <= step_a_goal_q;
    step_b_ramp_q   <= step_a_ramp_q;
    step_b_up_q     <= !step_up_diff[16];
    step_b_dist_q   <= step_up_diff[16] ? step_down_diff : step_up_diff[15:0];
  end

  // Step or land
  logic [15:0] step_raised;
  logic [15:0] step_lowered;
  logic        step_lands;
  logic [15:0] step_next;

  assign step_raised  = step_b_rate_q + step_b_ramp_q;
  assign step_lowered = step_b_rate_q - step_b_ramp_q;
  assign step_lands   = step_b_dist_q <= step_b_ramp_q;

  always_comb begin
    if (step_lands) begin
      step_next = step_b_goal_q;
    end else if (step_b_up_q) begin
      step_next = step_raised;
    end else begin
      step_next = step_lowered;
    end
  end

  logic        step_c_valid_q;
  logic [3:0]  step_c_client_q;
  logic [15:0] step_c_next_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_c_valid_q <= 1'b0;
    end else begin
      step_c_valid_q <= step_b_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    step_c_client_q <= step_b_client_q;
    step_c_next_q   <= step_next;
  end

  // Current rate per client
  for (genvar c = 0; c < N; c++) begin : g_rate

    logic        immediate;
    logic        stepped;
    logic [15:0] goal;

    assign goal      = cfg_rate[c*16 +: 16];
    assign immediate = !active[c] || (cfg_ramp[c*16 +: 16] == 16'd0);
    assign stepped   = step_c_valid_q && (step_c_client_q == 4'(c));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rate_q[c] <= '0;
      end else if (immediate) begin
        rate_q[c] <= goal;
      end else if (stepped) begin
        rate_q[c] <= step_c_next_q;
      end
    end

    assign cur_rate[c*16 +: 16] = rate_q[c];
    assign ramp_busy[c]         = active[c] && (rate_q[c] != goal);

  end

  // ---------------------------------------------------------------------------
  // Staging target
  // ---------------------------------------------------------------------------

  logic [4:0] target_q [N];
  logic [3:0] target_sel_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_sel_q <= '0;
    end else if (32'(target_sel_q) == N - 1) begin
      target_sel_q <= '0;
    end else begin
      target_sel_q <= target_sel_q + 4'd1;
    end
  end

  logic [15:0] target_rate;

  always_comb begin
    target_rate = '0;
    for (int c = 0; c < N; c++) begin
      if (target_sel_q == 4'(c)) begin
        target_rate = rate_q[c];
      end
    end
  end

  logic [3:0]  target_a_client_q;
  logic [15:0] target_a_rate_q;

  always_ff @(posedge clk) begin
    target_a_client_q <= target_sel_q;
    target_a_rate_q   <= target_rate;
  end

  // rate * 896 = rate * 1024 - rate * 128
  logic [25:0] target_times_896;

  assign target_times_896 = ({10'd0, target_a_rate_q} << 10) - ({10'd0, target_a_rate_q} << 7);

  logic [3:0]  target_b_client_q;
  logic [25:0] target_b_product_q;

  always_ff @(posedge clk) begin
    target_b_client_q  <= target_a_client_q;
    target_b_product_q <= target_times_896;
  end

  logic [3:0]  target_c_client_q;
  logic [3:0]  target_c_whole_q;
  logic        target_c_fraction_q;

  always_ff @(posedge clk) begin
    target_c_client_q   <= target_b_client_q;
    target_c_whole_q    <= target_b_product_q[TARGET_SHIFT +: 4];
    target_c_fraction_q <= target_b_product_q[TARGET_SHIFT-1:0] != '0;
  end

  logic [4:0] target_value;

  assign target_value = {1'b0, target_c_whole_q} + {4'd0, target_c_fraction_q} + 5'd2;

  // A RATE above what the staging region serves would set a target past the
  // region, and the writes would then overrun unread words, so the target is
  // held to the region's size.
  for (genvar c = 0; c < N; c++) begin : g_target
    logic [6:0] region_size;

    assign region_size = cfg_stg_size[7 * c +: 7];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        target_q[c] <= 5'd2;
      end else if (target_c_client_q == 4'(c)) begin
        if ({2'd0, target_value} > region_size) begin
          target_q[c] <= region_size[4:0];
        end else begin
          target_q[c] <= target_value;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fill and deficit
  // ---------------------------------------------------------------------------

  logic       pick_valid_q;
  logic [3:0] pick_client_q;
  logic       pick_raise_q;

  logic [7:0]  picked_q   [N];
  logic [7:0]  picked_d   [N];
  logic [7:0]  reach_q    [N];
  logic [15:0] deficit_q  [N];
  logic [4:0]  level_q    [N];
  logic [15:0] gap_q      [N];

  for (genvar c = 0; c < N; c++) begin : g_deficit

    logic       served;
    logic       refilled;
    logic       raised;
    logic [4:0] level_d;
    logic [4:0] level_gap;
    logic [7:0] deficit;
    logic       in_range;

    // Stage two: the served word is written back
    assign served      = pick_valid_q && (pick_client_q == 4'(c));
    assign refilled    = served && !pick_raise_q;
    assign raised      = served && pick_raise_q;
    assign picked_d[c] = picked_q[c] + {7'd0, served};

    // The level is the target that the refill keeps. A rise of the target,
    // when the client becomes live or its rate steps up, is taken one word
    // at a time in picks that no refill wants, so that a running client
    // never waits behind it. While the fill is above the level, as after a
    // fall of the rate, the level rises without a pick. A fall is taken at
    // once.
    always_comb begin
      if (!allow[c]) begin
        level_d = '0;
      end else if (level_q[c] > target_q[c]) begin
        level_d = target_q[c];
      end else if ((level_q[c] < target_q[c]) && (raised || deficit[7])) begin
        level_d = level_q[c] + 5'd1;
      end else begin
        level_d = level_q[c];
      end
    end

    assign level_gap = target_q[c] - level_d;

    // Words still to raise by pick, in thermometer code like the deficit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        level_q[c] <= '0;
        gap_q[c]   <= '0;
      end else begin
        level_q[c] <= level_d;
        for (int k = 0; k < 16; k++) begin
          gap_q[c][k] <= allow[c] && !deficit[7] && (target_q[c] > level_d) && (level_gap > 5'(k));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        picked_q[c] <= '0;
      end else if (!allow[c]) begin
        picked_q[c] <= '0;
      end else begin
        picked_q[c] <= picked_d[c];
      end
    end

    // Words read plus level, one cycle ahead of the deficit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reach_q[c] <= '0;
      end else begin
        reach_q[c] <= stg_rd_count[c*8 +: 8] + {3'd0, level_d};
      end
    end

    // Deficit = level - (picked - read), modulo 256. The fill never
    // exceeds the staging size, so only 1 to 16 is a positive deficit.
    // A refill word served in stage two is taken off after the subtraction.
    // A word that raises the level leaves the deficit as it is.
    logic [7:0] deficit_kept;
    logic [7:0] deficit_served;

    assign deficit_kept   = reach_q[c] - picked_q[c];
    assign deficit_served = reach_q[c] - picked_q[c] - 8'd1;
    assign deficit        = refilled ? deficit_served : deficit_kept;
    assign in_range       = deficit[7:5] == 3'd0;

    // Deficit in thermometer code: bit k set when deficit >= k + 1
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        deficit_q[c] <= '0;
      end else begin
        for (int k = 0; k < 16; k++) begin
          deficit_q[c][k] <= allow[c] && in_range && (deficit[4:0] > 5'(k));
        end
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Pick, stage one
  // ---------------------------------------------------------------------------

  // Comparison tree of depth four over thermometer codes; the lower index
  // wins a tie. The result is the valid bit and the winner's index.
  function automatic logic [4:0] widest(input logic [15:0][15:0] leaves);
    logic [15:0] level1_code  [8];
    logic [0:0]  level1_index [8];
    logic [15:0] level2_code  [4];
    logic [1:0]  level2_index [4];
    logic [15:0] level3_code  [2];
    logic [2:0]  level3_index [2];
    logic [3:0]  level4_index;

    for (int i = 0; i < 8; i++) begin
      level1_code[i]  = leaves[2*i] | leaves[2*i+1];
      level1_index[i] = (leaves[2*i+1] & ~leaves[2*i]) != '0;
    end
    for (int i = 0; i < 4; i++) begin
      level2_code[i] = level1_code[2*i] | level1_code[2*i+1];
      if ((level1_code[2*i+1] & ~level1_code[2*i]) != '0) begin
        level2_index[i] = {1'b1, level1_index[2*i+1]};
      end else begin
        level2_index[i] = {1'b0, level1_index[2*i]};
      end
    end
    for (int i = 0; i < 2; i++) begin
      level3_code[i] = level2_code[2*i] | level2_code[2*i+1];
      if ((level2_code[2*i+1] & ~level2_code[2*i]) != '0) begin
        level3_index[i] = {1'b1, level2_index[2*i+1]};
      end else begin
        level3_index[i] = {1'b0, level2_index[2*i]};
      end
    end
    if ((level3_code[1] & ~level3_code[0]) != '0) begin
      level4_index = {1'b1, level3_index[1]};
    end else begin
      level4_index = {1'b0, level3_index[0]};
    end
    return {level3_code[0][0] || level3_code[1][0], level4_index};
  endfunction

  // The last winner is not yet in deficit_q or gap_q, so its code is taken
  // one word lower in the class that it won
  logic [15:0][15:0] refill_leaf;
  logic [15:0][15:0] raise_leaf;

  always_comb begin
    refill_leaf = '0;
    raise_leaf  = '0;
    for (int c = 0; c < N; c++) begin
      refill_leaf[c] = deficit_q[c] & {16{allow[c]}};
      raise_leaf[c]  = gap_q[c] & {16{allow[c]}};
      if (pick_valid_q && (pick_client_q == 4'(c))) begin
        if (pick_raise_q) begin
          raise_leaf[c] = {1'b0, gap_q[c][15:1]} & {16{allow[c]}};
        end else begin
          refill_leaf[c] = {1'b0, deficit_q[c][15:1]} & {16{allow[c]}};
        end
      end
    end
  end

  // A raise is picked only in a cycle that no refill wants
  logic [4:0] refill_win;
  logic [4:0] raise_win;

  assign refill_win = widest(refill_leaf);
  assign raise_win  = widest(raise_leaf);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      pick_raise_q <= 1'b0;
    end else begin
      pick_valid_q <= refill_win[4] || raise_win[4];
      pick_raise_q <= !refill_win[4];
    end
  end

  always_ff @(posedge clk) begin
    pick_client_q <= refill_win[4] ? refill_win[3:0] : raise_win[3:0];
  end

  assign pick_valid  = pick_valid_q;
  assign pick_client = pick_client_q;

endmodule
