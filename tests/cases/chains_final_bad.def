# ------------------------------------------------------------------------------
# chains_final_bad.def : final layout excerpt that breaks the chains rule
# ------------------------------------------------------------------------------
# Chain 3 passes from core_clk to pkt_clk behind two hold buffers without a
# lockup latch, the lockup latch of chain 9 is clocked by pkt_clk behind a
# core_clk flop, and chain 5 holds 4 flops against 2 in every other chain.
# Chain 12 crosses from pkt_clk to core_clk through a sound lockup latch.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bijapur_gfp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 198288 165240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3632 BY 1 STEP 54 0 ;
COMPONENTS 49 ;
    - clkbuf_0_core_clk BUFx24_ASAP7_75t_L + SOURCE TIMING + PLACED ( 109080 160920 ) N ;
    - u_core_clk_mux.u_mux AO22x2_ASAP7_75t_SL + PLACED ( 109134 162810 ) FS ;
    - clkbuf_leaf_0_core_clk BUFx8_ASAP7_75t_L + SOURCE TIMING + PLACED ( 60480 80190 ) N ;
    - clkbuf_leaf_1_core_clk BUFx8_ASAP7_75t_L + SOURCE TIMING + PLACED ( 140400 80190 ) N ;
    - clkbuf_leaf_0_pkt_clk BUFx8_ASAP7_75t_L + SOURCE TIMING + PLACED ( 20520 80190 ) N ;
    - flop_0_0 SDFHx1_ASAP7_75t_L + PLACED ( 61020 81000 ) N ;
    - flop_0_1 SDFHx1_ASAP7_75t_L + PLACED ( 62370 81000 ) N ;
    - flop_1_0 SDFHx1_ASAP7_75t_L + PLACED ( 141210 81000 ) N ;
    - flop_1_1 SDFHx1_ASAP7_75t_L + PLACED ( 63720 81000 ) N ;
    - flop_2_0 SDFHx1_ASAP7_75t_L + PLACED ( 61020 81540 ) N ;
    - flop_2_1 SDFHx1_ASAP7_75t_L + PLACED ( 62370 81540 ) N ;
    - flop_3_0 SDFHx1_ASAP7_75t_L + PLACED ( 141210 81540 ) N ;
    - flop_3_1 SDFHx1_ASAP7_75t_L + PLACED ( 21060 81000 ) N ;
    - flop_4_0 SDFHx1_ASAP7_75t_L + PLACED ( 61020 82080 ) N ;
    - flop_4_1 SDFHx1_ASAP7_75t_L + PLACED ( 62370 82080 ) N ;
    - flop_5_0 SDFHx1_ASAP7_75t_L + PLACED ( 141210 82080 ) N ;
    - flop_5_1 SDFHx1_ASAP7_75t_L + PLACED ( 142560 82080 ) N ;
    - flop_5_2 SDFHx1_ASAP7_75t_L + PLACED ( 143910 82080 ) N ;
    - flop_5_3 SDFHx1_ASAP7_75t_L + PLACED ( 145260 82080 ) N ;
    - flop_6_0 SDFHx1_ASAP7_75t_L + PLACED ( 61020 82620 ) N ;
    - flop_6_1 SDFHx1_ASAP7_75t_L + PLACED ( 62370 82620 ) N ;
    - flop_7_0 SDFHx1_ASAP7_75t_L + PLACED ( 141210 82620 ) N ;
    - flop_7_1 SDFHx1_ASAP7_75t_L + PLACED ( 63720 82620 ) N ;
    - flop_8_0 SDFHx1_ASAP7_75t_L + PLACED ( 61020 83160 ) N ;
    - flop_8_1 SDFHx1_ASAP7_75t_L + PLACED ( 62370 83160 ) N ;
    - flop_9_0 SDFHx1_ASAP7_75t_L + PLACED ( 63720 83160 ) N ;
    - flop_9_1 SDFHx1_ASAP7_75t_L + PLACED ( 21060 81540 ) N ;
    - flop_10_0 SDFHx1_ASAP7_75t_L + PLACED ( 61020 83700 ) N ;
    - flop_10_1 SDFHx1_ASAP7_75t_L + PLACED ( 62370 83700 ) N ;
    - flop_11_0 SDFHx1_ASAP7_75t_L + PLACED ( 141210 83160 ) N ;
    - flop_11_1 SDFHx1_ASAP7_75t_L + PLACED ( 63720 83700 ) N ;
    - flop_12_0 SDFHx1_ASAP7_75t_L + PLACED ( 21060 82080 ) N ;
    - flop_12_1 SDFHx1_ASAP7_75t_L + PLACED ( 141210 83700 ) N ;
    - flop_13_0 SDFHx1_ASAP7_75t_L + PLACED ( 141210 84240 ) N ;
    - flop_13_1 SDFHx1_ASAP7_75t_L + PLACED ( 61020 84240 ) N ;
    - flop_14_0 SDFHx1_ASAP7_75t_L + PLACED ( 62370 84240 ) N ;
    - flop_14_1 SDFHx1_ASAP7_75t_L + PLACED ( 63720 84240 ) N ;
    - flop_15_0 SDFHx1_ASAP7_75t_L + PLACED ( 141210 84780 ) N ;
    - flop_15_1 SDFHx1_ASAP7_75t_L + PLACED ( 61020 84780 ) N ;
    - scan_lockup_9_0 DLLx1_ASAP7_75t_L + PLACED ( 65070 83160 ) N ;
    - scan_lockup_12_1 DLLx1_ASAP7_75t_L + PLACED ( 22410 82080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 62100 81000 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 100440 81540 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 60480 81540 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 142290 82080 ) N ;
    - hold5 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 40500 83160 ) N ;
    - hold6 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 22140 82080 ) N ;
    - hold7 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 110160 163080 ) N ;
    - rebuffer8 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 62640 84240 ) N ;
END COMPONENTS
PINS 34 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -300 ) ( 12 300 )
        + FIXED ( 108000 164940 ) N ;
    - pkt_clk + NET pkt_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + FIXED ( 300 82620 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 67 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK
      + ROUTED M7 ( 108000 164940 ) ( * 161190 )
      NEW M6 ( 108000 161190 ) ( 109620 * ) ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( u_core_clk_mux.u_mux A1 ) + USE CLOCK ;
    - core_clk_muxed ( u_core_clk_mux.u_mux Y ) ( clkbuf_leaf_0_core_clk A ) ( clkbuf_leaf_1_core_clk A )
      + USE CLOCK ;
    - clknet_leaf_0_core_clk ( clkbuf_leaf_0_core_clk Y ) ( flop_0_0 CLK ) ( flop_0_1 CLK ) ( flop_1_1 CLK )
      ( flop_2_0 CLK ) ( flop_2_1 CLK ) ( flop_4_0 CLK ) ( flop_4_1 CLK ) ( flop_6_0 CLK ) ( flop_6_1 CLK )
      ( flop_7_1 CLK ) ( flop_8_0 CLK ) ( flop_8_1 CLK ) ( flop_9_0 CLK ) ( flop_10_0 CLK ) ( flop_10_1 CLK )
      ( flop_11_1 CLK ) ( flop_13_1 CLK ) ( flop_14_0 CLK ) ( flop_14_1 CLK ) ( flop_15_1 CLK ) + USE CLOCK ;
    - clknet_leaf_1_core_clk ( clkbuf_leaf_1_core_clk Y ) ( flop_1_0 CLK ) ( flop_3_0 CLK ) ( flop_5_0 CLK )
      ( flop_5_1 CLK ) ( flop_5_2 CLK ) ( flop_5_3 CLK ) ( flop_7_0 CLK ) ( flop_11_0 CLK ) ( flop_12_1 CLK )
      ( flop_13_0 CLK ) ( flop_15_0 CLK ) + USE CLOCK ;
    - pkt_clk ( PIN pkt_clk ) ( clkbuf_leaf_0_pkt_clk A ) + USE CLOCK ;
    - clknet_leaf_0_pkt_clk ( clkbuf_leaf_0_pkt_clk Y ) ( flop_3_1 CLK ) ( flop_9_1 CLK ) ( flop_12_0 CLK )
      ( scan_lockup_9_0 CLK ) ( scan_lockup_12_1 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( hold7 A ) + USE SIGNAL
      + ROUTED M5 ( 110556 164652 ) ( * 163350 )
      NEW M4 ( 110556 163350 ) ( 110400 * ) ;
    - net7 ( hold7 Y ) ( flop_0_0 SI ) + USE SIGNAL ;
    - scan_flop_0_0_qn ( flop_0_0 QN ) ( hold1 A ) + USE SIGNAL ;
    - net1 ( hold1 Y ) ( flop_0_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_0_1 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_1_0 SI ) + USE SIGNAL ;
    - scan_flop_1_0_qn ( flop_1_0 QN ) ( flop_1_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop_1_1 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop_2_0 SI ) + USE SIGNAL ;
    - scan_flop_2_0_qn ( flop_2_0 QN ) ( flop_2_1 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( flop_2_1 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop_3_0 SI ) + USE SIGNAL ;
    - scan_flop_3_0_qn ( flop_3_0 QN ) ( hold2 A ) + USE SIGNAL
      + ROUTED M2 ( 141210 81675 ) ( 100440 * )
      NEW M1 ( 100440 81675 ) VIA12 ;
    - net2 ( hold2 Y ) ( hold3 A ) + USE SIGNAL ;
    - net3 ( hold3 Y ) ( flop_3_1 SI ) + USE SIGNAL
      + ROUTED M3 ( 60480 81675 ) ( * 81135 )
      NEW M2 ( 60480 81135 ) ( 21060 * ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( flop_3_1 QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( flop_4_0 SI ) + USE SIGNAL ;
    - scan_flop_4_0_qn ( flop_4_0 QN ) ( flop_4_1 SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( flop_4_1 QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( flop_5_0 SI ) + USE SIGNAL ;
    - scan_flop_5_0_qn ( flop_5_0 QN ) ( hold4 A ) + USE SIGNAL ;
    - net4 ( hold4 Y ) ( flop_5_1 SI ) + USE SIGNAL ;
    - scan_flop_5_1_qn ( flop_5_1 QN ) ( flop_5_2 SI ) + USE SIGNAL ;
    - scan_flop_5_2_qn ( flop_5_2 QN ) ( flop_5_3 SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( flop_5_3 QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( flop_6_0 SI ) + USE SIGNAL ;
    - scan_flop_6_0_qn ( flop_6_0 QN ) ( flop_6_1 SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( flop_6_1 QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( flop_7_0 SI ) + USE SIGNAL ;
    - scan_flop_7_0_qn ( flop_7_0 QN ) ( flop_7_1 SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( flop_7_1 QN ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( flop_8_0 SI ) + USE SIGNAL ;
    - scan_flop_8_0_qn ( flop_8_0 QN ) ( flop_8_1 SI ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( flop_8_1 QN ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( flop_9_0 SI ) + USE SIGNAL ;
    - scan_flop_9_0_qn ( flop_9_0 QN ) ( scan_lockup_9_0 D ) + USE SIGNAL ;
    - scan_lockup_9_0_q ( scan_lockup_9_0 Q ) ( hold5 A ) + USE SIGNAL ;
    - net5 ( hold5 Y ) ( flop_9_1 SI ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( flop_9_1 QN ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( flop_10_0 SI ) + USE SIGNAL ;
    - scan_flop_10_0_qn ( flop_10_0 QN ) ( flop_10_1 SI ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( flop_10_1 QN ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( flop_11_0 SI ) + USE SIGNAL ;
    - scan_flop_11_0_qn ( flop_11_0 QN ) ( flop_11_1 SI ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( flop_11_1 QN ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( flop_12_0 SI ) + USE SIGNAL ;
    - scan_flop_12_0_qn ( flop_12_0 QN ) ( hold6 A ) + USE SIGNAL ;
    - net6 ( hold6 Y ) ( scan_lockup_12_1 D ) + USE SIGNAL ;
    - scan_lockup_12_1_q ( scan_lockup_12_1 Q ) ( flop_12_1 SI ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( flop_12_1 QN ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( flop_13_0 SI ) + USE SIGNAL ;
    - scan_flop_13_0_qn ( flop_13_0 QN ) ( flop_13_1 SI ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( flop_13_1 QN ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( flop_14_0 SI ) + USE SIGNAL ;
    - scan_flop_14_0_qn ( flop_14_0 QN ) ( rebuffer8 A ) + USE SIGNAL ;
    - net8 ( rebuffer8 Y ) ( flop_14_1 SI ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( flop_14_1 QN ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( flop_15_0 SI ) + USE SIGNAL ;
    - scan_flop_15_0_qn ( flop_15_0 QN ) ( flop_15_1 SI ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( flop_15_1 QN ) + USE SIGNAL ;
END NETS
END DESIGN
