.. -----------------------------------------------------------------------------
.. route-12.rst : full sign-off after the reset-group and staging fixes
.. -----------------------------------------------------------------------------

==============================
Run route-12
==============================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in the working copy at 6d69d21, with nothing
uncommitted. The command built the layout from the RTL to the GDS, ran every check of the
sign-off command, wrote ``runs/signoff.csv``, ran the project's own scripts and built the hand-off
views. The verdict was SIGNOFF PASS, and every own script passed. The layout took 6 minutes and
the rest about 30.

The die is 198.288 x 165.240 um, the frozen outline, with a core of 31,985 um2. It holds 68,087
standard cells, 4,741 taps and eight macros. Synthesis gave 57,568 cells.

.. image:: route-12.png

1. Changes since route-11
=========================

Three RTL changes were made, each for a failing check or run.

* Reset groups (a508ed5). The four-state check of the placed netlist failed in route-11 because
  each group's request, drop and synchronizer flops formed a loop without a reset. A local reset
  now sets the request and clears the drop state on every edge, and the group's own clear waits
  for the first cycle after the release. Every flop of the handshake is known a few edges into
  any reset.
* Staging target held to the staging region (ee377fd). The directed run ``rate_region`` raised a
  client's ``RATE`` to 65,535 over a 4-word region, and the writes overran 12 of its unread words.
* Staging target from the measured refill loop (24b77a8). The directed run ``refill_loop``
  measured the loop at up to 14 ``odu_clk`` cycles (17.10 ns), over the 17 ns that the target
  rested on. The target now drains 14 cycles, and the region table follows.

The floorplan keeps the frozen outline (210f1ce). Without that, the sizing rule moved the die to
197.964 x 164.970 um after the reset-group change shrank the netlist by 68 cells. The tree stage
now saves its database ahead of hold repair for the triage.

2. Sign-off
===========

The sign-off command ended with these lines:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    19 of 19 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        18 of 18 items passed
   PASS  routing      5 of 5 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          25 of 25 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS bijapur_gfp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static drop was 0.998% on VDD (6.98 mV), against 3%. Power was 96.53 mW. Coverage was 99.04% of
lines and 98.01% of branches. The mutants check caught 28 of 30 mutants overall and 17 of 20 in
the control logic.

The worst path of each mode and corner is listed below, in ps. Shift hold is the same path as in
``func``.

=====  ======  =====  ======  ==================================================================
Mode   Corner  Check  Slack   Path
=====  ======  =====  ======  ==================================================================
func   SS      setup  +21.8   ``core_rst_n`` to ``egr_data_valid``, 0.8 ns bound
func   TT      setup  +67.0   ``core_rst_n`` to ``egr_data_valid``, 0.8 ns bound
func   FF      setup  +90.9   ``core_rst_n`` to ``egr_data_valid``, 0.8 ns bound
func   SS      hold   +24.2   ``u_gfp_encap.c1_first_q[8]`` to ``g_held[4].held_q[3]`` (scan in)
func   TT      hold   +14.5   as at SS
func   FF      hold   +4.2    ``u_packet_buffer.queue_data_q[1][0][124]`` to buffer bank 1
shift  SS      setup  +4413   ``scan_lockup_15_3`` to ``u_egress_port.data_q[18]``
shift  TT      setup  +4495   as at SS
shift  FF      setup  +4541   as at SS
=====  ======  =====  ======  ==================================================================

The margins that route-11 left compare as follows. The bounded reset path gained 11.4 ps and the
staging memories' inputs 1.6 ps, but the worst hold at FF moved to buffer bank 1's data input
and lost 1.5 ps there. Three of bank 1's inputs lie below route-11's +5.7 ps. The clock trim had
delayed that bank's clock by one swap, as it did in route-11.

=============================================  ========  ========
Margin (ps, or share)                          route-11  route-12
=============================================  ========  ========
Setup, ``core_rst_n`` to ``egr_data_valid``    +10.4     +21.8
Hold at FF, staging memory inputs              +5.7      +7.3
Hold at FF, worst endpoint                     +5.7      +4.2
Hold-repair cells, share of cell area          4.24%     4.27%
=============================================  ========  ========

The flow's own report after the trim gave setup at SS of +32.0 ps on ``core_clk``, +294.6 ps on
``pkt_clk``, +287.1 ps on ``odu_clk`` and +19.1 ps on the bounded paths, and hold at FF of +8.0 ps.

3. Own scripts
==============

``make targets`` met 21 of 21 items: hold-repair cells 4.27%, SLVT 3.08%, utilization 54.01%
before placement, core_clk skew 64.5 ps at SS, odu_clk 64.3 ps, tree spread 8.7 ps at SS and 5.8 ps
at FF in shift, and insertion 320.3 ps on core_clk at SS.

The scan shift passed on the routed netlist, with 16 chains of 903 to 904 flops, all 14,461 scan
flops and 4 lockup latches. The four-state check passed on the RTL, from eight random two-state
starts of the reset groups, and on the placed and the final netlists. Both directed runs passed.
``make views`` built and read back every view.

The hold triage table of this run is below, as ``make triage`` wrote it. Before is the tree
stage's database just ahead of its repair, with placement parasitics, and after is the final
layout.

.. code-block:: text

                                                       func, SS        func, FF       shift, SS       shift, FF
   Class            Endpoints  Cells  Area um2  Share  Before   After  Before  After  Before   After  Before   After
   domain crossing        249    336      28.7   6.4%   +80.7  +105.4   +33.8  +44.9    -0.3   +49.0   -10.1   +13.8
   macro pin              350    474      23.4   5.2%    -0.6   +57.8   -27.4   +8.9    -0.6   +57.8   -27.4    +8.9
   scan hop             3,650  4,292     334.7  74.1%    -0.5   +38.6   -13.7  +11.5    -0.5   +38.6   -13.7   +11.5
   port                    16    220      20.8   4.6%     n/a     n/a     n/a    n/a    +8.1  +315.7   +17.1  +188.5
   within a domain      1,073    729      42.0   9.3%   +21.0   +55.2    -0.6  +17.2   +21.0   +55.2    -0.6   +17.2
   untimed             14,477     24       2.0   0.4%     n/a     n/a     n/a    n/a     n/a     n/a     n/a     n/a
   all                 19,815  5,633     451.7  100.0%

The 16 port endpoints are the first flops of the chains, fed from ``scan_in``. They took 220 hold
cells although sign-off's shift constraints leave them 8.1 ps at SS and 17.1 ps at FF before
repair, so the flow's constraints time those inputs more harshly than sign-off does. This was not
diagnosed further.

4. Open after this run
======================

* The mutants that survived are the five of route-11 less the pick-tree one: ``packet_buffer.sv``
  642 and ``gfp_encap.sv`` 92 in the overall draw, and ``egress_port.sv`` 115,
  ``packet_buffer.sv`` 1169 and ``egress_staging.sv`` 112 in the control logic. The bench of this
  run did not yet have the later check that catches the ``c2_valid`` mutant of ``gfp_encap.sv``
  92. Since then the equivalence checker has proved 642 and 115 equal to the RTL, and gave no
  answer for 1169 and 112, which stay survivors (``runs/route-11.rst``).
* The worst hold at FF is 1.5 ps below route-11's, on buffer bank 1's data inputs.
* The refill loop figure has no wire delay in it. The two spare words of the target cover one more
  ``odu_clk`` cycle from the crossings.
