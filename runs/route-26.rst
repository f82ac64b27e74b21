.. -----------------------------------------------------------------------------
.. route-26.rst : record runs after the first-word read mend
.. -----------------------------------------------------------------------------

==============================
Runs route-26 and c12-route-12
==============================

1. Equivalence of route-25's netlists
=====================================

CI on 5386176, a clean clone holding the layouts' inputs of route-25 and c12-route-11, failed only
at its two equivalence steps, the placed netlist against the RTL with scan held off. Both ended
without a verdict when the search for a relation between the two designs' registers ran out of its
1,800 s budget, at eight clients with 15,333 compare points differing under the registers paired
by name. A budget of 5,400 s gave the same result. The checker's lines are kept in
``tools/equivalence_runs.rst``.

The registers that synthesis left out were those of release 1.6, which proved in 14 s, and 24 more
bits of the descriptor rewrite's event register, so dropped registers were an unlikely cause.
Synthesis warned of one new read past the end of an array, in ``rtl/gfp_encap.sv``. The
encapsulator's first-word stores are read by the 2-bit store index ``s4_store_q``. Index 3 never
occurs, but the reference gives x there, and the check, which lets an x of the reference take any
value, then needs the netlist to agree for every value of it in states where the index is 3. Such
states cannot be ruled out without an invariant that reaches back through the packet buffer's
store indices, which have no reset, so no relation was found.

The read now takes store 2 at index 3 (24d17e2), which changes no state that occurs, and the
warning is gone. The scratch checks below used the equivalence job of CI, with the reference built
from the RTL of 24d17e2.

======================================================  =============  =======
Candidate                                               Result         Time
======================================================  =============  =======
synthesized netlist, eight clients                      proved equal   17 s
placed netlist of ``make final`` at 1a23c80, eight      proved equal   23 s
placed netlist of ``make final`` at 1a23c80, twelve     proved equal   35 s
======================================================  =============  =======

CI on 8032e0e then passed both equivalence steps in 26 and 34 s. The job's setting for registers
without reset that 5386176 had tried was taken back, since the default proves.

2. Layouts
==========

Synthesis of the mended RTL gave 75,164 cells at eight clients (76,903 before) and 100,280 at
twelve (97,970). On route-25's outlines these started at 53.75% and 54.43%, so the floorplan rule
sized both again: 215.136 x 179.280 um at eight clients and 236.196 x 196.830 um at twelve
(specification, section 9.1). Both were laid out by ``make final`` at 1a23c80 and signed off by
``make signoff SIGNOFF_ARGS=--record`` in the same worktree, the eight-client run beside the
twelve-client one, and CI on 8032e0e beside the last 20 minutes of the twelve-client run.
8032e0e, at which the twelve-client run started, changes only the specification's text.

The table below gives the late stage's own view and sign-off (worst corner) against route-25 and
c12-route-11.

=============================  ============  ============  ============  ============
Figure                         route-25      route-26      c12-route-11  c12-route-12
=============================  ============  ============  ============  ============
starting utilization           54.07%        54.12%        54.06%        54.17%
setup, late stage, ps          +29.8         +20.8         +35.8         +25.9
hold, late stage, ps           +7.2          +7.1          +7.0          +7.2
setup, sign-off, ps            +29.8         +20.7         +35.9         +26.0
hold, sign-off, ps             +7.3          +7.1          +7.4          +7.3
hold cells                     1,595, 0.91%  1,527, 0.90%  1,843, 0.82%  1,769, 0.79%
late hold cells                4             0             6             1
standard cells                 85,520        84,605        111,076       112,849
worst skew at SS, ps           64.9          63.7          75.6          68.2
latest sink at SS, ps          303.1         304.0         348.7         345.7
tree spread SS / FF, ps        8.0 / 8.1     6.4 / 8.1     1.3 / 2.3     8.2 / 5.8
static IR drop VDD             0.92%         0.93%         0.99%         0.94%
power func TT, mW              101.94        101.85        109.71        109.46
DRC                            0             0             0             0
mutants, all / control         26/30, 15/20  26/30, 15/20  26/30, 14/20  26/30, 14/20
=============================  ============  ============  ============  ============

The starting utilization is the targets' reading before placement. The twelve-client latest sink
stands 4.3 ps under its 350 ps limit, and the worst skew (``core_clk``) 11.8 ps under 80.

3. Results
==========

Both gave SIGNOFF PASS, 29 checks passed, in both modes at SS, TT and FF. The views were built and
read back, and the SPEF view equals sign-off's extraction at every corner. Every own script passed
at both levels and the targets gave 60 of 60 at each.

.. code-block:: text

   hold triage: PASS, 1527 hold-repair cells, 1329 endpoints
   targets: PASS, 60 of 60 met, configuration bijapur_gfp
   targets: PASS, 60 of 60 met, configuration bijapur_gfp_c12

The hold triage of route-25 failed on two tree-stage cells on the Q net of
``u_apb_bridge.hold_wdata[4]``, which reached a port endpoint through the flop's own enable path.
The flow is unchanged, and this layout has no such cell, so its row left ``signoff/pending``. The
tree stage's hold step can still pad a shared net above a port endpoint's margin in a later
layout, and the triage will then fail it again.

The mutant draw gave the same counts as on route-25 and c12-route-11, and the twelve-client
control figure is again exactly at its 70% limit. The directed runs of ``runs/faults-1.7.rst``
passed at both levels within ``make own-scripts``, and their figures stand as measured on the RTL
of 010643f, whose behaviour the mend does not change.
