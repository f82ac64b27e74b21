.. -----------------------------------------------------------------------------
.. release-1.1.rst : release run of Bijapur-GFP 1.1
.. -----------------------------------------------------------------------------

==============================
Release 1.1
==============================

Release 1.1 is commit aa92351. On a clean checkout of it, with an empty build folder and an empty
home folder, ``make signoff THREADS=8`` built the layout from the RTL to the GDS in 3 minutes, ran
every check of the sign-off command, ran the project's own scripts and built the hand-off views.
The verdict was SIGNOFF PASS with 29 checks, the record of route-15 among them, every own script
passed, and the target exited with 0. Then ``signoff run signoff/bijapur_gfp.toml -j 8 --release``
on the same build gave SIGNOFF PASS under the release bars with nothing open, and exited with 0.
The two runs took 40 minutes together. The final DEF is byte for byte route-15's.

The RTL and the floorplan are release 1.0's. The release recovers the hold-repair area that the
1.0 flow spent where sign-off did not need it, by three changes to the flow: the scan ports'
delays are no longer kept from before the trees (``route-13.rst``), the chains are restitched
along the clock trees before hold repair (``route-13.rst``), and each hold class is repaired to a
margin derived from its measured loss to sign-off, padding only the endpoints that miss it
(``route-14.rst``, ``route-15.rst``, specification section 10.2).

1. Sign-off
===========

Both runs ended the sign-off command with these lines:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS bijapur_gfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed too: placement, size, structure, grid, design, crossings, lvs,
parasitics, electrical, corners, equiv, bench, routing, rtl, power, macros, ir, constrained,
clocks, sdc, exceptions, gatesim and coverage. The worst path of each mode and corner is listed
below, in ps, beside release 1.0's slack.

=====  ======  =====  ======  ======  ============================================================
Mode   Corner  Check  1.0     1.1     Path of release 1.1
=====  ======  =====  ======  ======  ============================================================
func   SS      setup  +21.8   +19.5   ``core_rst_n`` to ``egr_data_valid``, 0.8 ns bound
func   TT      setup  +67.0   +65.2   as at SS
func   FF      setup  +90.9   +89.4   as at SS
func   SS      hold   +24.2   +25.8   ``g_first[7].first_q[82]`` to ``g_held[0].held_q[36]``
func   TT      hold   +14.5   +15.2   ``next_count_q[3][10]`` to ``next_count_q[3][8]``
func   FF      hold   +4.2    +7.0    ``u_packet_buffer.s4_fcs_q[7]`` to ``fcs_q[7]``
shift  SS      setup  +4413   +4361   ``scan_lockup_15_3`` to ``u_egress_port.data_q[0]``
shift  TT      setup  +4495   +4468   as at SS
shift  FF      setup  +4541   +4529   as at SS
shift  SS      hold   +24.2   +9.7    ``scan_in[15]`` to the chain head ``g_held[0].held_q[38]``
shift  TT      hold   +14.5   +12.1   ``scan_in[10]`` to the chain head ``picked_q[1][4]``
shift  FF      hold   +4.2    +7.0    as in ``func``
=====  ======  =====  ======  ======  ============================================================

The chain heads behind ``scan_in`` now take no hold cell, so the tester's 40 ps hold budget at
those ports sets the worst ``shift`` hold at SS and TT. Static drop was 0.998% on VDD (6.98 mV).
Coverage was 99.04% of lines and 98.01% of branches, and the mutants check caught 29 of 30 and
17 of 20 in the control logic, as in release 1.0.

2. Against release 1.0 by hold class
====================================

The hold triage of both releases is given below by class: cells, area, and the worst hold slack
before and after repair, in ps. Before is the tree stage's database ahead of its repair, whose
chain order differs between the releases, so the scan hops' before figures are not of the same
hops.

=================  =============  ==================  ========================  =======================
Class              Cells          Area, um2           shift FF, before          shift FF, after
                   1.0 / 1.1      1.0 / 1.1           1.0 / 1.1                 1.0 / 1.1
=================  =============  ==================  ========================  =======================
domain crossing    336 / 300      28.7 / 26.0         -10.1 / -16.7             +13.8 / +15.4
macro pin          474 / 1,121    23.4 / 54.5         -27.4 / -13.3             +8.9 / +28.3
scan hop           4,292 / 32     334.7 / 2.3         -13.7 / -1.6              +11.5 / +13.8
port               220 / 0        20.8 / 0.0          +17.1 / n/a               +188.5 / n/a
within a domain    729 / 1,006    42.0 / 44.6         -0.6 / -1.2               +17.2 / +11.9
untimed            24 / 0         2.0 / 0.0           n/a                       n/a
all                5,633 / 1,505  451.7 / 127.3
=================  =============  ==================  ========================  =======================

At SS the classes' worst slack after repair was +38.6 ps or more in 1.0 and +40.3 ps or more in
1.1, in both modes. The full tables, with ``func`` at FF, are ``release-1.0-triage.rst`` and
``release-1.1-triage.rst``. Against the release's targets:

===============================================  ================  ============  ============
Figure                                           Target            Release 1.0   Release 1.1
===============================================  ================  ============  ============
Hold-repair cells, share of cell area            at most 3.0%      4.27%         1.24%
Port cells on endpoints above their margin       none              220           0
Worst hold slack, any mode and corner            at least +4.2 ps  +4.2 ps       +7.0 ps
Standard-cell area (sign-off), um2               -                 10,571.3      10,252.0
Power, ``func`` at TT (sign-off), mW             -                 96.53         96.36
Power, ``shift`` at TT (``make power-shift``)    -                 8.71          8.63
Wire length (sign-off), um                       -                 481,537       459,670
===============================================  ================  ============  ============

Every target of release 1.0 was met again (``make targets``, 28 of 28): skew at most 66.9 ps
(``odu_clk`` at SS), insertion at most 289.6 ps at SS, tree spread in ``shift`` 8.0 ps at SS and
9.1 ps at FF, SLVT 3.63% and utilization 54.01% before placement. Release 1.0's shift power was
measured on its layout by the later script (``power-shift-1.0.rst``).

3. Hold correlation
===================

``make correlation`` timed the triage's endpoints in the two repair views of the release build,
each mode with its own constraints, against the final figures and against sign-off's own slack of
each endpoint. The sign-off comparison was added to the script after the release run and run on
copies of the release's databases, figures and sign-off timing; its table is
``release-1.1-correlation.rst``. The largest loss at FF from the global route stage's view to
sign-off, among the endpoints that the view left below 20 ps, was:

================  ========  ======  ==================================================
Class             Loss, ps  Margin  Note
================  ========  ======  ==================================================
Within a domain   3.8       8       route-13: 1.6 ps
Scan hop          1.8       8       route-13: 2.5 ps
Domain crossing   5.8       12      route-13: 6.5 ps
Macro pin         14.7      21      no endpoint near; largest of all 531 endpoints
================  ========  ======  ==================================================

Every class signed off above release 1.0's +4.2 ps, the worst at +7.0 ps. Within a domain, though,
the loss plus the 5 ps of the specification's rule comes to 8.8 ps, 0.8 ps above the margin that
route-13's figures gave, so the next change of the flow should take 9 ps there. The final figures
less sign-off's own slack were -8.2 to +3.5 ps per endpoint at FF and -16.3 to +8.2 ps at SS. The
domain crossings in ``func`` read 5.6 to 7.3 ps less slack at FF in the project's figures than in
sign-off's, every one of them.
Release 1.0's losses are in ``correlation-1.0.rst``.

4. Own scripts and views
========================

The own scripts of ``make signoff`` gave the lines below, shortened.

.. code-block:: text

   port delays: pass 4_cts.sdc, 5_1_grt.sdc, 5_route.sdc, 6_final.sdc: 1626 delays, each from a reference pin
   scan shift: PASS, 16 chains of 903 to 904 flops, 14461 of 14461 scan flops, 4 lockup latches
   four state: PASS RTL, eight random starts, the placed and the final netlists
   targets: PASS, 28 of 28 met
   hold triage: PASS, 1505 hold-repair cells, 1254 endpoints
   bench: PASS rate_region
   bench: PASS refill_loop
   pass chains: 14461 scan flops in chains of 903 to 904, 4 lockup latches, 0 flops outside the chains
   shift power: PASS, 8.627 mW in shift at TT, 99.99% of pins from the activity

``make views`` built the views below and read each one back.

===============================  ===========  ===========
View                             1.0 bytes    1.1 bytes
===============================  ===========  ===========
``bijapur_gfp.gds``              93,319,752   91,005,146
``bijapur_gfp.lef``              68,151       68,151
``bijapur_gfp_func_SS.lib``      1,111,177    1,112,243
``bijapur_gfp_func_TT.lib``      1,140,392    1,135,067
``bijapur_gfp_func_FF.lib``      1,122,165    1,120,700
``bijapur_gfp.v``                9,183,015    8,864,483
``bijapur_gfp.spef``             85,667,030   80,241,608
``bijapur_gfp_func.sdc``         185,007      184,557
``bijapur_gfp_shift.sdc``        189,812      193,952
``bijapur_gfp_scan.txt``         1,618        1,618
===============================  ===========  ===========

The scan description and the netlist follow the new chain order.

5. Open
=======

* Two control-logic mutants survive and are not proved equivalent (``packet_buffer.sv`` 1169 and
  ``egress_staging.sv`` 112), as in release 1.0.
* Every figure on a macro path rests on the macros' typical views, and is an estimate.
* The correlation covers the hold-repaired endpoints. The endpoints that sign-off put below 10 ps
  at FF were timed in the repair views by hand, once per run, not by a script.
* The within-a-domain margin of 8 ps lies 0.8 ps under what the release's own measured loss gives
  by the specification's rule (section 3 above). The class signed off at +7.0 ps or more.
* The final figures of the project's scripts and the SPEF view come from the layout tool's own
  extraction, which differs from sign-off's by up to 7.5 ps of hold slack at single endpoints at
  FF (``correlation-1.0.rst``). Read after this release run, sign-off's extraction gave the nets
  0.854 of the view's capacitance at the median of 66,097 nets (0.32 to 1.30 at the extremes),
  with the same rules and via resistances. Extracted again from the release's final DEF by the
  layout tool, the nets came out at the same 1.171 times sign-off's capacitance at the median, so
  the two extractors differ, not their inputs. The targets take the hold floor from sign-off's own
  figures.
* The refill loop was measured without wire delay.
* The reset groups' wait for the release before their own clear shows at no port, as in release
  1.0.
