// -----------------------------------------------------------------------------
// four_state_tb.sv : no unknown control output after any reset
// -----------------------------------------------------------------------------

module four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int NUM_CLIENTS = 8;

  localparam real CORE_PERIOD  = 1.0;
  localparam real PKT_PERIOD   = 1.1111;
  localparam real ODU_PERIOD   = 1.2214;
  localparam real APB_PERIOD   = 10.0;

  // Minimum reset widths (Bijapur-GFP interface, section 2.5)
  localparam real CORE_RESET_NS = 160.0;
  localparam real APB_RESET_NS  = 160.0;
  localparam real PKT_RESET_NS  = 18.0;
  localparam real ODU_RESET_NS  = 20.0;
  localparam real SETTLE_NS     = 200.0;
  localparam int  APB_WAIT_LIMIT = 64;
  localparam int  REPORT_LIMIT   = 20;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         core_clk   = 1'b0;
  logic         pkt_clk    = 1'b0;
  logic         odu_clk    = 1'b0;
  logic         pclk       = 1'b0;
  logic         scan_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         pkt_rst_n  = 1'b0;
  logic         odu_rst_n  = 1'b0;
  logic         presetn    = 1'b0;

  logic         ing_tvalid = 1'b0;
  logic         ing_tready;
  logic [127:0] ing_tdata  = '0;
  logic [15:0]  ing_tkeep  = '0;
  logic         ing_tlast  = 1'b0;
  logic [3:0]   ing_tdest  = '0;
  logic [15:0]  ing_xoff;

  logic         egr_req_valid  = 1'b0;
  logic [3:0]   egr_req_client = '0;
  logic [127:0] egr_data;
  logic         egr_data_valid;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

`ifdef GATE_LEVEL
  bijapur_gfp dut (.*);
`else
  bijapur_gfp #(.NUM_CLIENTS(NUM_CLIENTS)) dut (.*);
`endif

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(PKT_PERIOD / 2)  pkt_clk  = ~pkt_clk;
  always #(ODU_PERIOD / 2)  odu_clk  = ~odu_clk;
  always #(APB_PERIOD / 2)  pclk     = ~pclk;

  // Egress requests in every odu_clk cycle, cycling through the clients
  always @(posedge odu_clk) begin
    if (odu_rst_n) begin
      egr_req_valid  <= 1'b1;
      egr_req_client <= egr_req_client + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Unknown control outputs
  // ---------------------------------------------------------------------------
  // A netlist's scan outputs mirror the last flop of each chain, which needs
  // no reset, so they are sampled on the RTL alone, where they are tied low.

  bit    armed;
  int    samples;
  int    unknown;
  int    stalled;
  string phase = "first reset";

  task automatic sample(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= REPORT_LIMIT)
        $display("four_state: unknown %s = %b at %0.3f ns during %s", name, value, $realtime, phase);
    end
  endtask

  always @(negedge core_clk) begin
    if (armed) begin
      samples++;
      sample("ing_tready", ing_tready);
      sample("ing_xoff", ing_xoff);
      sample("egr_data_valid", egr_data_valid);
      sample("apb_pready", apb_pready);
      sample("apb_pslverr", apb_pslverr);
`ifndef GATE_LEVEL
      sample("scan_out", scan_out);
`endif
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // One read of the INFO register, so that the APB handshake outputs are seen
  // through a whole access.
  task automatic apb_read();
    int waits;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_paddr   <= 12'h000;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT);
    if (apb_pready !== 1'b1) begin
      stalled++;
      $display("four_state: APB read after %s did not end in %0d cycles", phase, APB_WAIT_LIMIT);
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic pulse(string name, ref logic reset_n, input real width);
    phase = {name, " reset"};
    reset_n = 1'b0;
    #(width);
    reset_n = 1'b1;
    $display("four_state: reset %s released at %0.1f ns", name, $realtime);
    phase = {"release of ", name};
    #(SETTLE_NS);
    apb_read();
  endtask

  initial begin
    #(CORE_RESET_NS);
    armed = 1'b1;
    core_rst_n = 1'b1;
    pkt_rst_n  = 1'b1;
    odu_rst_n  = 1'b1;
    presetn    = 1'b1;
    $display("four_state: reset all released at %0.1f ns", $realtime);
    phase = "release of all";
    #(SETTLE_NS);
    apb_read();

    pulse("core", core_rst_n, CORE_RESET_NS);
    pulse("pkt", pkt_rst_n, PKT_RESET_NS);
    pulse("odu", odu_rst_n, ODU_RESET_NS);
    pulse("apb", presetn, APB_RESET_NS);

    $display("four_state: end, %0d samples, %0d unknown, %0d stalled reads", samples, unknown, stalled);
    if (unknown != 0 || stalled != 0)
      $error("four_state: %0d unknown control outputs, %0d stalled reads", unknown, stalled);
    $finish;
  end

endmodule
