.. -----------------------------------------------------------------------------
.. release-1.1-correlation.rst : hold slack lost by class, written by make correlation
.. -----------------------------------------------------------------------------

The hold correlation of run release 1.1 (aa92351) times every endpoint of the hold triage in each
mode at SS and FF in two views of the layout flow, each with its mode's own constraints. The tree
view is the tree stage's database after its repair (4_cts.odb) with placement estimates and clock
wires on M5. The route view is the global route stage's database (5_1_grt.odb) with parasitics from
its global routes. The final figures are those of the hold triage (6_final.odb with its extracted
parasitics). The loss of an endpoint is its slack in a view less its final slack, in ps, and a
positive loss is slack that was lost after that view. Percentiles are interpolated between ranks.

The loss from the tree view (tree stage, placement estimates) is given below by class, mode and corner.

===============  =====  ======  =========  =====  =====  =====  ====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50    P90   Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  =====  ====  =====  =====  ======
domain crossing  func   SS      40         -7.5   -2.2   +1.4   +3.9  +5.5   2      0
domain crossing  func   FF      40         -3.4   -1.2   +0.5   +1.7  +2.4   0      0
domain crossing  shift  SS      202        -21.0  -13.5  -10.9  +9.5  +12.0  64     13
domain crossing  shift  FF      202        -13.7  -2.1   -0.4   +0.6  +3.4   0      0
macro pin        func   SS      531        -71.6  -6.1   -1.0   +3.6  +16.5  39     14
macro pin        func   FF      531        -28.5  -5.3   -0.6   +2.5  +11.1  24     2
macro pin        shift  SS      526        -71.6  -6.1   -1.0   +3.7  +16.5  39     14
macro pin        shift  FF      526        -28.5  -5.3   -0.7   +2.6  +11.1  24     2
scan hop         func   SS      32         -34.6  -29.0  -1.1   +1.3  +2.4   0      0
scan hop         func   FF      32         -14.5  -13.4  -0.9   +0.4  +1.5   0      0
scan hop         shift  SS      32         -34.6  -29.0  -1.1   +1.3  +2.4   0      0
scan hop         shift  FF      32         -14.5  -13.4  -0.9   +0.4  +1.5   0      0
port             func   SS      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
port             func   FF      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
port             shift  SS      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
port             shift  FF      0          n/a    n/a    n/a    n/a   n/a    n/a    n/a
within a domain  func   SS      489        -32.2  -2.8   +0.1   +7.6  +17.0  74     18
within a domain  func   FF      489        -14.6  -1.4   -0.0   +3.0  +7.9   13     0
within a domain  shift  SS      489        -32.2  -2.8   +0.1   +7.6  +17.0  74     18
within a domain  shift  FF      489        -14.6  -1.4   -0.0   +3.0  +7.9   13     0
===============  =====  ======  =========  =====  =====  =====  ====  =====  =====  ======

The loss from the route view (global route stage, global routes) is given below by class, mode and corner.

===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50    P90    Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======
domain crossing  func   SS      40         -9.0   -3.1   +0.5   +1.9   +3.8   0      0
domain crossing  func   FF      40         -4.0   -1.2   +0.3   +0.9   +1.8   0      0
domain crossing  shift  SS      202        -19.3  -15.3  -13.1  +10.9  +14.4  71     42
domain crossing  shift  FF      202        -5.8   -4.2   -2.3   +2.9   +5.2   2      0
macro pin        func   SS      531        -15.7  -2.6   +1.7   +6.5   +23.6  116    11
macro pin        func   FF      531        -10.1  -4.4   -0.3   +3.4   +12.0  11     1
macro pin        shift  SS      526        -15.7  -2.6   +1.7   +6.5   +23.6  113    11
macro pin        shift  FF      526        -10.1  -4.4   -0.3   +3.4   +12.0  10     1
scan hop         func   SS      32         -3.8   -2.6   -0.1   +1.6   +2.9   0      0
scan hop         func   FF      32         -2.9   -2.0   -0.1   +1.0   +1.5   0      0
scan hop         shift  SS      32         -3.8   -2.6   -0.1   +1.6   +2.9   0      0
scan hop         shift  FF      32         -2.9   -2.0   -0.1   +1.0   +1.5   0      0
port             func   SS      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
port             func   FF      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
port             shift  SS      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
port             shift  FF      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
within a domain  func   SS      489        -8.0   -2.7   -0.0   +3.1   +9.3   11     0
within a domain  func   FF      489        -3.5   -1.4   +0.0   +1.5   +4.6   0      0
within a domain  shift  SS      489        -8.0   -2.7   -0.0   +3.1   +9.3   11     0
within a domain  shift  FF      489        -3.5   -1.4   +0.0   +1.5   +4.6   0      0
===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======

The largest loss of each class at each corner over both modes is given below, of all its endpoints
(max) and of the endpoints that the view left below 20 ps, within 10 ps of the repair margin (near,
with their count). A repair margin of the largest loss would have kept every endpoint of the class
met in the final figures.

===============  ======  ========  =========  =============  =========  ==========  ==============
Class            Corner  Tree max  Tree near  Tree near max  Route max  Route near  Route near max
===============  ======  ========  =========  =============  =========  ==========  ==============
domain crossing  SS      +12.0     0          n/a            +14.4      0           n/a
domain crossing  FF      +3.4      77         +1.5           +5.2       54          +3.4
macro pin        SS      +16.5     0          n/a            +23.6      0           n/a
macro pin        FF      +11.1     0          n/a            +12.0      0           n/a
scan hop         SS      +2.4      0          n/a            +2.9       0           n/a
scan hop         FF      +1.5      34         +1.5           +1.5       16          +1.2
port             SS      n/a       0          n/a            n/a        0           n/a
port             FF      n/a       0          n/a            n/a        0           n/a
within a domain  SS      +17.0     0          n/a            +9.3       0           n/a
within a domain  FF      +7.9      92         +2.1           +4.6       92          +2.7
===============  ======  ========  =========  =============  =========  ==========  ==============

The endpoints that lost most from the tree view are listed below, with the loss and the slack in the
view and at the end.

* +17.0 (+139.1 to +122.1), within a domain, both modes at SS: ``u_ingress_port.fifo_wr_data[67]$_DFFE_PP_/D``
* +16.5 (+177.3 to +160.8), macro pin, both modes at SS: ``u_packet_buffer.g_ram[3].u_bank.u_macro/addr_in[1]``
* +16.3 (+125.9 to +109.7), within a domain, both modes at SS: ``u_packet_buffer.queue_data_q[1][0][47]$_DFFE_PP_/D``
* +15.4 (+114.0 to +98.6), within a domain, both modes at SS: ``u_packet_buffer.queue_data_q[1][0][44]$_DFFE_PP_/D``
* +14.9 (+110.4 to +95.5), within a domain, both modes at SS: ``u_packet_buffer.queue_data_q[1][0][31]$_DFFE_PP_/D``

The endpoints near the margin that lost most from the tree view are listed below, with the loss and
the slack in the view and at the end.

* +2.1 (+14.0 to +11.9), within a domain, both modes at FF: ``u_gfp_encap.c1_held_q[31]$_DFF_P_/D``
* +1.7 (+15.6 to +13.9), within a domain, both modes at FF: ``u_gfp_encap.c1_held_q[71]$_DFF_P_/D``
* +1.5 (+17.5 to +16.0), scan hop, both modes at FF: ``u_gfp_encap.g_first[5].first_q[124]$_DFF_P_/SI``
* +1.5 (+15.8 to +14.4), within a domain, both modes at FF: ``u_gfp_encap.c1_held_q[7]$_DFF_P_/D``
* +1.5 (+17.7 to +16.2), domain crossing, shift at FF: ``u_egress_staging.g_odu_count[3].g_bit[7].u_sync.stage1$_DFF_P_/D``

The endpoints that lost most from the route view are listed below, with the loss and the slack in
the view and at the end.

* +23.6 (+193.2 to +169.6), macro pin, both modes at SS: ``u_packet_buffer.g_ram[3].u_bank.u_macro/wd_in[123]``
* +17.1 (+154.7 to +137.7), macro pin, both modes at SS: ``u_packet_buffer.g_ram[2].u_bank.u_macro/wd_in[83]``
* +14.4 (+65.7 to +51.3), domain crossing, shift at SS: ``u_egress_staging.g_odu_link[6].u_req_sync.stage1$_DFF_P_/D``
* +13.7 (+60.3 to +46.5), domain crossing, shift at SS: ``u_egress_staging.g_odu_link[7].u_req_sync.stage1$_DFF_P_/D``
* +13.7 (+66.8 to +53.2), domain crossing, shift at SS: ``u_egress_staging.g_odu_link[5].u_req_sync.stage1$_DFF_P_/D``

The endpoints near the margin that lost most from the route view are listed below, with the loss and
the slack in the view and at the end.

* +3.4 (+19.6 to +16.2), domain crossing, shift at FF: ``u_egress_staging.g_odu_count[3].g_bit[7].u_sync.stage1$_DFF_P_/D``
* +3.4 (+19.1 to +15.7), domain crossing, shift at FF: ``u_egress_staging.g_odu_link[3].u_req_sync.stage1$_DFF_P_/D``
* +3.1 (+19.4 to +16.3), domain crossing, shift at FF: ``u_egress_staging.g_odu_count[5].g_bit[5].u_sync.stage1$_DFF_P_/D``
* +2.9 (+19.9 to +17.0), domain crossing, shift at FF: ``u_egress_staging.g_odu_count[7].g_bit[6].u_sync.stage1$_DFF_P_/D``
* +2.9 (+19.8 to +16.9), domain crossing, shift at FF: ``u_egress_staging.g_odu_count[0].g_bit[4].u_sync.stage1$_DFF_P_/D``

The same endpoints against sign-off's own slack, read from its timing report of each mode and
corner, are given below: the loss from each view to sign-off, and the final figures less sign-off's,
which shows what the project's extraction and timer differ from sign-off's.

The loss from the tree view to sign-off is given below by class, mode and corner.

===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50    P90    Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======
domain crossing  func   SS      40         -21.6  -15.0  -11.7  -8.9   -6.7   0      0
domain crossing  func   FF      40         -10.6  -7.7   -6.1   -4.9   -3.9   0      0
domain crossing  shift  SS      202        -15.6  -13.0  -10.8  +14.5  +16.1  64     64
domain crossing  shift  FF      202        -10.5  -2.0   -0.2   +2.4   +3.4   0      0
macro pin        func   SS      531        -68.1  -2.7   +2.8   +7.8   +19.8  152    32
macro pin        func   FF      531        -26.9  -3.6   +0.9   +4.8   +11.9  50     6
macro pin        shift  SS      526        -68.1  -2.7   +2.8   +7.8   +19.8  148    32
macro pin        shift  FF      526        -26.9  -3.6   +0.8   +4.8   +11.9  50     6
scan hop         func   SS      32         -33.6  -28.1  -0.3   +2.1   +3.6   0      0
scan hop         func   FF      32         -14.2  -13.1  -0.7   +0.8   +2.1   0      0
scan hop         shift  SS      32         -33.6  -28.1  -0.3   +2.1   +3.6   0      0
scan hop         shift  FF      32         -14.2  -13.1  -0.7   +0.8   +2.1   0      0
port             func   SS      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
port             func   FF      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
port             shift  SS      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
port             shift  FF      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
within a domain  func   SS      489        -42.2  -12.7  +0.3   +7.2   +19.7  86     25
within a domain  func   FF      489        -20.7  -6.6   +0.2   +3.1   +9.2   16     0
within a domain  shift  SS      489        -42.2  -12.7  +0.3   +7.2   +19.7  86     25
within a domain  shift  FF      489        -20.7  -6.6   +0.2   +3.1   +9.2   16     0
===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======

The loss from the route view to sign-off is given below by class, mode and corner.

===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50    P90    Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======
domain crossing  func   SS      40         -23.0  -16.4  -12.4  -11.0  -8.2   0      0
domain crossing  func   FF      40         -11.1  -8.0   -6.3   -5.5   -4.4   0      0
domain crossing  shift  SS      202        -17.1  -15.3  -13.2  +15.9  +21.8  71     71
domain crossing  shift  FF      202        -5.4   -4.2   -2.5   +4.9   +8.5   19     0
macro pin        func   SS      531        -11.9  +1.4   +5.5   +10.0  +29.5  293    56
macro pin        func   FF      531        -8.0   -2.2   +1.6   +5.1   +14.7  58     4
macro pin        shift  SS      526        -11.9  +1.4   +5.5   +10.0  +29.5  290    54
macro pin        shift  FF      526        -8.0   -2.2   +1.6   +5.0   +14.7  56     4
scan hop         func   SS      32         -2.6   -1.0   +0.7   +2.6   +4.0   0      0
scan hop         func   FF      32         -1.9   -1.6   +0.3   +1.4   +2.4   0      0
scan hop         shift  SS      32         -2.6   -1.0   +0.7   +2.6   +4.0   0      0
scan hop         shift  FF      32         -1.9   -1.6   +0.3   +1.4   +2.4   0      0
port             func   SS      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
port             func   FF      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
port             shift  SS      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
port             shift  FF      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
within a domain  func   SS      489        -17.9  -13.0  +0.9   +4.3   +12.0  32     2
within a domain  func   FF      489        -9.6   -6.6   +0.5   +2.2   +5.9   2      0
within a domain  shift  SS      489        -17.9  -13.0  +0.9   +4.3   +12.0  32     2
within a domain  shift  FF      489        -9.6   -6.6   +0.5   +2.2   +5.9   2      0
===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======

The final figures less sign-off is given below by class, mode and corner.

===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50    P90    Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======
domain crossing  func   SS      40         -14.5  -14.0  -13.1  -12.1  -10.7  0      0
domain crossing  func   FF      40         -7.3   -7.1   -6.6   -6.2   -5.6   0      0
domain crossing  shift  SS      202        -4.1   -0.7   +0.7   +5.5   +8.2   35     0
domain crossing  shift  FF      202        -0.9   -0.4   +0.2   +2.3   +3.5   0      0
macro pin        func   SS      531        +0.6   +2.4   +3.8   +5.4   +6.9   92     0
macro pin        func   FF      531        +0.3   +1.1   +2.0   +2.8   +3.5   0      0
macro pin        shift  SS      526        +0.6   +2.4   +3.8   +5.4   +6.9   91     0
macro pin        shift  FF      526        +0.3   +1.1   +2.0   +2.8   +3.5   0      0
scan hop         func   SS      32         +0.1   +0.4   +1.0   +2.0   +2.8   0      0
scan hop         func   FF      32         +0.0   +0.1   +0.4   +0.9   +1.3   0      0
scan hop         shift  SS      32         +0.1   +0.4   +1.0   +2.0   +2.8   0      0
scan hop         shift  FF      32         +0.0   +0.1   +0.4   +0.9   +1.3   0      0
port             func   SS      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
port             func   FF      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
port             shift  SS      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
port             shift  FF      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
within a domain  func   SS      489        -16.3  -12.5  +1.4   +2.9   +5.8   1      0
within a domain  func   FF      489        -8.2   -6.5   +0.7   +1.4   +2.8   0      0
within a domain  shift  SS      489        -16.3  -12.5  +1.4   +2.9   +5.8   1      0
within a domain  shift  FF      489        -8.2   -6.5   +0.7   +1.4   +2.8   0      0
===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======

The largest loss to sign-off of each class at each corner over both modes, of all its endpoints and
of those that the view left below 20 ps, is given below.

===============  ======  ========  =========  =============  =========  ==========  ==============
Class            Corner  Tree max  Tree near  Tree near max  Route max  Route near  Route near max
===============  ======  ========  =========  =============  =========  ==========  ==============
domain crossing  SS      +16.1     0          n/a            +21.8      0           n/a
domain crossing  FF      +3.4      77         +3.4           +8.5       54          +5.8
macro pin        SS      +19.8     0          n/a            +29.5      0           n/a
macro pin        FF      +11.9     0          n/a            +14.7      0           n/a
scan hop         SS      +3.6      0          n/a            +4.0       0           n/a
scan hop         FF      +2.1      34         +2.1           +2.4       16          +1.8
port             SS      n/a       0          n/a            n/a        0           n/a
port             FF      n/a       0          n/a            n/a        0           n/a
within a domain  SS      +19.7     0          n/a            +12.0      0           n/a
within a domain  FF      +9.2      92         +2.9           +5.9       92          +3.8
===============  ======  ========  =========  =============  =========  ==========  ==============

This file was written by ``scripts/hold_correlation.py`` (``make correlation``).
