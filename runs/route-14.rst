.. -----------------------------------------------------------------------------
.. route-14.rst : hold repair margins by class
.. -----------------------------------------------------------------------------

==============================
Run route-14
==============================

``make final THREADS=8`` with the margins of 3e792c1 in the working copy, then
``make triage targets`` and ``signoff run --only slack``.

1. Margins from the measured loss
=================================

``make correlation`` on route-13 (its table is route-13-correlation.rst) timed every hold-repaired
endpoint in the two repair views of the flow and took its final slack. For the endpoints that
sign-off put below 10 ps at FF, which the triage does not list because no repair touched them, the
same views were timed once by hand against sign-off's own slack. The largest loss from the global
route stage's view to sign-off at FF, among endpoints within 10 ps of the margin, was:

================  ========  ======
Class             Loss, ps  Margin
================  ========  ======
Within a domain   1.6       8
Scan hop          2.5       8
Domain crossing   6.5       12
Macro pin         15.6      21
================  ========  ======

The macro pins lose most, bank 1 and bank 3 above all, because the clock trim delays an early
macro clock pin after both repairs. Each margin is the loss plus 5 ps (specification, section
10.2). ``HOLD_SLACK_MARGIN`` became 8 ps. The crossings and the macro pins take their larger
margins as hold uncertainty at their capture clock pins in the flow's constraints alone, since
the repair has one margin and these classes are captured at pins of their own. A session on the
tree stage's database showed the macro uncertainty moving bank 1's ``wd_in[124]`` by 13 ps and a
synchronizer's first stage by 4 ps, with setup unchanged.

2. Result
=========

Sign-off's slack check passed with worst hold +7.4 ps at FF (route-13: +3.5 ps) and worst setup
+21.1 ps. The hold-repair cells rose to 1,999 (169.6 um2, 1.65%), most of the rise at the macro
pins (1,221 cells against 578).

Five port endpoints took a cell each although their slack before repair was +13.4 ps at SS and
+16.3 ps at FF, above the 8 ps margin. Two took their cell in the tree stage. The other three,
timed on the global routes ahead of that stage's repair, had +11.0 to +14.4 ps at SS and +15.6 to
+21.5 ps at FF, also above it. The global route stage's repair log
showed 371 cells for 11 endpoints below the margin: the layout tool's repair keeps slack in hand at
ends that already meet the margin, most of all behind long wires such as the nets from the
``scan_in`` buffers to the chain heads. Its option to pad only the ends that miss the margin is
tried in route-15.
