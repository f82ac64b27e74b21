.. -----------------------------------------------------------------------------
.. hold_correlation.rst : hold slack lost by class, written by make correlation
.. -----------------------------------------------------------------------------

The hold correlation of run route-20, release 1.3 (c03c15c) times every endpoint with a hold path in
each mode at SS and TT and FF in two views of the layout flow, each with its mode's own constraints.
The tree view is the tree stage's database after its repair (4_cts.odb) with placement estimates and
clock wires on M5. The route view is the global route stage's database after its repair
(5_1_grt.odb) with parasitics from its global routes. The final figures time 6_final.odb with the
SPEF given, sign-off's own extraction, as the late stage times it, and sign-off's slack is read from
its timing report of each mode and corner. An endpoint is classed as the hold triage classes it, and
is near its margin where either view leaves its slack less than 20 ps above its class's margin. The
loss of an endpoint is its slack in a view less sign-off's, in ps, and a positive loss is slack that
was lost after that view. Percentiles are interpolated between ranks.

The endpoints are counted below by class, mode and corner: those that sign-off and the final figures
time, those near the margin in each view and in either, and those of the latter that a hold-repair
cell reaches. The margin is the class's margin over sign-off's hold uncertainty as the flow repairs
it.

===============  ======  =====  ======  ======  ==========  ===========  ======  ========
Class            Margin  Mode   Corner  Timed   Near, tree  Near, route  Near    Repaired
===============  ======  =====  ======  ======  ==========  ===========  ======  ========
domain crossing  11      func   SS      170     0           0            0       0
domain crossing  11      func   TT      170     0           0            0       0
domain crossing  11      func   FF      170     0           0            0       0
domain crossing  11      shift  SS      356     0           0            0       0
domain crossing  11      shift  TT      356     42          19           55      13
domain crossing  11      shift  FF      356     295         190          298     112
macro pin        17      func   SS      868     0           0            0       0
macro pin        17      func   TT      868     0           0            0       0
macro pin        17      func   FF      868     614         543          625     240
macro pin        17      shift  SS      852     0           0            0       0
macro pin        17      shift  TT      852     0           0            0       0
macro pin        17      shift  FF      852     609         539          620     240
scan hop         10      func   SS      14,448  1           1            1       0
scan hop         10      func   TT      14,448  933         893          958     13
scan hop         10      func   FF      14,448  11,673      11,612       11,792  43
scan hop         10      shift  SS      14,452  1           1            1       0
scan hop         10      shift  TT      14,452  933         893          958     13
scan hop         10      shift  FF      14,452  11,673      11,612       11,792  43
port             16      func   SS      367     0           0            0       0
port             16      func   TT      367     0           0            0       0
port             16      func   FF      367     136         145          145     0
port             16      shift  SS      399     154         157          157     0
port             16      shift  TT      399     170         157          173     0
port             16      shift  FF      399     305         327          341     0
within a domain  10      func   SS      13,895  0           0            0       0
within a domain  10      func   TT      13,895  103         105          186     80
within a domain  10      func   FF      13,895  653         692          721     124
within a domain  10      shift  SS      13,894  0           0            0       0
within a domain  10      shift  TT      13,894  103         105          186     80
within a domain  10      shift  FF      13,894  652         692          721     124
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
domain crossing  11      298     112       +7.2      +7.1       +14.4       190         +13.4      shift FF  +10.6      18    no
macro pin        17      625     240       +14.7     +15.9      +17.4       543         +13.0      func FF   +7.9       15    yes
scan hop         10      11,792  43        +8.9      +13.2      +11.4       11,612      +6.9       func FF   +1.0       9     yes
port             16      341     0         +13.3     +27.8      +12.8       327         +12.8      shift SS  -0.3       7     yes
within a domain  10      721     124       +10.0     +12.6      +6.4        692         +3.5       func FF   +1.1       9     yes
===============  ======  ======  ========  ========  =========  ==========  ==========  =========  ========  =========  ====  ===

The endpoint that sets each class's rule is listed below, with its slack in the tree and route
views, at the end and in sign-off.

* domain crossing: +13.4 (+16.2, +26.0, +13.3, +12.7), shift at FF: ``u_egress_staging.g_odu_link[6].u_req_sync.stage1$_DFF_P_/D``
* macro pin: +13.0 (+31.3, +35.4, +22.5, +22.4), func at FF: ``u_packet_buffer.g_ram[3].u_bank.u_macro/wd_in[109]``
* scan hop: +6.9 (+14.5, +24.8, +17.9, +17.9), func at FF: ``u_gfp_encap.g_held[5].held_q[77]$_DFF_P_/SI``
* port: +12.8 (+29.4, +26.1, +14.0, +13.3), shift at SS: ``u_gfp_encap.g_held[0].held_q[48]$_DFF_P_/SI``
* within a domain: +3.5 (+28.0, +28.7, +25.1, +25.2), func at FF: ``u_packet_buffer.s4_fcs_q[25]$_DFF_P_/D``

The loss from the tree view (tree stage, placement estimates) to sign-off is given below for the
endpoints near the margin, by class, mode and corner.

===============  =====  ======  =========  =====  =====  ====  ====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50   P90   Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  ====  ====  =====  =====  ======
domain crossing  func   SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
domain crossing  func   TT      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
domain crossing  func   FF      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
domain crossing  shift  SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
domain crossing  shift  TT      55         -31.6  -15.1  +0.4  +3.6  +4.4   0      0
domain crossing  shift  FF      298        -22.1  -12.5  +0.4  +3.1  +7.1   1      0
macro pin        func   SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
macro pin        func   TT      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
macro pin        func   FF      625        -30.6  -2.4   +1.0  +5.2  +15.9  69     7
macro pin        shift  SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
macro pin        shift  TT      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
macro pin        shift  FF      620        -30.6  -2.4   +1.0  +5.2  +15.9  69     7
scan hop         func   SS      1          +1.1   +1.1   +1.1  +1.1  +1.1   0      0
scan hop         func   TT      958        -22.3  -0.3   +0.6  +1.4  +12.3  7      2
scan hop         func   FF      11,792     -22.0  -0.2   +0.4  +1.1  +13.2  15     2
scan hop         shift  SS      1          +1.1   +1.1   +1.1  +1.1  +1.1   0      0
scan hop         shift  TT      958        -22.3  -0.3   +0.6  +1.4  +12.3  7      2
scan hop         shift  FF      11,792     -22.0  -0.2   +0.4  +1.1  +13.2  15     2
port             func   SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
port             func   TT      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
port             func   FF      145        -1.3   -0.5   +0.2  +1.0  +2.6   0      0
port             shift  SS      157        -6.5   -5.7   -4.6  -2.8  +27.8  8      6
port             shift  TT      173        -36.4  -2.8   -1.9  +7.2  +27.6  22     6
port             shift  FF      341        -26.0  -19.7  -4.6  -2.3  +25.5  6      6
within a domain  func   SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
within a domain  func   TT      186        -22.6  -17.0  -0.7  +2.1  +4.5   0      0
within a domain  func   FF      721        -15.9  -10.9  +0.7  +2.6  +12.6  20     3
within a domain  shift  SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
within a domain  shift  TT      186        -22.6  -17.0  -0.7  +2.1  +4.5   0      0
within a domain  shift  FF      721        -15.9  -10.9  +0.7  +2.6  +12.6  20     3
no class         func   SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
no class         func   TT      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
no class         func   FF      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
no class         shift  SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
no class         shift  TT      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
no class         shift  FF      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
===============  =====  ======  =========  =====  =====  ====  ====  =====  =====  ======

The loss from the route view (global route stage, global routes) to sign-off is given below for the
endpoints near the margin, by class, mode and corner.

===============  =====  ======  =========  =====  =====  ====  =====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50   P90    Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  ====  =====  =====  =====  ======
domain crossing  func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
domain crossing  func   TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
domain crossing  func   FF      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
domain crossing  shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
domain crossing  shift  TT      55         -12.8  -8.8   -5.0  +10.3  +11.9  24     9
domain crossing  shift  FF      298        -10.1  -8.3   +8.9  +11.7  +14.4  166    105
macro pin        func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        func   TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        func   FF      625        -5.6   +0.8   +4.5  +9.6   +17.4  268    53
macro pin        shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        shift  TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        shift  FF      620        -5.6   +0.8   +4.5  +9.6   +17.4  267    53
scan hop         func   SS      1          +1.0   +1.0   +1.0  +1.0   +1.0   0      0
scan hop         func   TT      958        -4.1   -0.1   +0.5  +1.2   +8.1   2      0
scan hop         func   FF      11,792     -7.2   -0.2   +0.4  +1.1   +11.4  3      1
scan hop         shift  SS      1          +1.0   +1.0   +1.0  +1.0   +1.0   0      0
scan hop         shift  TT      958        -4.1   -0.1   +0.5  +1.2   +8.1   2      0
scan hop         shift  FF      11,792     -7.2   -0.2   +0.4  +1.1   +11.4  3      1
port             func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
port             func   TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
port             func   FF      145        -1.7   -1.0   -0.5  +0.4   +1.2   0      0
port             shift  SS      157        -9.8   -8.5   -7.9  -6.4   +12.8  5      3
port             shift  TT      173        -31.6  -3.4   -2.7  +7.1   +12.0  19     15
port             shift  FF      341        -29.5  -26.2  -5.9  -3.3   +6.9   9      0
within a domain  func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
within a domain  func   TT      186        -11.9  -9.1   -5.9  -1.3   +2.7   0      0
within a domain  func   FF      721        -11.7  -7.8   -0.3  +1.2   +6.4   3      0
within a domain  shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
within a domain  shift  TT      186        -11.9  -9.1   -5.9  -1.3   +2.7   0      0
within a domain  shift  FF      721        -11.7  -7.8   -0.3  +1.2   +6.4   3      0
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
domain crossing  shift  TT      55         +0.1   +0.1   +0.5  +0.8  +0.8  0      0
domain crossing  shift  FF      298        +0.0   +0.4   +0.6  +0.7  +0.7  0      0
macro pin        func   SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
macro pin        func   TT      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
macro pin        func   FF      625        -0.1   -0.0   +0.0  +0.1  +0.2  0      0
macro pin        shift  SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
macro pin        shift  TT      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
macro pin        shift  FF      620        -0.1   -0.0   +0.0  +0.1  +0.2  0      0
scan hop         func   SS      1          -0.0   -0.0   -0.0  -0.0  -0.0  0      0
scan hop         func   TT      958        -0.0   +0.0   +0.0  +0.0  +0.1  0      0
scan hop         func   FF      11,792     -0.1   -0.0   +0.0  +0.0  +0.1  0      0
scan hop         shift  SS      1          -0.0   -0.0   -0.0  -0.0  -0.0  0      0
scan hop         shift  TT      958        -0.0   +0.0   +0.0  +0.0  +0.1  0      0
scan hop         shift  FF      11,792     -0.1   -0.0   +0.0  +0.0  +0.1  0      0
port             func   SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
port             func   TT      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
port             func   FF      145        +0.1   +0.1   +0.1  +0.1  +0.1  0      0
port             shift  SS      157        +0.1   +0.2   +0.2  +0.2  +0.9  0      0
port             shift  TT      173        -33.3  +0.1   +0.1  +0.4  +0.5  0      0
port             shift  FF      341        -23.1  -23.1  +0.0  +0.1  +0.4  0      0
within a domain  func   SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
within a domain  func   TT      186        -0.1   -0.1   -0.0  +0.0  +0.1  0      0
within a domain  func   FF      721        -0.1   -0.0   -0.0  +0.0  +0.1  0      0
within a domain  shift  SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
within a domain  shift  TT      186        -0.1   -0.1   -0.0  +0.0  +0.1  0      0
within a domain  shift  FF      721        -0.1   -0.0   -0.0  +0.0  +0.1  0      0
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

* +17.4 (+36.6, +46.1, +28.7, +28.7), macro pin, func at FF, near in the tree view: ``u_packet_buffer.g_ram[3].u_bank.u_macro/wd_in[115]``
* +15.3 (+32.8, +45.8, +30.5, +30.5), macro pin, func at FF, near in the tree view: ``u_packet_buffer.g_ram[2].u_bank.u_macro/wd_in[49]``
* +15.0 (+33.4, +43.8, +28.9, +28.9), macro pin, func at FF, near in the tree view: ``u_packet_buffer.g_ram[2].u_bank.u_macro/addr_in[4]``
* +14.4 (+30.2, +41.2, +27.5, +26.8), domain crossing, shift at FF, near in the tree view: ``u_egress_staging.odu_last[12]$_SDFFE_PP0P_/D``
* +14.3 (+29.4, +41.5, +27.2, +27.2), macro pin, func at FF, near in the tree view: ``u_packet_buffer.g_ram[2].u_bank.u_macro/wd_in[66]``
* +14.2 (+29.9, +41.9, +28.4, +27.7), domain crossing, shift at FF, near in the tree view: ``u_egress_staging.odu_last[20]$_SDFFE_PP0P_/D``
* +13.8 (+31.1, +44.5, +30.7, +30.6), macro pin, func at FF, near in the tree view: ``u_packet_buffer.g_ram[2].u_bank.u_macro/wd_in[98]``
* +13.7 (+29.8, +41.6, +27.9, +27.9), macro pin, func at FF, near in the tree view: ``u_packet_buffer.g_ram[2].u_bank.u_macro/wd_in[87]``
* +13.4 (+16.2, +26.0, +13.3, +12.7), domain crossing, shift at FF, near in both views: ``u_egress_staging.g_odu_link[6].u_req_sync.stage1$_DFF_P_/D``
* +13.4 (+28.7, +39.8, +27.1, +26.4), domain crossing, shift at FF, near in the tree view: ``u_egress_staging.odu_last[14]$_SDFFE_PP0P_/D``

This file was written by ``scripts/hold_correlation.py`` (``make correlation``).

The late stage's final view is the final figures, which time the layout as the late stage does. Its
loss to sign-off over every register and macro pin that it leaves within 20 ps of the late margin,
in both modes at SS and TT and FF, is given below with the margin that it calls for.

=========  ========  ====  ====  ====  ====  ========  ===========================================  ====  ======  ===
Endpoints  Sessions  Min   P50   P90   Max   At        Endpoint                                     Rule  Margin  Met
=========  ========  ====  ====  ====  ====  ========  ===========================================  ====  ======  ===
11,631     24,528    -0.1  +0.0  +0.0  +0.9  shift SS  u_gfp_encap.g_held[2].held_q[48]$_DFF_P_/SI  6     7       yes
=========  ========  ====  ====  ====  ====  ========  ===========================================  ====  ======  ===
