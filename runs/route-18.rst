.. -----------------------------------------------------------------------------
.. route-18.rst : hold repair in sign-off's modes, both configurations
.. -----------------------------------------------------------------------------

==============================
Runs route-18 and c12-route-4
==============================

Both configurations were built at 97edfa0 with the hold repair in sign-off's modes (each mode's
own constraints and the class margins, a mode per corner), the margins of each configuration
from the hold correlation (shared margin 16 ps at eight clients and 14 ps at twelve), and the
layout tool's timer set to sign-off's delay model in the repairs and the timer figures. Each went
through ``make signoff SIGNOFF_ARGS=--record`` in a clean worktree, the twelve-client one at
3189e8c with the corrected backlog run (no layout input differs between the two commits).
Route-18 is the eight-client layout and c12-route-4 the twelve-client one.

1. Sign-off
===========

Both runs ended with SIGNOFF PASS, 28 checks at eight clients and 29 at twelve, where the planted
fault of the backlog run was caught:

.. code-block:: text

   SIGNOFF PASS bijapur_gfp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bijapur_gfp_c12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own script passed but the hold triage, and the targets therefore met 59 of 60 in each.

=======================================  ==============  ==============  ==============
Figure                                   route-16        route-18        c12-route-4
=======================================  ==============  ==============  ==============
Setup, func, worst corner                +29.5 ps        +22.0 ps        +29.0 ps
Hold, worst of both modes                +6.5 ps         +10.1 ps        +6.5 ps
Hold-repair cells                        2,096           1,818           5,204
Hold-repair area, share                  177.6 um2,      142.7 um2,      394.0 um2,
                                         1.72%           1.39%           2.96%
Power, func / shift (TT)                 96.73 /         95.48 /         102.67 /
                                         8.67 mW         8.42 mW         9.79 mW
=======================================  ==============  ==============  ==============

2. Hold repair by class
=======================

At eight clients the triage's classes compare with route-16 as follows, in cells and um2.

================  ===============  ===============  =====================================
Class             route-16         route-18         Cause
================  ===============  ===============  =====================================
Domain crossing   305, 25.1        98, 8.0          shift paths between trees no longer
                                                    carry the merged view's mux arcs
Macro pin         1,282, 65.9      845, 45.0        the same, on the macros' own trees
Scan hop          150, 11.0        728, 52.7        shared margin 9 to 16 ps
Port              2, 0.1           6, 0.4           shared margin 9 to 16 ps
Within a domain   1,391, 75.6      759, 36.5        the same mux arcs in func paths
================  ===============  ===============  =====================================

At twelve clients the scan hops take 3,741 of the 5,204 cells (267.1 um2): with the shared
margin at 14 ps, the 17,076 scan hops that the global route view leaves near it come under it in
thousands, where the scan hop class alone would need 11 ps.

3. Hold triage
==============

The triage failed on port cells in both runs (3 at eight clients, 18 at twelve on the egress data
outputs and the APB read data). Timed by the cells' first databases, the eight-client ones were
placed by the global route stage's setup step: ``u_ingress_port.beat_data[127]`` read +15.8 ps
in that step's view of both modes against the 16 ps margin, and +20.0 ps by sign-off's shift
constraints before the step and +20.2 ps after it without the cell. The setup step pads hold in
its own view, with a hold margin of 0 or 16 ps and with the hold-only option alike (a rebuild at
696f34b gave the same 40 and 32 cells). The flow now takes the setup step's hold cells out before
it writes the setup database (b21e10c), and the triage tells each cell's step by the first kept
database that holds it (0326264).

4. Not done
===========

The records of runs/signoff.csv written by these runs were not kept, since the layouts were
rebuilt with the setup step's hold cells taken out. No correlation was run on these layouts.
