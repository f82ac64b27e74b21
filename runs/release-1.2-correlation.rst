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
domain crossing  16      func   SS      169     0           0            0       0
domain crossing  16      func   TT      169     0           0            0       0
domain crossing  16      func   FF      169     0           0            0       0
domain crossing  16      shift  SS      355     0           0            0       0
domain crossing  16      shift  TT      355     22          11           26      6
domain crossing  16      shift  FF      355     306         330          352     95
macro pin        21      func   SS      868     0           0            0       0
macro pin        21      func   TT      868     0           0            0       0
macro pin        21      func   FF      868     580         478          640     391
macro pin        21      shift  SS      852     0           0            0       0
macro pin        21      shift  TT      852     0           0            0       0
macro pin        21      shift  FF      852     574         475          634     388
scan hop         16      func   SS      14,448  0           0            0       0
scan hop         16      func   TT      14,448  2,585       2,618        2,782   53
scan hop         16      func   FF      14,448  13,308      13,189       13,389  725
scan hop         16      shift  SS      14,452  0           0            0       0
scan hop         16      shift  TT      14,452  2,582       2,616        2,780   53
scan hop         16      shift  FF      14,452  13,308      13,189       13,389  725
port             16      func   SS      368     0           0            0       0
port             16      func   TT      368     0           3            3       0
port             16      func   FF      368     133         141          141     0
port             16      shift  SS      400     185         151          187     2
port             16      shift  TT      400     192         196          196     2
port             16      shift  FF      400     236         237          240     3
within a domain  16      func   SS      13,895  0           0            0       0
within a domain  16      func   TT      13,895  170         86           177     52
within a domain  16      func   FF      13,895  1,829       1,736        1,893   149
within a domain  16      shift  SS      13,894  0           0            0       0
within a domain  16      shift  TT      13,894  170         86           177     52
within a domain  16      shift  FF      13,894  1,828       1,735        1,892   149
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
domain crossing  16      352     95        +14.1     +12.3      +7.2        330         +7.2       shift FF  +3.9       11    yes
macro pin        21      640     391       +15.6     +37.2      +14.6       478         +12.6      shift FF  +9.0       17    yes
scan hop         16      13,389  725       +13.9     +17.6      +8.0        13,189      +8.0       func FF   +1.4       9     yes
port             16      240     3         +17.1     +39.4      +10.0       237         +9.1       shift SS  +2.2       10    yes
within a domain  16      1,893   149       +9.8      +31.0      +14.8       1,736       +9.8       shift FF  +2.3       10    yes
===============  ======  ======  ========  ========  =========  ==========  ==========  =========  ========  =========  ====  ===

The endpoint that sets each class's rule is listed below, with its slack in the tree and route
views, at the end and in sign-off.

* domain crossing: +7.2 (+33.9, +30.1, +23.5, +22.9), shift at FF: ``u_egress_staging.g_odu_count[3].g_bit[7].u_sync.stage1$_DFF_P_/D``
* macro pin: +12.6 (+39.6, +34.9, +22.7, +22.3), shift at FF: ``u_egress_staging.g_mem[0].u_ram.u_macro/wdata_in[29]``
* scan hop: +8.0 (+36.5, +30.6, +22.6, +22.6), func at FF: ``u_ingress_port.beat_data[17]$_DFFE_PP_/SI``
* port: +9.1 (+32.0, +35.8, +28.1, +26.7), shift at SS: ``u_apb_bridge.hold_wdata[20]$_DFFE_PP_/D``
* within a domain: +9.8 (+17.7, +34.6, +24.8, +24.8), shift at FF: ``u_apb_bridge.answer_rdata[19]$_DFFE_PP_/D``

The loss from the tree view (tree stage, placement estimates) to sign-off is given below for the
endpoints near the margin, by class, mode and corner.

===============  =====  ======  =========  =====  =====  ====  =====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50   P90    Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  ====  =====  =====  =====  ======
domain crossing  func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
domain crossing  func   TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
domain crossing  func   FF      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
domain crossing  shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
domain crossing  shift  TT      26         -19.7  -9.2   -3.5  +0.5   +12.0  1      1
domain crossing  shift  FF      352        -16.0  -8.5   +5.7  +10.0  +12.3  187    38
macro pin        func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        func   TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        func   FF      640        -50.8  -19.8  -0.5  +12.3  +37.1  97     75
macro pin        shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        shift  TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
macro pin        shift  FF      634        -50.8  -19.7  -0.5  +12.4  +37.2  95     75
scan hop         func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
scan hop         func   TT      2,782      -19.4  -0.1   +0.6  +1.3   +17.6  18     9
scan hop         func   FF      13,389     -49.0  -0.2   +0.5  +1.3   +16.9  51     12
scan hop         shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
scan hop         shift  TT      2,780      -19.4  -0.1   +0.6  +1.3   +17.6  18     9
scan hop         shift  FF      13,389     -49.0  -0.2   +0.5  +1.3   +16.9  51     12
port             func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
port             func   TT      3          -0.7   -0.7   -0.6  -0.3   -0.3   0      0
port             func   FF      141        -1.2   -0.6   +0.0  +0.7   +1.9   0      0
port             shift  SS      187        -27.6  -6.3   -5.0  +5.4   +31.9  33     3
port             shift  TT      196        -18.5  -2.4   -1.4  +4.8   +30.1  13     2
port             shift  FF      240        -27.1  -24.8  -0.3  +4.4   +39.4  11     4
within a domain  func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
within a domain  func   TT      177        -19.2  -16.8  -3.1  +1.3   +4.6   0      0
within a domain  func   FF      1,893      -34.2  -4.0   +0.5  +2.1   +31.0  22     9
within a domain  shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
within a domain  shift  TT      177        -19.2  -16.8  -3.1  +1.3   +4.6   0      0
within a domain  shift  FF      1,892      -34.2  -4.0   +0.5  +2.1   +31.0  22     9
no class         func   SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
no class         func   TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
no class         func   FF      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
no class         shift  SS      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
no class         shift  TT      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
no class         shift  FF      0          n/a    n/a    n/a   n/a    n/a    n/a    n/a
===============  =====  ======  =========  =====  =====  ====  =====  =====  =====  ======

The loss from the route view (global route stage, global routes) to sign-off is given below for the
endpoints near the margin, by class, mode and corner.

===============  =====  ======  =========  =====  =====  ====  ====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50   P90   Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  ====  ====  =====  =====  ======
domain crossing  func   SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
domain crossing  func   TT      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
domain crossing  func   FF      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
domain crossing  shift  SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
domain crossing  shift  TT      26         -2.1   -2.0   +3.2  +5.8  +6.3   7      0
domain crossing  shift  FF      352        -3.8   -0.9   +1.7  +3.9  +7.2   18     0
macro pin        func   SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
macro pin        func   TT      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
macro pin        func   FF      640        -6.8   +0.4   +2.9  +9.2  +14.6  172    47
macro pin        shift  SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
macro pin        shift  TT      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
macro pin        shift  FF      634        -6.8   +0.4   +2.9  +9.3  +14.6  170    47
scan hop         func   SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
scan hop         func   TT      2,782      -2.4   -0.1   +0.5  +1.2  +5.0   2      0
scan hop         func   FF      13,389     -3.9   -0.1   +0.6  +1.5  +8.0   13     0
scan hop         shift  SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
scan hop         shift  TT      2,780      -2.4   -0.1   +0.5  +1.2  +5.0   2      0
scan hop         shift  FF      13,389     -3.9   -0.1   +0.6  +1.5  +8.0   13     0
port             func   SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
port             func   TT      3          -2.1   -2.1   -2.0  -0.7  -0.4   0      0
port             func   FF      141        -1.7   -1.3   -0.3  +0.3  +1.2   0      0
port             shift  SS      187        -3.5   -2.7   -1.2  +9.0  +10.0  34     0
port             shift  TT      196        -27.3  -0.7   +0.7  +5.1  +7.9   23     0
port             shift  FF      240        -25.6  -23.4  +0.8  +2.9  +8.1   2      0
within a domain  func   SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
within a domain  func   TT      177        -4.7   -1.9   +0.7  +3.5  +9.1   5      0
within a domain  func   FF      1,893      -4.1   -0.3   +0.8  +2.8  +14.8  72     1
within a domain  shift  SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
within a domain  shift  TT      177        -4.7   -1.9   +0.7  +3.5  +9.1   5      0
within a domain  shift  FF      1,892      -4.1   -0.3   +0.8  +2.8  +14.8  72     1
no class         func   SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
no class         func   TT      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
no class         func   FF      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
no class         shift  SS      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
no class         shift  TT      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
no class         shift  FF      0          n/a    n/a    n/a   n/a   n/a    n/a    n/a
===============  =====  ======  =========  =====  =====  ====  ====  =====  =====  ======

The final figures less sign-off, the difference of extraction and timer is given below for the
endpoints near the margin, by class, mode and corner.

===============  =====  ======  =========  =====  =====  ====  ====  ====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50   P90   Max   >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  ====  ====  ====  =====  ======
domain crossing  func   SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
domain crossing  func   TT      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
domain crossing  func   FF      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
domain crossing  shift  SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
domain crossing  shift  TT      26         +0.3   +0.3   +0.3  +0.3  +0.9  0      0
domain crossing  shift  FF      352        +0.1   +0.2   +0.6  +0.7  +0.7  0      0
macro pin        func   SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
macro pin        func   TT      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
macro pin        func   FF      640        -0.1   +0.0   +0.1  +0.2  +0.4  0      0
macro pin        shift  SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
macro pin        shift  TT      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
macro pin        shift  FF      634        -0.1   +0.0   +0.1  +0.2  +0.4  0      0
scan hop         func   SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
scan hop         func   TT      2,782      -0.1   +0.0   +0.0  +0.0  +0.1  0      0
scan hop         func   FF      13,389     -0.1   -0.0   +0.0  +0.0  +0.1  0      0
scan hop         shift  SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
scan hop         shift  TT      2,780      -0.1   +0.0   +0.0  +0.0  +0.1  0      0
scan hop         shift  FF      13,389     -0.1   -0.0   +0.0  +0.0  +0.1  0      0
port             func   SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
port             func   TT      3          +0.1   +0.1   +0.1  +0.1  +0.1  0      0
port             func   FF      141        +0.1   +0.1   +0.1  +0.1  +0.1  0      0
port             shift  SS      187        +0.1   +0.1   +0.1  +1.5  +1.5  0      0
port             shift  TT      196        -27.8  +0.2   +0.2  +0.9  +0.9  0      0
port             shift  FF      240        -21.6  -21.6  +0.4  +0.9  +0.9  0      0
within a domain  func   SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
within a domain  func   TT      177        -0.1   -0.0   -0.0  +0.0  +0.1  0      0
within a domain  func   FF      1,893      -0.1   -0.0   +0.0  +0.0  +0.1  0      0
within a domain  shift  SS      0          n/a    n/a    n/a   n/a   n/a   n/a    n/a
within a domain  shift  TT      177        -0.1   -0.0   -0.0  +0.0  +0.1  0      0
within a domain  shift  FF      1,892      -0.1   -0.0   +0.0  +0.0  +0.9  0      0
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

* +14.8 (+32.7, +54.2, +39.5, +39.4), within a domain, shift at FF, near in the tree view: ``u_gfp_encap.s3_state_q[64]$_DFF_P_/D``
* +14.6 (+35.4, +43.9, +29.4, +29.4), macro pin, shift at FF, near in the tree view: ``u_packet_buffer.g_ram[3].u_bank.u_macro/wd_in[99]``
* +13.9 (+36.5, +52.5, +38.6, +38.6), macro pin, shift at FF, near in the tree view: ``u_packet_buffer.g_ram[3].u_bank.u_macro/addr_in[0]``
* +13.3 (+31.2, +46.7, +33.4, +33.4), macro pin, shift at FF, near in the tree view: ``u_packet_buffer.g_ram[2].u_bank.u_macro/wd_in[46]``
* +13.1 (+40.9, +51.7, +38.6, +38.6), macro pin, shift at FF, near in the tree view: ``u_packet_buffer.g_ram[3].u_bank.u_macro/wd_in[85]``
* +12.8 (+37.2, +44.9, +32.2, +32.2), macro pin, func at FF, near in the tree view: ``u_packet_buffer.g_ram[3].u_bank.u_macro/addr_in[1]``
* +12.6 (+39.6, +34.9, +22.7, +22.3), macro pin, repaired, shift at FF, near in both views: ``u_egress_staging.g_mem[0].u_ram.u_macro/wdata_in[29]``
* +12.6 (+44.1, +40.3, +28.1, +27.7), macro pin, repaired, shift at FF, near in the route view: ``u_egress_staging.g_mem[0].u_ram.u_macro/wdata_in[13]``
* +12.6 (+36.8, +64.1, +51.6, +51.6), macro pin, shift at FF, near in the tree view: ``u_packet_buffer.g_ram[3].u_bank.u_macro/wd_in[58]``
* +12.5 (+64.8, +40.1, +27.9, +27.7), macro pin, shift at FF, near in the route view: ``u_egress_staging.g_mem[0].u_ram.u_macro/waddr_in[3]``

This file was written by ``scripts/hold_correlation.py`` (``make correlation``).

The late stage's final view is the final figures, which time the layout as the late stage does. Its
loss to sign-off over every register and macro pin that it leaves within 20 ps of the late margin,
in both modes at SS and TT and FF, is given below with the margin that it calls for.

=========  ========  ====  ====  ====  ====  ========  =======================================  ====  ======  ===
Endpoints  Sessions  Min   P50   P90   Max   At        Endpoint                                 Rule  Margin  Met
=========  ========  ====  ====  ====  ====  ========  =======================================  ====  ======  ===
11,205     22,282    -0.1  +0.0  +0.0  +0.9  shift TT  u_apb_bridge.hold_wdata[18]$_DFFE_PP_/D  6     7       yes
=========  ========  ====  ====  ====  ====  ========  =======================================  ====  ======  ===
