// -----------------------------------------------------------------------------
// bijapur_gfp.v : scan netlist with broken, unbalanced and crossed chains
// -----------------------------------------------------------------------------

module bijapur_gfp (core_clk, core_rst_n, pkt_clk, pkt_rst_n, odu_clk, odu_rst_n, pclk, presetn, scan_clk,
    ing_tvalid, ing_tready, ing_tdata, ing_tkeep, ing_tlast, ing_tdest, ing_xoff,
    egr_req_valid, egr_req_client, egr_data, egr_data_valid,
    apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr,
    scan_en, test_mode, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input pkt_clk;
 input pkt_rst_n;
 input odu_clk;
 input odu_rst_n;
 input pclk;
 input presetn;
 input scan_clk;
 input ing_tvalid;
 output ing_tready;
 input [127:0] ing_tdata;
 input [15:0] ing_tkeep;
 input ing_tlast;
 input [3:0] ing_tdest;
 output [15:0] ing_xoff;
 input egr_req_valid;
 input [3:0] egr_req_client;
 output [127:0] egr_data;
 output egr_data_valid;
 input apb_psel;
 input apb_penable;
 input apb_pwrite;
 input [11:0] apb_paddr;
 input [31:0] apb_pwdata;
 output [31:0] apb_prdata;
 output apb_pready;
 output apb_pslverr;
 input scan_en;
 input test_mode;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire se;
 wire low;
 wire [15:0] a;
 wire c0_inverted;
 wire c0_restored;
 wire c0_lockup;
 wire c5_b;
 wire c5_c;

 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en),
    .Y(se));
 TIELOx1_ASAP7_75t_L tie (.L(low));

 // Sound chain through inverters and a lockup latch
 SDFHx1_ASAP7_75t_L f0a (.CLK(scan_clk), .D(low), .SE(se), .SI(scan_in[0]), .QN(a[0]));
 INVx1_ASAP7_75t_R i0a (.A(a[0]), .Y(c0_inverted));
 INVx1_ASAP7_75t_R i0b (.A(c0_inverted), .Y(c0_restored));
 DLLx1_ASAP7_75t_L lockup0 (.CLK(scan_clk), .D(c0_restored), .Q(c0_lockup));
 SDFHx1_ASAP7_75t_L f0b (.CLK(scan_clk), .D(low), .SE(se), .SI(c0_lockup), .QN(scan_out[0]));

 // Sound chains
 SDFHx1_ASAP7_75t_L f1a (.CLK(scan_clk), .D(low), .SE(se), .SI(scan_in[1]), .QN(a[1]));
 SDFHx1_ASAP7_75t_L f1b (.CLK(scan_clk), .D(low), .SE(se), .SI(a[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_L f2a (.CLK(scan_clk), .D(low), .SE(se), .SI(scan_in[2]), .QN(a[2]));
 SDFHx1_ASAP7_75t_L f2b (.CLK(scan_clk), .D(low), .SE(se), .SI(a[2]), .QN(scan_out[2]));

 // Cut after the first flop
 SDFHx1_ASAP7_75t_L f3a (.CLK(scan_clk), .D(low), .SE(se), .SI(scan_in[3]), .QN(a[3]));
 SDFHx1_ASAP7_75t_L f3b (.CLK(scan_clk), .D(a[3]), .SE(se), .SI(low), .QN(scan_out[3]));

 SDFHx1_ASAP7_75t_L f4a (.CLK(scan_clk), .D(low), .SE(se), .SI(scan_in[4]), .QN(a[4]));
 SDFHx1_ASAP7_75t_L f4b (.CLK(scan_clk), .D(low), .SE(se), .SI(a[4]), .QN(scan_out[4]));

 // Four flops
 SDFHx1_ASAP7_75t_L f5a (.CLK(scan_clk), .D(low), .SE(se), .SI(scan_in[5]), .QN(a[5]));
 SDFHx1_ASAP7_75t_L f5b (.CLK(scan_clk), .D(low), .SE(se), .SI(a[5]), .QN(c5_b));
 SDFHx1_ASAP7_75t_L f5c (.CLK(scan_clk), .D(low), .SE(se), .SI(c5_b), .QN(c5_c));
 SDFHx1_ASAP7_75t_L f5d (.CLK(scan_clk), .D(low), .SE(se), .SI(c5_c), .QN(scan_out[5]));

 SDFHx1_ASAP7_75t_L f6a (.CLK(scan_clk), .D(low), .SE(se), .SI(scan_in[6]), .QN(a[6]));
 SDFHx1_ASAP7_75t_L f6b (.CLK(scan_clk), .D(low), .SE(se), .SI(a[6]), .QN(scan_out[6]));

 // Scan enable tied low
 SDFHx1_ASAP7_75t_L f7a (.CLK(scan_clk), .D(low), .SE(se), .SI(scan_in[7]), .QN(a[7]));
 SDFHx1_ASAP7_75t_L f7b (.CLK(scan_clk), .D(low), .SE(low), .SI(a[7]), .QN(scan_out[7]));

 SDFHx1_ASAP7_75t_L f8a (.CLK(scan_clk), .D(low), .SE(se), .SI(scan_in[8]), .QN(a[8]));
 SDFHx1_ASAP7_75t_L f8b (.CLK(scan_clk), .D(low), .SE(se), .SI(a[8]), .QN(scan_out[8]));

 // Crossed scan outputs
 SDFHx1_ASAP7_75t_L f9a (.CLK(scan_clk), .D(low), .SE(se), .SI(scan_in[9]), .QN(a[9]));
 SDFHx1_ASAP7_75t_L f9b (.CLK(scan_clk), .D(low), .SE(se), .SI(a[9]), .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_L f10a (.CLK(scan_clk), .D(low), .SE(se), .SI(scan_in[10]), .QN(a[10]));
 SDFHx1_ASAP7_75t_L f10b (.CLK(scan_clk), .D(low), .SE(se), .SI(a[10]), .QN(scan_out[9]));

 SDFHx1_ASAP7_75t_L f11a (.CLK(scan_clk), .D(low), .SE(se), .SI(scan_in[11]), .QN(a[11]));
 SDFHx1_ASAP7_75t_L f11b (.CLK(scan_clk), .D(low), .SE(se), .SI(a[11]), .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_L f12a (.CLK(scan_clk), .D(low), .SE(se), .SI(scan_in[12]), .QN(a[12]));
 SDFHx1_ASAP7_75t_L f12b (.CLK(scan_clk), .D(low), .SE(se), .SI(a[12]), .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_L f13a (.CLK(scan_clk), .D(low), .SE(se), .SI(scan_in[13]), .QN(a[13]));
 SDFHx1_ASAP7_75t_L f13b (.CLK(scan_clk), .D(low), .SE(se), .SI(a[13]), .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_L f14a (.CLK(scan_clk), .D(low), .SE(se), .SI(scan_in[14]), .QN(a[14]));
 SDFHx1_ASAP7_75t_L f14b (.CLK(scan_clk), .D(low), .SE(se), .SI(a[14]), .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_L f15a (.CLK(scan_clk), .D(low), .SE(se), .SI(scan_in[15]), .QN(a[15]));
 SDFHx1_ASAP7_75t_L f15b (.CLK(scan_clk), .D(low), .SE(se), .SI(a[15]), .QN(scan_out[15]));

 // On no chain
 SDFHx1_ASAP7_75t_L spare (.CLK(scan_clk), .D(low), .SE(se), .SI(low));
endmodule
