.. -----------------------------------------------------------------------------
.. route-25.rst : record runs of the mended packet buffer on the 54% outlines
.. -----------------------------------------------------------------------------

==============================
Runs route-25 and c12-route-11
==============================

Both configurations were built from the RTL of 010643f, with the tree stage's macro tap search of
``runs/route-23.rst``, on the outlines that the floorplan rule gives for that RTL (215.784 x
179.820 um at eight clients, 235.548 x 196.290 um at twelve). Each ran ``make signoff
SIGNOFF_ARGS=--record`` in a worktree at 2824cd1 with a build folder of its own. The layouts were
built once, at 9de390f; the sign-off and own scripts were run again at 2824cd1, whose testbench
adds the ``reset_pkt`` cut of ``runs/mutants-1.7.rst`` and whose layout inputs are unchanged, so
the layouts were taken from the build folder. A first twelve-client sign-off beside the
eight-client one was stopped by the machine running out of memory (the sign-off command's own
process, 10.5 GB, was killed); the runs below ran one beside the other only with nothing else
running. A first eight-client sign-off at 9de390f failed on the mutants alone, 25 of 30.

1. Stages
=========

The table below gives the late stage's own view and sign-off (worst corner).

=============================  ==================  ==================
Figure                         route-25 (8)        c12-route-11 (12)
=============================  ==================  ==================
starting utilization           54.07%              54.06%
setup, late stage, ps          +29.8               +35.8
hold, late stage, ps           +7.2                +7.0
setup, sign-off, ps            +29.8               +35.9
hold, sign-off, ps             +7.3                +7.4
hold cells                     1,595, 0.91%        1,843, 0.82%
late hold cells                4                   6
standard cells                 85,520              111,076
worst skew at SS, ps           64.9 (odu_clk)      75.6 (core_clk)
latest sink at SS, ps          303.1               348.7
tree spread SS / FF, ps        8.0 / 8.1           1.3 / 2.3
static IR drop VDD             0.92%               0.99%
power func TT, mW              101.94              109.71
DRC                            0                   0
mutants, all / control         26/30, 15/20        26/30, 14/20
=============================  ==================  ==================

The twelve-client latest sink stands 1.35 ps under its 350 ps limit and the skew 4.4 ps under 80;
both passed, with no margin to spare for a larger packet buffer.

2. Results
==========

Both gave SIGNOFF PASS, 29 checks passed, in both modes at SS, TT and FF. The views were built and
read back and the SPEF view equals sign-off's extraction at every corner. At twelve clients every
own script passed and the targets gave 60 of 60. At eight clients every own script passed but the
hold triage:

.. code-block:: text

   hold triage: FAIL port endpoint u_apb_bridge.hold_wdata[4]$_DFFE_PP_/D takes hold-repair cell
        hold12546 in the tree stage's hold step although that step's view gave it +28.4 ps, above its
        margin of 16.0 ps
   targets: FAIL, 59 of 60 met, configuration bijapur_gfp

The two cells sit on the flop's Q net, which feeds the next flop's scan input and, through an
inverter, both the flop's own enable path to its D pin and a crossing endpoint that needed the
delay. They are not on the path from ``apb_pwdata[4]``. The miss stands in ``signoff/pending`` as
``hold_triage_8``; a mend splits such a net so that only the branch whose endpoints need the delay
carries the cells, and needs a new layout.
