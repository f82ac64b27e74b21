.. -----------------------------------------------------------------------------
.. design_review.rst : review findings against the Bijapur-GFP plan
.. -----------------------------------------------------------------------------

==============================
Bijapur-GFP design review
==============================

The plan was reviewed before design work by working concrete cases through it and recomputing its
budgets. Each finding below is a fault shown by a failing case. The fix stands in the
specification, and a testbench run or a check covers it. Testbench runs are named by their
``+test`` argument.

1. Plan findings
================

The findings against the first plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Backlogged 65-byte packets with pFCS take six ingress beats each, so the ingress feeds
       only 92.4 Gb/s of frames, below the 103.7 Gb/s bar.
     - high
     - The specification states the ingress-fed rate and the lengths that reach the egress rate
       (178 bytes up with pFCS, 211 without, which corrects the plan's 193 and 209). The workload
       uses packets of 256 bytes and more.
     - ``workload`` against the bar, ``short`` against the formula
   * - R2
     - With twelve equal regions of 84 words, a 1,518-byte packet needs 96 words and is always
       dropped. A packet close to the region size is admitted only into an almost empty region,
       so its client idles.
     - high
     - A region holds the largest packet and its descriptor, the XOFF inflow and 256 bytes. The
       specification gives the largest packet per region size and the ``XOFF_WORDS`` setting.
     - ``region``, ``xoff``
   * - R3
     - A 1,500-byte descriptor whose ``ing_tlast`` comes on data beat 10, followed at once by the
       next packet, leaves no cycles for 84 pad words, and the core parses payload as
       descriptors. The padded frame also leaves with a valid FCS.
     - high
     - ``ing_tready`` falls while pad words are written. An error bit per FIFO word travels in
       flops beside the macros, and the frame's pFCS is inverted.
     - ``tlast``
   * - R4
     - A ``pkt_clk`` reset while a started frame lacks 54 words leaves the buffer waiting for them,
       and the next descriptor is stored as payload. A ``core_clk`` reset reaches the ingress only
       through a synchronizer, so ``ing_tready`` stays high for two or three beats.
     - high
     - Both sides of each two-clock structure form one reset group, and the port handshakes are
       forced at once. The port discards beats to the next ``ing_tlast``, the buffer drops the
       partial packet, and a started frame is completed with its pFCS inverted.
     - ``reset_pkt``, ``reset_core``, ``reset_odu``, ``reset_apb``
   * - R5
     - A 14 um channel less two 2 um halos leaves 10 um rows, which get no taps beside a macro and
       fail the tap rule. A four-way read mux cannot sit in two channels 47 um apart.
     - high
     - The channels are 18 um wide. Each pair's 2:1 mux sits at its channel's north end, and the
       final mux and register north of the banks.
     - CI early sign-off run (tap rule), floorplan check
   * - R6
     - A 3-word region with a wrap bit counts modulo 6, and its step from 5 to 0 changes three Gray
       bits, so the egress can sample a count two words ahead. Rounding regions to powers of two
       needs 76 words for fifteen small clients and one large one.
     - high
     - Free-running Gray word counts cross the boundary, and each side keeps a binary offset that
       wraps at the region size.
     - ``stage_odd`` with regions of 3, 5 and 9 words, and an assertion that a crossing count
       changes by at most one bit per source cycle
   * - R7
     - A client ramped from 10 to 40 Gb/s grows its staging region from 4 to 8 words with 3 words
       unread. The core uses the new size at once and the egress some cycles later, so 4 unwritten
       words leave as valid in mid-frame.
     - high
     - Regions change only while their client is disabled, and each staging region is sized for
       its highest rate. A region write for an enabled client is rejected.
     - ``resize``, up and down in mid-traffic with the stream checked word by word, and a
       rejected region write
   * - R8
     - A client served in two consecutive core cycles changes two bits of its Gray count 1,000 ps
       apart. Under a 1.0 ns bound with 80 ps of launch skew both changes can land in one
       sampling window, so the count jumps.
     - medium
     - Every crossing is bounded at 0.8 ns, derived in the specification.
     - sign-off sdc and constrained checks in ``func``
   * - R9
     - The scan flop keeps its hold check on D while ``scan_en`` is high. In ``shift`` a flop on
       the ``pclk`` tree at 120 ps feeding a synchronizer on the ``core_clk`` tree at 350 ps misses
       hold by about 120 ps at FF, on about 190 crossing bits.
     - medium
     - The four functional trees share one insertion delay within 20 ps at SS and FF. The rest is
       repaired and counted as domain crossings, without exceptions.
     - sign-off hold in ``shift`` at FF, triage domain-crossing row
   * - R10
     - The 50 ps macro clock offset at SS shrinks to about 28 ps at FF, while a macro input needs
       65 ps of hold, so an SLVT launching flop misses by about 1.5 ps.
     - medium
     - The offset stays, one small hold cell is budgeted per macro input, no flop that launches a
       macro input is SLVT, and macro clock pins count in the skew.
     - sign-off hold in ``func`` and ``shift`` at FF, triage macro-pin row
   * - R11
     - Regions are whole words, so the staging total summed before rounding came to 46 words. One
       client at ``RATE`` 61,604 and fifteen at ``RATE`` 262 need 16 + 15 x 3 = 61 words.
     - medium
     - The specification derives at most 61 of 64 words for 16 clients, and region writes beyond
       64 words are rejected.
     - ``resize``, rejected region write
   * - R12
     - The plan's 54% leaves out the keep-out, while sign-off's ``utilisation_pct`` counts it as
       core and reads about 51% for the same floorplan, so a check written against one figure
       fails the other.
     - medium
     - The specification and the floorplan check use the measure without the keep-out, and the
       README shows both.
     - floorplan check

2. Later findings
=================

The changes made after the first review were reviewed the same way. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - S1
     - A ``pkt_clk`` reset asserted asynchronously into the running core side's synchronous-reset
       FIFO read logic reaches some flops in one cycle and others in the next, so the read pointer
       and the words already read disagree.
     - high
     - Assertion is synchronized in the running domain as well. The running side stops using the
       crossing first, and the pointers are cleared after that.
     - ``reset_apb``, ``reset_pkt``, ``reset_core``
   * - S2
     - A backlogged client with 65-byte packets needs six buffer reads per frame, the descriptor
       included, for under five output words. With one read per cycle a picked client's started
       frame can find no word to send.
     - high
     - The next descriptor and first data word are prefetched in spare read cycles. A frame may
       start only once the descriptor is held and the first data word reaches its store in time,
       and idle frames are sent until then.
     - ``backlog``, 65-byte packets without pFCS with every buffer full, idle share held to the
       read port's limit and no underrun
   * - S3
     - A client disabled and enabled again with another staging region keeps the offsets and
       unread words of the old one, so the egress reads words it must not send.
     - high
     - Enable takes effect only after a handshake in which both sides load the region and clear
       their offsets, counts and synchronized copies.
     - ``stage_odd``, a client disabled with unread words and re-enabled with a smaller, moved
       staging region
   * - S4
     - An ``odu_clk`` reset clears the staging pointers but not the pick's fill, so after release
       the pick takes the emptied staging for full and the client underruns.
     - high
     - The pick's fill and in-flight counts are in the egress group, picks stop during its reset,
       and the core side stays in reset until words already picked are discarded.
     - ``reset_odu``

3. Layout findings in the runs
==============================

The findings that need a layout were shown by the runs below, recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Ref
     - Run and result
   * - R5
     - The early sign-off run of continuous integration passed the tap rule on the placed
       floorplan with 18 um channels, and the full runs on route-10 and route-11 passed placement.
   * - R8
     - The full runs on route-10 and route-11 passed the sdc and constrained checks in ``func``,
       with every crossing bounded at 0.8 ns. The tightest bound, ``core_rst_n`` to
       ``egr_data_valid``, had 10.4 ps to spare at SS in route-11.
   * - R9
     - route-2 missed shift hold by 430.7 ps at SS with unbalanced trees. After the trees were
       balanced from scan_clk, route-10 passed hold in ``shift`` at every corner, with a spread of
       24.2 ps at SS. With the clock trim on the routed database, route-11 spread 7.2 ps at SS and
       7.5 ps at FF, and its triage counted 218 domain-crossing endpoints with 27.1 um2 of hold
       cells.
   * - R10
     - route-11 passed hold at every corner in both modes, the worst being +5.7 ps at a staging
       memory's data input at FF. The buffer banks hang 49 to 50 ps ahead of their launching
       registers, the staging memories' write clocks 35 and 43 ps. The shallow pkt and odu trees
       have no net early enough, so the ingress FIFO's write clocks and the staging memories'
       read clocks arrive 0.4 to 18.8 ps after their launching registers, as does one FIFO read
       clock (20.1 ps). Hold repair covers those pins.
       The triage counted 399 macro-pin endpoints with 32.0 um2 of hold cells, within the 8%
       budget that all hold cells share (4.24%).
   * - R12
     - route-11's target check read 54.06% in the specification's measure before placement, and
       sign-off read 54.33% on the layout.

4. Findings of the first full pass
==================================

The first full sign-off pass and a reading of the design after it gave the findings below. The
runs of ``make bench-directed`` and ``make bench-clients`` are named by run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - F1
     - Started with every flop unknown, the placed netlist kept each reset group's request, drop
       and synchronizer flops unknown through every reset, because they formed a loop without a
       reset, and five APB reads never ended.
     - high
     - A local reset sets the request and clears the drop state on every edge, and the group's
       own clear waits for the release (specification, section 4.2).
     - four-state check on the RTL, eight random starts, the placed and the final netlists;
       ``reset_pkt``, ``reset_odu`` and ``reset_apb`` with a second reset in the drop state
   * - F2
     - A ``RATE`` of 65,535 written in mid-traffic to a client with a 4-word staging region set
       a 16-word target, and the staging writes overran 12 of the client's unread words.
     - high
     - The staging target is held to the client's staging region.
     - ``rate_region``
   * - F3
     - The refill loop was estimated at 17 to 19 ns against the 17 ns on which the staging target
       rested. Measured, it takes up to 14 ``odu_clk`` cycles (17.10 ns).
     - medium
     - The target drains 14 ``odu_clk`` cycles, and the region table follows (specification,
       sections 2.4 and 6.1).
     - ``refill_loop``, 8,255 loops through every clock phase with no underrun
   * - F4
     - The interface accepts 8 to 16 clients, but only 8 had been simulated.
     - medium
     - None needed in the design. The bench's own ingress check raced its driver on client 15's
       flush beat, and was corrected.
     - ``make bench-clients``: the workload, ``reset_pkt``, ``reset_odu`` and ``resize`` at 12
       clients and all twelve of sign-off's runs at 16; ``make bench-counts`` at 8, 12 and 16
   * - F5
     - Five mutants survived route-11's bench, one of them (``c2_valid`` in the encapsulator)
       observable through ``FRAME_CNT``.
     - low
     - Better bench checks, or a recorded proof of equivalence (``make mutant-proofs``).
     - ``stage_odd`` for ``c2_valid``; ``make mutant-proofs`` for ``packet_buffer.sv`` 642 and
       ``egress_port.sv`` 115. ``packet_buffer.sv`` 1169 and ``egress_staging.sv`` 112 stay
       survivors, with no answer from the checker (``runs/route-11.rst``)

5. Findings on the plan of release 1.1
======================================

A reading of the plan for recovering hold-repair area gave the findings below. Each is covered by
the run or check named.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - G1
     - A margin taken from two extractions of the final database misses the slack that the repair
       stage's estimate and the clock trim lose, so a margin cut to that figure can fail bank 1 at
       FF.
     - high
     - The loss is measured from the repair views (the tree stage's database on placement
       estimates, the global route stage's on global routes) to sign-off's slack, which includes
       the trim (specification, section 10.2).
     - ``make correlation``, against the final figures and sign-off's own slack
       (``runs/release-1.1-correlation.rst``); the hand-timed sign-off endpoints below 10 ps of
       route-13 (``runs/route-14.rst``); sign-off's slack check of the release run
   * - G2
     - Hold cells added in the clock trim stage would overlap fill and leave nets unrouted.
     - high
     - The trim only swaps masters within one footprint. Any insertion after routing would go to an
       ECO stage with incremental routing; none was needed, since no hold miss was left after
       routing.
     - ``flow/clock_trim.tcl``; sign-off's routing and DRC checks of the release run
   * - G3
     - A restitch after the tree stage's repair would leave hold cells driving old scan inputs.
     - high
     - The chains are restitched before the unrepaired database is written and before any hold
       repair, and the chain buffers that then drive nothing are removed.
     - ``flow/cts_finish.tcl``; ``make triage``, whose before column times the new hops
       (``runs/route-13.rst``)
   * - G4
     - The chains rule was checked only on the placed order, so a new order that dropped a lockup
       latch at a tree crossing would pass every check.
     - high
     - The chains rule also runs on the final layout in ``make signoff``, and checks that each
       lockup latch is clocked by the tree of the flop before it.
     - ``make check-chains-final`` and ``make test-check-chains-final``
   * - G5
     - Counting hops below zero, and judging the port target against zero, measure the margin
       rather than the fix.
     - low
     - The restitch's gain is counted against the repair margin, and the triage fails on a port
       cell at an endpoint whose slack before repair was above the port's margin.
     - ``runs/route-13.rst``; ``make triage`` and ``make test-triage``

6. Findings on the plan of the twelve-client configuration
==========================================================

A reading of the plan for the twelve-client configuration gave the findings below. Each is covered
by the run or check named.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - H1
     - The configuration's locked limits hold no outline goal, so sign-off would never bound its
       outline.
     - high
     - The RTL and the outline are frozen in one commit (79179cb) before the layout is closed.
       Up to release 1.6 the configuration's locked limits bounded the die at 37,761 um2 from that
       outline (until release 1.2 the configuration's own sign-off settings held that goal). The
       floorplan rule sized the outline again for the RTL of 24d17e2, to 236.196 by 196.830 um
       (46,490 um2), and the locked limits hold no die goal until that outline joins them at the
       next RTL freeze. The floorplan check holds the die to the outline, and the targets script
       holds sign-off's die area to it.
     - ``make check-floorplan LEVEL=bijapur_gfp_c12``; ``make test-check-floorplan`` and ``make
       test-targets``, which fail on a die off the outline; sign-off's goals check of
       ``bijapur_gfp_c12`` up to release 1.6
   * - H2
     - A client count set through a bench define makes the bench override a parameter, leaves
       sign-off's gate-level runs without it, and has equivalence, coverage and mutants read an
       eight-client RTL.
     - high
     - The top's default ``NUM_CLIENTS`` is the project define ``BIJAPUR_GFP_CLIENTS``, eight when
       undefined, set only by the configuration's design description. Synthesis, the equivalence
       reference and every bench build take the design's defines; the bench is built as it stands.
     - sign-off's design (no parameter override), bench, gatesim, rtl and equiv checks in
       ``runs/c12-route-1.rst``, where the bench read twelve clients from ``INFO``; the eight-client
       netlist came out byte for byte as before. Coverage and mutants at twelve clients were
       measured once the backlog run passed (row K1)
   * - H3
     - A timing fix that adds a stage to the refill pick or the egress path moves the refill loop
       past 14 ``odu_clk`` cycles and breaks the staging monitor's names.
     - high
     - No RTL change was needed: every clock group lies within 5% of its period after placement
       (core_clk -6.2 ps). A change of that kind would have been listed in ``signoff/pending``
       instead.
     - ``runs/c12-place-1.rst``; ``make bench-directed LEVEL=bijapur_gfp_c12``, whose
       ``refill_loop`` measured 15.878 to 17.100 ns with the staging monitor bound in
   * - H4
     - The locked benches instantiate ``bijapur_gfp``, so the configuration cannot have a top
       cell of its own.
     - low
     - The top cell stays ``bijapur_gfp``. The views take the level's name, and the integration
       notes (section 13) give the LEF size, ``INFO`` and held ``ing_xoff`` bits that tell the
       configurations apart, and what a chip holding both would rename.
     - ``make views test-views LEVEL=bijapur_gfp_c12``, which read back ``bijapur_gfp_c12.*`` with
       the cell ``bijapur_gfp``
   * - H5
     - The client-range runs covered four of the twelve bench runs at 16 clients, so a change
       generic in ``NUM_CLIENTS`` could break the others unseen.
     - low
     - ``make bench-clients`` runs all twelve at 16 through the project define, and ``make
       bench-counts`` runs all twelve at 8, 12 and 16.
     - ``make bench-counts``: 35 of 36 runs pass at 0aa7956; ``backlog`` at 16 fails and is
       listed in ``signoff/pending`` (``runs/bench-16.rst``)

7. Findings on the plan of release 1.2
======================================

A reading of the twelve-client configuration's first passes, their records and pending list, and
of the plan for release 1.2, gave the findings below. Each is covered by the run or check named.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - K1
     - The ``backlog`` run at twelve clients counts in its window the idle frames that staging
       held before requests began (47 words), and misses its bound (93.10% against 93.63%), so
       coverage and mutants at twelve clients are not measured. The reading rested on a probe
       that was not kept, and leaving out those words alone would still count the descriptor and
       first data word that the buffer read while requests were off (94.87%, above the read
       port's 94.58%).
     - high
     - The testbench leaves out, as it finds them in each run's egress streams, the words that
       a client delivers before its first frame byte and the bytes that those two reads supply
       to its first frame. The judged share must reach the bound and stay within the read port's
       limit, and the share with that work is still printed (specification, section 7.4). The
       bound, the 1,000 ns window and the case are unchanged.
     - ``make bench-backlog-probe``, whose probe reads the staging fill and the prefetch state
       at 8, 12 and 16 clients and must agree with what the testbench left out; ``backlog`` in
       sign-off's bench of both configurations and in ``make bench-counts`` (94.42% at 8
       clients, 94.14% at 12); sign-off's fault ``tests/cases/prefetch_stall.patch``, which
       costs 0.97 and 0.88 points and fails the run at both counts
   * - K2
     - ``make signoff`` fails on main for both configurations on a padded chain head, because
       the triage judges each repair against a view that the repair did not decide on, and a
       triage fed the repair's own report could never fail.
     - high
     - Each repairing stage repairs setup, writes its database, then repairs hold, and the
       triage times that database in each mode with sign-off's constraints and judges each port
       cell against the view of the repair that placed it, naming the cells that the setup step
       changed where it moved an endpoint under the margin. That view showed the cause of the
       padded heads: the flow's constraints time both modes at once, so the clock muxes take
       their slowest conditional arcs, and the repair saw up to 3 ps more on ports and on shift
       paths between trees than either mode. The hold repair now times each mode by its own
       constraints, one corner a mode. The repair's own timer still padded egress data ports
       that the triage's view put at +14.0 to +15.0 ps against the 14 ps margin at twelve
       clients, so each repairing stage now times its output ports in sessions of their own on
       the database between its steps, as the triage does, and takes back a new cell that
       drives only ports at or above the margin in every one of them.
     - ``make triage`` in ``make signoff`` of both configurations (``runs/release-1.2.rst``);
       ``make test-triage``, which fails on a delay cell on an endpoint 20 ps above the margin
       and on each missing view; ``runs/route-17.rst``, ``runs/c12-route-6.rst``
   * - K3
     - A crossing entry excuses some 300 raw-reset paths into the ingress port's registers that
       synthesis made out of the reset bypass at twelve clients.
     - low
     - The ``reset_sync`` bypass is one kept AO22 cell with an inverted select, as in
       ``clock_mux``. Under func's case analysis no raw reset reaches a register's data pin in
       either configuration, and both the twelve-client entry and the shared entry for
       ``core_rst_n`` into the core domain's registers, which matched nothing after the change,
       are gone.
     - sign-off's crossings check of both configurations, 18 of 18 (``runs/route-17.rst``)
   * - K4
     - The twelve-client crossing margin rests on one endpoint timed by hand, and the correlation
       compares repaired endpoints only.
     - low
     - ``make correlation`` times every endpoint with a hold path in both repair views and at
       sign-off, at TT and FF in both modes, and counts each class's endpoints that either view
       leaves within 20 ps of its margin. Each configuration's margins are set by the rule of
       the specification, section 10.2, from the endpoints that the global route view leaves
       near.
     - ``runs/route-17-margins.rst``, ``runs/c12-route-3-margins.rst``; ``make
       test-correlation``
   * - K5
     - The hand-off SPEF is the layout tool's extraction, not the one that sign-off timed, which
       gives 1.171 times sign-off's net capacitance at the median.
     - high
     - The SPEF view is written by sign-off's own extractor with its rules and equals sign-off's
       parasitics but for the date line, and the Liberty views are timed on it with the layout
       tool's timer set to sign-off's delay model, one corner a session.
     - ``make check-spef-view`` in ``make signoff``, net by net against sign-off's parasitics;
       ``make test-views``; ``runs/views-1.2.rst``
   * - K6
     - With the testbench's change held to the backlogged window, a mutant that survives at
       twelve clients could get no better test, since the bench already holds sign-off's twelve
       runs.
     - high
     - Checks are added to existing runs, with no new run and no bound relaxed: the ``resize``
       run also ramps from the top of the ``RATE`` range, and the ``tlast`` run gives every
       live client a ``RATE`` of its own and a ``RAMP`` write, after which no client's rate may
       move. A survivor that no check in the existing runs and cases can reach stays listed
       with its reason.
     - sign-off's mutants check of both configurations, 29 of 30 and 17 of 20 at each count,
       where the two ``idle_ctrl.sv`` survivors at twelve clients (lines 108 and 181) now fail
       ``resize`` and ``tlast``. The survivors that no existing run or case reaches are listed
       with their reasons in ``runs/c12-bench-1.rst``. ``make bench-counts`` at 8, 12 and 16
       clients. The twelve-client survivor at ``packet_buffer.sv`` line 1311 fails ``reset_pkt``,
       which now cuts a descriptor held in client 10's prefetch slot; sign-off's mutants check
       at twelve clients gives 30 of 30 (``runs/mutant-1311.rst``, ``make test-bench-held-cut``)

8. Findings on the plan of release 1.3
======================================

A reading of the plan for release 1.3, which moves the last hold repair onto the routed layout,
against release 1.2's records gave the findings below. Each is covered by the run or check named.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - L1
     - The project's figures of the final layout, the triage's and the correlation's among them,
       time the layout tool's own extraction, with 1.168 times sign-off's capacitance at the
       median net, so a late margin set from them would be about twice what the late stage
       needs, and the late cells would be judged on another view.
     - serious
     - The targets, the triage, the correlation's final view and the shift power time the SPEF
       view, sign-off's own extraction, and the late stage extracts each pass with the same
       extractor, rules and via resistances.
     - ``make correlation`` on release 1.2's layouts: the final view reads register and macro
       pins within -0.1 to +1.4 ps of sign-off (specification, section 10.2); the triage and
       targets of the release 1.3 runs (``runs/release-1.3.rst``)
   * - L2
     - The layout tool's hold repair pads endpoints already at its margin (``egr_data[83]`` at
       +15.0 against 14 ps, c12-route-6), so a late stage built on it would fail its own triage
       rule.
     - serious
     - The late stage picks its endpoints from its own timing before each pass, every endpoint
       under the margin in any mode and corner and no other, and puts one buffer in front of
       each. The triage judges every late cell against that timing and fails one whose endpoints
       it put at or above the margin.
     - ``make test-triage``, which fails on a late cell whose endpoint the timing before its pass
       put at +20 ps against 7; the triage of the release 1.3 layouts
   * - L3
     - A setup guard of zero in a view that reads SS setup up to 3 ps optimistic, checked before
       routing, could take the eight-client +11.5 ps path under zero at sign-off.
     - serious
     - The guard is that optimism plus 2 ps, rounded up (4 ps at eight clients, 5 at twelve).
       No cell goes on an endpoint whose setup slack less 25 ps is under it, setup is timed
       again on each pass's routed and extracted layout, and the pass's cells on a path that
       fell under the guard are taken back.
     - the late stage's report of each release 1.3 layout (``runs/release-1.3.rst``), and
       sign-off's setup slack
   * - L4
     - The agreement of -0.13 to +0.08 ps covers register pins at FF; output ports read up to
       45 ps apart, and the correlation and the triage do not time TT and SS alike.
     - serious
     - The late stage pads register and macro pins only and leaves output ports to the early
       repairs, which keep the shared margin for them. The late stage, the correlation and the
       triage time SS, TT and FF in both modes.
     - the correlation's late-stage row over every pin within 27 ps (``make test-correlation``
       for the rule); the triage tables of the release 1.3 runs, six sessions each
   * - L5
     - A stage that refuses a cell for setup and loops until nothing is under its margin cannot
       finish, and nothing caps its cells or checks its routing per pass.
     - serious
     - An endpoint refused for setup, or whose cell was taken back, is listed and never padded
       again. The stage adds cells in six passes at most, fails where it would leave more than
       500 cells, checks every pass's routing for router violations and wiring faults, and
       fails only on those or on an endpoint left under the floor of +4.2 ps.
     - ``flow/hold_late.py``; the late stage's report of each release 1.3 layout

9. Findings on the plan of release 1.4
======================================

A reading of the plan for release 1.4, which closes release 1.3's open list, against release
1.3's records gave the findings below. Each is covered by the run or check named.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - M1
     - The ``backlog`` share misses the read port's limit by a nearly fixed number of start-up
       words, so over a 1,000 ns window at sixteen clients a faultless design would fall under
       the bound, and ``stage_odd`` could not stop a 40-word region's client mid-frame.
     - high
     - The run also gives the rate over the window's later part, fitted by least squares, which
       a fixed loss does not move, at 8, 12 and 16 clients alike (specification, section 7.4).
       The case is unchanged, and every existing check stays. ``stage_odd`` at sixteen clients
       gives its 40-word client packets of 153 to 160 bytes.
     - ``make bench-counts`` and ``make bench-backlog-probe`` (``runs/bench-16.rst``):
       ``stage_odd`` passes at sixteen clients; ``backlog`` there is a fixed loss and stays open
       in ``signoff/pending`` for its window's length; ``make test-bench-backlog-rate``
   * - M2
     - Margins set by the rule would lower the shared margin that covers output ports and
       setup-critical registers to the port rule of 7 ps.
     - high
     - Only a margin short of its rule moves, and only upward. The shared margin of 16 ps
       (14 at twelve clients) stays.
     - the correlation of both release 1.4 layouts, every class's margin beside its rule
       (``runs/release-1.4.rst``, section 4)
   * - M3
     - The crossing loss follows the trees, not the margin, so an iteration can cycle; a higher
       late margin lifts every early rule, and nothing bounds the area.
     - high
     - The late view's optimism was traced first (``runs/late-view-1.rst``): the port budgets
       now count from sign-off's reference registers, and the late margin stays at 7 ps, at or
       above its rule of 6 and 7 ps. The one short margin, the crossings' at eight clients, rose
       once to 18 ps, its largest rule over releases 1.2 and 1.3, in one rebuild. The
       hold-repair share is held to 0.75% and 1.10%.
     - ``runs/release-1.4.rst``, sections 2 to 4: margins, rules, cells per class and stage
   * - M4
     - A proof from resets applied all at once leaves out the state in which ``egress_staging``
       line 112 differs, and a test of ``packet_buffer`` line 1311 that cuts the packet without
       checking client 10 kills nothing.
     - medium
     - ``reset_pkt`` also cuts a packet whose descriptor client 10's prefetch slot holds (client
       N - 2 below eleven clients), and checks that its frame never leaves, that the client's next
       frame follows within 10 us and that every later frame arrives whole and in order. For the
       two control mutants, an invariant of the original RTL is proved by unbounded induction with
       each reset free after the first, then assumed in the mutant's comparison, with a control
       refused under the same assumption.
     - sign-off's mutant check at twelve clients, 30 of 30 with line 1311 caught by ``reset_pkt``
       (``runs/mutant-1311.rst``), and ``make test-bench-held-cut``; ``make invariant-proofs``
       (``runs/mutant-proofs-2.rst``): both invariants proved and both false ones refused, but
       the comparisons and their controls ran out of their budgets, so lines 1169 and 112 stay
       listed with both attempts
   * - M5
     - Two CI streams of eight threads on 15 cores oversubscribe the machine, and a bare
       ``wait`` hides a failed stream.
     - medium
     - Two streams of seven threads, each pinned to cores of its own, each waited for by its
       own process and its status checked; with fewer cores each stream takes half.
     - ``make test-ci``, which plants a failing twelve-client step and sees CI fail; CI's run
       alone on the machine (``runs/release-1.4.rst``, section 7)

10. Findings on the plan of release 1.5
=======================================

A reading of the plan for release 1.5, which closes release 1.4's open list, against release
1.4's records gave the findings below. Each is covered by the run or check named.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - N1
     - A second seed repeats the same window, and windows that move the length pattern's phase
       by one packet reach 11 frames without covering it. With a stray of 1.5% over one repeat
       and a plant that misses by 0.11 points, a pooled figure can pass the fault or fail the
       faultless design.
     - high
     - The ``backlog_phases`` run repeats the window 32 times, four at each phase of the length
       pattern, fits one slope with an offset per window, and is judged against a resolution
       calibrated on pieces of the long windows at 8 and 12 clients; where the resolution is
       coarser than the stall's gap the figure cannot judge (specification, section 7.4).
     - ``make bench-backlog-phases`` (``runs/backlog-phases-1.rst``, ``runs/release-1.5.rst``,
       section 3): the figure fails the faultless design and passes the stall at every count,
       so sixteen clients are not shown and the pending row stays
   * - N2
     - The view correlation timed the final DEF with the layout's own constraints, while the
       delivered constraints were written once per mode at SS, and moving the change into
       ``constraints/`` would re-pad scan inputs and change both layouts.
     - high
     - The view sessions alone count the port budgets from sign-off's reference registers, and
       the constraints are handed over per mode and corner; the correlation times the
       delivered netlist, SPEF and constraints. ``constraints/`` is unchanged.
     - ``make views`` with its read-back of every reference register, ``make test-views`` and
       ``make view-correlation`` on both release layouts (``runs/view-budgets-1.rst``,
       ``runs/release-1.5.rst``, section 6): the final DEFs are release 1.4's, and +5.14 ps went
       to +2.02 ps
   * - N3
     - A lemma that the mutated expression keeps its value is refuted in reachable states for
       both mutants, and a control that merely differs in a reachable state cannot tell control
       from mutant.
     - medium
     - The original and the mutant are related register by register, equal but where the
       proved invariants allow them to differ, with outputs equal, by unbounded induction with
       each reset free. Each harness must refuse a false relation and a control whose
       difference reaches a port.
     - ``make relational-proofs`` and ``make test-relational-proofs``
       (``runs/mutant-proofs-3.rst``, ``runs/release-1.5.rst``, section 5)
   * - N4
     - A prefetch-slot probe in sign-off's bench would count mutants that no port shows, and
       cannot bind on a netlist.
     - medium
     - The probe is bound into a build of its own, beside the backlog probe, and sign-off's
       bench stays black-box.
     - ``make bench-held-cut-probe`` and ``make test-bench-held-cut-probe``
       (``runs/held-cut-probe-1.rst``): the slot holds the cut packet when the reset reaches the
       buffer at 8, 12 and 16 clients but is still ``PENDING`` as ``pkt_rst_n`` falls, so the
       target fails and is listed; sign-off's mutant figures are unchanged
   * - N5
     - The 57.5 mW figure includes the macros' Liberty power, to which sign-off adds 38 mW, and
       is release 1.0's.
     - medium
     - The functional power at TT is split on the release layouts with sign-off's extraction and
       workload activity, the macros' Liberty share apart as an estimate, and the integration
       notes give release 1.4's figures.
     - ``make power-breakdown`` and ``make test-power-breakdown`` (``runs/power-1.5.rst``,
       ``runs/release-1.5.rst``, section 8)
