.. -----------------------------------------------------------------------------
.. c12-route-3-margins.rst : hold margins of twelve clients from every near endpoint
.. -----------------------------------------------------------------------------

=========================================================
c12-route-3: hold margins from every endpoint near margin
=========================================================

1. Run
======

Run c12-route-3 is the twelve-client layout that the flow built at 8168fce, the first with each
repairing stage split into a setup step and a hold step. The configuration's crossing margin of
20 ps (hold uncertainty 21 ps) had been set from one crossing that no repair touched, timed by
hand in run c12-route-1, and the correlation of c12-route-2 covered the hold-repaired endpoints
alone. The hold correlation now times every endpoint with a hold path in both modes at TT and
FF.

Copies of the flow's tree and global route databases and of the final database with its
extraction were timed by ``make correlation LEVEL=bijapur_gfp_c12`` with the ``CORRELATION_*``
variables pointing at them. Sign-off's slack came from
``signoff run signoff/bijapur_gfp_c12.toml --only slack`` on the final DEF of the same layout,
which ended with these lines:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 404 s
   figures: period_ns=1 setup_slack_ns=0.057988 hold_slack_ns=0.006083
   SIGNOFF PARTIAL bijapur_gfp_c12 (not signed off): 1 passed

The correlation passed and wrote ``c12-route-3-correlation.rst``. Of about 38,000 endpoints timed
in each mode, 20,048 were near their class's margin in either view.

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
Within a domain   1,499   8.9       FF           14      9            +6.7
Scan hop          17,076  5.6       FF           11      9            +6.1
Port              182     5.5       FF, shift    11      9            +14.6
Domain crossing   478     9.1       TT, shift    15      20           +16.6
Macro pin         495     18.9      FF           24      22           +19.1
================  ======  ========  ===========  ======  ===========  ===============

The crossings lose at most 9.1 ps, both at a synchronizer's first stage (``g_odu_count[8]``) and
at ``u_egress_staging.odu_base[21]`` in ``shift`` at TT. The crossing that set the old margin, the
first stage of ``g_odu_link[1].u_req_sync``, lost 13.7 ps in c12-route-1 and loses 8.1 ps here.
A crossing whose capture register is neither a synchronizer nor an APB bridge register takes the
shared margin in the flow, and the 71 that the global route view leaves within 20 ps of that
margin lose at most 7.3 ps. The crossing margin can fall from 20 to 15 ps. The macro pins, set by the write address of
``u_egress_staging.g_mem[0]`` (+41.2 ps in the global route view, +22.3 ps in sign-off), need
24 ps against 22. The shared margin would have to rise from 9 to 14 ps, set by the D input of
``u_gfp_encap.s3_state_q[42]`` within a domain. Hold itself is met: the worst sign-off slack of
any endpoint near the margin is +6.1 ps, a scan hop.

Endpoints that only the tree view left near the margin lose up to 21.6 ps from the global route
view, but that view puts each of them that loses more than 10 ps at least 21 ps above its margin,
and none signs off below +20.7 ps, so they set no margin.

3. Not done
===========

Only TT and FF were correlated; SS was not. The rule takes a class's largest loss, so one
endpoint sets each margin, and the new margins were not built. The view before the global route
stage's hold repair of this layout holds 3,416 scan hops and 103 endpoints within a domain under
14 ps, against 15 and 43 under 9 ps. At about 0.08 um2 a cell, one cell on each of those
endpoints would add some 280 um2, 2.1% of the standard-cell area, to the 1.32% that the hold
cells take now, over the project's target of 3.0%. The settings are raised in a commit of
their own. The full sign-off run of this layout is recorded apart.
