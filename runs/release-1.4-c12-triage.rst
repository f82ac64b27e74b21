.. -----------------------------------------------------------------------------
.. hold_triage.rst : hold-repaired endpoints by class, written by make triage
.. -----------------------------------------------------------------------------

The hold triage of run 4d24655 sorted the 1,381 hold-repair cells (109.4 um2) and the 1,438
endpoints that they reach into the classes of the specification, section 10.2, in the table below.
Each class gives the worst hold slack in ps in both modes at SS and TT and FF, the corners at which
the layout flow repairs hold. Before is the tree stage's database just ahead of its repair, with
placement parasitics. After is the final layout with extracted parasitics. A cell that feeds
endpoints of several classes is shared out between them.

===============  =========  =====  ========  =====  ======  ======  ======  =====  ======  =====  ======  =====  ======  =====  ======  =====
\                                                   func, SS        func, TT       func, FF       shift, SS      shift, TT      shift, FF
--------------------------------------------------  --------------  -------------  -------------  -------------  -------------  -------------
Class            Endpoints  Cells  Area um2  Share  Before  After   Before  After  Before  After  Before  After  Before  After  Before  After
===============  =========  =====  ========  =====  ======  ======  ======  =====  ======  =====  ======  =====  ======  =====  ======  =====
domain crossing  298        402    31.4      28.7%  +85.4   +110.5  +53.3   +69.8  +35.6   +46.9  +14.5   +45.4  +0.4    +26.2  -9.6    +11.0
macro pin        387        574    27.0      24.6%  +38.7   +77.1   +9.8    +38.8  -8.0    +16.1  +38.8   +77.2  +9.8    +38.8  -8.0    +16.2
scan hop         363        364    26.3      24.0%  +15.2   +43.9   +7.0    +25.3  +0.9    +13.9  +15.2   +43.9  +7.0    +25.3  +0.9    +13.9
port             0          0      0.0       0.0%   n/a     n/a     n/a     n/a    n/a     n/a    n/a     n/a    n/a     n/a    n/a     n/a
within a domain  390        543    24.7      22.6%  +20.0   +48.3   +6.5    +24.3  -1.9    +12.6  +20.0   +48.3  +6.5    +24.3  -1.9    +12.6
untimed          0          0      0.0       0.0%   n/a     n/a     n/a     n/a    n/a     n/a    n/a     n/a    n/a     n/a    n/a     n/a
===============  =========  =====  ========  =====  ======  ======  ======  =====  ======  =====  ======  =====  ======  =====  ======  =====

The cells and area that each stage placed in each class are given below. The late stage repairs hold on the
routed layout, timed on sign-off's extraction.

===============  ==========  ========  ==================  ================  ==========  ========
Class            Tree cells  Tree um2  Global route cells  Global route um2  Late cells  Late um2
===============  ==========  ========  ==================  ================  ==========  ========
domain crossing  361         28.5      41                  3.0               0           0.0
macro pin        554         26.0      20                  1.0               0           0.0
scan hop         338         24.4      26                  1.9               0           0.0
port             0           0.0       0                   0.0               0           0.0
within a domain  508         22.6      35                  2.2               0           0.0
untimed          0           0.0       0                   0.0               0           0.0
all              1,273       101.4     108                 8.0               0           0.0
===============  ==========  ========  ==================  ================  ==========  ========

The worst endpoint of each class after repair is listed below.

* domain crossing: ``u_egress_staging.g_odu_link[11].u_req_sync.stage1$_DFF_P_/D from u_egress_staging.link_req[11]$_SDFF_PP0_/QN in shift at FF``
* macro pin: ``u_ingress_fifo.g_mem[0].u_ram.u_macro/wdata_in[47] from u_ingress_port.fifo_wr_data[47]$_DFFE_PP_/QN in func at FF``
* scan hop: ``u_gfp_encap.c1_held_q[100]$_DFF_P_/SI from u_gfp_encap.g_held[0].held_q[100]$_DFF_P_/QN in shift at FF``
* within a domain: ``u_gfp_encap.c2_word_q[163]$_DFF_P_/D from u_gfp_encap.c1_word_q[163]$_DFF_P_/QN in shift at FF``

This file was written by ``scripts/hold_triage.py`` (``make triage``) from the timer figures of
``build/c12/flow/orfs/results/asap7/bijapur_gfp/base/6_final.odb`` and
``build/c12/flow/orfs/results/asap7/bijapur_gfp/base/4_cts_unrepaired.odb``.
