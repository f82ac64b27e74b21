.. -----------------------------------------------------------------------------
.. release-1.2-triage.rst : hold-repaired endpoints by class, written by make triage
.. -----------------------------------------------------------------------------

The hold triage of run 45fe4da sorted the 1,809 hold-repair cells (142.2 um2) and the 1,789
endpoints that they reach into the classes of the specification, section 10.2, in the table below.
Each class gives the worst hold slack in ps in both modes at SS and FF, the corners at which the
layout flow repairs hold. Before is the tree stage's database just ahead of its repair, with
placement parasitics. After is the final layout with extracted parasitics. A cell that feeds
endpoints of several classes is shared out between them.

===============  =========  =====  ========  =====  ======  =====  ======  =====  ======  =====  ======  =====
\                                                   func, SS       func, FF       shift, SS      shift, FF
--------------------------------------------------  -------------  -------------  -------------  -------------
Class            Endpoints  Cells  Area um2  Share  Before  After  Before  After  Before  After  Before  After
===============  =========  =====  ========  =====  ======  =====  ======  =====  ======  =====  ======  =====
domain crossing  95         97     7.9       5.6%   n/a     n/a    n/a     n/a    +26.6   +47.7  +0.5    +16.1
macro pin        486        844    45.0      31.6%  +49.5   +97.9  -6.9    +21.7  +49.5   +97.9  -6.9    +21.7
scan hop         725        725    52.5      36.9%  +24.3   +51.1  +5.4    +17.8  +24.3   +51.1  +5.4    +17.8
port             3          3      0.2       0.2%   n/a     n/a    n/a     n/a    +7.5    +34.6  +13.9   +30.7
within a domain  480        759    36.6      25.7%  +36.6   +59.8  -2.5    +18.4  +36.6   +59.8  -2.5    +18.4
untimed          0          0      0.0       0.0%   n/a     n/a    n/a     n/a    n/a     n/a    n/a     n/a
===============  =========  =====  ========  =====  ======  =====  ======  =====  ======  =====  ======  =====

The worst endpoint of each class after repair is listed below.

* domain crossing: ``u_egress_staging.g_odu_count[5].g_bit[4].u_sync.stage1$_DFF_P_/D from u_egress_staging.write_gray[44]$_DFFE_PP_/QN in shift at FF``
* macro pin: ``u_ingress_fifo.g_mem[1].u_ram.u_macro/wdata_in[8] from u_ingress_port.fifo_wr_data[72]$_DFFE_PP_/QN in func at FF``
* scan hop: ``u_ingress_fifo.rd_gray[2]$_DFFE_PP_/SI from u_ingress_fifo.g_wr_sync[2].u_sync.stage1$_DFF_P_/QN in shift at FF``
* port: ``u_idle_ctrl.deficit_q[5][15]$_SDFF_PP0_/SI from scan_in[8] in shift at FF``
* within a domain: ``u_gfp_encap.c1_held_q[108]$_DFF_P_/D from u_gfp_encap.g_held[7].held_q[108]$_DFF_P_/QN in func at FF``

Each port cell is judged against the view of the repair step that placed it, timed in both modes
with the sign-off constraints, against the port margin of 16.0 ps: the stage's database before its
setup step for a cell of that step, and the database between its setup and hold steps for a cell of
the hold step. The port cells are listed below.

* ``u_egress_staging.write_count[2][0]$_DFFE_PP_/SI`` takes ``hold12612`` in the tree stage's hold step; that step's view gave it +6.7 ps in shift at SS
* ``u_gfp_encap.g_held[0].held_q[51]$_DFF_P_/SI`` takes ``hold12902`` in the tree stage's hold step; that step's view gave it +10.9 ps in shift at SS
* ``u_idle_ctrl.deficit_q[5][15]$_SDFF_PP0_/SI`` takes ``hold13628`` in the global route stage's hold step; that step's view gave it +15.2 ps in shift at SS

This file was written by ``scripts/hold_triage.py`` (``make triage``) from the timer figures of
``build/flow/orfs/results/asap7/bijapur_gfp/base/6_final.odb`` and
``build/flow/orfs/results/asap7/bijapur_gfp/base/4_cts_unrepaired.odb``.
