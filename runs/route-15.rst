.. -----------------------------------------------------------------------------
.. route-15.rst : full sign-off with the margins by class and the hold hook
.. -----------------------------------------------------------------------------

==============================
Run route-15
==============================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in the working copy at 1318f30, with nothing
uncommitted. The command built the layout from the RTL to the GDS, ran every check of the sign-off
command, wrote ``runs/signoff.csv``, ran the project's own scripts and built the hand-off views.
The verdict was SIGNOFF PASS with 28 checks, and every own script passed. The run took
19 minutes.

.. image:: route-15.png

1. Change since route-14
========================

The layout tool's hold repair pads only the endpoints that miss their margin, through a hook in
``tools/`` that the tree and global route stages source. In route-14 it also padded endpoints
that met the margin, most behind long wires, and gave five chain heads a cell each although their
slack was above the port's margin in every view.

2. Results
==========

The three runs of this release's flow compare with release 1.0 as follows. Slack is sign-off's,
in ps, at the worst corner.

==========================  ===========  ========  ========  ========
Figure                      Release 1.0  route-13  route-14  route-15
==========================  ===========  ========  ========  ========
Hold-repair cells           5,633        1,464     1,999     1,505
Hold-repair area, um2       451.7        118.7     169.6     127.3
Share of cell area          4.27%        1.16%     1.65%     1.24%
Port-class cells            220          3         5         0
Worst setup                 +21.8        +18.4     +21.1     +19.5
Worst hold, FF              +4.2         +3.5      +7.4      +7.0
==========================  ===========  ========  ========  ========

Sign-off's hold slack was +25.8, +15.2 and +7.0 ps in ``func`` and +9.7, +12.1 and +7.0 ps in
``shift`` at SS, TT and FF. The worst is ``u_packet_buffer.fcs_q[7]`` at FF. No macro pin lies
below 10 ps at FF: of the 87 endpoints that do, all flop data or scan inputs, the largest loss from
the global route stage's view to sign-off, timed once by hand, was 4.0 ps. The worst at SS in
``shift``, +9.7 ps, is a chain head behind ``scan_in[15]``, which now takes no cell.

``make targets`` passed 28 of 28, the release's hold floor and hold-repair bar included. The
triage:

.. include:: route-15-triage.rst

``make correlation`` (route view, FF) gave a largest loss of 12.0 ps at a macro pin, 5.2 ps at a
domain crossing, 4.6 ps within a domain and 1.5 ps at a scan hop, within the margins of the
specification, section 10.2. The chains rule on the final layout passed with 13,961 of 14,445 hops
on one last clock buffer. Power was 96.36 mW in ``func`` (sign-off) and 8.63 mW in ``shift`` at TT
from the scan shift run's activity (``make power-shift``, 99.99% of pins annotated).

3. Open
=======

The correlation covers the hold-repaired endpoints, and the endpoints that sign-off puts below
10 ps were timed in the repair views by hand, once. Figures on macro paths rest on the macros'
typical views and are estimates.
