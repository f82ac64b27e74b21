.. -----------------------------------------------------------------------------
.. release-1.4.rst : release run of Bijapur-GFP 1.4, both configurations
.. -----------------------------------------------------------------------------

==============================
Release 1.4
==============================

Release 1.4 is commit 4d24655, for both configurations: the eight-client block
``bijapur_gfp`` and the twelve-client block ``bijapur_gfp_c12``. It closes most of release 1.3's
open list. The late stage now counts the port budgets from the registers that sign-off's timer
picks, the eight-client crossing margin is raised to its rule, the testbench measures the
backlogged rate apart from the start-up loss at 8, 12 and 16 clients and cuts a packet held in
client 10's prefetch slot, and CI runs both configurations side by side. The RTL is release 1.2's
(frozen at 7ea5bb2).

1. Sign-off
===========

On a clean checkout of 4d24655, with an empty build folder and an empty home folder, the
two configurations ran side by side, each with its sign-off under the release bars:

.. code-block:: text

   make signoff LEVEL=bijapur_gfp_c12 THREADS=7 SIGNOFF_ARGS=--release
   make signoff THREADS=7 SIGNOFF_ARGS=--release

``SIGNOFF_ARGS=--release`` makes the sign-off step of ``make signoff`` the command ``signoff run
signoff/NAME.toml -j 7 --release`` inside it. Each run built its configuration from the RTL to the
GDS, ran every check of the sign-off command under the release bars, ran the project's own scripts
and the targets, built the hand-off views and read them back, and compared the SPEF view with
sign-off's extraction net by net.

Both runs gave SIGNOFF PASS under the release bars with 30 checks passed and nothing open, the
record check held 27 figures of each within 2% of ``runs/signoff.csv``, every own script passed,
the targets script met 60 of 60 targets, the views were read back and the SPEF view equalled
sign-off's extraction at SS, TT and FF (65,331 nets at eight clients, 82,254 at twelve); each make
exited with 0. The eight-client run took 81 minutes and the twelve-client run
105, side by side:

.. code-block:: text

   SIGNOFF PASS bijapur_gfp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS bijapur_gfp_c12: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       27 of 27 items passed, 0 s
   targets: PASS, 60 of 60 met, configuration bijapur_gfp
   targets: PASS, 60 of 60 met, configuration bijapur_gfp_c12

The final DEFs and netlists of the release runs are byte for byte the rehearsals', and the
eight-client targets table equals the rehearsal's line for line.

The layouts are those of two rehearsal runs, ``make signoff SIGNOFF_ARGS=--record`` on the
working tree at a43ab8a for each configuration: route-21 at eight clients and c12-route-7 at
twelve, whose final DEF is byte for byte release 1.3's. Each gave SIGNOFF PASS with 29 checks
(the record check not applicable while recording). The eight-client rehearsal's triage stopped on
a reference file that the late stage now writes beside its timer figures, which commit b0b27c0
mends; run again, the triage passed and 60 of 60 targets were met. The held-cut testbench was merged
while the rehearsals ran, and for about twenty seconds a first attempt at that merge left the
working tree with the new testbench and cases, so the rehearsals' coverage and mutant figures may
mix the two. The bench's figures were therefore renewed on the merged testbench with ``signoff run
... --only bench --record``, and came out as before; the release run built everything anew. The rows are those of ``runs/signoff.csv``.

2. Margins and rules
====================

The late view's optimism was traced first (``runs/late-view-1.rst``). The constraints' helper
picks the port budgets' reference register by a rule of each timer's own, and the two timers'
registers were 2.9 ps apart; the late stage and the correlation's final figures now take the
registers that sign-off's timer picks. With that fix the late view read release 1.3's layouts
-0.1 to +0.9 ps from sign-off at eight clients and -0.1 to +1.1 ps at twelve, which call for 6 and
7 ps, and the late margin stays at 7 ps in both.

Each early margin short of its rule was then raised once, upward only, to its largest rule over
the layouts of releases 1.2 and 1.3 (specification, section 10.2). Only the crossings at eight
clients were short, and their margin rose from 11 to 18 ps in one rebuild (route-21). No
twelve-client margin was short, so that configuration was not rebuilt. The correlation of each
release 1.4 layout (``runs/release-1.4-correlation.rst`` at eight clients; at twelve, the layout
of ``runs/late-view-1-c12-correlation.rst``) gives the margins beside their rules below, in ps.

================  =========================  =========================
\                 Eight clients (route-21)   Twelve clients (c12-route-7)
----------------  -------------------------  -------------------------
Class             Margin, P90 at FF, rule    Margin, P90 at FF, rule
================  =========================  =========================
Within a domain   10, +1.1, 9                10, +1.7, 9
Scan hop          10, +1.0, 9                10, +1.1, 9
Domain crossing   18, +10.8, 18              16, +8.1, 16
Macro pin         17, +8.3, 16               15, +7.1, 15
Port              16, -0.2, 7                14, +4.2, 12
Late stage        7, largest +0.9, 6         7, largest +1.1, 7
================  =========================  =========================

Every class meets its rule on its own layout. The port class and the setup-critical registers
keep the shared margin of 16 ps (14 at twelve clients), above the port rule, since the late stage
leaves output ports to the early repairs.

3. Hold repair by class and stage
=================================

The hold triage of each release layout gives the cells and area per class and stage, in um2,
beside release 1.3's. The twelve-client layout is release 1.3's.

================  ==================  ==================  ==================
\                 Eight clients                           Twelve clients
----------------  --------------------------------------  ------------------
Class             1.3, tree / route   1.4, tree / route   1.3 and 1.4, tree
                  / late              / late              / route / late
================  ==================  ==================  ==================
Domain crossing   47 / 60 / 5,        105 / 75 / 0,       361 / 41 / 0,
                  8.2 um2             13.1 um2            31.4 um2
Macro pin         362 / 4 / 0,        362 / 5 / 0,        554 / 20 / 0,
                  17.2 um2            17.2 um2            27.0 um2
Scan hop          30 / 13 / 0,        225 / 10 / 0,       338 / 26 / 0,
                  3.1 um2             17.1 um2            26.3 um2
Port              0                   0 / 1 / 0,          0
                                      0.1 um2
Within a domain   310 / 122 / 0,      319 / 134 / 0,      508 / 35 / 0,
                  21.9 um2            22.9 um2            24.7 um2
All               440 / 199 / 5,      693 / 219 / 0,      1,273 / 108 / 0,
                  50.4 um2            70.4 um2            109.4 um2
Share of cells    0.49%               0.69%               0.84%
================  ==================  ==================  ==================

Both shares are within the plan's bounds of 0.75% at eight clients and 1.10% at twelve. The
crossing margin is set as a hold uncertainty at the capturing flops' clock pins, so it also holds
the scan inputs of those flops: 206 of the 235 scan-hop cells at eight clients pad the SI pin of
a synchronizer's first stage or of the APB bridge's held registers, about 14 um2 of the 20 um2
that the release added. The one port cell pads a scan input fed from ``scan_in[8]`` that the
global route stage's view put at +15.8 ps, under the port margin. The late stage placed no cell
in either configuration: its first pass found every register and macro pin at or above 7 ps, the
worst at +9.03 ps (eight clients) and +7.54 ps (twelve), both in ``func`` at FF.

Sign-off's worst hold slack by mode and corner, in ps:

=======  ======  ===================  ===================  ===================
Mode     Corner  1.3, eight clients   1.4, eight clients   1.3 and 1.4, twelve
=======  ======  ===================  ===================  ===================
func     SS      +28.7                +28.8                +30.2
func     TT      +16.8                +16.8                +16.4
func     FF      +8.9                 +9.0                 +7.5
shift    SS      +13.3                +14.1                +10.3
shift    TT      +16.5                +16.8                +12.0
shift    FF      +7.2                 +9.0                 +7.5
=======  ======  ===================  ===================  ===================

4. Checks seen to fail
======================

* The late stage's router check failed a pass on a planted short, by hand
  (``runs/late-view-1.rst``, section 4): ``late hold: FAIL pass 1: 3 router violations and 0
  wiring faults``, the three lines of the router's report for one short on M3.
* ``make test-port-reference``: the reference session stops on constraints without a port budget,
  and the timer session on a reference file with an unread line and on one that names a clock from
  which no budget counts.
* ``make test-bench-backlog-rate``: the backlog rate falls under its bound at 8, 12 and 16 clients
  on the planted prefetch stall, and the upper check fires without its 0.6% resolution.
* ``make test-bench-held-cut``: ``reset_pkt`` at twelve clients fails on sign-off's mutant of
  ``packet_buffer.sv`` line 1311, naming the stalled client 10.
* ``make test-ci``: CI fails on a planted failing twelve-client step while the eight-client stream
  passes.

5. Sixteen clients and the testbench
====================================

The ``backlog`` run now also gives the rate over the window's later part, the slope of a line
fitted to the frame bytes by least squares, which a fixed start-up loss does not move
(specification, section 7.4; ``runs/bench-16.rst``). Its existing checks stay at every count, the
window of 1,000 ns or more among them.

========  ============  ==========  =====  ========  =========  =====  ========  =======
Clients   Window        Share (%)   Bound  Rate (%)  Read port  Bound  Frames,   Fixed
                                    (%)              (%)        (%)    later     loss
                                                                       part      (words)
========  ============  ==========  =====  ========  =========  =====  ========  =======
8         4,573 ns      94.42       93.74  94.70     94.69      93.74  95        28.9
12        3,086 ns      94.14       93.63  94.70     94.70      93.76  41        41.9
16        890 ns        92.30       93.61  94.11     94.49      93.55  7         38.0
========  ============  ==========  =====  ========  =========  =====  ========  =======

At sixteen clients the rate lies between its bound and the read port's share and the fixed loss
is that of 8 and 12 clients, so no loss grows with the window and no RTL change is made. The run
stays open in ``signoff/pending``: its window lasts 890 ns, and its later part holds 7 frames of the
fewest client, under the 11 over which the slope was seen to settle. ``stage_odd`` at sixteen
clients now gives its 40-word client packets of 153 to 160 bytes, stops it mid-frame and checks
the moved region's re-enable; it passes, and its pending row is gone. ``make bench-counts`` on the
merged testbench passed 35 of 36 runs, failing ``backlog`` at sixteen clients alone.

The testbench changes, each with its reason, are listed in ``runs/bench-16.rst`` and
``runs/mutant-1311.rst``. Besides the rate, ``reset_pkt`` gained a cut of a packet held in client
10's prefetch slot with its checks, and the ``resets`` case a tail of twelve packets per client so
that the cut finds a packet at 8 to 16 clients. No run lost a check or a bound.

6. Mutants
==========

========================  =====================================  ===============================
Mutant                    Release 1.3                            Release 1.4
========================  =====================================  ===============================
``packet_buffer.sv``      survived at twelve clients             caught by ``reset_pkt`` in
1311                                                             sign-off's mutant check, 30 of
                                                                 30 at twelve clients
``packet_buffer.sv``      not proved: sequential equivalence     not proved: invariant proved by
1169                      from resets all at once, no answer     induction with each reset free,
                          after 1,800 s                          comparison under it out of
                                                                 budget (1,802 s), control too
``egress_staging.sv``     not proved, as above                   not proved: invariant proved
112                                                              (PDR), comparison not run,
                                                                 control out of budget (402 s)
========================  =====================================  ===============================

The second attempt (``runs/mutant-proofs-2.rst``) runs on the open formal tools, since the
equivalence checker takes no assumed invariant. Its traces showed that a negative ``desc_ahead``
is reached in normal cut-through, and that a core reset alone during the enable handshake can
let the odu side copy a reset ``core_last``; the proved invariant says that the stale copy is
cleared before it is used. Sign-off's mutant check in the release runs caught 29 of 30 mutants at eight
clients (97%, control 17 of 20) and 30 of 30 at twelve (100%, control 17 of 20), with lines and
branches covered 99.30% and 98.16% at eight clients and 99.55% and 98.77% at twelve. The
eight-client draw's survivors are those of release 1.3: ``packet_buffer.sv`` 642 (proved
equivalent), ``egress_port.sv`` 115 (proved equivalent), 1169 and 112.

7. View correlation
===================

``make view-correlation`` timed every endpoint of each release layout as the views are timed and
subtracted sign-off's slack. The ranges over the register pins, in ps, are given beside release
1.2's (``runs/views-1.2.rst``, route-16 and c12-route-2).

======  ======  =====  ================  ================  ================  ================
Mode    Corner  Check  1.2, eight        1.4, eight        1.2, twelve       1.4, twelve
======  ======  =====  ================  ================  ================  ================
func    SS      hold   -0.15 to +1.70    -1.90 to +1.38    -0.45 to +1.59    -0.78 to +1.81
func    TT      hold   -0.17 to +1.11    -0.81 to +1.10    -0.30 to +1.14    -0.40 to +1.29
func    FF      hold   -0.17 to +0.95    -1.19 to +0.93    -0.21 to +1.15    -0.42 to +1.09
func    SS      setup  -19.20 to +1.73   -22.31 to +1.49   -22.39 to +3.04   -18.40 to +1.76
func    FF      setup  -9.58 to +0.69    -10.28 to +0.59   -10.32 to +1.35   -9.08 to +0.82
shift   SS      hold   -1.16 to +2.25    -1.90 to +5.14    -0.79 to +2.33    -1.09 to +2.46
shift   FF      hold   -0.69 to +1.63    -1.19 to +2.13    -0.46 to +1.16    -0.60 to +1.09
======  ======  =====  ================  ================  ================  ================

Over the hold endpoints near their margin the views agree within -0.12 to +1.05 ps at FF in both
configurations. The largest new figure, +5.14 ps in ``shift`` at SS at eight clients, falls on
scan inputs fed from scan input ports (four endpoints under 20 ps, +4.05 to +4.23 ps): the views'
sessions, like the late stage's before its fix, count the port budgets from the layout tool's own
reference register. The views do not yet take sign-off's registers, and an integrator's timing of
those paths reads up to 5 ps optimistic at SS in ``shift``.

8. Continuous integration
=========================

CI now runs the two configurations as two streams side by side, each pinned with ``taskset`` to
seven cores of its own and each step given seven threads, and each stream's status is checked on
its own (``make ci``; README, section Tests). Alone on the machine, ``.ci/run`` on a clean clone of
4d24655 with an empty home folder passed its 29 steps with exit 0 in 1,313 s:

=============================  ============  ====================================================
Stream                         Time (s)      Longest steps (s)
=============================  ============  ====================================================
Eight clients, 22 steps        1,310         bench 504, early 344, place 201, bench-clients 114
Twelve clients, 6 steps        1,311         bench 597, early 425, place 225, equivalence 44
=============================  ============  ====================================================

That is 22 minutes against the aim of about 20. Release 1.3's CI took 2,822 s beside two
sign-offs and 2,025 s when it landed, in series. The steps added in this release (the held cut's
test, the backlog rate's test and the reference sessions' test) take 47 s of the eight-client
stream. ``make test-ci`` on the release tree passed: with a failing step planted in the
twelve-client stream, CI failed while the eight-client stream passed:

.. code-block:: text

   ci: bijapur_gfp_c12:ci-planted-failure FAILED after 1 s
   ci: stream bijapur_gfp_c12 FAILED after 2 s
   ci: stream bijapur_gfp passed in 14 s
   ci: FAILED after 14 s
   ci: 6 passed, 1 failed, 1 skipped

9. Figures of both configurations
=================================

The table gives each configuration's figures against release 1.3's; the full list of targets is
in the README.

==================================================  ==============  ==============  ==============  ==============
Figure                                              1.3, 8          1.4, 8          1.3, 12         1.4, 12
==================================================  ==============  ==============  ==============  ==============
Setup, worst, func at SS, ps                        +26.9           +34.0           +41.3           +41.3
Hold, worst, ps                                     +7.2            +9.0            +7.5            +7.5
Hold-repair cells, um2 (share)                      50.4 (0.49%)    70.4 (0.69%)    109.4 (0.84%)   109.4 (0.84%)
Standard-cell area, um2                             10,208.7        10,220.7        12,972.1        12,972.1
Power, func at TT, sign-off workload, mW            95.95           95.94           101.91          101.91
Power, shift at TT, scan shift run, mW              8.43            8.44            9.63            9.63
Clock skew, worst, ps                               65.8            66.0            58.0            58.0
Insertion delay, core_clk at SS, ps                 296.6           297.0           287.3           287.3
Tree spread in shift, SS / FF, ps                   6.8 / 7.4       7.1 / 8.1       2.6 / 6.7       2.6 / 6.7
SLVT share of cells                                 4.48%           5.04%           4.81%           4.81%
Static IR drop, VDD / VSS                           1.00% / 0.81%   1.00% / 0.81%   1.00% / 0.83%   1.00% / 0.83%
==================================================  ==============  ==============  ==============  ==============

10. Open
========

* ``backlog`` at sixteen clients stays in ``signoff/pending``: a fixed loss, but a window of 890 ns
  and 7 frames in its later part, too short to judge (section 5).
* Mutants ``packet_buffer.sv`` 1169 and ``egress_staging.sv`` 112 stay unproved after two
  attempts (section 6).
* The crossing margin's hold uncertainty also pads the scan inputs of the crossing flops, about
  14 um2 at eight clients (section 3).
* The views' timer sessions count port budgets from the layout tool's own reference register,
  up to 5 ps optimistic on scan inputs in ``shift`` at SS (section 7).
* Macro-path figures rest on typical-only views and are estimates.
* The held-cut check infers the prefetch slot's state from port timing, and at 8 and 16 clients
  its cut lands on a late packet of the case's tail, with two or three candidates to spare.
