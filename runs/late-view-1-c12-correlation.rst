.. -----------------------------------------------------------------------------
.. hold_correlation.rst : hold slack lost by class, written by make correlation
.. -----------------------------------------------------------------------------

The hold correlation of run c12-route-7, release 1.3 (c03c15c) times every endpoint with a hold path
in each mode at SS and TT and FF in two views of the layout flow, each with its mode's own
constraints. The tree view is the tree stage's database after its repair (4_cts.odb) with placement
estimates and clock wires on M5. The route view is the global route stage's database after its
repair (5_1_grt.odb) with parasitics from its global routes. The final figures time 6_final.odb with
the SPEF given, sign-off's own extraction, as the late stage times it, and sign-off's slack is read
from its timing report of each mode and corner. An endpoint is classed as the hold triage classes
it, and is near its margin where either view leaves its slack less than 20 ps above its class's
margin. The loss of an endpoint is its slack in a view less sign-off's, in ps, and a positive loss
is slack that was lost after that view. Percentiles are interpolated between ranks.

The endpoints are counted below by class, mode and corner: those that sign-off and the final figures
time, those near the margin in each view and in either, and those of the latter that a hold-repair
cell reaches. The margin is the class's margin over sign-off's hold uncertainty as the flow repairs
it.

===============  ======  =====  ======  ======  ==========  ===========  ======  ========
Class            Margin  Mode   Corner  Timed   Near, tree  Near, route  Near    Repaired
===============  ======  =====  ======  ======  ==========  ===========  ======  ========
domain crossing  16      func   SS      217     0           0            0       0
domain crossing  16      func   TT      217     0           0            0       0
domain crossing  16      func   FF      217     7           4            7       2
domain crossing  16      shift  SS      479     0           0            0       0
domain crossing  16      shift  TT      479     325         177          351     231
domain crossing  16      shift  FF      479     479         478          479     298
macro pin        15      func   SS      868     0           0            0       0
macro pin        15      func   TT      868     0           0            0       0
macro pin        15      func   FF      868     556         584          614     351
macro pin        15      shift  SS      852     0           0            0       0
macro pin        15      shift  TT      852     0           0            0       0
macro pin        15      shift  FF      852     548         576          606     346
scan hop         10      func   SS      18,525  0           0            0       0
scan hop         10      func   TT      18,525  11,668      11,584       11,817  45
scan hop         10      func   FF      18,525  17,378      17,269       17,478  337
scan hop         10      shift  SS      18,529  0           0            0       0
scan hop         10      shift  TT      18,529  11,667      11,583       11,816  45
scan hop         10      shift  FF      18,529  17,378      17,269       17,478  337
port             14      func   SS      369     0           0            0       0
port             14      func   TT      369     0           0            0       0
port             14      func   FF      369     16          33           33      0
port             14      shift  SS      401     111         57           114     0
port             14      shift  TT      401     186         215          216     0
port             14      shift  FF      401     354         215          357     0
within a domain  10      func   SS      17,852  0           0            0       0
within a domain  10      func   TT      17,852  191         199          224     33
within a domain  10      func   FF      17,852  1,292       1,317        1,365   52
within a domain  10      shift  SS      17,851  0           0            0       0
within a domain  10      shift  TT      17,851  191         199          224     33
within a domain  10      shift  FF      17,851  1,292       1,317        1,365   52
no class         n/a     func   SS      24      0           0            0       0
no class         n/a     func   TT      24      0           0            0       0
no class         n/a     func   FF      24      0           0            0       0
no class         n/a     shift  SS      24      0           0            0       0
no class         n/a     shift  TT      24      0           0            0       0
no class         n/a     shift  FF      24      0           0            0       0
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
domain crossing  16      479     298       +8.5      +6.7       +12.6       478         +12.2      shift TT  +8.1       16    yes
macro pin        15      614     351       +12.9     +31.7      +18.3       584         +15.1      func FF   +7.1       15    yes
scan hop         10      17,478  337       +7.5      +21.1      +7.7        17,269      +7.7       func TT   +1.1       9     yes
port             14      357     0         +10.3     +19.9      +8.6        229         +8.4       shift FF  +4.2       12    yes
within a domain  10      1,365   52        +7.6      +13.4      +12.8       1,317       +10.2      func FF   +1.7       9     yes
===============  ======  ======  ========  ========  =========  ==========  ==========  =========  ========  =========  ====  ===

The endpoint that sets each class's rule is listed below, with its slack in the tree and route
views, at the end and in sign-off.

* domain crossing: +12.2 (+26.8, +35.4, +23.8, +23.2), shift at TT: ``u_egress_staging.odu_base[51]$_SDFFE_PP0P_/D``
* macro pin: +15.1 (+22.6, +34.5, +19.4, +19.4), func at FF: ``u_packet_buffer.g_ram[0].u_bank.u_macro/wd_in[111]``
* scan hop: +7.7 (+23.7, +27.0, +19.3, +19.3), func at TT: ``u_gfp_encap.g_first[4].first_q[107]$_DFF_P_/SI``
* port: +8.4 (+29.1, +33.9, +25.8, +25.4), shift at FF: ``u_apb_bridge.hold_addr[3]$_DFFE_PP_/D``
* within a domain: +10.2 (+18.4, +27.3, +17.0, +17.0), func at FF: ``u_gfp_encap.g_first[11].first_q[127]$_DFF_P_/D``

The loss from the tree view (tree stage, placement estimates) to sign-off is given below for the
endpoints near the margin, by class, mode and corner.

===============  =====  ======  =========  =====  =====  ====  ====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50   P90   Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  ====  ====  =====  =====  ======
domain crossing  func   SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
domain crossing  func   TT      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
domain crossing  func   FF      7          -11.7  -11.6  -0.1  +0.3  +0.5   0      0
domain crossing  shift  SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
domain crossing  shift  TT      351        -23.9  -13.1  +0.4  +2.7  +5.9   5      0
domain crossing  shift  FF      479        -16.6  -4.5   +0.4  +2.9  +6.7   25     0
macro pin        func   SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
macro pin        func   TT      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
macro pin        func   FF      614        -15.6  -3.3   +0.7  +5.5  +31.7  72     27
macro pin        shift  SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
macro pin        shift  TT      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
macro pin        shift  FF      606        -15.6  -3.3   +0.7  +5.5  +31.7  70     27
scan hop         func   SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
scan hop         func   TT      11,817     -58.6  -0.1   +0.5  +1.2  +21.1  13     4
scan hop         func   FF      17,478     -42.1  -0.3   +0.3  +1.0  +16.8  50     9
scan hop         shift  SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
scan hop         shift  TT      11,816     -58.6  -0.1   +0.5  +1.2  +21.1  13     4
scan hop         shift  FF      17,478     -42.1  -0.3   +0.3  +1.0  +16.8  50     9
port             func   SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
port             func   TT      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
port             func   FF      33         -1.5   -1.1   +0.1  +0.5  +0.6   0      0
port             shift  SS      114        -6.5   -4.8   -3.9  -2.6  +19.9  7      5
port             shift  TT      216        -36.1  -35.0  -4.3  -2.5  +18.8  6      4
port             shift  FF      357        -28.4  -24.5  -4.0  +3.3  +18.1  6      3
within a domain  func   SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
within a domain  func   TT      224        -19.4  -3.8   +0.9  +2.7  +12.7  7      2
within a domain  func   FF      1,365      -17.3  -0.3   +0.6  +2.1  +13.4  35     11
within a domain  shift  SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
within a domain  shift  TT      224        -19.4  -3.8   +0.9  +2.7  +12.7  7      2
within a domain  shift  FF      1,365      -17.3  -0.3   +0.6  +2.1  +13.4  35     11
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
domain crossing  func   FF      7          +0.3   +0.3   +0.5  +0.6   +0.6   0      0
domain crossing  shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
domain crossing  shift  TT      351        -10.6  -8.2   +6.4  +9.7   +12.6  184    27
domain crossing  shift  FF      479        -7.5   -4.5   +5.6  +8.1   +10.3  272    4
macro pin        func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        func   TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        func   FF      614        -17.5  -7.6   +2.0  +10.7  +18.3  103    71
macro pin        shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        shift  TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        shift  FF      606        -17.5  -7.8   +2.0  +10.6  +18.3  101    69
scan hop         func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
scan hop         func   TT      11,817     -4.9   -0.0   +0.5  +1.2   +7.7   4      0
scan hop         func   FF      17,478     -5.6   -0.2   +0.4  +1.2   +6.5   13     0
scan hop         shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
scan hop         shift  TT      11,816     -4.9   -0.0   +0.5  +1.2   +7.7   4      0
scan hop         shift  FF      17,478     -5.6   -0.2   +0.4  +1.2   +6.5   13     0
port             func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
port             func   TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
port             func   FF      33         -2.3   -2.2   -1.1  +0.4   +0.8   0      0
port             shift  SS      114        -4.8   -1.8   +0.0  +1.3   +2.5   0      0
port             shift  TT      216        -40.7  -39.6  +0.0  +1.8   +3.7   0      0
port             shift  FF      357        -22.8  -19.7  +1.2  +5.0   +8.6   36     0
within a domain  func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
within a domain  func   TT      224        -8.8   -2.3   +0.6  +2.1   +9.6   8      0
within a domain  func   FF      1,365      -10.0  -0.6   +0.5  +1.9   +12.8  56     6
within a domain  shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
within a domain  shift  TT      224        -8.8   -2.3   +0.6  +2.1   +9.6   8      0
within a domain  shift  FF      1,365      -10.0  -0.5   +0.5  +1.9   +12.8  56     6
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
domain crossing  func   FF      7          -0.0   -0.0   +0.0  +0.0  +0.0  0      0
domain crossing  shift  SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
domain crossing  shift  TT      351        +0.2   +0.6   +0.6  +0.6  +0.7  0      0
domain crossing  shift  FF      479        +0.2   +0.3   +0.4  +0.5  +0.5  0      0
macro pin        func   SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
macro pin        func   TT      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
macro pin        func   FF      614        -0.2   -0.1   +0.0  +1.0  +1.0  0      0
macro pin        shift  SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
macro pin        shift  TT      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
macro pin        shift  FF      606        -0.2   -0.1   +0.0  +1.0  +1.1  0      0
scan hop         func   SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
scan hop         func   TT      11,817     -0.0   -0.0   +0.0  +0.0  +0.0  0      0
scan hop         func   FF      17,478     -0.1   -0.0   +0.0  +0.0  +0.1  0      0
scan hop         shift  SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
scan hop         shift  TT      11,816     -0.0   -0.0   +0.0  +0.0  +0.0  0      0
scan hop         shift  FF      17,478     -0.1   -0.0   +0.0  +0.0  +0.1  0      0
port             func   SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
port             func   TT      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
port             func   FF      33         +0.2   +0.2   +0.2  +0.2  +0.2  0      0
port             shift  SS      114        +0.7   +0.7   +0.7  +0.7  +1.1  0      0
port             shift  TT      216        -29.3  -29.3  +0.2  +0.2  +0.6  0      0
port             shift  FF      357        -23.1  -23.1  +0.1  +0.3  +0.4  0      0
within a domain  func   SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
within a domain  func   TT      224        -0.1   -0.0   +0.0  +0.0  +0.1  0      0
within a domain  func   FF      1,365      -0.1   -0.0   +0.0  +0.0  +0.1  0      0
within a domain  shift  SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
within a domain  shift  TT      224        -0.1   -0.0   +0.0  +0.0  +0.1  0      0
within a domain  shift  FF      1,365      -0.1   -0.0   +0.0  +0.0  +0.2  0      0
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

* +18.3 (+31.4, +46.3, +28.0, +27.9), macro pin, func at FF, near in the tree view: ``u_packet_buffer.g_ram[0].u_bank.u_macro/wd_in[117]``
* +16.6 (+32.6, +45.8, +29.2, +29.2), macro pin, func at FF, near in the tree view: ``u_packet_buffer.g_ram[0].u_bank.u_macro/wd_in[115]``
* +16.2 (+26.9, +42.1, +25.9, +25.8), macro pin, func at FF, near in the tree view: ``u_packet_buffer.g_ram[0].u_bank.u_macro/wd_in[119]``
* +15.1 (+22.6, +34.5, +19.4, +19.4), macro pin, func at FF, near in both views: ``u_packet_buffer.g_ram[0].u_bank.u_macro/wd_in[111]``
* +14.7 (+20.3, +32.7, +18.0, +18.0), macro pin, func at FF, near in both views: ``u_packet_buffer.g_ram[0].u_bank.u_macro/wd_in[102]``
* +14.4 (+25.2, +38.2, +23.9, +23.8), macro pin, func at FF, near in the tree view: ``u_packet_buffer.g_ram[0].u_bank.u_macro/wd_in[110]``
* +14.3 (+17.2, +29.8, +15.5, +15.5), macro pin, func at FF, near in both views: ``u_packet_buffer.g_ram[0].u_bank.u_macro/wd_in[98]``
* +14.0 (+16.6, +28.5, +14.6, +14.5), macro pin, func at FF, near in both views: ``u_packet_buffer.g_ram[0].u_bank.u_macro/wd_in[101]``
* +13.5 (+29.5, +44.8, +31.3, +31.3), macro pin, func at FF, near in the tree view: ``u_packet_buffer.g_ram[0].u_bank.u_macro/wd_in[125]``
* +13.5 (+34.5, +37.8, +24.4, +24.3), macro pin, func at FF, near in the tree view: ``u_packet_buffer.g_ram[3].u_bank.u_macro/wd_in[84]``

This file was written by ``scripts/hold_correlation.py`` (``make correlation``).

The late stage's final view is the final figures, which time the layout as the late stage does. Its
loss to sign-off over every register and macro pin that it leaves within 20 ps of the late margin,
in both modes at SS and TT and FF, is given below with the margin that it calls for.

=========  ========  ====  ====  ====  ====  ========  ==========================================  ====  ======  ===
Endpoints  Sessions  Min   P50   P90   Max   At        Endpoint                                    Rule  Margin  Met
=========  ========  ====  ====  ====  ====  ========  ==========================================  ====  ======  ===
18,808     56,200    -0.1  +0.0  +0.0  +1.1  shift SS  u_gfp_encap.g_held[1].held_q[1]$_DFF_P_/SI  7     7       yes
=========  ========  ====  ====  ====  ====  ========  ==========================================  ====  ======  ===
