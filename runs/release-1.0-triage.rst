.. -----------------------------------------------------------------------------
.. release-1.0-triage.rst : hold triage of release 1.0, written by make triage
.. -----------------------------------------------------------------------------

The hold triage of run e711dc3 sorted the 5,633 hold-repair cells (451.7 um2) and the 19,815
endpoints that they reach into the classes of the specification, section 10.2, in the table below.
Each class gives the worst hold slack in ps in both modes at SS and FF, the corners at which the
layout flow repairs hold. Before is the tree stage's database just ahead of its repair, with
placement parasitics. After is the final layout with extracted parasitics. A cell that feeds
endpoints of several classes is shared out between them.

===============  =========  =====  ========  =====  ======  ======  ======  =====  ======  ======  ======  ======
\                                                   func, SS        func, FF       shift, SS       shift, FF
--------------------------------------------------  --------------  -------------  --------------  --------------
Class            Endpoints  Cells  Area um2  Share  Before  After   Before  After  Before  After   Before  After
===============  =========  =====  ========  =====  ======  ======  ======  =====  ======  ======  ======  ======
domain crossing  249        336    28.7      6.4%   +80.7   +105.4  +33.8   +44.9  -0.3    +49.0   -10.1   +13.8
macro pin        350        474    23.4      5.2%   -0.6    +57.8   -27.4   +8.9   -0.6    +57.8   -27.4   +8.9
scan hop         3,650      4,292  334.7     74.1%  -0.5    +38.6   -13.7   +11.5  -0.5    +38.6   -13.7   +11.5
port             16         220    20.8      4.6%   n/a     n/a     n/a     n/a    +8.1    +315.7  +17.1   +188.5
within a domain  1,073      729    42.0      9.3%   +21.0   +55.2   -0.6    +17.2  +21.0   +55.2   -0.6    +17.2
untimed          14,477     24     2.0       0.4%   n/a     n/a     n/a     n/a    n/a     n/a     n/a     n/a
===============  =========  =====  ========  =====  ======  ======  ======  =====  ======  ======  ======  ======

The worst endpoint of each class after repair is listed below.

* domain crossing: ``u_egress_staging.g_odu_count[5].g_bit[5].u_sync.stage1$_DFF_P_/D from u_egress_staging.write_gray[45]$_DFFE_PP_/QN in shift at FF``
* macro pin: ``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[62] from u_egress_staging.mem_wdata[126]$_DFFE_PP_/QN in shift at FF``
* scan hop: ``u_egress_staging.mem_wdata[44]$_DFFE_PP_/SI from u_egress_staging.mem_wdata[58]$_DFFE_PP_/QN in shift at FF``
* port: ``u_packet_buffer.crc_done_q[20]$_DFF_P_/SI from scan_in[1] in shift at FF``
* within a domain: ``u_egress_staging.mem_wdata[59]$_DFFE_PP_/D from u_gfp_encap.wr_data_q[59]$_DFF_P_/QN in shift at FF``

This file was written by ``scripts/hold_triage.py`` (``make triage``) from the timer figures of
``build/flow/orfs/results/asap7/bijapur_gfp/base/6_final.odb`` and
``build/flow/orfs/results/asap7/bijapur_gfp/base/4_cts_unrepaired.odb``.
