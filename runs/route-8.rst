.. -----------------------------------------------------------------------------
.. route-8.rst : hold margin against the hold-repair budget
.. -----------------------------------------------------------------------------

==============================
Run route-8
==============================

RTL 04a3279 at eight clients, routed with a hold margin of 20 ps in the flow's repair, to leave room
for the difference between the flow's timing and sign-off's. Hold was met with margin, but the
repair inserted 12,930 hold buffers of 985.6 um2, 9.29% of the standard-cell area, against the
specification's budget of 8%.

.. code-block:: text

   hold buffers 12930, 985.6 um2, 9.29% of standard cell area

Cause. Most hold endpoints are scan hops, which sit one flop apart with almost no logic, so every
picosecond of margin applied to all of them at once costs a buffer per hop.

Fix. The margin went back to 10 ps. The flow's routed hold is then 6.1 ps at FF, and route-9's
triage has the scan hops at 71% of the hold-repair area.

==============================  ========  ========
Figure                          route-8   route-9
==============================  ========  ========
Hold margin (ps)                20        10
Hold buffers                    12,930    4,352
Hold-repair area (share)        9.29%     3.62%
Functional hold at FF (ps)      +14.0     +6.1
Standard-cell area (um2)        10,609    9,985
==============================  ========  ========
