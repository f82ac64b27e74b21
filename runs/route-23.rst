.. -----------------------------------------------------------------------------
.. route-23.rst : both configurations on outlines sized for 54%
.. -----------------------------------------------------------------------------

======================================================
Runs route-23, c12-route-9, route-24 and c12-route-10
======================================================

Both configurations were laid out at b31659b, whose outlines the floorplan rule sizes for the RTL
of release 1.6 (specification, section 9.1). RTL, constraints and flow are release 1.6's, so the
outline is the only change against its layouts route-22 and c12-route-8. Each ran with
``make final LEVEL=... THREADS=4``, the two side by side, in the stages below, and then
``make check-floorplan``, ``make check-flow``, ``make picture`` and ``make early``. The runs were
made on the work tree that became b31659b, and ``make final`` at that commit found every stage up
to date. Route-23 is the eight-client layout and c12-route-9 the twelve-client one. Both left a
macro clock pin far from its aim, which at twelve clients would break the skew target, so the tree
stage's tap search was mended (9f9f735) and both configurations were laid out again from the trees
on (route-24 and c12-route-10, section 6).

1. Floorplan
============

The generator's rule gave the outlines that ``flow/levels.mk`` now holds. Its summary lines are
quoted below.

.. code-block:: text

   die 205.416 x 171.180 um (frozen), core margin 1.080 um
   standard cells after scan swap 10946.3 um2, macros 6647.9 um2, about 5148 taps
   utilization 54.03% of 32839.6 um2 (core less keep-out)
   ingress FIFO arrangement: channel

   die 222.264 x 185.220 um (frozen), core margin 1.080 um
   standard cells after scan swap 14170.1 um2, macros 6647.9 um2, about 5513 taps
   utilization 54.10% of 38777.5 um2 (core less keep-out)
   ingress FIFO arrangement: channel

``make check-floorplan`` held every rule in both configurations: the utilization at 54.06% and
54.12% of the core less the keep-out (51.67% and 52.08% of the whole core), the 427 pins on their
edges and layers with ``odu_clk`` just north of the keep-out, the keep-out's placement and M1 to M5
blockages with no supply wire in it, the banks' orientations and 18.00 um channels, every macro
inside the core, and 16 chains of 1,027 to 1,028 and of 1,343 to 1,344 flops with 4 lockup
latches. The ingress FIFO now stands one channel in from the west edge, the first placement rule
of section 9.3, in both configurations. ``make check-flow`` found no failure, and sign-off's early
run passed its lock and placement items on both placed DEFs, where it judges the taps alone. The grid tool built the core grid and all eight macro grids, with the same
warnings as on release 1.6's floorplans (327 missing M4 to M5 vias and 2 rails beside the FIFO
without a via up, in each configuration).

2. Timing by stage
==================

Setup is func at SS and hold the worst at FF, as the stage reports of each make target give them
(placement and trees on estimated wires, global route on its routes, detailed route and trim on
the layout tool's extraction). The late row is the late stage's own view after its last pass, on
sign-off's extraction and constraints, with setup at SS and hold at FF. Hold cells are counted
with the late ones.

==============  ========  ==========  ========  =======  =========  ==========  ========  ========
Stage           8: setup  8: hold     8: hold   8: hold  12: setup  12: hold    12: hold  12: hold
                SS, ps    FF func     FF shift  cells    SS, ps     FF func     FF shift  cells
==============  ========  ==========  ========  =======  =========  ==========  ========  ========
Placement       +17.8     +26.8 (SS)  n/a       0        +21.2      +25.4 (SS)  n/a       0
Trees           -4.5      +7.0        +5.0      1,823    +13.2      +3.5        -1.9      1,304
Global route    +21.7     +3.3        +2.7      2,108    +0.6       +9.4        +9.4      1,546
Detailed route  +41.7     +9.1        +8.7      2,108    +23.6      +3.9        +2.8      1,546
Clock trim      +41.7     +9.1        +8.2      2,108    +23.6      +3.9        +1.6      1,546
Late hold       +51.3     +8.2        +7.1      2,111    +35.1      +7.3        +7.0      1,722
==============  ========  ==========  ========  =======  =========  ==========  ========  ========

The late stage added 3 cells at eight clients and 176 at twelve, from a worst of -2.9 ps in
``shift`` at FF, almost all on the first stages of the egress staging's ``odu_clk``
synchronizers. The placed setup of ``core_clk``, ``pkt_clk`` and ``odu_clk`` was +17.8, +342.4
and +312.6 ps at eight clients and +21.2, +309.0 and +268.9 ps at twelve, against the limits of
-50, -56 and -61 ps.

3. Against release 1.6
======================

Release 1.6's databases at global route were timed again by ``flow/report_stage.tcl`` for the
comparison below. The tree figures include the macro clock pins, which stand ahead of the
registers by design.

=============================  =================  =================  =================  =================
Figure at global route         8, route-22        8, route-23        12, c12-route-8    12, c12-route-9
=============================  =================  =================  =================  =================
Die, um2                       32,765             35,163             37,761             41,168
Setup SS, ps                   +6.1               +21.7              +0.8               +0.6
Hold FF func, ps               +4.4               +3.3               +7.9               +9.4
Hold cells                     1,563 (120.0 um2)  2,108 (163.9 um2)  1,745 (136.9 um2)  1,546 (121.9 um2)
``core_clk`` mean at SS, ps    298.6              309.4              313.5              323.8
``core_clk`` spread at SS, ps  74.6               79.4               93.1               144.2
Wire length, um                704,265            702,209            935,642            932,979
Final hold cells, share        1,563, 1.03%       2,111, 1.41%       1,776, 0.92%       1,722, 0.89%
=============================  =================  =================  =================  =================

The eight-client hold cells rose by 35%, still under the project's 3.0% and the limit of 8%. The
tree stage's repair found 1,130 endpoints under the margin where release 1.6's found 926. The share of
that rise that the macro clock pin of section 5 causes was not measured.

4. Routing and run time
=======================

After the global route's repairs the eight-client layout had 2 gcell edges over their adjusted
capacity by 2 tracks, with free tracks on each, as c12-route-8 had. The twelve-client layout and
route-22 had none.
The detailed router ended both layouts with no violation (6,930 at its first pass at eight
clients), and the late stage's router check found no wiring fault after its edits. The time of
each make target, with both configurations running at once on 4 threads each, is listed below.

============================  ===========  ===========
Target                        8, s         12, s
============================  ===========  ===========
``floorplan``                 22           19
``place``                     53           57
``global-route``, with trees  335          380
``route``                     61           77
``trim``                      61           71
``late``                      371          507
``final``                     43           44
Total                         946          1,155
============================  ===========  ===========

5. Macro clock pins
===================

Each macro clock pin is hung on the tree net whose arrival comes closest to 50 ps ahead of its
launch registers (specification, section 10.1), and the skew target counts the macro pins. After
the trim, one pin in each configuration lay far from that aim, where release 1.6 kept every pin
between 0 and 67 ps ahead of the latest register. The trim's goal is 70 ps, which its VT swaps
could not reach at twelve clients.

.. code-block:: text

   route-23     u_egress_staging.g_mem\[1\].u_ram.u_macro/wclk on core_clk: -8.8 ps before the latest register, 0 swaps
   c12-route-9  u_ingress_fifo.g_mem\[1\].u_ram.u_macro/rclk on core_clk: 116.3 ps before the latest register, 1 swaps

Release 1.6's sign-off skew was within 2 ps of the trim's largest macro figure in both
configurations (65.6 against 67.0 ps, 63.1 against 64.7 ps), so c12-route-9 would have missed the
80 ps skew target by about 35 ps. The tree report's ``core_clk`` spread, which counts the same
pins, read 78.6 ps at eight clients and 116.3 ps at twelve after the trim.

The search's tries, logged for this diagnosis, showed the cause. It ranked each net by its arrival
plus a fixed 15 ps for the macro's buffer plus 0.4 ps per micron, and then set the per-micron
figure from the last try alone. The buffer with its macro pin takes about 70 ps at SS, so every
near net came out 35 to 125 ps late, the fitted per-micron figure rose to several ps, and the far
nets that could have met the aim were ranked out:

.. code-block:: text

   try clknet_5_24__f__017203_, 46.2 um away, tap 214.9 ps, pin 299.9 ps, aim 226.7 ps
   try clknet_5_26__f__017203_, 17.8 um away, tap 227.1 ps, pin 303.0 ps, aim 226.7 ps
   try clknet_leaf_567__017203_, 9.9 um away, tap 274.7 ps, pin 348.1 ps, aim 226.7 ps

At eight clients the staging's write clock kept the first of its 14 tries, 73 ps late, and its
write data then held the worst hold slack before the tree stage's hold repair (-42.5 ps at
``wdata_in[31]``). At twelve clients the FIFO's read clock ended on the net just behind the clock
pads, 148 um away, at 11 ps from its aim on placement estimates. Placement prices the macro's own
wire there at M5's resistance, and the routed wire came out about 75 ps faster, so the pin stood at
197.9 ps at global route against registers at 309.6 to 342.1 ps.

6. Mend and runs route-24 and c12-route-10
==========================================

The search now fits a fixed delay and a delay per micron to all its tries, widens to the far nets
as soon as the fitted model puts no near net within 25 ps of the aim, and stops when the model
expects no net left to beat the best pin. Nets beyond 100 um are tried last, and only while the
best pin still misses its aim by 50 ps, as a staging read clock on ``odu_clk`` does, whose only
early enough net is the tree's root (9f9f735). Each configuration was then built again with
``make cts``, ``make global-route``, ``make route``, ``make trim``, ``make late`` and
``make final``, on its placement of route-23 and c12-route-9, side by side on 4 threads each.
``make final`` at 9f9f735 found every stage up to date. The search took 24 and 26 tries in all,
where the old one took 131 and 98.

The figures of the two pairs of runs are compared below. Macro offsets are the trim's, ahead of
the latest register of their tree in ``shift`` at SS. The late figures are the late stage's view
after its last pass.

==========================================  ==============  ==============  ==============  ==============
Figure                                      route-23        route-24        c12-route-9     c12-route-10
==========================================  ==============  ==============  ==============  ==============
Macro offsets after the trim, ps            -8.8 to 69.7    6.7 to 56.4     -7.8 to 116.3   -6.6 to 68.8
``core_clk`` spread after the trim, ps      78.6            56.5            116.3           68.8
Skew at SS, SPEF view, worst tree, ps       not measured    55.9            not measured    67.7
Latest sink at SS, SPEF view, ps            not measured    317.5           not measured    316.6
Tree stage: endpoints under the margin      1,130           1,121           897             890
Setup at SS after the trim, ps              +41.7           +35.0           +23.6           +1.5
Late view: worst setup, ps                  +51.3           +44.9           +35.1           +12.0
Late view: worst hold, ps                   +7.1 shift FF   +7.6 shift FF   +7.0 shift FF   +7.0 shift FF
Late view: func hold at FF, ps              +8.2            +8.3            +7.3            +7.1
Hold cells, late ones among them            2,111 (3)       1,966 (5)       1,722 (176)     1,643 (137)
Hold cells, share of cell area              1.41%           1.31%           0.89%           0.85%
Detailed router violations                  0               0               0               0
Time from ``make cts`` to ``final``, s      892             725             1,105           1,161
==========================================  ==============  ==============  ==============  ==============

The skew and latest sink of the mended layouts were measured by the targets' own timer sessions
on the SPEF view, sign-off's extraction (``make build/flow/checks/figures/func_SS.txt`` and the TT
and FF files, and the same in ``build/c12/flow``), against the limits of 80 and 350 ps. The worst
tree is ``core_clk`` in both, and at TT and FF its skew is 44.6 and 39.0 ps at eight clients and
54.1 and 48.5 ps at twelve. Every macro pin now lies within the trim's 70 ps goal. The lowest offsets belong to the ``pkt_clk``
and ``odu_clk`` pins whose trees are too shallow for the aim, as in release 1.6. At eight clients
the hold cells fell by 145, and the worst hold slack before the tree stage's repair rose from
-42.5 ps to -25.3 ps, now at a staging read address behind the late ``odu_clk`` read clock.

The twelve-client setup fell to +12.0 ps in the late view. Its worst path ends at
``u_packet_buffer.alloc_addr_q[7][9]``, the packet buffer's allocation address that c12-place-1
named, a path between registers that no macro clock touches. Global route read -0.8 ps on it
before the layout tool's extraction gave +1.5 ps. Both final DEFs were timed again in one session
of the layout tool each (its own extraction, without derates): the worst path from
``u_packet_buffer.p2_need_q[0]`` arrives 26 ps later in c12-route-10 than in c12-route-9, while
its launch and capture clocks arrive within 1 ps of their old times. The loss therefore lies in
the data path, which the repairs built anew after the changed hold padding. Why they built it
slower was not traced.

After the global route's repairs route-24 had 1 gcell edge over its adjusted capacity by 1 track,
with free tracks, and c12-route-10 none. ``make check-chains-final`` held the chains rule on both
final layouts, and ``make port-delays`` found every port delay of the tree, route and final
constraints counted from a reference pin.

7. Not done
===========

Sign-off was not run, so the skew, insertion delay, IR drop and sign-off's own timing and DRC of
these layouts are unmeasured, and so are the hold triage and the targets. The skew of route-23
and c12-route-9 is inferred from the trim's figures, and that of the mended layouts comes from the
project's own sessions, not from sign-off. The equivalence check was not run, and CI was not run on this
branch. Only the specification's outline table was brought up to these outlines. The README's
release figures, the integration notes' outline and LEF size and the design review's die bound
still give release 1.6's outlines.
