.. -----------------------------------------------------------------------------
.. hold-area-1.2.rst : hold-repair area of release 1.2 by sign-off hold slack
.. -----------------------------------------------------------------------------

===============================================
Release 1.2: hold-repair area by sign-off slack
===============================================

Release 1.2 spends 142.2 um2 on hold-repair cells at eight clients, 1.38% of the standard-cell
area, and 394.9 um2 at twelve, 2.97%. Both repairs run before detailed routing, on estimated
parasitics, at margins of 14 to 24 ps past the 10 ps hold uncertainty (specification, section
10.2). This record sorts those cells by the sign-off hold slack of the endpoints that they reach,
and estimates the area that a hold repair on the routed layout, timed on sign-off's extraction,
could take back.

1. Run
======

Two runs were made on the layouts and sign-off output that the ``make signoff`` runs of release
1.2 left, and nothing was rebuilt:

* release 1.2 (45fe4da), eight clients: ``6_final.odb``, the SPEF view ``bijapur_gfp.spef``, the
  timer figures of ``make targets`` and ``make triage``, and the sign-off timing of
  ``bijapur_gfp``
* release 1.2 (45fe4da), twelve clients: the same files of ``bijapur_gfp_c12``

``make hold-area`` ran both steps. ``scripts/hold_cell_delays.tcl`` timed every hold cell of each final database on the SPEF view, in
the layout tool's timer with the timer hook of the project's timer figures, in each mode with its
own constraints at SS, TT and FF. That is six sessions per configuration, of 8 s each.
``scripts/hold_area.py`` then read the timer figures of the final layout in both modes at SS and
FF, those of the global route stage's database before its repair, sign-off's ``sta.tsv`` of each
mode and corner, and the six delay files:

.. code-block:: text

   python3 scripts/hold_area.py --figures-dir FLOW/checks/figures \
       --signoff-timing SIGNOFF/timing --spef-delays DELAYS/delays_func_SS.txt ... \
       --spef-delays DELAYS/delays_shift_FF.txt --out hold_area.txt --rst hold_area.rst

Both runs passed:

.. code-block:: text

   hold area: PASS, 1809 hold-repair cells, 142.2 um2, 1426 cells and 108.9 um2 can go at 7.0 ps
   hold area: PASS, 5214 hold-repair cells, 394.9 um2, 4373 cells and 327.7 um2 can go at 7.0 ps

The class of each endpoint is the hold triage's, from its worst hold path at FF over both modes.
A hold cell that the global route stage's database already holds before its repair was placed by
the tree stage, and any other by the global route stage. The script fails on a missing file or
section, a line that it cannot read, a ``sta.tsv`` without its end line or whose own worst hold
slack is not that of its endpoints, and an endpoint that sign-off leaves out where the layout tool
times a hold path to it. Given the eight-client ``sta.tsv`` of ``func`` at FF cut to its first
100,000 lines, it failed as it should:

.. code-block:: text

   hold area: FAIL .../bad/timing/func/FF/sta.tsv: ends early, without its end line

2. Sign-off's endpoints
=======================

Each ``sta.tsv`` lists every endpoint that has a hold path in its mode, once, with the slack of its
worst path, and leaves out the endpoints that have none. The count is the same at every corner of a
mode. The table gives it with the repaired endpoints among them.

=======  ======  ==================  ================  ==========================================
Clients  Mode    Endpoints listed    Repaired, listed  Repaired, not listed
=======  ======  ==================  ================  ==========================================
8        func    29,764 (172 ports)  1,691 of 1,789    95 synchronizer first stages, 3 chain heads
8        shift   29,969 (188 ports)  1,785 of 1,789    4 macro enable pins
12       func    37,855 (176 ports)  5,028 of 5,282    252 synchronizer first stages, 2 chain
                                                       heads
12       shift   38,136 (192 ports)  5,275 of 5,282    7 macro enable pins
=======  ======  ==================  ================  ==========================================

The endpoints left out have no hold path in that mode in the layout tool's figures either. The
synchronizers' first stages are false paths in ``func``, ``scan_in`` is held at 0 in ``func``, and
case analysis holds the macros' ``ren_in``, ``we_in`` and ``ce_in`` in ``shift``. Every repaired
endpoint is listed in at least one mode, so none is left without a sign-off slack.

3. Area by sign-off slack
=========================

Each repaired endpoint is binned by its lowest sign-off hold slack over both modes at SS, TT and
FF. A bin gives the endpoints, the cells that reach them and their area in um2, a cell that reaches
several endpoints being shared out between them as in the triage. An endpoint with cells of both
stages counts in both rows. The last column is the mode and corner that gives the lowest slack
most often, with its share of the row's endpoints. At eight clients the table reads as follows.

===============  ============  ===========  ===========  =============  =====================  ===========  =====================  =======================
Class            Stage         Under 5 ps   5 to 10 ps   10 to 20 ps    20 ps and more         No slack     All                    Worst most often
===============  ============  ===========  ===========  =============  =====================  ===========  =====================  =======================
domain crossing  tree          0 / 0 / 0.0  0 / 0 / 0.0  30 / 30 / 2.0  63 / 65 / 5.8          0 / 0 / 0.0  93 / 95 / 7.8          shift FF, 100%
domain crossing  global route  0 / 0 / 0.0  0 / 0 / 0.0  0 / 0 / 0.0    2 / 2 / 0.1            0 / 0 / 0.0  2 / 2 / 0.1            shift FF, 100%
macro pin        tree          0 / 0 / 0.0  0 / 0 / 0.0  0 / 0 / 0.0    486 / 844 / 45.0       0 / 0 / 0.0  486 / 844 / 45.0       func and shift FF, 97%
scan hop         tree          0 / 0 / 0.0  0 / 0 / 0.0  4 / 4 / 0.3    689 / 689 / 49.8       0 / 0 / 0.0  693 / 693 / 50.1       func and shift FF, 99%
scan hop         global route  0 / 0 / 0.0  0 / 0 / 0.0  0 / 0 / 0.0    32 / 32 / 2.3          0 / 0 / 0.0  32 / 32 / 2.3          func and shift FF, 100%
port             tree          0 / 0 / 0.0  0 / 0 / 0.0  0 / 0 / 0.0    2 / 2 / 0.1            0 / 0 / 0.0  2 / 2 / 0.1            shift FF, 100%
port             global route  0 / 0 / 0.0  0 / 0 / 0.0  0 / 0 / 0.0    1 / 1 / 0.1            0 / 0 / 0.0  1 / 1 / 0.1            shift FF, 100%
within a domain  tree          0 / 0 / 0.0  0 / 0 / 0.0  8 / 8 / 0.5    425 / 704 / 32.6       0 / 0 / 0.0  433 / 712 / 33.2       func and shift FF, 99%
within a domain  global route  0 / 0 / 0.0  0 / 0 / 0.0  1 / 1 / 0.1    46 / 46 / 3.4          0 / 0 / 0.0  47 / 47 / 3.4          func and shift FF, 100%
all              tree          0 / 0 / 0.0  0 / 0 / 0.0  42 / 42 / 2.8  1,665 / 1,700 / 133.4  0 / 0 / 0.0  1,707 / 1,727 / 136.2  func and shift FF, 93%
all              global route  0 / 0 / 0.0  0 / 0 / 0.0  1 / 1 / 0.1    81 / 81 / 5.9          0 / 0 / 0.0  82 / 82 / 6.0          func and shift FF, 96%
all              both          0 / 0 / 0.0  0 / 0 / 0.0  43 / 43 / 2.9  1,746 / 1,781 / 139.3  0 / 0 / 0.0  1,789 / 1,809 / 142.2  func and shift FF, 93%
===============  ============  ===========  ===========  =============  =====================  ===========  =====================  =======================

At twelve clients it reads as follows.

===============  ============  ===========  ===========  ================  =====================  ===========  =====================  =======================
Class            Stage         Under 5 ps   5 to 10 ps   10 to 20 ps       20 ps and more         No slack     All                    Worst most often
===============  ============  ===========  ===========  ================  =====================  ===========  =====================  =======================
domain crossing  tree          0 / 0 / 0.0  5 / 5 / 0.1  114 / 124 / 6.3   164 / 272 / 18.9       0 / 0 / 0.0  283 / 401 / 25.3       shift FF, 100%
domain crossing  global route  0 / 0 / 0.0  0 / 0 / 0.0  6 / 6 / 0.4       17 / 17 / 1.2          0 / 0 / 0.0  23 / 23 / 1.7          shift FF, 100%
macro pin        tree          0 / 0 / 0.0  0 / 0 / 0.0  0 / 0 / 0.0       546 / 996 / 48.8       0 / 0 / 0.0  546 / 996 / 48.8       func and shift FF, 98%
macro pin        global route  0 / 0 / 0.0  0 / 0 / 0.0  0 / 0 / 0.0       7 / 6 / 0.4            0 / 0 / 0.0  7 / 6 / 0.4            func and shift FF, 100%
scan hop         tree          0 / 0 / 0.0  0 / 0 / 0.0  21 / 21 / 1.6     3,311 / 3,326 / 237.1  0 / 0 / 0.0  3,332 / 3,347 / 238.6  func and shift FF, 100%
scan hop         global route  0 / 0 / 0.0  0 / 0 / 0.0  0 / 0 / 0.0       386 / 386 / 28.0       0 / 0 / 0.0  386 / 386 / 28.0       func and shift FF, 99%
port             global route  0 / 0 / 0.0  0 / 0 / 0.0  0 / 0 / 0.0       107 / 107 / 7.8        0 / 0 / 0.0  107 / 107 / 7.8        shift FF, 98%
within a domain  tree          0 / 0 / 0.0  0 / 0 / 0.0  30 / 30 / 2.0     564 / 968 / 40.9       0 / 0 / 0.0  594 / 997 / 42.9       func and shift FF, 99%
within a domain  global route  0 / 0 / 0.0  0 / 0 / 0.0  4 / 4 / 0.2       35 / 18 / 1.2          0 / 0 / 0.0  39 / 22 / 1.4          func and shift FF, 100%
all              tree          0 / 0 / 0.0  5 / 5 / 0.1  165 / 175 / 9.9   4,585 / 4,570 / 345.6  0 / 0 / 0.0  4,755 / 4,676 / 355.6  func and shift FF, 94%
all              global route  0 / 0 / 0.0  0 / 0 / 0.0  10 / 10 / 0.7     552 / 530 / 38.7       0 / 0 / 0.0  562 / 538 / 39.3       func and shift FF, 76%
all              both          0 / 0 / 0.0  5 / 5 / 0.1  171 / 185 / 10.5  5,106 / 5,100 / 384.2  0 / 0 / 0.0  5,282 / 5,214 / 394.9  func and shift FF, 92%
===============  ============  ===========  ===========  ================  =====================  ===========  =====================  =======================

No repaired endpoint signs off under 5 ps. The endpoints at 20 ps or more carry 139.3 of the
142.2 um2 at eight clients and 384.2 of the 394.9 um2 at twelve. Nearly every endpoint is lowest at
FF, where ``func`` and ``shift`` time the same path to the same slack, and the crossings and ports
are lowest in ``shift`` at FF. The tree stage placed 95% of the cells at eight clients and 90% at
twelve. One hold cell adds about 15 ps at FF (a median of 15.6 ps at eight clients and 15.0 ps at
twelve), so a repair that aims 14 to 24 ps past the uncertainty on estimated parasitics leaves most
endpoints well above a margin of a few ps once the layout is routed and extracted.

4. Area that a late repair could take back
==========================================

A late repair, timed on the extracted layout, needs each endpoint to keep only a late margin of
sign-off slack past the 10 ps hold uncertainty, which the constraints already hold. The margin here
is 7 ps: the layout tool, timing sign-off's extraction with the timer hook, read release 1.2's
twelve-client endpoints near their margin at most 1.5 ps above sign-off's slack in ``make
correlation`` (register and input-port endpoints, both modes at SS, TT and FF), and the rule of
specification section 10.2 adds 5 ps and rounds up. Each endpoint takes its hold cells off in
order of descending delay at FF and stops where the next one would leave it under 7 ps in any mode
and corner, the own delay of every cell taken off at that corner being subtracted in full. A cell
that reaches several endpoints goes only where every one of them lets it go. The runs were ``make
hold-area HOLD_AREA_MARGIN=7`` on each layout.

The cells that could go are given below by class and stage, as cells and um2, with the share of
the row's area.

===============  ============  ============  ============  ======  ============  ============  ======
\                              Eight clients                       Twelve clients
-----------------------------  ----------------------------------  ----------------------------------
Class            Stage         Cells, um2    Can go        Share   Cells, um2    Can go        Share
===============  ============  ============  ============  ======  ============  ============  ======
Domain crossing  tree          95, 7.8       18, 1.3       16.9%   401, 25.3     139, 10.2     40.3%
Domain crossing  global route  2, 0.1        2, 0.1        100.0%  23, 1.7       13, 0.9       56.5%
Macro pin        tree          844, 45.0     568, 29.7     66.0%   996, 48.8     545, 28.7     58.9%
Macro pin        global route  0             0                     6, 0.4        4, 0.3        66.7%
Scan hop         tree          693, 50.1     664, 48.4     96.5%   3,347, 238.6  3,171, 230.6  96.6%
Scan hop         global route  32, 2.3       32, 2.3       100.0%  386, 28.0     384, 27.9     99.7%
Port             tree          2, 0.1        1, 0.1        50.0%   0             0
Port             global route  1, 0.1        1, 0.1        100.0%  107, 7.8      107, 7.8      100.0%
Within a domain  tree          712, 33.2     488, 23.5     70.9%   997, 42.9     447, 20.3     47.3%
Within a domain  global route  47, 3.4       46, 3.4       97.9%   22, 1.4       14, 0.9       66.6%
All              tree          1,727, 136.2  1,345, 103.0  75.6%   4,676, 355.6  3,854, 289.8  81.5%
All              global route  82, 6.0       81, 5.9       98.8%   538, 39.3     519, 37.9     96.4%
All              both          1,809, 142.2  1,426, 108.9  76.6%   5,214, 394.9  4,373, 327.7  83.0%
===============  ============  ============  ============  ======  ============  ============  ======

At eight clients 1,426 cells and 108.9 um2 could go, which leaves 33.3 um2 of hold-repair cells,
0.33% of the standard-cell area less those cells, against 1.38% now. At twelve clients 4,373 cells
and 327.7 um2 could go, which leaves 67.2 um2, 0.52%, against 2.97%. The scan hops give back almost
all of their area: before the tree stage's repair they sat at 12 to 16 ps of slack on placement
estimates, under the shared margin of 14 or 16 ps, and each took one cell that sign-off does not
need. The domain crossings give back the least, because more of them sign off between 10 and 20 ps.
This is the reason for the late repair: the earlier repairs can aim at a lower register margin and
leave the endpoints that lose more on the way to sign-off to a repair timed on the routed layout.

5. Not checked
==============

* No cell was taken out and the layout timed again. Each cell's delay is its larger early arc delay,
  rise or fall, over both modes and before the 5% derate. It is subtracted as if the cell sat on the
  worst path of every endpoint that it reaches. Both err on the side of keeping cells. The change of
  load and wire at the driver that takes a removed cell's place is not counted.
* The port rows rest on sign-off's own slack at the output ports, which the layout tool reads up to
  45 ps lower in ``shift`` (``views-1.2.rst``, section 2). The port cells at twelve clients were each
  under the 14 ps port margin in the view of the step that placed them, and all 107 sign off far
  enough above 7 ps to go.
* The fan-out of each cell comes from the timer figures, which used the layout tool's extraction,
  not the SPEF view.
* Setup was not timed. Taking a hold cell out only shortens paths.
