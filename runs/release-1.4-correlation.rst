.. -----------------------------------------------------------------------------
.. hold_correlation.rst : hold slack lost by class, written by make correlation
.. -----------------------------------------------------------------------------

The hold correlation of run route-21 times every endpoint with a hold path in each mode at SS and TT
and FF in two views of the layout flow, each with its mode's own constraints. The tree view is the
tree stage's database after its repair (4_cts.odb) with placement estimates and clock wires on M5.
The route view is the global route stage's database after its repair (5_1_grt.odb) with parasitics
from its global routes. The final figures time 6_final.odb with the SPEF given, sign-off's own
extraction, as the late stage times it, and sign-off's slack is read from its timing report of each
mode and corner. An endpoint is classed as the hold triage classes it, and is near its margin where
either view leaves its slack less than 20 ps above its class's margin. The loss of an endpoint is
its slack in a view less sign-off's, in ps, and a positive loss is slack that was lost after that
view. Percentiles are interpolated between ranks.

The endpoints are counted below by class, mode and corner: those that sign-off and the final figures
time, those near the margin in each view and in either, and those of the latter that a hold-repair
cell reaches. The margin is the class's margin over sign-off's hold uncertainty as the flow repairs
it.

===============  ======  =====  ======  ======  ==========  ===========  ======  ========
Class            Margin  Mode   Corner  Timed   Near, tree  Near, route  Near    Repaired
===============  ======  =====  ======  ======  ==========  ===========  ======  ========
domain crossing  18      func   SS      170     0           0            0       0
domain crossing  18      func   TT      170     0           0            0       0
domain crossing  18      func   FF      170     0           0            0       0
domain crossing  18      shift  SS      356     0           0            0       0
domain crossing  18      shift  TT      356     44          11           53      38
domain crossing  18      shift  FF      356     351         319          351     177
macro pin        17      func   SS      868     0           0            0       0
macro pin        17      func   TT      868     0           0            0       0
macro pin        17      func   FF      868     614         538          624     240
macro pin        17      shift  SS      852     0           0            0       0
macro pin        17      shift  TT      852     0           0            0       0
macro pin        17      shift  FF      852     609         534          619     240
scan hop         10      func   SS      14,448  1           1            1       0
scan hop         10      func   TT      14,448  740         696          759     9
scan hop         10      func   FF      14,448  11,643      11,596       11,768  212
scan hop         10      shift  SS      14,452  1           1            1       0
scan hop         10      shift  TT      14,452  740         696          759     9
scan hop         10      shift  FF      14,452  11,643      11,596       11,768  212
port             16      func   SS      367     0           0            0       0
port             16      func   TT      367     0           0            0       0
port             16      func   FF      367     136         145          145     0
port             16      shift  SS      399     154         156          157     1
port             16      shift  TT      399     172         178          193     1
port             16      shift  FF      399     305         327          341     1
within a domain  10      func   SS      13,895  0           0            0       0
within a domain  10      func   TT      13,895  102         108          189     81
within a domain  10      func   FF      13,895  655         695          722     130
within a domain  10      shift  SS      13,894  0           0            0       0
within a domain  10      shift  TT      13,894  102         108          189     81
within a domain  10      shift  FF      13,894  654         695          722     130
no class         n/a     func   SS      16      0           0            0       0
no class         n/a     func   TT      16      0           0            0       0
no class         n/a     func   FF      16      0           0            0       0
no class         n/a     shift  SS      16      0           0            0       0
no class         n/a     shift  TT      16      0           0            0       0
no class         n/a     shift  FF      16      0           0            0       0
===============  ======  =====  ======  ======  ==========  ===========  ======  ========

The largest loss to sign-off of each class over both modes at SS and TT and FF is given below from
each view, over the endpoints near the margin in either view, beside their least sign-off slack.
Route near counts the endpoints that the route view itself leaves near the margin, and Near loss is
their largest loss from that view, at the mode and corner given. Rule is the late margin of 7 ps
plus the 90th percentile of the loss of those endpoints at FF, rounded up to the whole picosecond,
and Met says whether the margin reaches it.

===============  ======  ======  ========  ========  =========  ==========  ==========  =========  ========  =========  ====  ===
Class            Margin  Near    Repaired  Sign-off  Tree loss  Route loss  Route near  Near loss  At        P90 at FF  Rule  Met
===============  ======  ======  ========  ========  =========  ==========  ==========  =========  ========  =========  ====  ===
domain crossing  18      351     177       +14.3     +8.4       +14.3       319         +12.3      shift FF  +10.8      18    yes
macro pin        17      624     240       +14.5     +16.3      +15.5       538         +11.7      func FF   +8.3       16    yes
scan hop         10      11,768  212       +9.0      +7.1       +11.7       11,596      +7.6       func FF   +1.0       9     yes
port             16      341     1         +14.1     +24.4      +9.7        327         +9.6       shift SS  -0.2       7     yes
within a domain  10      722     130       +10.3     +8.8       +6.3        695         +5.9       func FF   +1.1       9     yes
===============  ======  ======  ========  ========  =========  ==========  ==========  =========  ========  =========  ====  ===

The endpoint that sets each class's rule is listed below, with its slack in the tree and route
views, at the end and in sign-off.

* domain crossing: +12.3 (+27.2, +36.9, +25.3, +24.6), shift at FF: ``u_egress_staging.odu_base[39]$_SDFFE_PP0P_/D``
* macro pin: +11.7 (+28.9, +32.3, +20.7, +20.7), func at FF: ``u_packet_buffer.g_ram[3].u_bank.u_macro/wd_in[118]``
* scan hop: +7.6 (+14.5, +25.0, +17.5, +17.4), func at FF: ``u_gfp_encap.g_held[5].held_q[77]$_DFF_P_/SI``
* port: +9.6 (+29.3, +26.8, +18.1, +17.2), shift at SS: ``u_gfp_encap.g_held[2].held_q[48]$_DFF_P_/SI``
* within a domain: +5.9 (+24.3, +29.9, +24.0, +24.0), func at FF: ``u_apb_bridge.answer_rdata[30]$_DFFE_PP_/D``

The loss from the tree view (tree stage, placement estimates) to sign-off is given below for the
endpoints near the margin, by class, mode and corner.

===============  =====  ======  =========  =====  =====  =====  ====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50    P90   Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  =====  ====  =====  =====  ======
domain crossing  func   SS      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
domain crossing  func   TT      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
domain crossing  func   FF      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
domain crossing  shift  SS      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
domain crossing  shift  TT      53         -32.3  -21.6  -15.0  +1.7  +2.9   0      0
domain crossing  shift  FF      351        -22.7  -13.6  +0.5   +4.3  +8.4   12     0
macro pin        func   SS      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
macro pin        func   TT      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
macro pin        func   FF      624        -25.0  -2.4   +0.6   +5.5  +16.3  76     4
macro pin        shift  SS      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
macro pin        shift  TT      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
macro pin        shift  FF      619        -25.0  -2.4   +0.6   +5.5  +16.3  76     4
scan hop         func   SS      1          +1.0   +1.0   +1.0   +1.0  +1.0   0      0
scan hop         func   TT      759        -26.3  -0.5   +0.5   +1.3  +6.6   5      0
scan hop         func   FF      11,768     -22.9  -0.2   +0.4   +1.1  +7.1   10     0
scan hop         shift  SS      1          +1.0   +1.0   +1.0   +1.0  +1.0   0      0
scan hop         shift  TT      759        -26.3  -0.5   +0.5   +1.3  +6.6   5      0
scan hop         shift  FF      11,768     -22.9  -0.2   +0.4   +1.1  +7.1   10     0
port             func   SS      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
port             func   TT      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
port             func   FF      145        -1.3   -0.4   +0.3   +1.0  +2.7   0      0
port             shift  SS      157        -23.1  -7.4   -6.3   -4.5  +23.5  7      6
port             shift  TT      193        -34.9  -20.6  -3.8   +5.9  +24.1  20     6
port             shift  FF      341        -27.0  -20.2  -10.0  -2.1  +24.4  6      6
within a domain  func   SS      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
within a domain  func   TT      189        -21.1  -16.0  -0.3   +1.8  +4.3   0      0
within a domain  func   FF      722        -15.6  -10.7  +0.6   +2.4  +8.8   12     0
within a domain  shift  SS      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
within a domain  shift  TT      189        -21.1  -16.0  -0.3   +1.8  +4.3   0      0
within a domain  shift  FF      722        -15.6  -10.7  +0.6   +2.4  +8.8   12     0
no class         func   SS      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
no class         func   TT      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
no class         func   FF      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
no class         shift  SS      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
no class         shift  TT      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
no class         shift  FF      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
===============  =====  ======  =========  =====  =====  =====  ====  =====  =====  ======

The loss from the route view (global route stage, global routes) to sign-off is given below for the
endpoints near the margin, by class, mode and corner.

===============  =====  ======  =========  =====  =====  ====  =====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50   P90    Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  ====  =====  =====  =====  ======
domain crossing  func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
domain crossing  func   TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
domain crossing  func   FF      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
domain crossing  shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
domain crossing  shift  TT      53         -10.0  -8.1   -6.2  +10.9  +11.6  14     10
domain crossing  shift  FF      351        -9.6   -7.8   +7.6  +11.2  +14.3  190    102
macro pin        func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        func   TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        func   FF      624        -5.6   +1.3   +4.3  +9.3   +15.5  274    40
macro pin        shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        shift  TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        shift  FF      619        -5.6   +1.3   +4.3  +9.2   +15.5  273    40
scan hop         func   SS      1          +0.9   +0.9   +0.9  +0.9   +0.9   0      0
scan hop         func   TT      759        -4.3   -0.1   +0.5  +1.3   +8.7   6      0
scan hop         func   FF      11,768     -7.8   -0.2   +0.4  +1.1   +11.7  8      1
scan hop         shift  SS      1          +0.9   +0.9   +0.9  +0.9   +0.9   0      0
scan hop         shift  TT      759        -4.3   -0.1   +0.5  +1.3   +8.7   6      0
scan hop         shift  FF      11,768     -7.8   -0.2   +0.4  +1.1   +11.7  8      1
port             func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
port             func   TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
port             func   FF      145        -1.6   -0.9   -0.5  +0.4   +1.1   0      0
port             shift  SS      157        -11.0  -9.7   -9.0  -7.7   +9.6   5      0
port             shift  TT      193        -38.4  -25.0  -6.1  -0.4   +9.7   15     0
port             shift  FF      341        -29.0  -25.5  -4.8  -2.8   +6.7   14     0
within a domain  func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
within a domain  func   TT      189        -11.2  -8.8   -6.4  -2.4   +1.7   0      0
within a domain  func   FF      722        -11.0  -7.8   -0.3  +1.2   +6.3   5      0
within a domain  shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
within a domain  shift  TT      189        -11.2  -8.8   -6.4  -2.4   +1.7   0      0
within a domain  shift  FF      722        -11.0  -7.8   -0.3  +1.2   +6.3   5      0
no class         func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
no class         func   TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
no class         func   FF      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
no class         shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
no class         shift  TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
no class         shift  FF      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
===============  =====  ======  =========  =====  =====  ====  =====  =====  =====  ======

The final figures less sign-off, the difference of extraction and timer is given below for the
endpoints near the margin, by class, mode and corner.

===============  =====  ======  =========  =====  =====  ====  ====  ====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50   P90   Max   >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  ====  ====  ====  =====  ======
domain crossing  func   SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
domain crossing  func   TT      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
domain crossing  func   FF      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
domain crossing  shift  SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
domain crossing  shift  TT      53         +0.2   +0.2   +0.5  +0.8  +0.8  0      0
domain crossing  shift  FF      351        +0.0   +0.4   +0.4  +0.7  +0.7  0      0
macro pin        func   SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
macro pin        func   TT      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
macro pin        func   FF      624        -0.0   -0.0   +0.0  +0.9  +0.9  0      0
macro pin        shift  SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
macro pin        shift  TT      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
macro pin        shift  FF      619        -0.0   -0.0   +0.0  +0.9  +0.9  0      0
scan hop         func   SS      1          -0.0   -0.0   -0.0  -0.0  -0.0  0      0
scan hop         func   TT      759        -0.0   -0.0   +0.0  +0.0  +0.0  0      0
scan hop         func   FF      11,768     -0.1   -0.0   +0.0  +0.0  +0.1  0      0
scan hop         shift  SS      1          -0.0   -0.0   -0.0  -0.0  -0.0  0      0
scan hop         shift  TT      759        -0.0   -0.0   +0.0  +0.0  +0.0  0      0
scan hop         shift  FF      11,768     -0.1   -0.0   +0.0  +0.0  +0.1  0      0
port             func   SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
port             func   TT      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
port             func   FF      145        +0.1   +0.1   +0.1  +0.1  +0.1  0      0
port             shift  SS      157        +0.2   +0.2   +0.2  +0.3  +0.9  0      0
port             shift  TT      193        -31.1  -31.1  +0.1  +0.4  +0.5  0      0
port             shift  FF      341        -24.7  -24.7  +0.0  +0.1  +0.4  0      0
within a domain  func   SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
within a domain  func   TT      189        -0.1   -0.1   -0.0  +0.0  +0.0  0      0
within a domain  func   FF      722        -0.1   -0.1   -0.0  +0.0  +0.1  0      0
within a domain  shift  SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
within a domain  shift  TT      189        -0.1   -0.1   -0.0  +0.0  +0.0  0      0
within a domain  shift  FF      722        -0.1   -0.1   -0.0  +0.0  +0.1  0      0
no class         func   SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
no class         func   TT      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
no class         func   FF      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
no class         shift  SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
no class         shift  TT      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
no class         shift  FF      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
===============  =====  ======  =========  =====  =====  ====  ====  ====  =====  ======

The endpoints near the margin that lost most from the route view to sign-off are listed below, each
at its worst mode and corner, with its slack in the tree and route views, at the end and in
sign-off, and the views that leave it near.

* +15.5 (+33.8, +45.2, +29.8, +29.7), macro pin, func at FF, near in the tree view: ``u_packet_buffer.g_ram[2].u_bank.u_macro/addr_in[3]``
* +14.3 (+32.0, +41.6, +28.0, +27.3), domain crossing, repaired, shift at FF, near in the tree view: ``u_egress_staging.g_odu_link[6].u_req_sync.stage1$_DFF_P_/D``
* +13.6 (+32.9, +45.0, +31.4, +31.4), macro pin, func at FF, near in the tree view: ``u_packet_buffer.g_ram[2].u_bank.u_macro/wd_in[49]``
* +13.2 (+33.4, +46.0, +33.5, +32.8), domain crossing, shift at FF, near in the tree view: ``u_egress_staging.odu_base[37]$_SDFFE_PP0P_/D``
* +13.1 (+34.6, +45.3, +32.8, +32.2), domain crossing, shift at FF, near in the tree view: ``u_egress_staging.odu_last[15]$_SDFFE_PP0P_/D``
* +12.8 (+29.4, +40.3, +27.5, +27.5), macro pin, func at FF, near in the tree view: ``u_packet_buffer.g_ram[2].u_bank.u_macro/wd_in[66]``
* +12.6 (+28.7, +39.1, +27.2, +26.5), domain crossing, shift at FF, near in the tree view: ``u_egress_staging.odu_last[14]$_SDFFE_PP0P_/D``
* +12.5 (+30.8, +40.9, +29.1, +28.4), domain crossing, shift at FF, near in the tree view: ``u_egress_staging.odu_last[16]$_SDFFE_PP0P_/D``
* +12.5 (+29.9, +41.2, +29.4, +28.7), domain crossing, shift at FF, near in the tree view: ``u_egress_staging.odu_last[20]$_SDFFE_PP0P_/D``
* +12.3 (+30.4, +38.8, +27.2, +26.5), domain crossing, shift at FF, near in the tree view: ``u_egress_staging.odu_last[40]$_SDFFE_PP0P_/D``

This file was written by ``scripts/hold_correlation.py`` (``make correlation``).

The late stage's final view is the final figures, which time the layout as the late stage does. Its
loss to sign-off over every register and macro pin that it leaves within 20 ps of the late margin,
in both modes at SS and TT and FF, is given below with the margin that it calls for.

=========  ========  ====  ====  ====  ====  ========  ====================================================  ====  ======  ===
Endpoints  Sessions  Min   P50   P90   Max   At        Endpoint                                              Rule  Margin  Met
=========  ========  ====  ====  ====  ====  ========  ====================================================  ====  ======  ===
11,493     23,904    -0.1  +0.0  +0.0  +0.9  shift FF  u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[36]  6     7       yes
=========  ========  ====  ====  ====  ====  ========  ====================================================  ====  ======  ===
