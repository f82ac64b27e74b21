.. -----------------------------------------------------------------------------
.. hold_triage.rst : hold-repaired endpoints by class, written by make triage
.. -----------------------------------------------------------------------------

The hold triage of run c03c15c sorted the 644 hold-repair cells (50.4 um2) and the 770 endpoints
that they reach into the classes of the specification, section 10.2, in the table below. Each class
gives the worst hold slack in ps in both modes at SS and TT and FF, the corners at which the layout
flow repairs hold. Before is the tree stage's database just ahead of its repair, with placement
parasitics. After is the final layout with extracted parasitics. A cell that feeds endpoints of
several classes is shared out between them.

===============  =========  =====  ========  =====  ======  =====  ======  =====  ======  =====  ======  =====  ======  =====  ======  =====
\                                                   func, SS       func, TT       func, FF       shift, SS      shift, TT      shift, FF
--------------------------------------------------  -------------  -------------  -------------  -------------  -------------  -------------
Class            Endpoints  Cells  Area um2  Share  Before  After  Before  After  Before  After  Before  After  Before  After  Before  After
===============  =========  =====  ========  =====  ======  =====  ======  =====  ======  =====  ======  =====  ======  =====  ======  =====
domain crossing  112        112    8.2       16.3%  n/a     n/a    n/a     n/a    n/a     n/a    +19.5   +45.2  +10.0   +27.8  +0.6    +15.4
macro pin        265        366    17.2      34.1%  +50.9   +90.3  +15.6   +44.3  -6.1    +16.4  +50.9   +90.3  +15.6   +44.3  -6.1    +16.4
scan hop         43         43     3.1       6.2%   +26.5   +52.3  +12.3   +29.9  +2.2    +15.6  +26.5   +52.3  +12.3   +29.9  +2.2    +15.6
port             0          0      0.0       0.0%   n/a     n/a    n/a     n/a    n/a     n/a    n/a     n/a    n/a     n/a    n/a     n/a
within a domain  350        432    21.9      43.4%  +46.0   +68.0  +22.0   +36.6  +7.0    +18.6  +46.0   +68.0  +22.0   +36.6  +7.0    +18.6
untimed          0          0      0.0       0.0%   n/a     n/a    n/a     n/a    n/a     n/a    n/a     n/a    n/a     n/a    n/a     n/a
===============  =========  =====  ========  =====  ======  =====  ======  =====  ======  =====  ======  =====  ======  =====  ======  =====

The cells and area that each stage placed in each class are given below. The late stage repairs hold on the
routed layout, timed on sign-off's extraction.

===============  ==========  ========  ==================  ================  ==========  ========
Class            Tree cells  Tree um2  Global route cells  Global route um2  Late cells  Late um2
===============  ==========  ========  ==================  ================  ==========  ========
domain crossing  47          3.4       60                  4.4               5           0.4
macro pin        362         16.9      4                   0.3               0           0.0
scan hop         30          2.2       13                  0.9               0           0.0
port             0           0.0       0                   0.0               0           0.0
within a domain  310         12.9      122                 8.9               0           0.0
untimed          0           0.0       0                   0.0               0           0.0
all              440         35.5      199                 14.6              5           0.4
===============  ==========  ========  ==================  ================  ==========  ========

Each cell of the late stage is judged against that stage's timing before the pass that placed it, in
both modes at every corner, against its margin of 7.0 ps. The lowest endpoint of each pass is listed
below.

* pass 1: 5 cells, lowest ``u_ingress_fifo.g_wr_sync[5].u_sync.stage1$_DFF_P_/D`` at +5.2 ps in shift at FF (``hold_late1_12051``)

The worst endpoint of each class after repair is listed below.

* domain crossing: ``u_egr_odu_group.u_ack_sync.stage1$_DFF_P_/D from u_egr_core_group.u_req_sync.stage2$_DFF_P_/QN in shift at FF``
* macro pin: ``u_egress_staging.g_mem[0].u_ram.u_macro/raddr_in[5] from u_egress_port.mem_raddr[5]$_DFFE_PP_/QN in shift at FF``
* scan hop: ``u_packet_buffer.rewrite_q[0][25]$_DFFE_PP_/SI from u_packet_buffer.crc_previous_q[74]$_DFFE_PP_/QN in shift at FF``
* within a domain: ``u_gfp_encap.c1_held_q[71]$_DFF_P_/D from u_gfp_encap.g_held[6].held_q[71]$_DFF_P_/QN in shift at FF``

This file was written by ``scripts/hold_triage.py`` (``make triage``) from the timer figures of
``build/flow/orfs/results/asap7/bijapur_gfp/base/6_final.odb`` and
``build/flow/orfs/results/asap7/bijapur_gfp/base/4_cts_unrepaired.odb``.
