.. -----------------------------------------------------------------------------
.. hold_triage.rst : hold-repaired endpoints by class, written by make triage
.. -----------------------------------------------------------------------------

The hold triage of run 4d24655 sorted the 912 hold-repair cells (70.4 um2) and the 1,049 endpoints
that they reach into the classes of the specification, section 10.2, in the table below. Each class
gives the worst hold slack in ps in both modes at SS and TT and FF, the corners at which the layout
flow repairs hold. Before is the tree stage's database just ahead of its repair, with placement
parasitics. After is the final layout with extracted parasitics. A cell that feeds endpoints of
several classes is shared out between them.

===============  =========  =====  ========  =====  ======  ======  ======  ======  ======  =====  ======  =====  ======  =====  ======  =====
\                                                   func, SS        func, TT        func, FF       shift, SS      shift, TT      shift, FF
--------------------------------------------------  --------------  --------------  -------------  -------------  -------------  -------------
Class            Endpoints  Cells  Area um2  Share  Before  After   Before  After   Before  After  Before  After  Before  After  Before  After
===============  =========  =====  ========  =====  ======  ======  ======  ======  ======  =====  ======  =====  ======  =====  ======  =====
domain crossing  177        180    13.1      18.6%  +192.9  +210.0  +128.5  +137.4  +90.7   +96.0  +19.5   +45.1  +10.0   +30.9  +0.6    +17.4
macro pin        265        367    17.2      24.5%  +50.9   +90.9   +15.6   +44.6   -6.1    +17.6  +50.9   +90.9  +15.6   +44.6  -6.1    +17.6
scan hop         235        235    17.1      24.3%  +26.5   +52.2   +12.3   +30.1   +2.2    +15.7  +26.5   +52.2  +12.3   +30.1  +2.2    +15.7
port             1          1      0.1       0.1%   n/a     n/a     n/a     n/a     n/a     n/a    +22.9   +49.2  +24.6   +38.5  +23.9   +35.0
within a domain  371        453    22.9      32.5%  +46.0   +68.2   +22.0   +36.8   +7.0    +18.7  +46.0   +68.2  +22.0   +36.8  +7.0    +18.7
untimed          0          0      0.0       0.0%   n/a     n/a     n/a     n/a     n/a     n/a    n/a     n/a    n/a     n/a    n/a     n/a
===============  =========  =====  ========  =====  ======  ======  ======  ======  ======  =====  ======  =====  ======  =====  ======  =====

The cells and area that each stage placed in each class are given below. The late stage repairs hold on the
routed layout, timed on sign-off's extraction.

===============  ==========  ========  ==================  ================  ==========  ========
Class            Tree cells  Tree um2  Global route cells  Global route um2  Late cells  Late um2
===============  ==========  ========  ==================  ================  ==========  ========
domain crossing  105         7.4       75                  5.7               0           0.0
macro pin        362         16.8      5                   0.4               0           0.0
scan hop         225         16.4      10                  0.7               0           0.0
port             0           0.0       1                   0.1               0           0.0
within a domain  319         13.2      134                 9.6               0           0.0
untimed          0           0.0       0                   0.0               0           0.0
all              693         53.9      219                 16.5              0           0.0
===============  ==========  ========  ==================  ================  ==========  ========

The worst endpoint of each class after repair is listed below.

* domain crossing: ``u_ingress_fifo.g_wr_sync[6].u_sync.stage1$_DFF_P_/D from u_ingress_fifo.wr_gray[6]$_SDFFE_PP0P_/QN in shift at FF``
* macro pin: ``u_ingress_fifo.g_mem[1].u_ram.u_macro/wdata_in[4] from u_ingress_port.fifo_wr_data[68]$_DFFE_PP_/QN in func at FF``
* scan hop: ``u_packet_buffer.rewrite_q[0][25]$_DFFE_PP_/SI from u_packet_buffer.crc_previous_q[74]$_DFFE_PP_/QN in shift at FF``
* port: ``u_egress_staging.g_read_count[4].g_bit[3].u_sync.stage1$_DFF_P_/SI from scan_in[8] in shift at FF``
* within a domain: ``u_gfp_encap.c1_held_q[71]$_DFF_P_/D from u_gfp_encap.g_held[6].held_q[71]$_DFF_P_/QN in shift at FF``

Each port cell is judged against the view of the repair step that placed it, timed in both modes
with the sign-off constraints, against the port margin of 16.0 ps: the stage's database before its
setup step for a cell of that step, and the database between its setup and hold steps for a cell of
the hold step. The port cells are listed below.

* ``u_egress_staging.g_read_count[4].g_bit[3].u_sync.stage1$_DFF_P_/SI`` takes ``hold12214`` in the global route stage's hold step; that step's view gave it +15.8 ps in shift at FF

This file was written by ``scripts/hold_triage.py`` (``make triage``) from the timer figures of
``build/flow/orfs/results/asap7/bijapur_gfp/base/6_final.odb`` and
``build/flow/orfs/results/asap7/bijapur_gfp/base/4_cts_unrepaired.odb``.
