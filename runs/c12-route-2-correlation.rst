.. -----------------------------------------------------------------------------
.. c12-route-2-correlation.rst : hold slack lost by class, written by make correlation
.. -----------------------------------------------------------------------------

The hold correlation of run c12-route-2 times every endpoint of the hold triage in each mode at SS
and FF in two views of the layout flow, each with its mode's own constraints. The tree view is the
tree stage's database after its repair (4_cts.odb) with placement estimates and clock wires on M5.
The route view is the global route stage's database (5_1_grt.odb) with parasitics from its global
routes. The final figures are those of the hold triage (6_final.odb with its extracted parasitics).
The loss of an endpoint is its slack in a view less its final slack, in ps, and a positive loss is
slack that was lost after that view. Percentiles are interpolated between ranks.

The loss from the tree view (tree stage, placement estimates) is given below by class, mode and corner.

===============  =====  ======  =========  =====  =====  ====  =====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50   P90    Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  ====  =====  =====  =====  ======
domain crossing  func   SS      72         -8.5   -0.4   +0.8  +10.8  +14.8  22     10
domain crossing  func   FF      72         -3.9   -0.3   +0.6  +4.7   +6.4   4      0
domain crossing  shift  SS      334        -12.0  -4.5   -0.6  +5.1   +12.6  35     3
domain crossing  shift  FF      334        -7.2   -3.2   -0.5  +3.0   +4.8   0      0
macro pin        func   SS      571        -64.8  -4.6   -0.2  +21.5  +25.8  117    75
macro pin        func   FF      571        -23.5  -3.3   -0.4  +7.8   +20.4  82     4
macro pin        shift  SS      563        -64.8  -4.6   -0.2  +21.4  +25.8  115    74
macro pin        shift  FF      563        -23.5  -3.2   -0.4  +7.8   +10.6  81     3
scan hop         func   SS      357        -34.6  -0.8   +0.6  +2.0   +4.3   0      0
scan hop         func   FF      357        -16.6  -0.5   +0.3  +1.0   +2.6   0      0
scan hop         shift  SS      357        -34.6  -0.8   +0.6  +2.0   +4.3   0      0
scan hop         shift  FF      357        -16.6  -0.5   +0.3  +1.0   +2.6   0      0
port             func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
port             func   FF      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
port             shift  SS      2          -18.1  -14.6  -0.6  +13.4  +16.9  1      1
port             shift  FF      2          -4.4   -2.8   +3.4  +9.7   +11.2  1      1
within a domain  func   SS      485        -39.7  -4.4   -0.4  +5.4   +19.3  57     23
within a domain  func   FF      485        -20.2  -2.1   -0.2  +2.5   +9.4   17     0
within a domain  shift  SS      485        -39.7  -4.4   -0.4  +5.4   +19.3  57     23
within a domain  shift  FF      485        -20.2  -2.1   -0.2  +2.5   +9.4   17     0
===============  =====  ======  =========  =====  =====  ====  =====  =====  =====  ======

The loss from the route view (global route stage, global routes) is given below by class, mode and corner.

===============  =====  ======  =========  =====  ====  ====  =====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10   P50   P90    Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  ====  ====  =====  =====  =====  ======
domain crossing  func   SS      72         -11.7  +0.3  +3.6  +7.5   +13.0  19     2
domain crossing  func   FF      72         -5.1   -0.4  +1.6  +3.4   +4.5   0      0
domain crossing  shift  SS      334        -6.5   -4.4  -1.2  +4.6   +7.2   27     0
domain crossing  shift  FF      334        -3.8   -2.4  +0.0  +2.9   +4.4   0      0
macro pin        func   SS      571        -6.5   +1.0  +6.5  +26.3  +30.0  351    138
macro pin        func   FF      571        -6.1   -0.1  +2.3  +10.3  +12.4  114    62
macro pin        shift  SS      563        -6.5   +1.1  +6.5  +26.5  +30.0  348    138
macro pin        shift  FF      563        -6.1   -0.1  +2.3  +10.4  +12.4  113    62
scan hop         func   SS      357        -8.3   -1.3  +0.0  +1.3   +4.6   0      0
scan hop         func   FF      357        -10.0  -0.8  -0.0  +0.7   +2.9   0      0
scan hop         shift  SS      357        -8.3   -1.3  +0.0  +1.3   +4.6   0      0
scan hop         shift  FF      357        -10.0  -0.8  -0.0  +0.7   +2.9   0      0
port             func   SS      0          n/a    n/a   n/a   n/a    n/a    n/a    n/a
port             func   FF      0          n/a    n/a   n/a   n/a    n/a    n/a    n/a
port             shift  SS      2          +1.7   +1.8  +2.0  +2.3   +2.4   0      0
port             shift  FF      2          -2.4   -2.3  -1.9  -1.6   -1.5   0      0
within a domain  func   SS      485        -15.2  -2.5  +0.1  +2.8   +7.7   9      0
within a domain  func   FF      485        -13.6  -1.8  +0.0  +1.4   +5.1   1      0
within a domain  shift  SS      485        -15.2  -2.5  +0.1  +2.8   +7.7   9      0
within a domain  shift  FF      485        -13.6  -1.8  +0.0  +1.4   +5.1   1      0
===============  =====  ======  =========  =====  ====  ====  =====  =====  =====  ======

The largest loss of each class at each corner over both modes is given below, of all its endpoints
(max) and of the endpoints that the view left below 20 ps, within 10 ps of the repair margin (near,
with their count). A repair margin of the largest loss would have kept every endpoint of the class
met in the final figures.

===============  ======  ========  =========  =============  =========  ==========  ==============
Class            Corner  Tree max  Tree near  Tree near max  Route max  Route near  Route near max
===============  ======  ========  =========  =============  =========  ==========  ==============
domain crossing  SS      +14.8     0          n/a            +13.0      0           n/a
domain crossing  FF      +6.4      0          n/a            +4.5       0           n/a
macro pin        SS      +25.8     0          n/a            +30.0      0           n/a
macro pin        FF      +20.4     0          n/a            +12.4      0           n/a
scan hop         SS      +4.3      0          n/a            +4.6       0           n/a
scan hop         FF      +2.6      60         +2.2           +2.9       52          +1.9
port             SS      +16.9     1          -18.1          +2.4       0           n/a
port             FF      +11.2     0          n/a            -1.5       0           n/a
within a domain  SS      +19.3     0          n/a            +7.7       0           n/a
within a domain  FF      +9.4      16         -9.3           +5.1       12          -8.7
===============  ======  ========  =========  =============  =========  ==========  ==============

The endpoints that lost most from the tree view are listed below, with the loss and the slack in the
view and at the end.

* +25.8 (+118.4 to +92.6), macro pin, both modes at SS: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[22]``
* +25.3 (+115.0 to +89.6), macro pin, both modes at SS: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[29]``
* +24.9 (+110.1 to +85.2), macro pin, both modes at SS: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[21]``
* +24.6 (+114.5 to +89.9), macro pin, both modes at SS: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[45]``
* +24.6 (+107.1 to +82.5), macro pin, both modes at SS: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[19]``

The endpoints near the margin that lost most from the tree view are listed below, with the loss and
the slack in the view and at the end.

* +2.2 (+19.8 to +17.6), scan hop, both modes at FF: ``u_gfp_encap.g_held[7].held_q[77]$_DFF_P_/SI``
* +1.1 (+19.1 to +18.0), scan hop, both modes at FF: ``u_gfp_encap.g_held[11].held_q[76]$_DFF_P_/SI``
* +1.1 (+18.1 to +17.1), scan hop, both modes at FF: ``u_gfp_encap.g_first[0].first_q[20]$_DFF_P_/SI``
* +0.8 (+19.1 to +18.3), scan hop, both modes at FF: ``u_gfp_encap.g_held[9].held_q[36]$_DFF_P_/SI``
* +0.8 (+16.7 to +15.9), scan hop, both modes at FF: ``u_packet_buffer.p1_data_q[104]$_DFFE_PP_/SI``

The endpoints that lost most from the route view are listed below, with the loss and the slack in
the view and at the end.

* +30.0 (+115.2 to +85.2), macro pin, both modes at SS: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[21]``
* +30.0 (+119.6 to +89.6), macro pin, both modes at SS: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[29]``
* +29.7 (+119.6 to +89.9), macro pin, both modes at SS: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[45]``
* +29.6 (+120.9 to +91.3), macro pin, both modes at SS: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[38]``
* +29.6 (+114.6 to +85.0), macro pin, both modes at SS: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[18]``

The endpoints near the margin that lost most from the route view are listed below, with the loss and
the slack in the view and at the end.

* +1.9 (+16.2 to +14.3), scan hop, both modes at FF: ``u_gfp_encap.g_first[1].first_q[90]$_DFF_P_/SI``
* +1.8 (+19.4 to +17.6), scan hop, both modes at FF: ``u_packet_buffer.slot_fcs_q[1][24]$_DFFE_PP_/SI``
* +1.6 (+16.4 to +14.8), scan hop, both modes at FF: ``u_gfp_encap.s4_word_q[94]$_DFF_P_/SI``
* +1.2 (+18.2 to +17.1), scan hop, both modes at FF: ``u_gfp_encap.g_first[0].first_q[20]$_DFF_P_/SI``
* +1.2 (+18.8 to +17.6), scan hop, both modes at FF: ``u_gfp_encap.g_held[7].held_q[77]$_DFF_P_/SI``

The same endpoints against sign-off's own slack, read from its timing report of each mode and
corner, are given below: the loss from each view to sign-off, and the final figures less sign-off's,
which shows what the project's extraction and timer differ from sign-off's.

The loss from the tree view to sign-off is given below by class, mode and corner.

===============  =====  ======  =========  =====  =====  ====  =====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50   P90    Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  ====  =====  =====  =====  ======
domain crossing  func   SS      72         -22.3  -11.4  +1.2  +3.7   +7.3   2      0
domain crossing  func   FF      72         -11.0  -6.0   +0.7  +2.1   +3.7   0      0
domain crossing  shift  SS      334        -6.2   +0.1   +2.2  +8.9   +19.8  61     22
domain crossing  shift  FF      334        -4.6   -0.8   +0.7  +4.6   +8.1   26     0
macro pin        func   SS      571        -63.1  -2.1   +2.2  +22.8  +26.6  163    88
macro pin        func   FF      571        -23.5  -2.7   +0.6  +8.4   +22.2  99     10
macro pin        shift  SS      563        -63.1  -2.1   +2.0  +22.8  +26.6  160    87
macro pin        shift  FF      563        -23.5  -2.7   +0.6  +8.4   +11.5  98     9
scan hop         func   SS      357        -33.4  +0.2   +1.5  +3.1   +6.0   2      0
scan hop         func   FF      357        -16.4  +0.0   +0.7  +1.5   +3.1   0      0
scan hop         shift  SS      357        -33.4  +0.2   +1.5  +3.1   +6.0   2      0
scan hop         shift  FF      357        -16.4  +0.0   +0.7  +1.5   +3.1   0      0
port             func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
port             func   FF      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
port             shift  SS      2          -19.0  -15.3  -0.4  +14.4  +18.1  1      1
port             shift  FF      2          -5.2   -3.5   +3.2  +9.9   +11.5  1      1
within a domain  func   SS      485        -39.7  -12.6  +0.1  +5.3   +16.7  57     5
within a domain  func   FF      485        -19.9  -6.7   +0.0  +2.2   +8.7   4      0
within a domain  shift  SS      485        -39.7  -12.6  +0.1  +5.3   +16.7  57     5
within a domain  shift  FF      485        -19.9  -6.7   +0.0  +2.2   +8.7   4      0
===============  =====  ======  =========  =====  =====  ====  =====  =====  =====  ======

The loss from the route view to sign-off is given below by class, mode and corner.

===============  =====  ======  =========  =====  =====  ====  =====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50   P90    Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  ====  =====  =====  =====  ======
domain crossing  func   SS      72         -25.6  -13.0  -2.2  +7.3   +8.1   24     0
domain crossing  func   FF      72         -12.1  -6.2   +0.5  +4.0   +4.7   0      0
domain crossing  shift  SS      334        -2.7   +0.1   +2.7  +6.1   +10.9  61     1
domain crossing  shift  FF      334        -2.3   -0.7   +1.4  +3.4   +6.4   3      0
macro pin        func   SS      571        -4.8   +3.9   +8.5  +28.2  +31.5  468    213
macro pin        func   FF      571        -6.1   +0.8   +3.0  +11.0  +13.6  134    67
macro pin        shift  SS      563        -4.8   +4.0   +8.5  +28.2  +31.5  462    212
macro pin        shift  FF      563        -6.1   +0.9   +3.0  +11.0  +13.6  133    67
scan hop         func   SS      357        -8.1   -0.1   +0.9  +2.3   +5.6   1      0
scan hop         func   FF      357        -9.9   -0.3   +0.4  +1.2   +3.3   0      0
scan hop         shift  SS      357        -8.1   -0.1   +0.9  +2.3   +5.6   1      0
scan hop         shift  FF      357        -9.9   -0.3   +0.4  +1.2   +3.3   0      0
port             func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
port             func   FF      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
port             shift  SS      2          +1.5   +1.6   +2.2  +2.8   +2.9   0      0
port             shift  FF      2          -2.3   -2.2   -2.2  -2.1   -2.1   0      0
within a domain  func   SS      485        -23.1  -12.9  +1.1  +4.2   +10.8  30     2
within a domain  func   FF      485        -12.8  -7.1   +0.4  +2.0   +6.0   2      0
within a domain  shift  SS      485        -23.1  -12.9  +1.1  +4.2   +10.8  30     2
within a domain  shift  FF      485        -12.8  -7.1   +0.4  +2.0   +6.0   2      0
===============  =====  ======  =========  =====  =====  ====  =====  =====  =====  ======

The final figures less sign-off is given below by class, mode and corner.

===============  =====  ======  =========  =====  =====  ====  ====  ====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50   P90   Max   >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  ====  ====  ====  =====  ======
domain crossing  func   SS      72         -16.5  -14.8  -8.2  +3.1  +3.5  0      0
domain crossing  func   FF      72         -8.4   -7.3   -1.4  +1.4  +1.6  0      0
domain crossing  shift  SS      334        -0.4   +0.6   +3.2  +5.6  +9.2  63     0
domain crossing  shift  FF      334        -0.6   -0.2   +1.4  +2.8  +4.2  0      0
macro pin        func   SS      571        -4.1   +0.5   +2.4  +3.8  +6.1  6      0
macro pin        func   FF      571        -2.3   -0.2   +0.9  +1.8  +2.9  0      0
macro pin        shift  SS      563        -4.1   +0.5   +2.4  +3.9  +6.1  6      0
macro pin        shift  FF      563        -2.3   -0.2   +0.9  +1.8  +2.9  0      0
scan hop         func   SS      357        -0.9   +0.4   +0.9  +1.8  +3.7  0      0
scan hop         func   FF      357        -0.7   +0.2   +0.4  +0.8  +2.0  0      0
scan hop         shift  SS      357        -0.9   +0.4   +0.9  +1.8  +3.7  0      0
scan hop         shift  FF      357        -0.7   +0.2   +0.4  +0.8  +2.0  0      0
port             func   SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
port             func   FF      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
port             shift  SS      2          -0.9   -0.7   +0.1  +1.0  +1.2  0      0
port             shift  FF      2          -0.8   -0.7   -0.2  +0.2  +0.3  0      0
within a domain  func   SS      485        -16.3  -12.4  +1.4  +3.0  +5.1  1      0
within a domain  func   FF      485        -8.4   -6.5   +0.6  +1.4  +2.4  0      0
within a domain  shift  SS      485        -16.3  -12.4  +1.4  +3.0  +5.1  1      0
within a domain  shift  FF      485        -8.4   -6.5   +0.6  +1.4  +2.4  0      0
===============  =====  ======  =========  =====  =====  ====  ====  ====  =====  ======

The largest loss to sign-off of each class at each corner over both modes, of all its endpoints and
of those that the view left below 20 ps, is given below.

===============  ======  ========  =========  =============  =========  ==========  ==============
Class            Corner  Tree max  Tree near  Tree near max  Route max  Route near  Route near max
===============  ======  ========  =========  =============  =========  ==========  ==============
domain crossing  SS      +19.8     0          n/a            +10.9      0           n/a
domain crossing  FF      +8.1      0          n/a            +6.4       0           n/a
macro pin        SS      +26.6     0          n/a            +31.5      0           n/a
macro pin        FF      +22.2     0          n/a            +13.6      0           n/a
scan hop         SS      +6.0      0          n/a            +5.6       0           n/a
scan hop         FF      +3.1      60         +2.8           +3.3       52          +2.4
port             SS      +18.1     1          -19.0          +2.9       0           n/a
port             FF      +11.5     0          n/a            -2.1       0           n/a
within a domain  SS      +16.7     0          n/a            +10.8      0           n/a
within a domain  FF      +8.7      16         -8.5           +6.0       12          -8.3
===============  ======  ========  =========  =============  =========  ==========  ==============

This file was written by ``scripts/hold_correlation.py`` (``make correlation``).
