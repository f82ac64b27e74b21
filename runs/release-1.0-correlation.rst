.. -----------------------------------------------------------------------------
.. release-1.0-correlation.rst : hold slack lost by class, written by make correlation
.. -----------------------------------------------------------------------------

The hold correlation of run release 1.0 (e711dc3) times every endpoint of the hold triage in each
mode at SS and FF in two views of the layout flow, each with its mode's own constraints. The tree
view is the tree stage's database after its repair (4_cts.odb) with placement estimates and clock
wires on M5. The route view is the global route stage's database (5_1_grt.odb) with parasitics from
its global routes. The final figures are those of the hold triage (6_final.odb with its extracted
parasitics). The loss of an endpoint is its slack in a view less its final slack, in ps, and a
positive loss is slack that was lost after that view. Percentiles are interpolated between ranks.

The loss from the tree view (tree stage, placement estimates) is given below by class, mode and corner.

===============  =====  ======  =========  ======  ======  ======  =====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min     P10     P50     P90    Max    >5 ps  >10 ps
===============  =====  ======  =========  ======  ======  ======  =====  =====  =====  ======
domain crossing  func   SS      71         -27.1   -25.5   -19.3   +0.6   +1.3   0      0
domain crossing  func   FF      71         -12.5   -11.5   -8.8    -0.0   +0.9   0      0
domain crossing  shift  SS      249        -34.2   -22.1   -7.1    -3.3   +9.1   3      0
domain crossing  shift  FF      249        -14.9   -9.4    -4.2    -1.9   +5.3   2      0
macro pin        func   SS      350        -61.6   -8.2    +12.1   +22.6  +34.5  193    180
macro pin        func   FF      350        -30.4   -4.9    +2.0    +8.0   +19.2  106    15
macro pin        shift  SS      334        -40.7   -8.1    +10.5   +22.0  +34.5  180    168
macro pin        shift  FF      334        -16.1   -4.9    +1.9    +7.7   +15.5  94     10
scan hop         func   SS      3,650      -65.6   -36.3   -1.4    +2.0   +10.7  27     2
scan hop         func   FF      3,650      -30.3   -16.4   -1.1    +1.1   +5.0   0      0
scan hop         shift  SS      3,650      -65.6   -36.3   -1.4    +2.0   +10.7  27     2
scan hop         shift  FF      3,650      -30.3   -16.4   -1.1    +1.1   +5.0   0      0
port             func   SS      0          n/a     n/a     n/a     n/a    n/a    n/a    n/a
port             func   FF      0          n/a     n/a     n/a     n/a    n/a    n/a    n/a
port             shift  SS      16         -206.7  -203.2  -155.5  +46.5  +63.2  6      5
port             shift  FF      16         -104.4  -103.3  -69.0   +26.8  +40.3  6      5
within a domain  func   SS      1,073      -64.1   -28.2   -0.3    +3.7   +20.1  76     24
within a domain  func   FF      1,073      -28.8   -12.5   -0.2    +1.8   +9.1   19     0
within a domain  shift  SS      1,073      -64.1   -28.2   -0.3    +3.7   +20.1  76     24
within a domain  shift  FF      1,073      -28.8   -12.5   -0.2    +1.8   +9.1   19     0
===============  =====  ======  =========  ======  ======  ======  =====  =====  =====  ======

The loss from the route view (global route stage, global routes) is given below by class, mode and corner.

===============  =====  ======  =========  =====  ====  =====  =====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10   P50    P90    Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  ====  =====  =====  =====  =====  ======
domain crossing  func   SS      71         -4.7   -1.2  +1.3   +2.9   +5.6   1      0
domain crossing  func   FF      71         -2.0   -0.5  +0.3   +1.6   +2.8   0      0
domain crossing  shift  SS      249        -9.0   -7.5  -1.5   +5.3   +8.6   32     0
domain crossing  shift  FF      249        -8.6   -7.4  -3.1   +6.0   +8.5   62     0
macro pin        func   SS      350        -11.4  -0.5  +22.3  +27.4  +39.6  217    203
macro pin        func   FF      350        -5.0   -0.5  +5.5   +10.5  +16.7  191    57
macro pin        shift  SS      334        -11.4  -0.6  +22.3  +27.3  +39.6  202    191
macro pin        shift  FF      334        -5.0   -0.5  +5.5   +10.5  +16.7  179    53
scan hop         func   SS      3,650      -17.7  -5.7  -0.2   +4.5   +15.6  310    63
scan hop         func   FF      3,650      -12.2  -3.5  -0.1   +3.1   +10.8  146    2
scan hop         shift  SS      3,650      -17.7  -5.7  -0.2   +4.5   +15.6  310    63
scan hop         shift  FF      3,650      -12.2  -3.5  -0.1   +3.1   +10.8  146    2
port             func   SS      0          n/a    n/a   n/a    n/a    n/a    n/a    n/a
port             func   FF      0          n/a    n/a   n/a    n/a    n/a    n/a    n/a
port             shift  SS      16         -5.6   -5.1  +5.1   +29.8  +39.6  8      5
port             shift  FF      16         -5.7   -5.3  +3.8   +17.1  +26.7  7      3
within a domain  func   SS      1,073      -16.8  -6.3  -0.4   +2.8   +15.5  47     10
within a domain  func   FF      1,073      -11.3  -3.0  -0.1   +1.6   +11.8  49     3
within a domain  shift  SS      1,073      -16.8  -6.3  -0.4   +2.8   +15.5  47     10
within a domain  shift  FF      1,073      -11.3  -3.0  -0.1   +1.6   +11.8  49     3
===============  =====  ======  =========  =====  ====  =====  =====  =====  =====  ======

The largest loss of each class at each corner over both modes is given below, of all its endpoints
(max) and of the endpoints that the view left below 20 ps, within 10 ps of the repair margin (near,
with their count). A repair margin of the largest loss would have kept every endpoint of the class
met in the final figures.

===============  ======  ========  =========  =============  =========  ==========  ==============
Class            Corner  Tree max  Tree near  Tree near max  Route max  Route near  Route near max
===============  ======  ========  =========  =============  =========  ==========  ==============
domain crossing  SS      +9.1      0          n/a            +8.6       0           n/a
domain crossing  FF      +5.3      137        -0.5           +8.5       33          +5.8
macro pin        SS      +34.5     0          n/a            +39.6      0           n/a
macro pin        FF      +19.2     284        +8.9           +16.7      23          +10.6
scan hop         SS      +10.7     0          n/a            +15.6      0           n/a
scan hop         FF      +5.0      4,482      +3.2           +10.8      1,696       +8.1
port             SS      +63.2     0          n/a            +39.6      0           n/a
port             FF      +40.3     0          n/a            +26.7      0           n/a
within a domain  SS      +20.1     0          n/a            +15.5      0           n/a
within a domain  FF      +9.1      526        +2.1           +11.8      38          +1.6
===============  ======  ========  =========  =============  =========  ==========  ==============

The endpoints that lost most from the tree view are listed below, with the loss and the slack in the
view and at the end.

* +63.2 (+467.5 to +404.3), port, shift at SS: ``u_gfp_encap.c1_word_q[152]$_DFF_P_/SI``
* +50.1 (+365.8 to +315.7), port, shift at SS: ``u_packet_buffer.crc_done_q[20]$_DFF_P_/SI``
* +42.9 (+467.1 to +424.3), port, shift at SS: ``u_packet_buffer.frame_count_q[6][2]$_DFFE_PP_/SI``
* +34.5 (+149.9 to +115.4), macro pin, both modes at SS: ``u_packet_buffer.g_ram[3].u_bank.u_macro/wd_in[87]``
* +34.5 (+203.9 to +169.4), macro pin, func at SS: ``u_egress_staging.g_mem[0].u_ram.u_macro/ren_in``

The endpoints near the margin that lost most from the tree view are listed below, with the loss and
the slack in the view and at the end.

* +8.9 (+18.5 to +9.6), macro pin, func at FF: ``u_packet_buffer.g_ram[0].u_bank.u_macro/ce_in``
* +8.1 (+18.6 to +10.5), macro pin, both modes at FF: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[63]``
* +6.9 (+19.4 to +12.5), macro pin, both modes at FF: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[60]``
* +6.6 (+15.8 to +9.2), macro pin, both modes at FF: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[59]``
* +6.5 (+19.5 to +13.0), macro pin, both modes at FF: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[44]``

The endpoints that lost most from the route view are listed below, with the loss and the slack in
the view and at the end.

* +39.6 (+152.4 to +112.8), macro pin, both modes at SS: ``u_egress_staging.g_mem[0].u_ram.u_macro/wdata_in[63]``
* +39.6 (+463.8 to +424.3), port, shift at SS: ``u_packet_buffer.frame_count_q[6][2]$_DFFE_PP_/SI``
* +37.8 (+499.1 to +461.3), port, shift at SS: ``u_ingress_fifo.error_bits[42]$_DFFE_PP_/SI``
* +36.7 (+121.8 to +85.1), macro pin, both modes at SS: ``u_egress_staging.g_mem[0].u_ram.u_macro/wdata_in[8]``
* +36.4 (+168.7 to +132.3), macro pin, both modes at SS: ``u_packet_buffer.g_ram[2].u_bank.u_macro/wd_in[111]``

The endpoints near the margin that lost most from the route view are listed below, with the loss and
the slack in the view and at the end.

* +10.6 (+19.8 to +9.2), macro pin, both modes at FF: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[59]``
* +10.3 (+19.2 to +8.9), macro pin, both modes at FF: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[62]``
* +10.1 (+19.7 to +9.6), macro pin, func at FF: ``u_packet_buffer.g_ram[0].u_bank.u_macro/ce_in``
* +8.1 (+19.7 to +11.5), scan hop, both modes at FF: ``u_egress_staging.mem_wdata[44]$_DFFE_PP_/SI``
* +5.8 (+19.8 to +14.0), domain crossing, shift at FF: ``u_egress_staging.g_odu_count[6].g_bit[7].u_sync.stage1$_DFF_P_/D``

This file was written by ``scripts/hold_correlation.py`` (``make correlation``).
