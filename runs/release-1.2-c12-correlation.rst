.. -----------------------------------------------------------------------------
.. hold_correlation.rst : hold slack lost by class, written by make correlation
.. -----------------------------------------------------------------------------

The hold correlation of run release 1.2 (45fe4da) times every endpoint with a hold path in each mode
at SS and TT and FF in two views of the layout flow, each with its mode's own constraints. The tree
view is the tree stage's database after its repair (4_cts.odb) with placement estimates and clock
wires on M5. The route view is the global route stage's database after its repair (5_1_grt.odb) with
parasitics from its global routes. The final figures time 6_final.odb with the SPEF given,
sign-off's own extraction, as the late stage times it, and sign-off's slack is read from its timing
report of each mode and corner. An endpoint is classed as the hold triage classes it, and is near
its margin where either view leaves its slack less than 20 ps above its class's margin. The loss of
an endpoint is its slack in a view less sign-off's, in ps, and a positive loss is slack that was
lost after that view. Percentiles are interpolated between ranks.

The endpoints are counted below by class, mode and corner: those that sign-off and the final figures
time, those near the margin in each view and in either, and those of the latter that a hold-repair
cell reaches. The margin is the class's margin over sign-off's hold uncertainty as the flow repairs
it.

===============  ======  =====  ======  ======  ==========  ===========  ======  ========
Class            Margin  Mode   Corner  Timed   Near, tree  Near, route  Near    Repaired
===============  ======  =====  ======  ======  ==========  ===========  ======  ========
domain crossing  15      func   SS      217     0           0            0       0
domain crossing  15      func   TT      217     0           0            0       0
domain crossing  15      func   FF      217     0           0            0       0
domain crossing  15      shift  SS      479     0           0            0       0
domain crossing  15      shift  TT      479     195         186          220     189
domain crossing  15      shift  FF      479     471         443          472     290
macro pin        24      func   SS      868     0           0            0       0
macro pin        24      func   TT      868     0           0            0       0
macro pin        24      func   FF      868     621         636          673     502
macro pin        24      shift  SS      852     0           0            0       0
macro pin        24      shift  TT      852     0           0            0       0
macro pin        24      shift  FF      852     611         625          661     495
scan hop         14      func   SS      18,525  0           0            0       0
scan hop         14      func   TT      18,525  11,015      10,484       11,119  435
scan hop         14      func   FF      18,525  18,032      17,919       18,119  3,703
scan hop         14      shift  SS      18,529  0           0            0       0
scan hop         14      shift  TT      18,529  11,015      10,483       11,118  435
scan hop         14      shift  FF      18,529  18,032      17,919       18,119  3,703
port             14      func   SS      370     0           0            0       0
port             14      func   TT      370     0           0            0       0
port             14      func   FF      370     16          19           19      0
port             14      shift  SS      402     27          66           67      2
port             14      shift  TT      402     322         182          352     105
port             14      shift  FF      402     362         365          368     107
within a domain  14      func   SS      17,851  0           0            0       0
within a domain  14      func   TT      17,851  526         564          594     43
within a domain  14      func   FF      17,851  1,822       1,772        1,893   90
within a domain  14      shift  SS      17,850  0           0            0       0
within a domain  14      shift  TT      17,850  526         564          594     43
within a domain  14      shift  FF      17,850  1,822       1,772        1,893   90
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
domain crossing  15      472     290       +6.9      +12.7      +18.0       443         +15.4      shift TT  +8.0       16    no
macro pin        24      673     502       +17.9     +33.3      +13.5       636         +13.5      shift FF  +7.0       15    yes
scan hop         14      18,119  3,703     +12.3     +22.3      +9.3        17,919      +9.3       func FF   +1.1       9     yes
port             14      369     107       +23.1     +26.4      +7.3        366         +7.3       shift FF  +3.5       11    yes
within a domain  14      1,893   90        +11.5     +14.5      +16.7       1,772       +14.1      func FF   +2.5       10    yes
===============  ======  ======  ========  ========  =========  ==========  ==========  =========  ========  =========  ====  ===

The endpoint that sets each class's rule is listed below, with its slack in the tree and route
views, at the end and in sign-off.

* domain crossing: +15.4 (+27.7, +32.0, +17.2, +16.7), shift at TT: ``u_egr_odu_group.u_ack_sync.stage1$_DFF_P_/D``
* macro pin: +13.5 (+37.9, +41.5, +28.0, +28.0), shift at FF: ``u_packet_buffer.g_ram[2].u_bank.u_macro/wd_in[109]``
* scan hop: +9.3 (+33.6, +32.3, +22.9, +22.9), func at FF: ``u_packet_buffer.r3_forward_data_q[68]$_DFF_P_/SI``
* port: +7.3 (+47.0, +31.4, +24.8, +24.2), shift at FF: ``u_gfp_encap.seq_q[7][46]$_SDFFE_PP0P_/SI``
* within a domain: +14.1 (+23.3, +30.0, +15.9, +15.8), func at FF: ``u_packet_buffer.r4_forward_data_q[110]$_DFF_P_/D``

The loss from the tree view (tree stage, placement estimates) to sign-off is given below for the
endpoints near the margin, by class, mode and corner.

===============  =====  ======  =========  =====  =====  ====  =====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50   P90    Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  ====  =====  =====  =====  ======
domain crossing  func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
domain crossing  func   TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
domain crossing  func   FF      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
domain crossing  shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
domain crossing  shift  TT      220        -24.6  -8.2   +0.3  +10.6  +12.7  84     36
domain crossing  shift  FF      472        -16.2  -4.5   +3.9  +6.5   +8.7   183    0
macro pin        func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        func   TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        func   FF      673        -18.8  -1.3   +1.1  +8.1   +33.3  123    47
macro pin        shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        shift  TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        shift  FF      661        -18.2  -1.3   +1.0  +8.1   +33.3  117    44
scan hop         func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
scan hop         func   TT      11,119     -21.1  -0.3   +0.5  +1.3   +18.8  30     3
scan hop         func   FF      18,119     -17.6  -0.5   +0.3  +0.9   +22.3  93     9
scan hop         shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
scan hop         shift  TT      11,118     -21.1  -0.3   +0.5  +1.3   +18.8  30     3
scan hop         shift  FF      18,119     -17.6  -0.5   +0.3  +0.9   +22.3  93     9
port             func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
port             func   TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
port             func   FF      19         -0.8   -0.5   -0.1  +0.6   +0.7   0      0
port             shift  SS      67         -24.8  -1.3   -0.6  +0.6   +26.4  5      5
port             shift  TT      352        -53.9  -50.4  -1.5  +1.9   +22.6  4      4
port             shift  FF      368        -39.5  -37.2  -1.2  +1.4   +24.5  5      5
within a domain  func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
within a domain  func   TT      594        -16.3  +0.0   +0.9  +2.2   +14.5  10     2
within a domain  func   FF      1,893      -13.8  -0.6   +0.6  +2.3   +11.8  46     1
within a domain  shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
within a domain  shift  TT      594        -16.3  +0.0   +0.9  +2.2   +14.5  10     2
within a domain  shift  FF      1,893      -13.8  -0.6   +0.6  +2.3   +11.8  46     1
no class         func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
no class         func   TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
no class         func   FF      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
no class         shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
no class         shift  TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
no class         shift  FF      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
===============  =====  ======  =========  =====  =====  ====  =====  =====  =====  ======

The loss from the route view (global route stage, global routes) to sign-off is given below for the
endpoints near the margin, by class, mode and corner.

===============  =====  ======  =========  =====  =====  ====  =====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50   P90    Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  ====  =====  =====  =====  ======
domain crossing  func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
domain crossing  func   TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
domain crossing  func   FF      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
domain crossing  shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
domain crossing  shift  TT      220        -14.2  -9.5   +3.9  +10.7  +18.0  100    46
domain crossing  shift  FF      472        -10.7  -4.2   +5.0  +8.3   +12.6  236    8
macro pin        func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        func   TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        func   FF      673        -5.2   -2.0   +4.0  +7.1   +13.5  236    11
macro pin        shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        shift  TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        shift  FF      661        -5.2   -2.0   +4.0  +7.1   +13.5  228    11
scan hop         func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
scan hop         func   TT      11,119     -5.3   +0.0   +0.6  +1.4   +6.8   5      0
scan hop         func   FF      18,119     -7.1   -0.2   +0.3  +1.1   +9.3   24     0
scan hop         shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
scan hop         shift  TT      11,118     -5.3   +0.0   +0.6  +1.4   +6.8   5      0
scan hop         shift  FF      18,119     -7.1   -0.2   +0.3  +1.1   +9.3   24     0
port             func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
port             func   TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
port             func   FF      19         -1.1   -0.9   -0.6  -0.4   -0.1   0      0
port             shift  SS      67         -15.1  -2.8   -2.2  -1.5   +1.4   0      0
port             shift  TT      352        -42.7  -39.3  +0.9  +3.9   +5.8   24     0
port             shift  FF      368        -32.3  -29.8  +1.3  +3.6   +7.3   1      0
within a domain  func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
within a domain  func   TT      594        -4.5   -0.1   +0.6  +1.9   +10.6  9      1
within a domain  func   FF      1,893      -6.3   -0.5   +0.5  +3.6   +16.7  108    5
within a domain  shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
within a domain  shift  TT      594        -4.5   -0.1   +0.6  +1.9   +10.6  9      1
within a domain  shift  FF      1,893      -6.3   -0.5   +0.5  +3.6   +16.7  108    5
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
domain crossing  shift  TT      220        +0.4   +0.5   +0.6  +0.8  +0.8  0      0
domain crossing  shift  FF      472        +0.2   +0.4   +0.4  +0.5  +0.6  0      0
macro pin        func   SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
macro pin        func   TT      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
macro pin        func   FF      673        -0.1   -0.0   +0.0  +1.1  +1.2  0      0
macro pin        shift  SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
macro pin        shift  TT      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
macro pin        shift  FF      661        -0.1   -0.0   +0.0  +1.1  +1.2  0      0
scan hop         func   SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
scan hop         func   TT      11,119     -0.1   -0.0   +0.0  +0.0  +0.1  0      0
scan hop         func   FF      18,119     -0.1   -0.0   +0.0  +0.0  +0.1  0      0
scan hop         shift  SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
scan hop         shift  TT      11,118     -0.1   -0.0   +0.0  +0.0  +0.1  0      0
scan hop         shift  FF      18,119     -0.1   -0.0   +0.0  +0.0  +0.1  0      0
port             func   SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
port             func   TT      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
port             func   FF      19         +0.2   +0.2   +0.2  +0.2  +0.2  0      0
port             shift  SS      67         +0.8   +0.8   +0.8  +1.3  +1.5  0      0
port             shift  TT      352        -29.8  -29.8  +0.2  +0.5  +0.6  0      0
port             shift  FF      368        -23.7  -23.7  +0.4  +0.6  +0.7  0      0
within a domain  func   SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
within a domain  func   TT      594        -0.1   -0.0   +0.0  +0.0  +0.1  0      0
within a domain  func   FF      1,893      -0.1   -0.0   +0.0  +0.0  +0.1  0      0
within a domain  shift  SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
within a domain  shift  TT      594        -0.1   -0.0   +0.0  +0.0  +0.1  0      0
within a domain  shift  FF      1,893      -0.1   -0.0   +0.0  +0.0  +0.2  0      0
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

* +18.0 (+30.1, +37.9, +20.4, +19.9), domain crossing, shift at TT, near in the tree view: ``u_egr_odu_group.u_req_sync.stage1$_DFF_P_/D``
* +16.7 (+28.4, +36.3, +19.6, +19.6), within a domain, func at FF, near in the tree view: ``u_packet_buffer.r4_forward_data_q[102]$_DFF_P_/D``
* +15.4 (+27.7, +32.0, +17.2, +16.7), domain crossing, shift at TT, near in both views: ``u_egr_odu_group.u_ack_sync.stage1$_DFF_P_/D``
* +14.1 (+23.3, +30.0, +15.9, +15.8), within a domain, func at FF, near in both views: ``u_packet_buffer.r4_forward_data_q[110]$_DFF_P_/D``
* +13.8 (+29.8, +30.9, +17.6, +17.1), domain crossing, shift at TT, near in both views: ``u_egress_staging.g_odu_link[5].u_req_sync.stage1$_DFF_P_/D``
* +13.5 (+37.9, +41.5, +28.0, +28.0), macro pin, shift at FF, near in both views: ``u_packet_buffer.g_ram[2].u_bank.u_macro/wd_in[109]``
* +13.4 (+26.7, +43.6, +30.7, +30.2), domain crossing, repaired, shift at TT, near in the tree view: ``u_egress_staging.g_odu_link[8].u_req_sync.stage1$_DFF_P_/D``
* +12.7 (+34.9, +36.0, +23.8, +23.2), domain crossing, repaired, shift at TT, near in the tree view: ``u_egress_staging.g_odu_count[7].g_bit[0].u_sync.stage1$_DFF_P_/D``
* +12.6 (+29.1, +34.3, +21.7, +21.6), within a domain, func at FF, near in the tree view: ``u_gfp_encap.s3_b_upi_q[7]$_DFF_P_/D``
* +12.5 (+29.0, +42.7, +30.7, +30.2), domain crossing, repaired, shift at TT, near in the tree view: ``u_egress_staging.g_odu_count[6].g_bit[0].u_sync.stage1$_DFF_P_/D``

This file was written by ``scripts/hold_correlation.py`` (``make correlation``).

The late stage's final view is the final figures, which time the layout as the late stage does. Its
loss to sign-off over every register and macro pin that it leaves within 20 ps of the late margin,
in both modes at SS and TT and FF, is given below with the margin that it calls for.

=========  ========  ====  ====  ====  ====  ========  ===========================================  ====  ======  ===
Endpoints  Sessions  Min   P50   P90   Max   At        Endpoint                                     Rule  Margin  Met
=========  ========  ====  ====  ====  ====  ========  ===========================================  ====  ======  ===
16,970     46,600    -0.1  +0.0  +0.0  +1.4  shift SS  u_gfp_encap.g_held[4].held_q[14]$_DFF_P_/SI  7     7       yes
=========  ========  ====  ====  ====  ====  ========  ===========================================  ====  ======  ===
