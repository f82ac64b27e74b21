.. -----------------------------------------------------------------------------
.. route-17.rst : both configurations with the kept reset bypass
.. -----------------------------------------------------------------------------

==============================
Runs route-17 and c12-route-3
==============================

Both configurations were built with ``make final`` at 8168fce, which carries the reset bypass as a
kept AO22 cell (7ea5bb2) and the repairs split into a setup step, a saved database and a hold step
(8168fce). Route-17 is the eight-client layout and c12-route-3 the twelve-client one. The
eight-client layout went through ``make signoff`` in a clean worktree at ce7e740, and the
twelve-client one through ``signoff run --only crossings`` and ``make triage``. Their hold
correlation and the margins that it gives are recorded apart (``route-17-margins.rst``,
``c12-route-3-margins.rst``).

1. Reset bypass
===============

With the bypass a kept cell, func's case analysis stops the raw resets at each synchronizer's
mux. Sign-off's crossings check of c12-route-3 found no path from ``core_rst_n`` or ``pkt_rst_n``
to the ingress port's registers, where c12-route-2 had 306, and it failed two entries as matching
nothing: the twelve-client entry for those registers and the shared entry for ``core_rst_n`` into
the core domain's registers, which synthesis's own bypass mux had also fed. Both entries were
removed (ce7e740 and 420d46d), and crossings then passed 18 of 18 at twelve clients.

.. code-block:: text

   FAIL  crossings    18 of 19 items passed, 99 s
           fail other/core_rst_n: core_rst_n, u_regfile.*, u_packet_buffer.*, ... matches no crossing
   PASS  crossings    18 of 18 items passed, 85 s

2. Sign-off of route-17
=======================

Every check but two passed: crossings, on the stale shared entry above, and the record, whose
``excepted_endpoints`` fell from 8,844 to 828 with the raw reset paths gone. Setup was +10.9 ps
and hold +7.4 ps. The bench's backlog share at eight clients was 93.96% against 93.74%.

3. Hold triage against the repairs' own views
=============================================

The triage timed each stage's database between its setup and hold step with sign-off's
constraints, and failed on port cells that those views put above the 9 ps port margin: two chain
heads in the global route stage's repair of route-17 (+9.9 and +11.4 ps) and one in the tree
stage's repair of c12-route-3 (+9.0 ps against 9.0). The last one was timed by hand in the
repair's own setting on the same database:

================================  =============================  =============================
Figure, ps                        Flow constraints, both modes,  Shift constraints, SS alone
                                  SS and FF
================================  =============================  =============================
Reference pin arrival (launch)    308.96                         308.30
``u_core_clk_mux`` late arc       20.33                          19.50
Its pad buffer, late              31.63                          29.50
Capture clock arrival             359.40                         356.43
Hold slack                        +6.70                          +9.01
================================  =============================  =============================

The flow's constraints time both modes in one set with ``test_mode`` and ``scan_en`` free, so the
clock mux takes the slowest of its conditional arcs. Where launch and capture do not share the
mux, as from a port against a reference pin, the repair saw up to 3 ps more than either mode.
The hold repair now times each mode by its own sign-off constraints, one corner a mode (the
hold repair in sign-off's modes, specification section 10.2).

4. Not done
===========

The twelve-client layout did not go through the full sign-off run, and neither layout was
recorded.
