.. -----------------------------------------------------------------------------
.. README.rst : table of layout and sign-off runs of Bijapur-GFP
.. -----------------------------------------------------------------------------

==============================
Runs
==============================

Every run that decided something is listed below, failed ones too. Slack is the worst of the
functional clock groups at SS in ps, setup with the 5% derates and the specified uncertainty.
Placement and tree figures use estimated parasitics, routed figures extracted ones. Hold is the
worst functional hold at FF unless the row says otherwise. Area is standard cells without taps,
fill or macros. Figures on macro paths rest on the macros' typical views and are estimates.

=========  ==========  ====  ===========  ========  ========  ===============  ========  =====  ========  ======
Run        RTL         N     Stage        WNS (ps)  TNS (ns)  Hold (ps)        Overflow  DRC    Area um2  Cells
=========  ==========  ====  ===========  ========  ========  ===============  ========  =====  ========  ======
trial-12   before      12    placement    -295.9    -49.2     +29.4 (SS)       n/a       n/a    n/a       86,156
           344347e
trial-8    344347e     8     placement    -16.2     -7.7      +32.2 (SS)       n/a       n/a    9,593 *   64,314
route-2    04a3279     8     detailed     +19.4     0         -430.7 shift SS  0         0      10,006    70,142
                             route
route-8    04a3279     8     detailed     +11.8     0         +14.0            0         0      10,609    78,598
                             route
route-9    04a3279     8     detailed     +14.1     0         +6.1;            0         0      9,985     70,029
                             route                            -43.7 shift SS
route-10   602fa69     8     detailed     +14.6     0         +7.7             0         0      10,694    73,932
                             route
route-11   41d25bd     8     clock trim   +8.1      0         +8.0             0         0      10,590    72,872
                             after route
route-12   24b77a8     8     clock trim   +19.1     0         +8.0             0         0      10,571    72,836
                             after route
release-   24b77a8     8     clock trim   +19.1     0         +8.0             0         0      10,571    72,836
1.0                          after route
route-13   24b77a8     8     clock trim   +18.4 s   0         +3.5 s           0         n/a    10,238    68,690
                             after route
route-14   24b77a8     8     clock trim   +21.1 s   0         +7.4 s           0         n/a    n/a       n/a
                             after route
route-15   24b77a8     8     clock trim   +19.5 s   0         +7.0 s           0         0      10,252    68,715
                             after route
release-   24b77a8     8     clock trim   +19.5 s   0         +7.0 s           0         0      10,252    68,715
1.1                          after route
c12-       45108d8     12    placement    -6.2      -0.07     +26.1 (SS)       n/a       n/a    12,956 *  84,727
place-1
c12-       45108d8     12    clock trim   -4.8 s    -0.005    +0.8 s shift FF  0         0      13,119    87,315
route-1                      after route
route-16   45108d8     8     clock trim   +29.5 s   0         +6.5 s           0         0      10,323    70,014
                             after route
c12-       45108d8     12    clock trim   +38.1 s   0         +7.5 s           0         0      13,171    87,842
route-2                      after route
route-18   7ea5bb2     8     clock trim   +22.0 s   0         +10.1 s          0         0      n/a       n/a
                             after route
c12-       7ea5bb2     12    clock trim   +29.0 s   0         +6.5 s           0         0      n/a       n/a
route-4                      after route
route-19   7ea5bb2     8     clock trim   +11.5 s   0         +9.8 s           0         0      10,297    n/a
                             after route
c12-       7ea5bb2     12    clock trim   +20.0 s   n/a       +6.9 s           n/a       n/a    13,288    n/a
route-5                      after route
c12-       7ea5bb2     12    clock trim   +24.9 s   0         +6.9 s           0         0      13,302    89,303
route-6                      after route
release-   7ea5bb2     8     clock trim   +11.5 s   0         +9.8 s           0         0      10,297    69,146
1.2                          after route
release-   7ea5bb2     12    clock trim   +24.9 s   0         +6.9 s           0         0      13,302    89,303
1.2 (c12)                    after route
route-20   7ea5bb2     8     late hold    +26.9 s   0         +7.2 s           0         0      10,209    67,681
                             after route
c12-       7ea5bb2     12    late hold    +41.3 s   0         +7.5 s           0         0      12,972    84,920
route-7                      after route
release-   7ea5bb2     8     late hold    +26.9 s   0         +7.2 s           0         0      10,209    67,681
1.3                          after route
release-   7ea5bb2     12    late hold    +41.3 s   0         +7.5 s           0         0      12,972    84,920
1.3 (c12)                    after route
route-21   7ea5bb2     8     late hold    +34.0 s   0         +9.0 s           0         0      10,221    67,982
                             after route
release-   7ea5bb2     8     late hold    +34.0 s   0         +9.0 s           0         0      10,221    67,982
1.4                          after route
release-   7ea5bb2     12    late hold    +41.3 s   0         +7.5 s           0         0      12,972    84,920
1.4 (c12)                    after route
release-   7ea5bb2     8     late hold    +34.0 s   0         +9.0 s           0         0      10,221    67,982
1.5                          after route
release-   7ea5bb2     12    late hold    +41.3 s   0         +7.5 s           0         0      12,972    84,920
1.5 (c12)                    after route
route-22   f041907     8     late hold    +34.0 s   0         +8.3 s           0         0      11,645    76,427
                             after route
c12-       f041907     12    late hold    +27.7 s   0         +7.0 s           0         0      15,076    96,594
route-8                      after route
release-   f041907     8     late hold    +34.0 s   0         +8.3 s           0         0      11,645    76,427
1.6                          after route
release-   f041907     12    late hold    +27.7 s   0         +7.0 s           0         0      15,076    96,594
1.6 (c12)                    after route
route-23   b31659b     8     late hold    +51.3 l   0         +7.1 l           0         0      11,668    77,365
                             after route
c12-       b31659b     12    late hold    +35.1 l   0         +7.0 l           0         0      15,121    97,200
route-9                      after route
route-24   9f9f735     8     late hold    +44.9 l   0         +7.6 l           0         0      11,660    77,234
                             after route
c12-       9f9f735     12    late hold    +12.0 l   0         +7.0 l           0         0      15,100    97,098
route-10                     after route
route-25   010643f     8     late hold    +29.8 s   0         +7.3 s           0         0      13,694    90,789
                             after route
c12-       010643f     12    late hold    +35.9 s   0         +7.4 s           0         0      18,038    117,071
route-11                     after route
route-26   24d17e2     8     late hold    +20.7 s   0         +7.1 s           0         0      13,666    89,859
                             after route
c12-       24d17e2     12    late hold    +26.0 s   0         +7.3 s           0         0      18,129    118,857
route-12                     after route
=========  ==========  ====  ===========  ========  ========  ===============  ========  =====  ========  ======

\* standard cells and taps together. s: sign-off's slack at its worst corner, from route-13 on.
l: the late stage's own view at its worst corner, on sign-off's extraction and constraints, where
sign-off was not run.

The cell counts include the taps and the eight macros, and leave out fill. trial-12 ran on the RTL
as it stood before the first RTL commit. The routed runs used the flow as committed with the clock
trees and routing (a2f8dce), each with the settings its record gives.

The records are:

* sizing.rst: trial-12 and trial-8, and the choice of eight clients
* route-2.rst: shift-mode hold across the clock trees
* route-8.rst: the hold margin and the hold-repair budget
* route-9.rst: the first routed pass, its targets, triage and first sign-off groups
* route-10.rst: the second routed pass and the first full sign-off run
* route-11.rst: ``make signoff`` from a clean checkout of aa3ba8c, SIGNOFF PASS, RTL freeze
* route-12.rst: ``make signoff`` at 6d69d21 after the reset-group and staging fixes, SIGNOFF PASS
  with every own script passing
* release-1.0.rst: ``make signoff`` and the release run on a clean checkout of e711dc3, SIGNOFF
  PASS with nothing open, and release-1.0-triage.rst, its hold triage by class
* power-shift-1.0.rst: the shift mode's power on release 1.0's layout from the scan shift run's
  activity, 8.71 mW at TT
* route-13.rst: the stale scan port delays behind the 220 port cells, and the chains restitched
  along the clock trees, with route-13-correlation.rst, the losses by class from which the margins
  were set
* route-14.rst: hold repair margins by class from the measured losses
* route-15.rst: ``make signoff`` at 1318f30 with the margins and the repair padding only the
  endpoints that miss them, SIGNOFF PASS, with route-15-triage.rst, its hold triage
* release-1.1.rst: ``make signoff`` and the release run on a clean checkout of aa92351, SIGNOFF
  PASS with nothing open, against release 1.0 by hold class, with release-1.1-triage.rst and
  release-1.1-correlation.rst
* correlation-1.0.rst: hold slack lost between the flow's two repair views and the final figures of
  release 1.0, by class, with release-1.0-correlation.rst, its table, and the final figures held
  against sign-off

* c12-place-1.rst: the placed timing of the twelve-client configuration, by group
* c12-route-1.rst: the first full pass of the twelve-client configuration, ``make signoff``,
  SIGNOFF FAIL with its misses listed in ``signoff/pending``; its slack in the table is the reset
  arc to ``egr_data_valid``, and its register paths' worst is +20.5 ps
* c12-route-2.rst: the second full pass, with the reset arc's pins at the north-east corner and
  margins from each configuration's measured loss; timing met in both modes at every corner, the
  backlog run at twelve clients open, with c12-route-2-correlation.rst, its hold correlation
* route-16.rst: the eight-client configuration signed off again with the same pin plan and
  margins, SIGNOFF PASS, against release 1.1
* views-1.2.rst: the hand-off views of route-16 and c12-route-2 against sign-off's extraction and
  timing, the SPEF view taken from sign-off's extractor, and the twelve-client views read back
* route-17.rst: both configurations with the reset bypass a kept cell and the repairs split into
  setup and hold steps, the crossings that went, and the port cells that the triage failed against
  the repairs' own views
* route-17-margins.rst and c12-route-3-margins.rst: the hold margins of each configuration from
  every endpoint near its class's margin, at TT and FF in both modes, on the layouts built at
  8168fce, with route-17-correlation.rst and c12-route-3-correlation.rst, their tables
* c12-bench-1.rst: the backlog run at twelve clients diagnosed and its window corrected, the
  planted fault that the run must catch, and coverage and mutants of both configurations, with
  the survivors and their reasons
* mutant-1311.rst: the ``reset_pkt`` run's cut of a descriptor held in client 10's prefetch slot,
  its planted fault, and sign-off's mutants of both configurations before and after
* mutant-28-96.rst: a sixth ``reset_pkt`` cut on client 1 beside client 3's two waiting packets,
  which kills the eight-client survivor at ``packet_buffer.sv`` line 1377, and a disable sweep
  that reached the survivor at line 1565 and showed it unobservable at the ports
* route-18.rst: both configurations with the hold repair in sign-off's modes (route-18 and
  c12-route-4), SIGNOFF PASS, the hold triage failing on port cells of the setup step
* route-19-correlation.rst and route-19-triage.rst: the eight-client layout with the setup step's
  hold cells taken out and each mode's port reference pins from its own corner, SIGNOFF PASS with
  every own script passing
* release-1.2.rst: the release run of both configurations at 45fe4da, SIGNOFF PASS and the
  release bars for each, with release-1.2-triage.rst and release-1.2-c12-triage.rst, their hold
  triage, and release-1.2.png, the eight-client routed layout
* c12-route-6.rst: the twelve-client port cells that the hold repair padded above the margin
  (c12-route-5) and their take-back, SIGNOFF PASS with every own script passing, with
  c12-route-6-triage.rst, its hold triage, and c12-route-6.png, its routed layout

* hold-area-1.2.rst: release 1.2's hold-repair cells by class, stage and sign-off hold slack, and
  the cells that a repair on the routed layout could take back, the reason for release 1.3's late
  stage, with release-1.2-correlation.rst and release-1.2-c12-correlation.rst, the correlation of
  release 1.2's layouts at SS, TT and FF on the SPEF view, from which its margins were set
* release-1.3.rst: the rehearsals route-20 and c12-route-7 at 414318f, a first release run at
  7a36607 that failed on the shift power step, and the release run of both configurations at
  c03c15c, with the late hold stage, by class and stage against release 1.2,
  with release-1.3-triage.rst, release-1.3-c12-triage.rst, release-1.3-correlation.rst and
  release-1.3-c12-correlation.rst, and release-1.3.png, the eight-client routed layout
* bench-16.rst: the backlog and stage_odd runs at sixteen clients, the rate over the backlogged
  window's later part judged at 8, 12 and 16 clients, stage_odd passing at 16 and backlog open
  there for the later part's length, and the planted fault at each count
* backlog-phases-1.rst: the phased backlog figure, 32 windows entered four times at each phase
  of the packet lengths, its calibration at 8 and 12 clients, and its runs at 8, 12 and 16
  clients, which fail the faultless design and pass the stalled prefetch, so that sixteen clients
  are not shown
* late-view-1.rst: the late view's 3.8 ps optimism on a scan input traced to the port budgets'
  reference registers and a clock mux's slew, its fix, and the late stage failing on a planted
  router fault, with late-view-1-correlation.rst and late-view-1-c12-correlation.rst, the
  correlation of release 1.3's layouts after the fix
* power-1.5.rst: the functional power of both release layouts at TT split by clock domain, unit
  and class, with the registers' clock pins apart, the clock gates' coverage, the total against
  sign-off's and the three largest recoverable parts
* mutant-proofs-2.rst: the second proof attempt for the control mutants at ``packet_buffer.sv``
  line 1169 and ``egress_staging.sv`` line 112, invariants proved by induction with each reset
  free, and the comparisons under them that ran out of their budgets
* mutant-proofs-3.rst: the third attempt at the same two mutants, a relation between the two
  copies proved for ``egress_staging.sv`` line 112 and by hand for ``packet_buffer.sv`` line 1169,
  with the controls refused and the buffer's false relation still open
* release-1.4.rst: the rehearsals route-21 and c12-route-7 and the release run of both
  configurations at 4d24655, with the margins beside their rules, the hold cells by class and
  stage, the sixteen-client figures, the mutants, the view correlation and CI's time, with
  release-1.4-triage.rst, release-1.4-c12-triage.rst, release-1.4-correlation.rst and
  release-1.4.png, the eight-client routed layout
* held-cut-probe-1.rst: a probe of the prefetch slot at ``reset_pkt``'s held cut at 8, 12 and
  16 clients, the slot still ``PENDING`` as ``pkt_rst_n`` falls and ``HELD`` when the reset reaches
  the buffer, the margin over the cut's beat, and the probe's planted failures
* view-budgets-1.rst: the hand-off views' port budgets counted from sign-off's reference
  registers, picked per mode and corner, the constraints written per corner, and the view
  correlation of both release 1.4 layouts on the delivered views, the +5.14 ps in ``shift`` at SS
  down to +2.02 ps and the remaining 0.9 ps on scan inputs traced to the clock mux's slew

* release-1.5.rst: the release run of both configurations at 4c5ff02 on release 1.4's layouts,
  with the phased backlog figure at 8, 12 and 16 clients, the held cut's probe, the mutants'
  three attempts, the views' correlation on the delivered views, the power breakdown's summary,
  the late stage's router check on the planted short and CI's time

* faults-1.6.rst: the three RTL faults of release 1.5 (the short-packet rate of one or two live
  clients, a jump in one client's deficit, the first packet after a reset), their causes and
  mends, and the runs of ``make bench-directed`` that fail before and pass after
* mutants-1.6.rst: sign-off's mutant survivors on release 1.6's RTL, the tests that kill three of
  them and the reasons for the others
* release-1.6.rst: the record runs route-22 and c12-route-8 at f041907, the release run of both
  configurations, the starting utilization listed open, the chains check through clock
  inverters, and CI's time, with release-1.6.png, the eight-client routed layout
* fixed-lengths-1.rst: the nine directed runs of fixed packet lengths on the RTL of 157b0a8, the
  short-packet rate from 64 bytes down to 1 and the drops of 16 and 1-byte packets, which fail at
  8 and 12 clients and, for burst_16, at 16
* bench-17.rst: the backlog run on the buffer with three prefetch entries, three frames read ahead
  left out of the share, the later part from every client's first idle frame, the probe's
  read-ahead check, the planted stall and sign-off's bench at both levels
* route-23.rst: both configurations on the outlines that the floorplan rule gives for release
  1.6's RTL (route-23 and c12-route-9), starting at 54.06% and 54.12%, their stages against
  release 1.6, a macro clock pin 116 ps ahead of its tree at twelve clients traced to the tree
  stage's tap search, and the layouts after its mend (route-24 and c12-route-10)
* mutants-1.7.rst: sign-off's mutant survivors on the buffer with three prefetch entries, the
  ``reset_pkt`` cut behind three waiting packets that kills two of them at eight clients, and the
  reasons for the others
* route-25.rst: the record runs route-25 and c12-route-11 of the mended packet buffer on the
  outlines sized for 54%, both signed off, the eight-client hold triage listed open, the thin
  twelve-client insertion margin, with route-25.png, the eight-client routed layout
* faults-1.7.rst: the causes of the short-packet rate and of the drops of one- and two-beat
  packets, the traces and scratch runs behind the mends, the timing of the chooser, and the
  directed runs before and after
* route-26.rst: the inconclusive equivalence of route-25's netlists traced to the first-word
  read past the end of its stores, the mend, and the record runs route-26 and c12-route-12 on the
  outlines sized again for the mended RTL, both signed off with every own script passing, the
  lines of their targets that the README's table quotes, with route-26.png, the eight-client
  routed layout

``signoff.csv`` holds the main figures of both configurations from the sign-off runs with
``--record`` on the layouts of route-26 and c12-route-12 at 1a23c80 and 8032e0e. It is written by
the sign-off command with ``--record`` (``make signoff SIGNOFF_ARGS=--record``), and later full
runs are held within 2% of it.
