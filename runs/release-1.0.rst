.. -----------------------------------------------------------------------------
.. release-1.0.rst : release run of Bijapur-GFP 1.0
.. -----------------------------------------------------------------------------

==============================
Release 1.0
==============================

Release 1.0 is commit e711dc3. On a clean checkout of it, with an empty build folder and an empty
home folder, ``make signoff THREADS=8`` built the layout from the RTL to the GDS, ran every check
of the sign-off command, ran the project's own scripts and built the hand-off views. The verdict
was SIGNOFF PASS, every own script passed, and the target exited with 0. Then ``signoff run
signoff/bijapur_gfp.toml -j 8 --release`` on the same build gave SIGNOFF PASS under the release
bars, with 29 checks passed and nothing open, and exited with 0. The two runs took 41 minutes
together.

Since route-12 the functional constraints no longer hold a false path from ``pclk`` to
``scan_out`` (b01bfd6), and the bench gained the check that catches the ``c2_valid`` mutant. The
layout came out with route-12's figures, and its picture is byte for byte ``route-12.png``. The
die is 198.288 x 165.240 um. It holds 68,087 standard cells, 4,741 taps and eight macros, and
synthesis gave 57,568 cells.

1. Sign-off
===========

``make signoff`` ended the sign-off command with these lines:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          25 of 25 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS bijapur_gfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run ended with the same checks passed and these lines:

.. code-block:: text

   PASS  record       21 of 21 items passed
   SIGNOFF PASS bijapur_gfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Static drop was 0.998% on VDD (6.98 mV), against 3%. Power was 96.53 mW. Coverage was 99.04% of
lines and 98.01% of branches. The mutants check caught 29 of 30 mutants overall and 17 of 20 in
the control logic. The survivors are ``packet_buffer.sv`` 642 and ``egress_port.sv`` 115, which
the equivalence checker has proved equal to the RTL, and ``packet_buffer.sv`` 1169 and
``egress_staging.sv`` 112, for which it gave no answer (``route-11.rst`` holds the proofs).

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

2. Own scripts
==============

The own scripts of ``make signoff`` gave the lines below, shortened.

.. code-block:: text

   scan shift: PASS, 16 chains of 903 to 904 flops, 14461 of 14461 scan flops, 4 lockup latches
   four state: PASS RTL, 1615 samples after 5 resets, no unknown control output
   four state: PASS RTL, reset groups from seed 1 to 8 (eight lines)
   four state: PASS netlist build/flow/place/bijapur_gfp.v
   four state: PASS netlist build/flow/final/bijapur_gfp.v
   targets: PASS, 21 of 21 met
   hold triage: PASS, 5633 hold-repair cells, 19815 endpoints
   bench: PASS rate_region
   bench: PASS refill_loop

``make targets`` gave hold-repair cells 4.27% of the cell area, SLVT 3.08%, utilization 54.01%
before placement, the worst skew 64.5 ps (``core_clk`` at SS), insertion 320.3 ps on ``core_clk``
at SS, and a tree spread in ``shift`` of 8.7 ps at SS and 5.8 ps at FF.

The hold triage of this run is committed as ``release-1.0-triage.rst``, as ``make triage`` wrote
it. Scan hops take 74.1% of the hold cells' area, within-domain paths 9.3%, domain crossings 6.4%,
macro pins 5.2% and the first flops of the chains, behind ``scan_in``, 4.6%.

3. Hand-off views
=================

``make views`` built the views below into ``build/flow/views`` and read each one back.

===============================  ===========
View                             Bytes
===============================  ===========
``bijapur_gfp.gds``              93,319,752
``bijapur_gfp.lef``              68,151
``bijapur_gfp_func_SS.lib``      1,111,177
``bijapur_gfp_func_TT.lib``      1,140,392
``bijapur_gfp_func_FF.lib``      1,122,165
``bijapur_gfp.v``                9,183,015
``bijapur_gfp.spef``             85,667,030
``bijapur_gfp_func.sdc``         185,007
``bijapur_gfp_shift.sdc``        189,812
``bijapur_gfp_scan.txt``         1,618
===============================  ===========

4. Open
=======

* Two control-logic mutants survive and are not proved equivalent, as above.
* The worst hold at FF, +4.2 ps on buffer bank 1's data inputs, is 1.5 ps below route-11's.
* Every figure on a macro path rests on the macros' typical views, and is an estimate.
* The refill loop was measured without wire delay.
* The reset groups' wait for the release before their own clear (``& ~local_rst`` in
  ``clear_q``) shows at no port. A bench with that term removed in a copy of the RTL still passed
  all twelve runs, because a side whose drop is interrupted is stopped and already cleared.
* The first flops of the chains, behind ``scan_in``, took 220 hold cells that sign-off's shift
  constraints do not need. The cause in the layout flow's constraints was not found.
* The layout flow's own extracted stage reports take the platform's via resistances in a unit
  1,000 times too small, so they read less resistance than sign-off's extraction. Sign-off's
  figures are not affected. This was seen by reading the tool's settings and was not changed.

5. Corrections
==============

Release 1.1's work corrected three statements of this record and of the release's README.

* The README said that an annotated tag ``v1.0`` marks e711dc3. The repository holds no tag, and
  release 1.0 is named by its commit alone.
* The 220 cells behind ``scan_in`` came from the scan ports' delays of the flow's first read of
  its constraints, counted from the ideal clock edge, which the read after the trees kept beside
  the new ones (``runs/route-13.rst``).
* The via resistances were not 1,000 times too small. Every stage's database of this release holds
  17.2 ohm per V1 cut, as sign-off's extraction takes it, and the estimates count it: a net's
  estimated resistance rose from 818 to 323,096 ohm with the vias set 1,000 times higher. Only a
  session that reads the platform's RC file before any Liberty takes 0.0172 ohm, and no session of
  the flow or of the project's scripts does.
