.. -----------------------------------------------------------------------------
.. route-9.rst : first routed pass at eight clients
.. -----------------------------------------------------------------------------

==============================
Run route-9
==============================

RTL 04a3279 at eight clients, taken through synthesis, floorplan, scan, clock trees, repair at SS
and FF, routing, fill and the GDS merge with the flow committed in a2f8dce. Global routing had no
overflow, and the router left no violation. Functional setup and hold were met at SS and FF. The
stage report of the routed database, with parasitics extracted and each mode in its own session,
gave these lines:

.. code-block:: text

   mode func, parasitics extracted
   group          setup_ss   setup_ff    hold_ss    hold_ff
   core_clk           25.9      414.0       26.8        6.1
   odu_clk           306.4      484.1       32.8        9.3
   pclk             4615.3     4648.3       28.8       10.9
   pkt_clk           313.8      438.1       33.6        9.2
   path_delay         14.1       85.8          -          -
   mode shift, parasitics extracted
   scan_clk         1385.6     1516.1       20.4        6.1
   asynchronous     5528.4     5598.7      -43.7      -13.6

1. Targets
==========

The project's target check (``make targets``) read the routed database. All 21 items passed.

=============================================================  ===============  ==========
Target                                                         Value            Limit
=============================================================  ===============  ==========
Hold-repair cells, share of standard-cell area                 3.62%            8%
SLVT cells, share of standard cells                            3.63%            25%
Utilization before placement, specification's measure          54.15%           54%
Utilization before placement, sign-off's measure               51.50%           reported
Skew, worst domain (core_clk at SS, 12,012 sinks)              79.6 ps          80 ps
Insertion, worst functional clock (core_clk at SS)             275.9 ps         350 ps
Spread of the four trees from scan_clk, SS / FF                11.1 / 8.8 ps    20 ps
=============================================================  ===============  ==========

Skew counts every sink, macro clock pins included, at SS, TT and FF. The core_clk skew leaves
0.4 ps to its limit and is the first figure to watch in the next pass.

2. Hold triage
==============

The hold triage (``make triage``) sorted every hold-repaired endpoint at FF in both modes.

=================  =========  ========  ========  =======  ========  =====
Class              Endpoints  Func ps   Shift ps  Buffers  Area um2  Share
=================  =========  ========  ========  =======  ========  =====
domain crossing    226        47.8      11.5      315      26.5      7.3%
macro pin          291        15.6      15.7      662      33.3      9.2%
scan hop           2,493      12.3      12.3      3,173    256.7     70.9%
port               0          n/a       n/a       0        0.0       0.0%
within a domain    406        14.2      14.2      800      43.9      12.1%
untimed            13,302     n/a       n/a       18       1.5       0.4%
=================  =========  ========  ========  =======  ========  =====

"Within a domain" holds endpoints whose worst hold path starts in their own tree, which none of
the four planned classes fits. "Untimed" endpoints are mostly scan-enable pins, which neither
mode times because scan_en is held by case analysis in both.

3. Scan
=======

The scan shift simulation (``make scan-shift``) on the routed netlist found 16 chains of 830 to
831 flops, all 13,294 scan flops on a chain and 4 lockup latches, and shifted a zero flush, a one
flush and a random stretch through each chain without error.

4. First sign-off groups
========================

``signoff run --only timing,layout,decks`` on this layout passed placement, grid and lvs. Its
power and ir checks could not run, because the RTL in the working tree did not elaborate at the
time, and its timing and drc results were not read before this record was written.

5. Open after this run
======================

* The reset synchronizers' removal check in shift missed by 43.7 ps at SS. The tester holds every
  reset released while it shifts, so shift-mode case analysis now sets them (8b44082).
* The reset assertion path to the handshake outputs ran through the synchronizer's asynchronous
  arc, which the timer does not follow. The outputs now close on the raw resets (8b44082).
* The four-state check on the netlist found the reset groups stuck from one power-up state
  (8b44082 clears the request in the drop state).
