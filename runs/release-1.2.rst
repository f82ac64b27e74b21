.. -----------------------------------------------------------------------------
.. release-1.2.rst : release run of Bijapur-GFP 1.2, both configurations
.. -----------------------------------------------------------------------------

==============================
Release 1.2
==============================

Release 1.2 is commit 45fe4da, for both configurations: the eight-client block ``bijapur_gfp``
and the twelve-client block ``bijapur_gfp_c12``. On a clean checkout of it, with an empty build
folder and an empty home folder, the following ran in turn, one sign-off at a time:

.. code-block:: text

   make signoff THREADS=8
   signoff run signoff/bijapur_gfp.toml -j 8 --release
   make signoff LEVEL=bijapur_gfp_c12 THREADS=8
   signoff run signoff/bijapur_gfp_c12.toml -j 8 --release

Each ``make signoff`` built its configuration from the RTL to the GDS, ran every check of the
sign-off command, ran the project's own scripts and the targets, built the hand-off views and
read them back, and compared the SPEF view with sign-off's extraction net by net.

Both ``make signoff`` runs gave SIGNOFF PASS with 30 checks, every own script passed, the targets
script met 60 of 60 targets, the views were read back and the SPEF view equalled sign-off's
extraction; each exited with 0. Each ``signoff run ... --release`` on the same build then gave
SIGNOFF PASS under the release bars, with 30 checks passed and nothing open, and exited with 0:

.. code-block:: text

   SIGNOFF PASS bijapur_gfp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS bijapur_gfp_c12: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The eight-client run took 52 minutes and its release run 40; the twelve-client run took 70
minutes and its release run 53. The twelve-client final DEF and netlist are byte for byte those of c12-route-6, and its targets table
is c12-route-6's to the last digit. The eight-client figures equal route-19's as recorded in
``runs/signoff.csv`` (the record check, 22 of 22); route-19's DEF was not kept for a byte
comparison.

The RTL is frozen at 7ea5bb2, whose last change made the reset synchronizer's test bypass one kept
cell (review row K3). Against release 1.1 the flow repairs setup and hold as two steps and keeps
the database between them, times each mode by its own sign-off constraints in the hold repair,
takes the setup step's hold cells out, sets each configuration's margins from its own correlation
of every endpoint near its margin, and takes back hold cells on output ports that every sign-off
session of the database between the steps puts at or above the margin (specification, section
10.2; ``route-17.rst``, ``route-18.rst``, ``c12-route-6.rst``). The testbench's backlogged window
leaves out the work done before requests began (``c12-bench-1.rst``). The SPEF view is sign-off's
own extraction (``views-1.2.rst``). The routed eight-client layout is ``release-1.2.png`` and
the twelve-client one ``c12-route-6.png``.

1. Sign-off
===========

Both ``make signoff`` runs ended the sign-off command with these lines:

.. code-block:: text

   SIGNOFF PASS bijapur_gfp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS bijapur_gfp_c12: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check passed at eight clients: lock, placement, size, structure, grid, design, crossings,
equiv, macros, coverage, lvs, bench, electrical, parasitics, slack (39 of 39), corners, rtl,
power, routing, gatesim (24 of 24), ir, drc, exceptions, constrained, clocks, sdc, mutants,
goals, faults and record (22 of 22, against route-19's figures). The same checks passed at twelve clients, the
record (22 of 22) against c12-route-6's figures.

The worst path of each mode and corner, in ps, register paths and output paths together:

=====  ======  =====  ========  ========  ==================================================
Mode   Corner  Check  8         12        Path at eight clients
=====  ======  =====  ========  ========  ==================================================
func   SS      setup  +11.5     +24.9     ``u_packet_buffer.p2_need_q[0]`` to
                                          ``alloc_addr_q[7][7]``
func   TT      setup  +106.5    +105.6    ``core_rst_n`` to ``egr_data_valid``, 0.8 ns bound
func   FF      setup  +126.7    +124.2    as at TT
func   SS      hold   +40.1     +34.6     ``u_packet_buffer.read_addr_q[6][7]`` to
                                          ``read_addr_q[6][0]`` (SI)
func   TT      hold   +24.6     +20.9     ``u_apb_bridge.apb_prdata[24]`` to
                                          ``apb_prdata[5]`` (SI)
func   FF      hold   +9.8      +11.5     ``u_gfp_encap.g_first[6].first_q[117]`` to
                                          ``c1_first_q[117]``
shift  SS      setup  +4513.6   +4392.5   ``scan_lockup_7_2`` to ``u_idle_ctrl.deficit_q[4][2]``
shift  TT      setup  +4572.8   +4485.8   ``scan_lockup_7_1`` to ``u_apb_bridge.hold_addr[3]``
shift  FF      setup  +4601.4   +4538.4   as at TT
shift  SS      hold   +19.0     +23.1     ``scan_in[14]`` to ``u_packet_buffer.slot_fcs_q[6][2]``
shift  TT      hold   +21.6     +16.7     ``apb_paddr[5]`` to ``u_apb_bridge.hold_addr[5]``
shift  FF      hold   +9.8      +6.9      as in ``func``
=====  ======  =====  ========  ========  ==================================================

At twelve clients the worst setup path at SS runs from ``u_packet_buffer.slot_addr_q[2][0]`` to
``next_addr_q[2][9]``, and the worst hold at FF in ``shift`` from
``u_egr_core_group.u_req_sync.stage2`` to ``u_egr_odu_group.u_ack_sync.stage1``. The eight-client
setup slack at SS, +11.5 ps, is the thinnest figure of the release.

2. Figures of both configurations
==================================================  =====================  =====================

==================================================  =====================  =====================
Figure                                              8 clients              12 clients
==================================================  =====================  =====================
Standard cells (sign-off's cell area), um2          64,397 (10,296.7)      84,091 (13,301.6)
Taps, macros                                        4,741, 8               5,204, 8
Hold-repair cells, area, share of cell area         1,809, 142.2 um2,      5,214, 394.9 um2,
                                                    1.38%                  2.97%
Worst hold slack, any mode and corner               +9.8 ps                +6.9 ps
Clock skew, worst domain at SS                      69.1 ps (core_clk)     58.1 ps (odu_clk)
Insertion delay, latest sink at SS                  265.8 ps (core_clk)    302.7 ps (core_clk)
Tree spread in ``shift`` at SS / FF                 10.5 / 11.5 ps         4.5 / 4.9 ps
SLVT share of cells                                 4.41%                  3.92%
Utilization before placement (specification's)      53.99%                 53.83%
Static IR drop, VDD / VSS                           1.00% / 0.81%          1.00% / 0.83%
Power, ``func`` at TT (sign-off's workload)         95.50 mW               102.67 mW
Power, ``shift`` at TT (scan shift run)             8.42 mW                9.80 mW
Egress throughput, sustained workload               104.74 Gb/s            104.76 Gb/s
Backlogged frame share, corrected, against bound    94.42% / 93.74%        94.14% / 93.63%
Line / branch coverage                              99.04% / 98.01%        99.55% / 98.77%
Mutants caught, all / control logic                 96.67% / 85.00%        96.67% / 85.00%
Scan chains                                         16 of 904 flops        16 of 1,158 to
                                                                           1,159 flops
==================================================  =====================  =====================

The targets script met 60 of 60 targets in each configuration; the README's table gives them.

3. Hold repair by class
=======================

The hold triage of each release build, in cells and um2 (``release-1.2-triage.rst`` and
``release-1.2-c12-triage.rst`` hold the full tables, with the worst slack before and after repair):

================  ===============  ===============
Class             8 clients        12 clients
================  ===============  ===============
Domain crossing   97, 7.9          424, 26.9
Macro pin         844, 45.0        1,002, 49.2
Scan hop          725, 52.5        3,733, 266.6
Port              3, 0.2           107, 7.8
Within a domain   759, 36.6        1,019, 44.3
All               1,809, 142.2     5,214, 394.9
================  ===============  ===============

The port cells at eight clients are chain heads behind ``scan_in``, each under the 16 ps margin in
the view of the step that placed it. At twelve clients 101 of the 107 port cells are on egress
data outputs, two on APB read data, two on ``ing_xoff`` and two on chain heads behind
``scan_in``, each under the 14 ps margin in the view of the step that placed it, and the flow
took back four cells on output ports that every sign-off session put at or above it
(``c12-route-6.rst``). The scan hops take two thirds of the twelve-client hold area: at the
shared margin of 14 ps the global route view leaves thousands of them just under it. The
twelve-client share, 2.97%, meets the project's 3.0% target with 0.03 points to spare.

4. The eight-client hold-repair share
=====================================

The eight-client share rose from 1.24% of cell area in release 1.1 to 1.72% in route-16 and
fell to 1.38% in release 1.2. By the triage's classes, in cells and um2 (``release-1.1-triage.rst``,
``route-16.rst``, ``route-18.rst`` and this release's triage):

================  ===============  ===============  ===============
Class             Release 1.1      Route-16         Release 1.2
================  ===============  ===============  ===============
Domain crossing   300, 26.0        305, 25.1        97, 7.9
Macro pin         1,121, 54.5      1,282, 65.9      844, 45.0
Scan hop          32, 2.3          150, 11.0        725, 52.5
Port              0, 0.0           2, 0.1           3, 0.2
Within a domain   1,006, 44.6      1,391, 75.6      759, 36.6
All               1,505, 127.3     2,096, 177.6     1,809, 142.2
================  ===============  ===============  ===============

From release 1.1 to route-16 three classes grew: within a domain by 31.0 um2, the macro pins by
11.4 um2 and the scan hops by 8.7 um2; the domain crossings stayed level. Two changes between
them account for it. Route-16 took the margins of the twelve-client passes, a shared margin of
9 ps for the endpoints within a domain, the scan hops and the ports, where release 1.1 had 8 ps
for each of the first two. And the flow's constraints timed both modes at once in the repairs,
with ``test_mode`` and ``scan_en`` free, so every clock mux and scan flop took the slowest of its
conditional arcs, and the repair saw paths up to 3 ps worse than either mode (``route-17.rst``).
When route-18 timed each mode by its own constraints in the hold repair, the within-a-domain
class fell from 75.6 to 36.5 um2 and the macro pins from 65.9 to 45.0 um2, at a larger margin
(``route-18.rst``, section 2), which shows those arcs as the main cause of their growth. The
scan hops grew further with the shared margin, 16 ps at eight clients from that configuration's
own correlation (``route-17-margins.rst``), to 52.5 um2 in this release.

5. Views
========

Each ``make signoff`` built the views into ``build/flow/views`` and ``build/c12/flow/views``: the
GDS, the LEF abstract, Liberty in ``func`` at SS, TT and FF, the netlist, the SPEF, the SDC of
each mode and the scan description, named ``bijapur_gfp`` and ``bijapur_gfp_c12``. Each was read
back (``make views``), and the SPEF view equalled sign-off's extraction at SS, TT and FF, net by
net (66,492 nets at eight clients, 86,621 at twelve; ``make check-spef-view``). The read-back timed
the shift constraints on the views at a worst setup of +4,512.3 ps and hold of +19.6 ps at eight
clients and +4,391.4 ps and +24.5 ps at twelve, as the layout's own session did, and read the
GDS's top cell at 198.288 by 165.240 um and at 212.868 by 177.390 um.

6. Continuous integration
=========================

``.ci/run`` on a clean clone of 45fe4da, with an empty home folder, passed all 26 steps of ``make
ci`` and exited with 0. Its steps took 1,971 s in all while the eight-client ``make signoff`` ran
beside it; the last landed run of continuous integration took 1,003 s.

7. Open
=======

* The eight-client setup slack at SS is +11.5 ps, from ``u_packet_buffer.p2_need_q[0]``.
* The twelve-client hold-repair share, 2.97%, meets the project's 3.0% target with 0.03 points
  to spare.
* Two control-logic mutants stay unproved (``packet_buffer`` line 1169 and ``egress_staging``
  line 112), and at twelve clients ``packet_buffer`` line 1311 survives; their reasons are in
  ``c12-bench-1.rst``.
* The ``backlog`` and ``stage_odd`` runs at sixteen clients stay open in ``signoff/pending``.
* The port sessions of the take-back do not source the timer hook that the triage's sessions
  source; on c12-route-6 it changed no port's slack (``c12-route-6.rst``, section 4).
* Figures on macro paths rest on the macros' typical-only views and are estimates.
* No hold correlation was run on the release layouts; the margins are those of route-17 and
  c12-route-3.
