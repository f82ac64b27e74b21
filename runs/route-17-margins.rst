.. -----------------------------------------------------------------------------
.. route-17-margins.rst : hold margins of eight clients from every near endpoint
.. -----------------------------------------------------------------------------

======================================================
route-17: hold margins from every endpoint near margin
======================================================

1. Run
======

Run route-17 is the eight-client layout that the flow built at 8168fce, the first with each
repairing stage split into a setup step and a hold step. Its hold margins were measured again
with the hold correlation, which now times every endpoint with a hold path, repaired or not, in
both modes at TT and FF. Until this run it timed the hold-repaired endpoints alone, so a class's
loss rested on the endpoints that a repair had touched.

Copies of the flow's tree and global route databases (``4_cts.odb``, ``5_1_grt.odb``) and of the
final database with its extraction were timed by ``make correlation`` with ``CORRELATION_RUN``,
``CORRELATION_TREE_DB``, ``CORRELATION_ROUTE_DB``, ``CORRELATION_FINAL_DB``,
``CORRELATION_FINAL_SPEF`` and ``CORRELATION_SIGNOFF`` pointing at them. Sign-off's slack came
from ``signoff run signoff/bijapur_gfp.toml --only slack`` on the final DEF of the same layout,
which ended with these lines:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 294 s
   figures: period_ns=1 setup_slack_ns=0.010937 hold_slack_ns=0.007417
   SIGNOFF PARTIAL bijapur_gfp (not signed off): 1 passed

The correlation passed and wrote ``route-17-correlation.rst``, the tables by class, mode and
corner. Of about 30,000 endpoints timed in each mode, 12,845 were near their class's margin in
either view, and 111 of the scan hops and 142 of the endpoints within a domain among them carry
a hold cell.

2. Margins
==========

The rule of the specification, section 10.2, takes the largest loss from the global route view
to sign-off of the endpoints that this view leaves less than 20 ps above the margin, and adds
5 ps. The table below gives the count of those endpoints, the loss, the margin that the rule asks
for and the margin that the flow's settings gave this run, all in ps over sign-off's 10 ps hold
uncertainty.

================  ======  ========  ===========  ======  ===========  ===============
Class             Near    Loss, ps  Loss at      Rule    Now          Sign-off, worst
================  ======  ========  ===========  ======  ===========  ===============
Within a domain   675     10.3      FF           16      9            +9.6
Scan hop          10,980  7.1       FF           13      9            +7.4
Port              184     8.1       TT, shift    14      9            +12.6
Domain crossing   210     6.2       FF, shift    12      13           +13.6
Macro pin         265     15.1      FF           21      22           +17.4
================  ======  ========  ===========  ======  ===========  ===============

The loss within a domain is that of the D input of ``u_gfp_encap.s1_client_q[3]``, +25.2 ps in
the global route view and +14.9 ps in sign-off. The scan hops' is the scan input of
``u_egress_port.req_valid_q``, the ports' the chain head ``u_egress_staging.core_last[3][1]`` at
TT, the crossings' a synchronizer of ``g_odu_count[7]``, and the macro pins' the read address of
``u_egress_staging.g_mem[0]``.
The shared margin would have to rise from 9 to 16 ps, set by the endpoints within a domain. The
crossing and macro margins meet the rule. Hold itself is met: the worst sign-off slack of any
endpoint near the margin is +7.4 ps, a scan hop, so what falls short is the rule's 5 ps cushion.

Endpoints that only the tree view left near the margin lose more, up to 28.9 ps at the write data
of ``u_egress_staging.g_mem[1]``, whose clock pin the clock trim delays after both repairs. The
global route view puts each of them that loses more than 10 ps at least 21 ps above its margin,
and none signs off below +15.0 ps, so they set no margin.

3. Not done
===========

Only TT and FF were correlated; SS, where hold has most slack, was not. The rule takes a class's
largest loss, so one endpoint sets each margin, and the raise to 16 ps was not built: the view
before the global route stage's hold repair of this layout holds 582 scan hops and 197 endpoints
within a domain under 16 ps, against 6 and 129 under 9 ps. At about 0.08 um2 a cell, one cell on
each of those endpoints would add some 50 um2, 0.5% of the standard-cell area, to the 1.79% that
the hold cells take now. The settings are raised in a commit of their own. The full sign-off run of this
layout is recorded apart.
