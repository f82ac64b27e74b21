.. -----------------------------------------------------------------------------
.. route-17-correlation.rst : hold slack lost by class, written by make correlation
.. -----------------------------------------------------------------------------

The hold correlation of run route-17 times every endpoint with a hold path in each mode at TT and FF
in two views of the layout flow, each with its mode's own constraints. The tree view is the tree
stage's database after its repair (4_cts.odb) with placement estimates and clock wires on M5. The
route view is the global route stage's database after its repair (5_1_grt.odb) with parasitics from
its global routes. The final figures time 6_final.odb with its extracted parasitics, and sign-off's
slack is read from its timing report of each mode and corner. An endpoint is classed as the hold
triage classes it, and is near its margin where either view leaves its slack less than 20 ps above
its class's margin. The loss of an endpoint is its slack in a view less sign-off's, in ps, and a
positive loss is slack that was lost after that view. Percentiles are interpolated between ranks.

The endpoints are counted below by class, mode and corner: those that sign-off and the final figures
time, those near the margin in each view and in either, and those of the latter that a hold-repair
cell reaches. The margin is the class's margin over sign-off's hold uncertainty as the flow repairs
it.

===============  ======  =====  ======  ======  ==========  ===========  ======  ========
Class            Margin  Mode   Corner  Timed   Near, tree  Near, route  Near    Repaired
===============  ======  =====  ======  ======  ==========  ===========  ======  ========
domain crossing  13      func   TT      150     0           0            0       0
domain crossing  13      func   FF      150     0           0            0       0
domain crossing  13      shift  TT      336     37          2            37      31
domain crossing  13      shift  FF      336     217         210          219     80
macro pin        22      func   TT      868     0           0            0       0
macro pin        22      func   FF      868     338         265          387     320
macro pin        22      shift  TT      852     0           0            0       0
macro pin        22      shift  FF      852     337         264          386     320
scan hop         9       func   TT      14,448  655         614          694     27
scan hop         9       func   FF      14,448  11,090      10,980       11,211  111
scan hop         9       shift  TT      14,452  655         614          694     27
scan hop         9       shift  FF      14,452  11,090      10,980       11,211  111
port             9       func   TT      367     0           0            0       0
port             9       func   FF      367     3           3            3       0
port             9       shift  TT      399     122         13           122     2
port             9       shift  FF      399     182         183          305     3
within a domain  9       func   TT      13,915  30          32           55      19
within a domain  9       func   FF      13,915  654         675          722     142
within a domain  9       shift  TT      13,914  30          32           55      19
within a domain  9       shift  FF      13,914  654         675          722     142
no class         n/a     func   TT      16      0           0            0       0
no class         n/a     func   FF      16      0           0            0       0
no class         n/a     shift  TT      16      0           0            0       0
no class         n/a     shift  FF      16      0           0            0       0
===============  ======  =====  ======  ======  ==========  ===========  ======  ========

The largest loss to sign-off of each class over both modes at TT and FF is given below from each
view, over the endpoints near the margin in either view, beside their least sign-off slack. Route
near counts the endpoints that the route view itself leaves near the margin, and Near loss is their
largest loss from that view, at the mode and corner given. Rule is that loss plus 5 ps, rounded up
to the whole picosecond, and Met says whether the margin reaches it.

===============  ======  ======  ========  ========  =========  ==========  ==========  =========  ========  ====  ===
Class            Margin  Near    Repaired  Sign-off  Tree loss  Route loss  Route near  Near loss  At        Rule  Met
===============  ======  ======  ========  ========  =========  ==========  ==========  =========  ========  ====  ===
domain crossing  13      219     80        +13.6     +6.2       +19.2       210         +6.2       shift FF  12    yes
macro pin        22      387     320       +17.4     +32.9      +28.9       265         +15.1      func FF   21    yes
scan hop         9       11,211  111       +7.4      +20.9      +19.9       10,980      +7.1       func FF   13    no
port             9       306     3         +12.6     +6.7       +8.7        184         +8.1       shift TT  14    no
within a domain  9       722     142       +9.6      +14.4      +13.6       675         +10.3      func FF   16    no
===============  ======  ======  ========  ========  =========  ==========  ==========  =========  ========  ====  ===

The endpoint that sets each class's rule is listed below, with its slack in the tree and route
views, at the end and in sign-off.

* domain crossing: +6.2 (+21.3, +25.6, +22.5, +19.4), shift at FF: ``u_egress_staging.g_odu_count[7].g_bit[2].u_sync.stage1$_DFF_P_/D``
* macro pin: +15.1 (+26.4, +33.8, +19.4, +18.7), func at FF: ``u_egress_staging.g_mem[0].u_ram.u_macro/raddr_in[4]``
* scan hop: +7.1 (+30.5, +26.0, +22.3, +18.9), func at FF: ``u_egress_port.req_valid_q$_SDFF_PP0_/SI``
* port: +8.1 (+19.3, +20.7, +14.2, +12.6), shift at TT: ``u_egress_staging.core_last[3][1]$_SDFFE_PP0P_/SI``
* within a domain: +10.3 (+29.3, +25.2, +16.4, +14.9), func at FF: ``u_gfp_encap.s1_client_q[3]$_DFF_P_/D``

The loss from the tree view (tree stage, placement estimates) to sign-off is given below for the
endpoints near the margin, by class, mode and corner.

===============  =====  ======  =========  =====  =====  =====  ====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50    P90   Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  =====  ====  =====  =====  ======
domain crossing  func   TT      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
domain crossing  func   FF      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
domain crossing  shift  TT      37         -25.2  -24.2  -19.1  -0.9  +0.4   0      0
domain crossing  shift  FF      219        -19.6  -14.0  +1.1   +2.3  +6.2   3      0
macro pin        func   TT      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
macro pin        func   FF      387        -43.8  -15.8  +2.0   +5.4  +32.9  42     18
macro pin        shift  TT      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
macro pin        shift  FF      386        -43.8  -16.1  +2.0   +5.3  +32.9  41     17
scan hop         func   TT      694        -36.4  -5.3   +0.5   +1.6  +20.9  25     19
scan hop         func   FF      11,211     -29.6  -0.2   +0.4   +1.1  +16.2  73     14
scan hop         shift  TT      694        -36.4  -5.3   +0.5   +1.6  +20.9  25     19
scan hop         shift  FF      11,211     -29.6  -0.2   +0.4   +1.1  +16.2  73     14
port             func   TT      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
port             func   FF      3          -7.7   -7.6   -7.1   -7.0  -7.0   0      0
port             shift  TT      122        -12.7  -3.2   -1.8   -0.8  +6.7   1      0
port             shift  FF      305        -24.7  -21.2  -18.7  -1.1  +4.6   0      0
within a domain  func   TT      55         -52.3  -50.0  -1.1   +1.7  +6.1   1      0
within a domain  func   FF      722        -37.4  -16.7  +0.3   +2.1  +14.4  7      1
within a domain  shift  TT      55         -52.3  -50.0  -1.1   +1.7  +6.1   1      0
within a domain  shift  FF      722        -37.4  -16.7  +0.3   +2.1  +14.4  7      1
no class         func   TT      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
no class         func   FF      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
no class         shift  TT      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
no class         shift  FF      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
===============  =====  ======  =========  =====  =====  =====  ====  =====  =====  ======

The loss from the route view (global route stage, global routes) to sign-off is given below for the
endpoints near the margin, by class, mode and corner.

===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50    P90    Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======
domain crossing  func   TT      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
domain crossing  func   FF      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
domain crossing  shift  TT      37         -3.1   -1.5   +0.5   +4.6   +6.0   3      0
domain crossing  shift  FF      219        -6.7   -1.7   +2.4   +5.4   +19.2  34     8
macro pin        func   TT      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
macro pin        func   FF      387        -13.6  -6.4   +2.1   +26.1  +28.9  116    84
macro pin        shift  TT      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
macro pin        shift  FF      386        -13.6  -6.4   +2.1   +26.1  +28.9  116    84
scan hop         func   TT      694        -21.6  -0.1   +0.5   +1.2   +19.9  1      1
scan hop         func   FF      11,211     -25.4  -0.1   +0.5   +1.2   +18.6  5      1
scan hop         shift  TT      694        -21.6  -0.1   +0.5   +1.2   +19.9  1      1
scan hop         shift  FF      11,211     -25.4  -0.1   +0.5   +1.2   +18.6  5      1
port             func   TT      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
port             func   FF      3          -7.7   -7.6   -7.2   -7.1   -7.1   0      0
port             shift  TT      122        -8.1   +0.9   +2.0   +2.9   +8.7   2      0
port             shift  FF      305        -27.9  -27.2  -25.1  +2.7   +6.8   2      0
within a domain  func   TT      55         -32.5  -27.5  -8.3   +0.4   +9.7   2      0
within a domain  func   FF      722        -31.4  -20.0  -0.2   +1.8   +13.6  20     10
within a domain  shift  TT      55         -32.5  -27.5  -8.3   +0.4   +9.7   2      0
within a domain  shift  FF      722        -31.4  -20.0  -0.2   +1.8   +13.6  20     10
no class         func   TT      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
no class         func   FF      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
no class         shift  TT      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
no class         shift  FF      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======

The final figures less sign-off, the difference of extraction and timer is given below for the
endpoints near the margin, by class, mode and corner.

===============  =====  ======  =========  =====  =====  =====  ====  ====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50    P90   Max   >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  =====  ====  ====  =====  ======
domain crossing  func   TT      0          n/a    n/a    n/a    n/a   n/a   n/a    n/a
domain crossing  func   FF      0          n/a    n/a    n/a    n/a   n/a   n/a    n/a
domain crossing  shift  TT      37         +0.1   +0.3   +0.6   +3.1  +3.6  0      0
domain crossing  shift  FF      219        -7.0   +0.1   +1.7   +2.8  +3.8  0      0
macro pin        func   TT      0          n/a    n/a    n/a    n/a   n/a   n/a    n/a
macro pin        func   FF      387        -0.7   +0.0   +1.7   +2.6  +4.1  0      0
macro pin        shift  TT      0          n/a    n/a    n/a    n/a   n/a   n/a    n/a
macro pin        shift  FF      386        -0.7   +0.0   +1.7   +2.6  +4.1  0      0
scan hop         func   TT      694        -0.8   +0.2   +0.5   +1.1  +2.3  0      0
scan hop         func   FF      11,211     -0.5   +0.2   +0.5   +0.9  +3.3  0      0
scan hop         shift  TT      694        -0.8   +0.2   +0.5   +1.1  +2.3  0      0
scan hop         shift  FF      11,211     -0.5   +0.2   +0.5   +0.9  +3.3  0      0
port             func   TT      0          n/a    n/a    n/a    n/a   n/a   n/a    n/a
port             func   FF      3          -6.7   -6.7   -6.6   -6.5  -6.5  0      0
port             shift  TT      122        -7.2   +2.3   +2.7   +3.2  +3.8  0      0
port             shift  FF      305        -23.8  -23.5  -21.0  +2.7  +3.4  0      0
within a domain  func   TT      55         -0.6   +0.2   +1.2   +2.8  +3.4  0      0
within a domain  func   FF      722        -8.4   +0.0   +0.6   +1.7  +4.2  0      0
within a domain  shift  TT      55         -0.6   +0.2   +1.2   +2.8  +3.4  0      0
within a domain  shift  FF      722        -8.4   +0.0   +0.6   +1.7  +4.2  0      0
no class         func   TT      0          n/a    n/a    n/a    n/a   n/a   n/a    n/a
no class         func   FF      0          n/a    n/a    n/a    n/a   n/a   n/a    n/a
no class         shift  TT      0          n/a    n/a    n/a    n/a   n/a   n/a    n/a
no class         shift  FF      0          n/a    n/a    n/a    n/a   n/a   n/a    n/a
===============  =====  ======  =========  =====  =====  =====  ====  ====  =====  ======

The endpoints near the margin that lost most from the route view to sign-off are listed below, each
at its worst mode and corner, with its slack in the tree and route views, at the end and in
sign-off, and the views that leave it near.

* +28.9 (+37.0, +61.8, +32.9, +32.9), macro pin, repaired, func at FF, near in the tree view: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[10]``
* +28.7 (+30.3, +53.1, +25.1, +24.4), macro pin, func at FF, near in the tree view: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[40]``
* +28.4 (+41.6, +65.3, +37.1, +36.9), macro pin, repaired, func at FF, near in the tree view: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[38]``
* +28.3 (+37.3, +61.4, +33.6, +33.1), macro pin, repaired, func at FF, near in the tree view: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[32]``
* +28.1 (+38.6, +62.5, +34.7, +34.4), macro pin, repaired, func at FF, near in the tree view: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[34]``
* +28.1 (+37.8, +62.3, +34.7, +34.2), macro pin, repaired, func at FF, near in the tree view: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[29]``
* +27.7 (+38.0, +62.1, +34.4, +34.4), macro pin, repaired, func at FF, near in the tree view: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[37]``
* +27.3 (+40.0, +64.8, +37.5, +37.4), macro pin, repaired, func at FF, near in the tree view: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[52]``
* +27.1 (+38.6, +62.4, +35.6, +35.3), macro pin, repaired, func at FF, near in the tree view: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[54]``
* +27.1 (+40.7, +64.5, +37.6, +37.4), macro pin, repaired, func at FF, near in the tree view: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[43]``

This file was written by ``scripts/hold_correlation.py`` (``make correlation``).
