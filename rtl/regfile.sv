// -----------------------------------------------------------------------------
// regfile.sv : configuration, status and counter registers
// -----------------------------------------------------------------------------

module regfile #(
  parameter int NUM_CLIENTS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [11:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_done,
  output logic [31:0]               reg_rdata,
  output logic                      reg_error,

  output logic [NUM_CLIENTS-1:0]    cfg_enable,
  output logic [NUM_CLIENTS*10-1:0] cfg_buf_base,
  output logic [NUM_CLIENTS*11-1:0] cfg_buf_size,
  output logic [NUM_CLIENTS*6-1:0]  cfg_stg_base,
  output logic [NUM_CLIENTS*7-1:0]  cfg_stg_size,
  output logic [NUM_CLIENTS*16-1:0] cfg_rate,
  output logic [NUM_CLIENTS*16-1:0] cfg_ramp,
  output logic [NUM_CLIENTS*11-1:0] cfg_xoff_words,

  input  logic [NUM_CLIENTS*16-1:0] cur_rate,
  input  logic [NUM_CLIENTS-1:0]    ramp_busy,
  input  logic [NUM_CLIENTS-1:0]    client_live,

  input  logic [NUM_CLIENTS-1:0]    ev_frame,
  input  logic [NUM_CLIENTS-1:0]    ev_drop,
  input  logic [NUM_CLIENTS-1:0]    ev_len_err,
  input  logic                      ev_bad_dest,
  input  logic [3:0]                ev_underrun
);

  localparam int N = NUM_CLIENTS;

  // ---------------------------------------------------------------------------
  // Map
  // ---------------------------------------------------------------------------

  localparam logic [3:0] CTRL        = 4'h0;
  localparam logic [3:0] BUF_REGION  = 4'h1;
  localparam logic [3:0] STG_REGION  = 4'h2;
  localparam logic [3:0] RATE        = 4'h3;
  localparam logic [3:0] RAMP        = 4'h4;
  localparam logic [3:0] XOFF_WORDS  = 4'h5;
  localparam logic [3:0] STATUS      = 4'h6;
  localparam logic [3:0] FRAME_CNT   = 4'h7;
  localparam logic [3:0] DROP_CNT    = 4'h8;
  localparam logic [3:0] LEN_ERR_CNT = 4'h9;

  localparam logic [3:0] INFO         = 4'h0;
  localparam logic [3:0] BAD_DEST_CNT = 4'h1;
  localparam logic [3:0] UNDERRUN_CNT = 4'h2;

  localparam logic [31:0] INFO_VALUE = {16'h4746, 8'd0, 8'(N)};

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic       access_q;
  logic       write_q;
  logic       global_q;
  logic       client_q;
  logic [3:0] index_q;
  logic [3:0] offset_q;
  logic [31:0] wdata_q;

  logic [5:0] block;
  logic [5:0] client_block;

  assign block        = reg_addr[11:6];
  assign client_block = block - 6'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= 1'b0;
    end else begin
      access_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      write_q  <= reg_write;
      global_q <= reg_addr[11:4] == 8'h00 && reg_addr[1:0] == 2'd0;
      client_q <= block >= 6'd4 && client_block < 6'(N) && reg_addr[1:0] == 2'd0;
      index_q  <= client_block[3:0];
      offset_q <= reg_addr[5:2];
      wdata_q  <= reg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Write checks
  // ---------------------------------------------------------------------------

  logic [9:0]  new_buf_base;
  logic [10:0] new_buf_size;
  logic [5:0]  new_stg_base;
  logic [6:0]  new_stg_size;
  logic        enabled;
  logic        buf_legal;
  logic        stg_legal;

  assign new_buf_base = wdata_q[9:0];
  assign new_buf_size = wdata_q[26:16];
  assign new_stg_base = wdata_q[5:0];
  assign new_stg_size = wdata_q[22:16];

  always_comb begin
    enabled = 1'b0;
    for (int c = 0; c < N; c++) begin
      if (index_q == 4'(c)) begin
        enabled = cfg_enable[c];
      end
    end
  end

  // The sums carry one bit more than base and size, so that no sum wraps
  // below the limit.
  assign buf_legal = !enabled && new_buf_base[1:0] == 2'd0 && new_buf_size[1:0] == 2'd0 && {2'b0, new_buf_base} + {1'b0, new_buf_size} <= 12'd1024;
  assign stg_legal = !enabled && new_stg_size != 7'd0 && {2'b0, new_stg_base} + {1'b0, new_stg_size} <= 8'd64;

  // ---------------------------------------------------------------------------
  // Access outcome
  // ---------------------------------------------------------------------------

  logic client_hit;
  logic global_hit;
  logic reject;
  logic client_write;
  logic global_write;

  assign client_hit   = access_q && client_q && offset_q <= LEN_ERR_CNT;
  assign global_hit   = access_q && global_q && offset_q <= UNDERRUN_CNT;
  assign client_write = client_hit && write_q && !reject;
  assign global_write = global_hit && write_q;

  always_comb begin
    reject = 1'b0;
    if (write_q && offset_q == BUF_REGION) begin
      reject = !buf_legal;
    end
    if (write_q && offset_q == STG_REGION) begin
      reject = !stg_legal;
    end
  end

  // ---------------------------------------------------------------------------
  // Per-client registers
  // ---------------------------------------------------------------------------

  logic [31:0] frame_count   [N];
  logic [31:0] drop_count    [N];
  logic [31:0] len_err_count [N];

  for (genvar c = 0; c < N; c++) begin : g_client
    logic selected;

    assign selected = client_write && index_q == 4'(c);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_enable[c]                <= 1'b0;
        cfg_buf_base[10 * c +: 10]   <= 10'd0;
        cfg_buf_size[11 * c +: 11]   <= 11'd0;
        cfg_stg_base[6 * c +: 6]     <= 6'd0;
        cfg_stg_size[7 * c +: 7]     <= 7'd0;
        cfg_rate[16 * c +: 16]       <= 16'd0;
        cfg_ramp[16 * c +: 16]       <= 16'd0;
        cfg_xoff_words[11 * c +: 11] <= 11'd0;
      end else if (selected) begin
        case (offset_q)
          CTRL: begin
            cfg_enable[c] <= wdata_q[0];
          end
          BUF_REGION: begin
            cfg_buf_base[10 * c +: 10] <= new_buf_base;
            cfg_buf_size[11 * c +: 11] <= new_buf_size;
          end
          STG_REGION: begin
            cfg_stg_base[6 * c +: 6] <= new_stg_base;
            cfg_stg_size[7 * c +: 7] <= new_stg_size;
          end
          RATE: begin
            cfg_rate[16 * c +: 16] <= wdata_q[15:0];
          end
          RAMP: begin
            cfg_ramp[16 * c +: 16] <= wdata_q[15:0];
          end
          XOFF_WORDS: begin
            cfg_xoff_words[11 * c +: 11] <= wdata_q[10:0];
          end
          default: begin
          end
        endcase
      end
    end

    // A clear and an event in one cycle leave the count at one
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frame_count[c] <= 32'd0;
      end else if (selected && offset_q == FRAME_CNT) begin
        frame_count[c] <= {31'd0, ev_frame[c]};
      end else if (ev_frame[c]) begin
        frame_count[c] <= frame_count[c] + 32'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drop_count[c] <= 32'd0;
      end else if (selected && offset_q == DROP_CNT) begin
        drop_count[c] <= {31'd0, ev_drop[c]};
      end else if (ev_drop[c]) begin
        drop_count[c] <= drop_count[c] + 32'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        len_err_count[c] <= 32'd0;
      end else if (selected && offset_q == LEN_ERR_CNT) begin
        len_err_count[c] <= {31'd0, ev_len_err[c]};
      end else if (ev_len_err[c]) begin
        len_err_count[c] <= len_err_count[c] + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Global counters
  // ---------------------------------------------------------------------------

  logic [31:0] bad_dest_count;
  logic [31:0] underrun_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_dest_count <= 32'd0;
    end else if (global_write && offset_q == BAD_DEST_CNT) begin
      bad_dest_count <= {31'd0, ev_bad_dest};
    end else if (ev_bad_dest) begin
      bad_dest_count <= bad_dest_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underrun_count <= 32'd0;
    end else if (global_write && offset_q == UNDERRUN_CNT) begin
      underrun_count <= {28'd0, ev_underrun};
    end else if (ev_underrun != 4'd0) begin
      underrun_count <= underrun_count + {28'd0, ev_underrun};
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // The word is taken in the access cycle, as the collision rules ask, and
  // answered one cycle later.
  logic [31:0] client_word;
  logic [31:0] global_word;
  logic [31:0] read_word_q;
  logic        answer_q;
  logic        error_q;

  always_comb begin
    client_word = 32'd0;
    for (int c = 0; c < N; c++) begin
      if (index_q == 4'(c)) begin
        case (offset_q)
          CTRL:        client_word = {31'd0, cfg_enable[c]};
          BUF_REGION:  client_word = {5'd0, cfg_buf_size[11 * c +: 11], 6'd0, cfg_buf_base[10 * c +: 10]};
          STG_REGION:  client_word = {9'd0, cfg_stg_size[7 * c +: 7], 10'd0, cfg_stg_base[6 * c +: 6]};
          RATE:        client_word = {16'd0, cfg_rate[16 * c +: 16]};
          RAMP:        client_word = {16'd0, cfg_ramp[16 * c +: 16]};
          XOFF_WORDS:  client_word = {21'd0, cfg_xoff_words[11 * c +: 11]};
          STATUS:      client_word = {14'd0, client_live[c], ramp_busy[c], cur_rate[16 * c +: 16]};
          FRAME_CNT:   client_word = frame_count[c];
          DROP_CNT:    client_word = drop_count[c];
          LEN_ERR_CNT: client_word = len_err_count[c];
          default:     client_word = 32'd0;
        endcase
      end
    end
  end

  always_comb begin
    case (offset_q)
      INFO:         global_word = INFO_VALUE;
      BAD_DEST_CNT: global_word = bad_dest_count;
      UNDERRUN_CNT: global_word = underrun_count;
      default:      global_word = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_q <= 1'b0;
    end else begin
      answer_q <= access_q;
    end
  end

  always_ff @(posedge clk) begin
    if (access_q) begin
      read_word_q <= 32'd0;
      error_q     <= !client_hit && !global_hit;
      if (client_hit) begin
        read_word_q <= write_q ? 32'd0 : client_word;
        error_q     <= reject;
      end else if (global_hit) begin
        read_word_q <= write_q ? 32'd0 : global_word;
      end
    end
  end

  assign reg_done  = answer_q;
  assign reg_rdata = read_word_q;
  assign reg_error = error_q;

endmodule
