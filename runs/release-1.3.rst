.. -----------------------------------------------------------------------------
.. release-1.3.rst : release run of Bijapur-GFP 1.3, both configurations
.. -----------------------------------------------------------------------------

==============================
Release 1.3
==============================

Release 1.3 is commit c03c15c, for both configurations: the eight-client block ``bijapur_gfp``
and the twelve-client block ``bijapur_gfp_c12``. It moves the last hold repair onto the routed
layout, timed on sign-off's own extraction, and lowers the earlier repairs' margins so that the
hold cells that sign-off does not need are no longer placed (specification, section 10.2). The
RTL is release 1.2's (frozen at 7ea5bb2); the flow, its margins and the project's scripts
changed.

1. Sign-off
===========

On a clean checkout of c03c15c, with an empty build folder and an empty home folder, the two
configurations ran side by side, each with its sign-off under the release bars:

.. code-block:: text

   make signoff LEVEL=bijapur_gfp_c12 THREADS=8 SIGNOFF_ARGS=--release
   make signoff THREADS=8 SIGNOFF_ARGS=--release

``SIGNOFF_ARGS=--release`` makes the sign-off step of ``make signoff`` the command ``signoff run
signoff/NAME.toml -j 8 --release``. Each run built its configuration from the RTL to the GDS, ran
every check of the sign-off command under the release bars, ran the project's own scripts and
the targets, built the hand-off views and read them back, and compared the SPEF view with
sign-off's extraction net by net.

Both runs gave SIGNOFF PASS under the release bars with 30 checks passed and nothing open,
every own script passed, the targets script met 60 of 60 targets, the views were read back and
the SPEF view equalled sign-off's extraction at SS, TT and FF (65,030 nets at eight clients,
82,254 at twelve); each exited with 0. The eight-client run took 66 minutes and the twelve-client
run 80, side by side:

.. code-block:: text

   SIGNOFF PASS bijapur_gfp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS bijapur_gfp_c12: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   targets: PASS, 60 of 60 met, configuration bijapur_gfp
   targets: PASS, 60 of 60 met, configuration bijapur_gfp_c12

A first release run, on a clean checkout of 7a36607, the commit before, failed at eight clients,
though its sign-off gave SIGNOFF PASS with 30 checks under the release bars: the shift power
step stopped because the SPEF view that it now times did not exist yet (``make signoff`` runs
the own scripts before the views), and its target then failed, 60 of 61 met. The working tree
had held a view from an earlier ``make triage``, so the rehearsals did not show it. Commit c03c15c
makes the step wait for the view, and both configurations were run again from scratch; the
twelve-client run of 7a36607 was stopped when the fault was found. The final DEFs and netlists
of the release runs of c03c15c are byte for byte the rehearsals', and their targets tables
equal the rehearsals' but for the twelve-client shift power, 9.63 mW against 9.56: the
rehearsal's shift power had timed a SPEF view left from an earlier layout, the same fault.

The layouts are those of two rehearsal runs on the working tree at 414318f, ``make signoff
SIGNOFF_ARGS=--record`` for each configuration: route-20 at eight clients and c12-route-7 at
twelve. Each gave SIGNOFF PASS with 29 checks (the record check not applicable while recording),
every own script passed and 60 of 60 targets were met. Their figures are the rows of
``runs/signoff.csv``, against which the release runs' record check held them.

2. Hold repair by class and stage
=================================

The hold triage of each release layout is ``runs/release-1.3-triage.rst`` (eight clients) and
``runs/release-1.3-c12-triage.rst`` (twelve). The cells and area that each stage placed are given
below in um2, beside release 1.2's, whose cells the tree and global route stages placed alone.

================  ==================  ==================  ==================  ==================
\                 Eight clients                           Twelve clients
----------------  --------------------------------------  --------------------------------------
Class             1.2, cells / um2    1.3, tree / route   1.2, cells / um2    1.3, tree / route
                                      / late                                  / late
================  ==================  ==================  ==================  ==================
Domain crossing   97 / 7.9            47 / 60 / 5,        424 / 26.9          361 / 41 / 0,
                                      8.2 um2                                 31.4 um2
Macro pin         844 / 45.0          362 / 4 / 0,        1,002 / 49.2        554 / 20 / 0,
                                      17.2 um2                                27.0 um2
Scan hop          725 / 52.5          30 / 13 / 0,        3,733 / 266.6       338 / 26 / 0,
                                      3.1 um2                                 26.3 um2
Port              3 / 0.2             0                   107 / 7.8           0
Within a domain   759 / 36.6          310 / 122 / 0,      1,019 / 44.3        508 / 35 / 0,
                                      21.9 um2                                24.7 um2
All               1,809 / 142.2       440 / 199 / 5,      5,214 / 394.9       1,273 / 108 / 0,
                                      50.4 um2                                109.4 um2
Share of cells    1.38%               0.49%               2.97%               0.84%
================  ==================  ==================  ==================  ==================

Both configurations meet the aim of at most half of release 1.2's area: 50.4 um2 against 71 um2
at eight clients and 109.4 um2 against 197 um2 at twelve. The scan hops account for most of the
change. Before the tree stage's repair they sat at 12 to 16 ps of slack on placement estimates,
under release 1.2's shared margin of 14 or 16 ps, and each took one cell; the registers' margin
is now 10 ps (``runs/hold-area-1.2.rst``). No port endpoint took a cell, and the take-back of
port cells, whose timer sessions now source the timer hook as the triage's do, took none back in
either stage of either configuration.

Sign-off's worst hold slack by mode and corner, in ps:

=======  ======  ===================  ===================  ===================  ===================
Mode     Corner  1.2, eight clients   1.3, eight clients   1.2, twelve          1.3, twelve
=======  ======  ===================  ===================  ===================  ===================
func     SS      +40.1                +28.7                +34.6                +30.2
func     TT      +24.6                +16.8                +20.9                +16.4
func     FF      +9.8                 +8.9                 +11.5                +7.5
shift    SS      +19.0                +13.3                +23.1                +10.3
shift    TT      +21.6                +16.5                +16.7                +12.0
shift    FF      +9.8                 +7.2                 +6.9                 +7.5
=======  ======  ===================  ===================  ===================  ===================

3. The late stage
=================

The late stage ran on each trimmed layout in the working tree and again in the release runs.
At eight clients its first pass found five synchronizer first stages of the ingress FIFO's write
pointer (``u_ingress_fifo.g_wr_sync[0, 4 to 7].u_sync.stage1``) under the 7 ps margin, the lowest
at +5.22 ps in ``shift`` at FF, and put one buffer in front of each. The second pass found none
under the margin, with the worst at +7.51 ps, and no setup path under the guard:

.. code-block:: text

   pass 0: worst hold +5.22 ps in shift FF (output ports aside), worst setup +26.79 ps,
     5 cells to add, 0 to take back, 0 endpoints under the margin that no cell may pad
   pass 1: worst hold +7.51 ps in shift FF (output ports aside), worst setup +26.79 ps,
     0 cells to add, 0 to take back, 0 endpoints under the margin that no cell may pad

The pass's routing changed five nets and added five: the router reported no violation and no
wiring fault, the wire length went from 471,114 to 471,122 um and the vias from 664,314 to
664,339. At twelve clients the first pass found every register and macro pin at or above the
margin, the worst at +7.54 ps in ``func`` at FF, and the stage placed nothing. Each pass took
about a minute and a half: the extraction, six timer sessions side by side and the edit.

The stage's failures were seen once by hand on the twelve-client trimmed layout. With a margin of
12 ps and a limit of 10 cells (``make late-passes LATE_HOLD_MARGIN=12 LATE_HOLD_LIMIT=10``) it
stopped on the limit, and with a setup guard of 1,000 ps and a floor of 10 ps every endpoint
under the margin was refused for setup and each one under the floor failed the stage:

.. code-block:: text

   late hold: FAIL pass 0 would leave 187 late cells, over the limit of 10
   late hold: FAIL u_egress_staging.g_read_count[1].g_bit[4].u_sync.stage2$_DFF_P_/D at +7.60 ps
     in func FF, under the floor of 10.0 ps: setup +841.9 ps in func SS leaves no room for a cell

``make test-triage`` fails on a late cell whose endpoint the late stage's timing before its pass
put at +20 ps against its 7 ps margin.

4. Correlation
==============

``make correlation`` now times SS, TT and FF in both modes on the SPEF view. On release 1.2's
layouts, with their own margins, it gave the rules from which the margins of this release were
set (``runs/release-1.2-correlation.rst``, ``runs/release-1.2-c12-correlation.rst``,
specification section 10.2). On the release 1.3 layouts, with the margins now in use, it gave:

================  ==========================  ==========================
\                 Eight clients (route-20)    Twelve clients (c12-route-7)
----------------  --------------------------  --------------------------
Class             Margin, P90 at FF, rule     Margin, P90 at FF, rule
================  ==========================  ==========================
Within a domain   10, +1.1, 9                 10, +1.7, 9
Scan hop          10, +1.0, 9                 10, +1.1, 9
Domain crossing   11, +10.6, 18               16, +8.1, 16
Macro pin         17, +7.9, 15                15, +7.1, 15
Port              16, -0.3, 7                 14, +4.2, 12
Late stage        7, largest +3.8, 9          7, largest +1.7, 7
================  ==========================  ==========================

Two margins of the eight-client configuration fall short of the rule on its own new layout. The
crossings, repaired now to 11 ps in place of 16, sit nearer their margin, and those near it lose
more from the global route view (P90 10.6 ps against 3.9 on release 1.2's layout); the late
stage padded the five that sign-off would have put under 7 ps. The late stage's final view read
one scan hop in ``shift`` at SS 3.8 ps above sign-off (``u_gfp_encap.g_held[2].held_q[48]`` SI,
which signs off well above the margin), where release 1.2's layout gave at most 0.9 ps, so the
rule asks 9 ps. Sign-off's worst hold of the layout is +7.2 ps, above the floor of +4.2 ps, and
both stand as open items. The tables are ``runs/release-1.3-correlation.rst`` and
``runs/release-1.3-c12-correlation.rst``.

5. Figures of both configurations
=================================

The table gives each configuration's figures against release 1.2's; the full list of targets is
in the README.

==================================================  ==============  ==============  ==============  ==============
Figure                                              1.2, 8          1.3, 8          1.2, 12         1.3, 12
==================================================  ==============  ==============  ==============  ==============
Setup, worst, func at SS, ps                        +11.5           +26.9           +24.9           +41.3
Hold, worst, ps                                     +9.8            +7.2            +6.9            +7.5
Hold-repair cells, um2 (share)                      142.2 (1.38%)   50.4 (0.49%)    394.9 (2.97%)   109.4 (0.84%)
Standard-cell area, um2                             10,296.7        10,208.7        13,301.6        12,972.1
Power, func at TT, sign-off workload, mW            95.50           95.95           102.67          101.91
Power, shift at TT, scan shift run, mW              8.42            8.43            9.80            9.63
Clock skew, worst, ps                               69.1            65.8            58.1            58.0
Insertion delay, core_clk at SS, ps                 265.8           296.6           302.7           287.3
Tree spread in shift, SS / FF, ps                   10.5 / 11.5     6.8 / 7.4       4.5 / 4.9       2.6 / 6.7
SLVT share of cells                                 4.41%           4.48%           3.92%           4.81%
Static IR drop, VDD / VSS                           1.00% / 0.81%   1.00% / 0.81%   1.00% / 0.83%   1.00% / 0.83%
==================================================  ==============  ==============  ==============  ==============

The eight-client power in ``func`` rose by 0.45 mW, though the hold cells fell by 92 um2: the
setup step of the early repairs, with fewer hold cells on its paths, ended at +26.9 ps and kept
more of its upsized cells. At twelve clients it fell by 0.76 mW. Coverage, mutants, the bench's
figures, the scan chains and the four-state reset are release 1.2's, since the RTL and the
testbench did not change.

6. Continuous integration
=========================

``.ci/run`` on a clean clone of 7a36607 with an empty home folder passed: 26 steps, exit 0,
2,822 s of steps while both configurations' first release runs shared the machine with it. The
twelve-client steps through placement took 1,534 s of it, its bench, coverage and mutants check
748 s and its early sign-off run 446 s. The eight-client steps are release 1.2's but for the
extended bad-input tests of the triage (a late cell) and the correlation (both rules and an
empty late window). c03c15c adds one prerequisite to the shift power step, which CI does not run.
CI was not timed alone; the last landed run of release 1.2 took 1,932 s, so it does not hold the
twenty minutes that the plan asks for either way.

7. Open
=======

* Eight clients: the crossing margin (11 ps) and the late margin (7 ps) fall short of the rule
  measured on the release layout itself (18 and 9 ps), section 4. Sign-off's worst hold is
  +7.2 ps.
* The late stage's router violation check was not seen to fail; its count is the router's own
  report, which was empty on every pass.
* Mutants: packet_buffer 1169 and egress_staging 112 stay unproved; packet_buffer 1311 survives at
  twelve clients (``runs/c12-bench-1.rst``).
* ``signoff/pending``: ``bench_clients_n16_backlog`` and ``bench_clients_n16_stage_odd``, the
  sixteen-client runs, which are not built.
* Macro-path figures rest on typical-only views and are estimates.
* No view correlation (``make view-correlation``) was run on the release layouts.
* CI takes about half an hour, not twenty minutes (section 6).
