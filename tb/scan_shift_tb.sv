// -----------------------------------------------------------------------------
// scan_shift_tb.sv : shifts a pattern file through every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int MAX_CYCLES = 65536;

  // Shift mode, functional inputs idle
  logic          scan_clk = 1'b0;
  logic          scan_en  = 1'b1;
  logic          test_mode = 1'b1;
  logic [15:0]   scan_in  = '0;
  wire  [15:0]   scan_out;

  logic          core_clk = 1'b0;
  logic          pkt_clk  = 1'b0;
  logic          odu_clk  = 1'b0;
  logic          pclk     = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          pkt_rst_n  = 1'b1;
  logic          odu_rst_n  = 1'b1;
  logic          presetn    = 1'b1;

  logic          ing_tvalid = 1'b0;
  wire           ing_tready;
  logic [127:0]  ing_tdata  = '0;
  logic [15:0]   ing_tkeep  = '0;
  logic          ing_tlast  = 1'b0;
  logic [3:0]    ing_tdest  = '0;
  wire  [15:0]   ing_xoff;

  logic          egr_req_valid  = 1'b0;
  logic [3:0]    egr_req_client = '0;
  wire  [127:0]  egr_data;
  wire           egr_data_valid;

  logic          apb_psel    = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite  = 1'b0;
  logic [11:0]   apb_paddr   = '0;
  logic [31:0]   apb_pwdata  = '0;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;

  bijapur_gfp dut (.*);

  // ---------------------------------------------------------------------------
  // Pattern in, response out
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string             stimulus_file;
  string             response_file;
  int                cycles;
  int                response;

  // scan_in changes just after the falling edge and scan_out is sampled just
  // before the rising edge, so each line of the response shows the chains
  // after the previous shift.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +stimulus, +response and +cycles are needed");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: %0d cycles exceed %0d", cycles, MAX_CYCLES);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", response_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $fwrite(response, "%h\n", scan_out);
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    $fclose(response);
    $display("scan_shift_tb: %0d shift cycles", cycles);
    $finish;
  end

endmodule
