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

4. Targets
==========

Lines of the targets that ``make signoff`` wrote for each run (``checks/targets.txt``, by
``scripts/targets.py``) and of the final chains check (``checks/steps/check-chains-final.log``),
cut to the rows that the README's table of targets and results quotes. Eight clients, route-26:

.. code-block:: text

   target                                                           value      limit  result
   hold slack func SS, sign-off, ps                                 26.14        >=0  pass
   hold slack func TT, sign-off, ps                                 14.56        >=0  pass
   hold slack func FF, sign-off, ps                                  7.11        >=0  pass
   hold slack shift SS, sign-off, ps                                13.34        >=0  pass
   hold slack shift TT, sign-off, ps                                14.56        >=0  pass
   hold slack shift FF, sign-off, ps                                 7.11        >=0  pass
   setup slack func, worst of SS, TT and FF, sign-off, ps           20.72        >=0  pass
   cells of the final layout, taps and macros, without fill         89859          -  info
   SLVT cells, % of standard cells (5885)                            6.96       25.0  pass
   skew core_clk SS (17524 sinks), ps                               63.71         80  pass
   insertion core_clk SS, latest sink, ps                          303.98        350  pass
   tree spread SS in shift, ps                                       6.44         20  pass
   tree spread FF in shift, ps                                       8.12         20  pass
   utilization before placement, %                                  54.12  54.0+-0.5  pass
   utilization before placement, sign-off's, %                      51.94          -  info
   utilization of the layout, %                                     56.53          -  info
   utilization of the layout, sign-off's, %                         54.26          -  info
   static IR drop VDD, sign-off, %                                   0.93        3.0  pass
   static IR drop VSS, sign-off, %                                   0.87        3.0  pass
   power func TT, sign-off workload, mW (1.0: 96.53)               101.85          -  info
   power shift TT, scan shift run, mW (1.0: 8.71)                    9.88          -  info
   refill loop at the worst phase, no underrun, ns                  17.10     17.100  pass
   line coverage, %                                                 99.00         90  pass
   branch coverage, %                                               98.45         90  pass
   mutants caught, all, %                                           86.67         85  pass
   mutants caught, control logic, %                                 75.00         70  pass
   output setup slack func, worst corner, sign-off, ps              74.19        >=0  pass
   output setup slack shift, worst corner, sign-off, ps           5356.50        >=0  pass
   output hold slack func, worst corner, sign-off, ps               41.28        >=0  pass
   output hold slack shift, worst corner, sign-off, ps              37.35        >=0  pass
   port register skew, worst against its limit, %                    7.54        100  pass
   port delays after the trees, from reference pins, files              4          4  pass
   scan shift through every chain, chains                              16         16  pass
   four-state reset, runs without an unknown control output            11         11  pass
   targets: PASS, 60 of 60 met, configuration bijapur_gfp
   pass chains: 18804 scan flops in chains of 1175 to 1176, 4 lockup latches, 0 flops outside the chains
   info chains: 18060 of 18788 hops have both flops on the same last clock buffer

Twelve clients, c12-route-12:

.. code-block:: text

   target                                                           value      limit  result
   hold slack func SS, sign-off, ps                                 20.77        >=0  pass
   hold slack func TT, sign-off, ps                                 14.20        >=0  pass
   hold slack func FF, sign-off, ps                                  7.25        >=0  pass
   hold slack shift SS, sign-off, ps                                16.81        >=0  pass
   hold slack shift TT, sign-off, ps                                14.20        >=0  pass
   hold slack shift FF, sign-off, ps                                 7.25        >=0  pass
   setup slack func, worst of SS, TT and FF, sign-off, ps           25.99        >=0  pass
   cells of the final layout, taps and macros, without fill        118857          -  info
   SLVT cells, % of standard cells (10075)                           8.93       25.0  pass
   skew core_clk SS (23364 sinks), ps                               68.21         80  pass
   insertion core_clk SS, latest sink, ps                          345.66        350  pass
   tree spread SS in shift, ps                                       8.19         20  pass
   tree spread FF in shift, ps                                       5.82         20  pass
   utilization before placement, %                                  54.17  54.0+-0.5  pass
   utilization before placement, sign-off's, %                      52.37          -  info
   utilization of the layout, %                                     56.65          -  info
   utilization of the layout, sign-off's, %                         54.77          -  info
   static IR drop VDD, sign-off, %                                   0.94        3.0  pass
   static IR drop VSS, sign-off, %                                   0.84        3.0  pass
   power func TT, sign-off workload, mW (1.0: 96.53)               109.46          -  info
   power shift TT, scan shift run, mW (1.0: 8.71)                   11.65          -  info
   refill loop at the worst phase, no underrun, ns                  17.10     17.100  pass
   line coverage, %                                                 99.32         90  pass
   branch coverage, %                                               98.58         90  pass
   mutants caught, all, %                                           86.67         85  pass
   mutants caught, control logic, %                                 70.00         70  pass
   output setup slack func, worst corner, sign-off, ps              76.23        >=0  pass
   output setup slack shift, worst corner, sign-off, ps           5279.80        >=0  pass
   output hold slack func, worst corner, sign-off, ps               40.97        >=0  pass
   output hold slack shift, worst corner, sign-off, ps              37.72        >=0  pass
   port register skew, worst against its limit, %                   20.70        100  pass
   port delays after the trees, from reference pins, files              4          4  pass
   scan shift through every chain, chains                              16         16  pass
   four-state reset, runs without an unknown control output            11         11  pass
   targets: PASS, 60 of 60 met, configuration bijapur_gfp_c12
   pass chains: 24904 scan flops in chains of 1556 to 1557, 4 lockup latches, 0 flops outside the chains
   info chains: 23573 of 24888 hops have both flops on the same last clock buffer
