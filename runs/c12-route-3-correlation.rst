.. -----------------------------------------------------------------------------
.. c12-route-3-correlation.rst : hold slack lost by class, written by make correlation
.. -----------------------------------------------------------------------------

The hold correlation of run c12-route-3 times every endpoint with a hold path in each mode at TT and
FF in two views of the layout flow, each with its mode's own constraints. The tree view is the tree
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
domain crossing  20      func   TT      217     0           0            0       0
domain crossing  20      func   FF      217     122         118          122     0
domain crossing  20      shift  TT      479     142         68           144     41
domain crossing  20      shift  FF      479     478         478          478     300
macro pin        22      func   TT      868     0           0            0       0
macro pin        22      func   FF      868     510         495          527     353
macro pin        22      shift  TT      852     0           0            0       0
macro pin        22      shift  FF      852     503         489          520     347
scan hop         9       func   TT      18,525  11,097      11,045       11,280  35
scan hop         9       func   FF      18,525  17,193      17,076       17,287  271
scan hop         9       shift  TT      18,529  11,096      11,044       11,279  35
scan hop         9       shift  FF      18,529  17,193      17,076       17,287  271
port             9       func   TT      369     0           0            0       0
port             9       func   FF      369     0           0            0       0
port             9       shift  TT      401     51          38           74      33
port             9       shift  FF      401     182         182          185     33
within a domain  9       func   TT      17,852  149         140          174     30
within a domain  9       func   FF      17,852  1,384       1,499        1,570   87
within a domain  9       shift  TT      17,851  149         140          174     30
within a domain  9       shift  FF      17,851  1,384       1,499        1,570   87
no class         n/a     func   TT      24      0           0            0       0
no class         n/a     func   FF      24      0           0            0       0
no class         n/a     shift  TT      24      0           0            0       0
no class         n/a     shift  FF      24      0           0            0       0
===============  ======  =====  ======  ======  ==========  ===========  ======  ========

The largest loss to sign-off of each class over both modes at TT and FF is given below from each
view, over the endpoints near the margin in either view, beside their least sign-off slack. Route
near counts the endpoints that the route view itself leaves near the margin, and Near loss is their
largest loss from that view, at the mode and corner given. Rule is that loss plus 5 ps, rounded up
to the whole picosecond, and Met says whether the margin reaches it.

===============  ======  ======  ========  ========  =========  ==========  ==========  =========  ========  ====  ===
Class            Margin  Near    Repaired  Sign-off  Tree loss  Route loss  Route near  Near loss  At        Rule  Met
===============  ======  ======  ========  ========  =========  ==========  ==========  =========  ========  ====  ===
domain crossing  20      478     300       +16.6     +8.0       +10.0       478         +9.1       shift TT  15    yes
macro pin        22      527     353       +19.1     +33.2      +19.0       495         +18.9      func FF   24    no
scan hop         9       17,287  271       +6.1      +27.1      +21.6       17,076      +5.6       func FF   11    no
port             9       186     33        +14.6     +27.3      +5.5        182         +5.5       shift FF  11    no
within a domain  9       1,570   87        +6.7      +17.2      +19.6       1,499       +8.9       func FF   14    no
===============  ======  ======  ========  ========  =========  ==========  ==========  =========  ========  ====  ===

The endpoint that sets each class's rule is listed below, with its slack in the tree and route
views, at the end and in sign-off.

* domain crossing: +9.1 (+32.6, +39.1, +32.5, +30.1), shift at TT: ``u_egress_staging.odu_base[21]$_SDFFE_PP0P_/D``
* macro pin: +18.9 (+55.3, +41.2, +25.5, +22.3), func at FF: ``u_egress_staging.g_mem[0].u_ram.u_macro/waddr_in[5]``
* scan hop: +5.6 (+26.1, +25.7, +21.6, +20.2), func at FF: ``u_packet_buffer.slot_len_q[8][12]$_DFFE_PP_/SI``
* port: +5.5 (+25.9, +28.1, +20.1, +22.6), shift at FF: ``u_regfile.frame_count[5][31]$_SDFFE_PP0P_/SI``
* within a domain: +8.9 (+17.4, +26.3, +17.5, +17.4), func at FF: ``u_gfp_encap.s3_state_q[42]$_DFF_P_/D``

The loss from the tree view (tree stage, placement estimates) to sign-off is given below for the
endpoints near the margin, by class, mode and corner.

===============  =====  ======  =========  ======  =====  =====  =====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min     P10    P50    P90    Max    >5 ps  >10 ps
===============  =====  ======  =========  ======  =====  =====  =====  =====  =====  ======
domain crossing  func   TT      0          n/a     n/a    n/a    n/a    n/a    n/a    n/a
domain crossing  func   FF      122        -7.9    -7.1   -6.6   +0.2   +0.8   0      0
domain crossing  shift  TT      144        -42.6   +1.0   +2.6   +4.4   +8.0   9      0
domain crossing  shift  FF      478        -29.3   -1.7   +0.3   +2.6   +6.1   1      0
macro pin        func   TT      0          n/a     n/a    n/a    n/a    n/a    n/a    n/a
macro pin        func   FF      527        -26.0   -1.1   +1.1   +4.4   +33.2  42     16
macro pin        shift  TT      0          n/a     n/a    n/a    n/a    n/a    n/a    n/a
macro pin        shift  FF      520        -26.0   -1.1   +1.1   +4.3   +33.2  42     16
scan hop         func   TT      11,280     -107.6  -0.1   +0.5   +1.2   +12.7  13     3
scan hop         func   FF      17,287     -77.3   -0.3   +0.3   +1.0   +27.1  32     5
scan hop         shift  TT      11,279     -107.6  -0.1   +0.5   +1.2   +12.7  13     3
scan hop         shift  FF      17,287     -77.3   -0.3   +0.3   +1.0   +27.1  32     5
port             func   TT      0          n/a     n/a    n/a    n/a    n/a    n/a    n/a
port             func   FF      0          n/a     n/a    n/a    n/a    n/a    n/a    n/a
port             shift  TT      74         -51.8   -49.6  -41.1  +2.2   +26.9  5      3
port             shift  FF      185        -40.3   -37.5  -22.7  -20.7  +27.3  3      3
within a domain  func   TT      174        -26.7   -14.5  +0.8   +3.2   +11.6  10     3
within a domain  func   FF      1,570      -17.8   -3.0   +0.6   +3.2   +17.2  77     12
within a domain  shift  TT      174        -26.7   -14.5  +0.8   +3.2   +11.6  10     3
within a domain  shift  FF      1,570      -17.8   -3.0   +0.6   +3.2   +17.2  77     12
no class         func   TT      0          n/a     n/a    n/a    n/a    n/a    n/a    n/a
no class         func   FF      0          n/a     n/a    n/a    n/a    n/a    n/a    n/a
no class         shift  TT      0          n/a     n/a    n/a    n/a    n/a    n/a    n/a
no class         shift  FF      0          n/a     n/a    n/a    n/a    n/a    n/a    n/a
===============  =====  ======  =========  ======  =====  =====  =====  =====  =====  ======

The loss from the route view (global route stage, global routes) to sign-off is given below for the
endpoints near the margin, by class, mode and corner.

===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50    P90    Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======
domain crossing  func   TT      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
domain crossing  func   FF      122        -7.8   -6.9   -6.4   +0.3   +0.8   0      0
domain crossing  shift  TT      144        -12.5  +3.9   +5.8   +8.2   +10.0  95     1
domain crossing  shift  FF      478        -9.3   -2.6   +3.0   +6.4   +8.8   107    0
macro pin        func   TT      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
macro pin        func   FF      527        -3.4   +0.8   +4.1   +7.7   +19.0  183    17
macro pin        shift  TT      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
macro pin        shift  FF      520        -3.4   +0.8   +4.1   +7.7   +19.0  181    17
scan hop         func   TT      11,280     -5.5   -0.1   +0.5   +1.2   +6.0   2      0
scan hop         func   FF      17,287     -11.0  -0.2   +0.4   +1.2   +21.6  5      1
scan hop         shift  TT      11,279     -5.5   -0.1   +0.5   +1.2   +6.0   2      0
scan hop         shift  FF      17,287     -11.0  -0.2   +0.4   +1.2   +21.6  5      1
port             func   TT      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
port             func   FF      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
port             shift  TT      74         -40.0  -39.3  -37.6  -4.7   +2.9   0      0
port             shift  FF      185        -30.6  -28.5  -26.9  -25.1  +5.5   1      0
within a domain  func   TT      174        -11.6  -7.0   +0.8   +2.3   +4.6   0      0
within a domain  func   FF      1,570      -22.2  -10.1  +0.3   +1.8   +19.6  35     31
within a domain  shift  TT      174        -11.6  -7.0   +0.8   +2.3   +4.6   0      0
within a domain  shift  FF      1,570      -22.2  -10.1  +0.3   +1.8   +19.6  35     31
no class         func   TT      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
no class         func   FF      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
no class         shift  TT      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
no class         shift  FF      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======

The final figures less sign-off, the difference of extraction and timer is given below for the
endpoints near the margin, by class, mode and corner.

===============  =====  ======  =========  =====  =====  =====  =====  ====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50    P90    Max   >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  =====  =====  ====  =====  ======
domain crossing  func   TT      0          n/a    n/a    n/a    n/a    n/a   n/a    n/a
domain crossing  func   FF      122        -6.8   -6.7   -6.4   +0.5   +0.9  0      0
domain crossing  shift  TT      144        -7.8   +1.1   +1.8   +2.6   +3.8  0      0
domain crossing  shift  FF      478        -5.9   +0.3   +1.4   +2.1   +3.1  0      0
macro pin        func   TT      0          n/a    n/a    n/a    n/a    n/a   n/a    n/a
macro pin        func   FF      527        -2.8   +0.2   +1.1   +1.9   +4.0  0      0
macro pin        shift  TT      0          n/a    n/a    n/a    n/a    n/a   n/a    n/a
macro pin        shift  FF      520        -2.8   +0.2   +1.1   +1.8   +4.0  0      0
scan hop         func   TT      11,280     -0.2   +0.2   +0.5   +1.0   +4.7  0      0
scan hop         func   FF      17,287     -1.3   +0.2   +0.4   +0.8   +3.3  0      0
scan hop         shift  TT      11,279     -0.2   +0.2   +0.5   +1.0   +4.7  0      0
scan hop         shift  FF      17,287     -1.3   +0.2   +0.4   +0.8   +3.3  0      0
port             func   TT      0          n/a    n/a    n/a    n/a    n/a   n/a    n/a
port             func   FF      0          n/a    n/a    n/a    n/a    n/a   n/a    n/a
port             shift  TT      74         -31.1  -30.6  -29.7  -1.8   +1.8  0      0
port             shift  FF      185        -26.3  -25.9  -25.4  -24.2  +0.0  0      0
within a domain  func   TT      174        -9.6   +0.1   +0.8   +2.4   +3.9  0      0
within a domain  func   FF      1,570      -7.9   -1.4   +0.5   +1.8   +5.4  1      0
within a domain  shift  TT      174        -9.6   +0.1   +0.8   +2.4   +3.9  0      0
within a domain  shift  FF      1,570      -7.9   -1.4   +0.5   +1.8   +5.4  1      0
no class         func   TT      0          n/a    n/a    n/a    n/a    n/a   n/a    n/a
no class         func   FF      0          n/a    n/a    n/a    n/a    n/a   n/a    n/a
no class         shift  TT      0          n/a    n/a    n/a    n/a    n/a   n/a    n/a
no class         shift  FF      0          n/a    n/a    n/a    n/a    n/a   n/a    n/a
===============  =====  ======  =========  =====  =====  =====  =====  ====  =====  ======

The endpoints near the margin that lost most from the route view to sign-off are listed below, each
at its worst mode and corner, with its slack in the tree and route views, at the end and in
sign-off, and the views that leave it near.

* +21.6 (+27.7, +42.3, +20.8, +20.7), scan hop, func at FF, near in the tree view: ``u_packet_buffer.r4_forward_data_q[88]$_DFF_P_/SI``
* +19.6 (+26.7, +48.0, +26.5, +28.4), within a domain, func at FF, near in the tree view: ``u_gfp_encap.g_first[8].first_q[82]$_DFF_P_/D``
* +19.0 (+41.9, +61.8, +45.9, +42.8), macro pin, repaired, func at FF, near in the tree view: ``u_egress_staging.g_mem[0].u_ram.u_macro/wdata_in[25]``
* +18.9 (+55.3, +41.2, +25.5, +22.3), macro pin, func at FF, near in the route view: ``u_egress_staging.g_mem[0].u_ram.u_macro/waddr_in[5]``
* +18.5 (+41.2, +61.4, +46.2, +42.9), macro pin, repaired, func at FF, near in the tree view: ``u_egress_staging.g_mem[0].u_ram.u_macro/wdata_in[48]``
* +18.3 (+41.1, +59.5, +43.6, +41.2), macro pin, repaired, func at FF, near in the tree view: ``u_egress_staging.g_mem[0].u_ram.u_macro/wdata_in[19]``
* +17.9 (+26.0, +45.9, +26.6, +28.0), within a domain, func at FF, near in the tree view: ``u_gfp_encap.g_first[8].first_q[71]$_DFF_P_/D``
* +17.8 (+27.9, +46.2, +27.4, +28.4), within a domain, func at FF, near in the tree view: ``u_gfp_encap.g_first[8].first_q[110]$_DFF_P_/D``
* +17.6 (+35.9, +49.4, +31.0, +31.8), macro pin, func at FF, near in the tree view: ``u_packet_buffer.g_ram[2].u_bank.u_macro/wd_in[10]``
* +16.9 (+28.9, +46.2, +28.4, +29.3), within a domain, func at FF, near in the tree view: ``u_gfp_encap.g_first[8].first_q[111]$_DFF_P_/D``

This file was written by ``scripts/hold_correlation.py`` (``make correlation``).
