.. -----------------------------------------------------------------------------
.. route-15-triage.rst : hold triage of route-15, written by make triage
.. -----------------------------------------------------------------------------

The hold triage of run 1318f30 sorted the 1,505 hold-repair cells (127.3 um2) and the 1,254
endpoints that they reach into the classes of the specification, section 10.2, in the table below.
Each class gives the worst hold slack in ps in both modes at SS and FF, the corners at which the
layout flow repairs hold. Before is the tree stage's database just ahead of its repair, with
placement parasitics. After is the final layout with extracted parasitics. A cell that feeds
endpoints of several classes is shared out between them.

===============  =========  =====  ========  =====  ======  ======  ======  =====  ======  ======  ======  =====
\                                                   func, SS        func, FF       shift, SS       shift, FF
--------------------------------------------------  --------------  -------------  --------------  -------------
Class            Endpoints  Cells  Area um2  Share  Before  After   Before  After  Before  After   Before  After
===============  =========  =====  ========  =====  ======  ======  ======  =====  ======  ======  ======  =====
domain crossing  202        300    26.0      20.4%  +81.3   +80.6   +33.9   +33.9  -1.9    +40.9   -16.7   +15.4
macro pin        531        1,121  54.5      42.8%  +30.2   +100.8  -13.3   +27.5  +30.2   +101.7  -13.3   +28.3
scan hop         32         32     2.3       1.8%   +12.4   +40.3   -1.6    +13.8  +12.4   +40.3   -1.6    +13.8
port             0          0      0.0       0.0%   n/a     n/a     n/a     n/a    n/a     n/a     n/a     n/a
within a domain  489        1,006  44.6      35.0%  +18.3   +45.7   -1.2    +11.9  +18.3   +45.7   -1.2    +11.9
untimed          0          0      0.0       0.0%   n/a     n/a     n/a     n/a    n/a     n/a     n/a     n/a
===============  =========  =====  ========  =====  ======  ======  ======  =====  ======  ======  ======  =====

The worst endpoint of each class after repair is listed below.

* domain crossing: ``u_egress_staging.g_odu_count[4].g_bit[0].u_sync.stage1$_DFF_P_/D from u_egress_staging.write_gray[32]$_DFFE_PP_/QN in shift at FF``
* macro pin: ``u_packet_buffer.g_ram[0].u_bank.u_macro/ce_in from u_packet_buffer.bank_ce_q[0]$_DFF_P_/QN in func at FF``
* scan hop: ``u_gfp_encap.g_first[3].first_q[83]$_DFF_P_/SI from u_gfp_encap.g_held[2].held_q[103]$_DFF_P_/QN in shift at FF``
* within a domain: ``u_gfp_encap.c1_held_q[31]$_DFF_P_/D from u_gfp_encap.g_held[6].held_q[31]$_DFF_P_/QN in shift at FF``

This file was written by ``scripts/hold_triage.py`` (``make triage``) from the timer figures of
``build/flow/orfs/results/asap7/bijapur_gfp/base/6_final.odb`` and
``build/flow/orfs/results/asap7/bijapur_gfp/base/4_cts_unrepaired.odb``.
