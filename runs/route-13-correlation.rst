.. -----------------------------------------------------------------------------
.. route-13-correlation.rst : hold slack lost by class, route-13, written by make correlation
.. -----------------------------------------------------------------------------

The hold correlation of run route-13 times every endpoint of the hold triage in each mode at SS and
FF in two views of the layout flow, each with its mode's own constraints. The tree view is the tree
stage's database after its repair (4_cts.odb) with placement estimates and clock wires on M5. The
route view is the global route stage's database (5_1_grt.odb) with parasitics from its global
routes. The final figures are those of the hold triage (6_final.odb with its extracted parasitics).
The loss of an endpoint is its slack in a view less its final slack, in ps, and a positive loss is
slack that was lost after that view. Percentiles are interpolated between ranks.

The loss from the tree view (tree stage, placement estimates) is given below by class, mode and corner.

===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50    P90    Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======
domain crossing  func   SS      70         -65.6  -61.5  -39.8  +1.3   +2.5   0      0
domain crossing  func   FF      70         -29.7  -27.8  -18.2  +0.2   +1.9   0      0
domain crossing  shift  SS      252        -60.1  -55.5  -27.9  -3.9   +10.2  2      1
domain crossing  shift  FF      252        -29.2  -24.2  -12.6  -2.5   +6.2   2      0
macro pin        func   SS      378        -50.6  -12.1  +15.7  +22.2  +35.9  242    233
macro pin        func   FF      378        -21.7  -7.4   +2.6   +7.9   +17.8  145    18
macro pin        shift  SS      372        -50.6  -12.3  +15.6  +22.0  +35.6  236    227
macro pin        shift  FF      372        -21.7  -7.4   +2.5   +7.8   +17.8  140    17
scan hop         func   SS      80         -43.4  -30.6  -0.1   +1.6   +4.3   0      0
scan hop         func   FF      80         -20.2  -14.0  -0.2   +0.8   +3.4   0      0
scan hop         shift  SS      80         -43.4  -30.6  -0.1   +1.6   +4.3   0      0
scan hop         shift  FF      80         -20.2  -14.0  -0.2   +0.8   +3.4   0      0
port             func   SS      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
port             func   FF      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
port             shift  SS      3          -42.1  -39.9  -31.2  -24.7  -23.0  0      0
port             shift  FF      3          -19.9  -18.8  -14.6  -10.0  -8.9   0      0
within a domain  func   SS      604        -64.6  -33.7  -2.0   +5.6   +23.5  71     17
within a domain  func   FF      604        -27.8  -14.4  -1.0   +2.7   +10.4  14     1
within a domain  shift  SS      604        -64.6  -33.7  -2.0   +5.6   +23.5  71     17
within a domain  shift  FF      604        -27.8  -14.4  -1.0   +2.7   +10.4  14     1
===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======

The loss from the route view (global route stage, global routes) is given below by class, mode and corner.

===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======
Class            Mode   Corner  Endpoints  Min    P10    P50    P90    Max    >5 ps  >10 ps
===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======
domain crossing  func   SS      70         -5.0   -0.8   +1.1   +2.5   +3.9   0      0
domain crossing  func   FF      70         -1.9   -0.5   +0.6   +1.5   +2.0   0      0
domain crossing  shift  SS      252        -11.2  -7.4   -1.8   +5.9   +8.5   49     0
domain crossing  shift  FF      252        -9.8   -7.9   -2.3   +6.8   +8.5   66     0
macro pin        func   SS      378        -5.2   +0.6   +21.5  +27.0  +39.0  251    231
macro pin        func   FF      378        -3.1   -0.1   +5.3   +10.8  +16.4  195    65
macro pin        shift  SS      372        -5.2   +0.5   +21.4  +26.9  +39.0  246    226
macro pin        shift  FF      372        -3.1   -0.1   +5.2   +10.7  +16.4  190    62
scan hop         func   SS      80         -11.7  -2.1   +0.4   +2.2   +8.8   2      0
scan hop         func   FF      80         -8.6   -1.0   +0.2   +1.7   +7.5   1      0
scan hop         shift  SS      80         -11.7  -2.1   +0.4   +2.2   +8.8   2      0
scan hop         shift  FF      80         -8.6   -1.0   +0.2   +1.7   +7.5   1      0
port             func   SS      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
port             func   FF      0          n/a    n/a    n/a    n/a    n/a    n/a    n/a
port             shift  SS      3          -10.5  -10.3  -9.4   +2.6   +5.6   1      0
port             shift  FF      3          -7.2   -7.2   -7.1   +1.6   +3.8   0      0
within a domain  func   SS      604        -14.6  -6.9   -0.9   +4.7   +14.9  55     11
within a domain  func   FF      604        -10.2  -3.9   -0.2   +2.9   +12.0  48     8
within a domain  shift  SS      604        -14.6  -6.9   -0.9   +4.7   +14.9  55     11
within a domain  shift  FF      604        -10.2  -3.9   -0.2   +2.9   +12.0  48     8
===============  =====  ======  =========  =====  =====  =====  =====  =====  =====  ======

The largest loss of each class at each corner over both modes is given below, of all its endpoints
(max) and of the endpoints that the view left below 20 ps, within 10 ps of the repair margin (near,
with their count). A repair margin of the largest loss would have kept every endpoint of the class
met in the final figures.

===============  ======  ========  =========  =============  =========  ==========  ==============
Class            Corner  Tree max  Tree near  Tree near max  Route max  Route near  Route near max
===============  ======  ========  =========  =============  =========  ==========  ==============
domain crossing  SS      +10.2     0          n/a            +8.5       0           n/a
domain crossing  FF      +6.2      158        -0.8           +8.5       35          +4.9
macro pin        SS      +35.9     0          n/a            +39.0      0           n/a
macro pin        FF      +17.8     181        +7.2           +16.4      11          +10.1
scan hop         SS      +4.3      0          n/a            +8.8       0           n/a
scan hop         FF      +3.4      62         +1.3           +7.5       20          +1.9
port             SS      -23.0     3          -23.0          +5.6       0           n/a
port             FF      -8.9      1          -19.9          +3.8       0           n/a
within a domain  SS      +23.5     0          n/a            +14.9      0           n/a
within a domain  FF      +10.4     550        +2.0           +12.0      36          +1.6
===============  ======  ========  =========  =============  =========  ==========  ==============

The endpoints that lost most from the tree view are listed below, with the loss and the slack in the
view and at the end.

* +35.9 (+232.8 to +196.9), macro pin, func at SS: ``u_ingress_fifo.g_mem[1].u_ram.u_macro/ren_in``
* +35.6 (+151.2 to +115.7), macro pin, both modes at SS: ``u_packet_buffer.g_ram[3].u_bank.u_macro/wd_in[87]``
* +29.6 (+113.3 to +83.8), macro pin, both modes at SS: ``u_egress_staging.g_mem[0].u_ram.u_macro/wdata_in[24]``
* +29.1 (+128.1 to +99.0), macro pin, both modes at SS: ``u_egress_staging.g_mem[0].u_ram.u_macro/wdata_in[63]``
* +28.8 (+149.3 to +120.4), macro pin, both modes at SS: ``u_ingress_fifo.g_mem[0].u_ram.u_macro/waddr_in[3]``

The endpoints near the margin that lost most from the tree view are listed below, with the loss and
the slack in the view and at the end.

* +7.2 (+18.9 to +11.8), macro pin, func at FF: ``u_packet_buffer.g_ram[1].u_bank.u_macro/we_in``
* +6.7 (+15.8 to +9.1), macro pin, both modes at FF: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[59]``
* +6.5 (+16.2 to +9.7), macro pin, both modes at FF: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[63]``
* +6.4 (+19.0 to +12.5), macro pin, both modes at FF: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[44]``
* +6.2 (+15.6 to +9.4), macro pin, both modes at FF: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[62]``

The endpoints that lost most from the route view are listed below, with the loss and the slack in
the view and at the end.

* +39.0 (+138.0 to +99.0), macro pin, both modes at SS: ``u_egress_staging.g_mem[0].u_ram.u_macro/wdata_in[63]``
* +37.4 (+119.8 to +82.4), macro pin, both modes at SS: ``u_egress_staging.g_mem[0].u_ram.u_macro/wdata_in[53]``
* +36.4 (+120.1 to +83.8), macro pin, both modes at SS: ``u_egress_staging.g_mem[0].u_ram.u_macro/wdata_in[24]``
* +35.5 (+164.3 to +128.8), macro pin, both modes at SS: ``u_packet_buffer.g_ram[2].u_bank.u_macro/wd_in[111]``
* +34.7 (+121.2 to +86.5), macro pin, both modes at SS: ``u_egress_staging.g_mem[0].u_ram.u_macro/wdata_in[52]``

The endpoints near the margin that lost most from the route view are listed below, with the loss and
the slack in the view and at the end.

* +10.1 (+19.2 to +9.1), macro pin, both modes at FF: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[59]``
* +9.8 (+19.5 to +9.7), macro pin, both modes at FF: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[63]``
* +9.6 (+19.0 to +9.4), macro pin, both modes at FF: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[62]``
* +4.9 (+20.0 to +15.0), domain crossing, shift at FF: ``u_egress_staging.g_odu_count[3].g_bit[1].u_sync.stage1$_DFF_P_/D``
* +2.7 (+18.6 to +15.9), domain crossing, shift at FF: ``u_ingress_fifo.g_wr_sync[4].u_sync.stage1$_DFF_P_/D``

This file was written by ``scripts/hold_correlation.py`` (``make correlation``).
