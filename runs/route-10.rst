.. -----------------------------------------------------------------------------
.. route-10.rst : second routed pass and the first full sign-off run
.. -----------------------------------------------------------------------------

==============================
Run route-10
==============================

RTL 602fa69 at eight clients (first data word prefetched, reset groups unwinding from any power-up
state, handshake outputs closed on the raw resets), taken to GDS by ``make final`` with the flow of
d02402e, then checked by the full sign-off command and the project's own scripts. The die is
198.3 x 165.2 um. Global routing had no overflow, and the router and antenna checks left no
violation.

1. Flow timing
==============

The routed stage report, with extracted parasitics and each mode in its own session, gave:

.. code-block:: text

   mode func, parasitics extracted
   group          setup_ss   setup_ff    hold_ss    hold_ff
   core_clk           25.4      417.2       23.2        7.7
   odu_clk           326.6      466.1       32.6        9.2
   pclk             4630.0     4656.5       33.1        9.8
   pkt_clk           234.2      408.2       32.6        8.9
   path_delay         14.6       89.8          -          -
   mode shift, parasitics extracted
   scan_clk         4424.0     4557.5       23.2        7.7

The reset synchronizers' removal miss of route-9 is gone, since the tester's released resets are
now set by case analysis in shift.

2. Targets and triage
=====================

``make targets`` met 19 of 21 items. Two missed:

=================================================  =========  ==========  =======
Target                                             route-9    route-10    Limit
=================================================  =========  ==========  =======
Skew, core_clk at SS (ps)                          79.6       86.7        80
Spread of the four trees from scan_clk, SS (ps)    11.1       24.2        20
Spread of the four trees from scan_clk, FF (ps)    8.8        13.4        20
Insertion, worst functional clock at SS (ps)       275.9      281.3       350
Hold-repair cells, share of cell area              3.62%      4.92%       8%
SLVT cells                                         3.63%      3.08%       25%
Utilization, specification's measure               54.15%     54.06%      54%
=================================================  =========  ==========  =======

The core tree gained 1,199 sinks with the first-word store, and the odu tree now arrives 24 ps after
the pkt tree from scan_clk. The padding below the muxes did not follow: the next pass must re-balance
the odu tree and split the core tree's latest leaves.

The hold triage sorted 6,437 hold-repair cells: scan hops 74.5% of their area, within-domain 12.5%,
macro pins 7.1%, domain crossings 5.6%, none at ports. Worst hold at FF was 9.7 ps on scan hops.
Scan shift passed on the routed netlist with 16 chains of 905 to 906 flops, all 14,493 scan flops
and 4 lockup latches. The four-state check passed on the RTL and from eight random power-up states
of the reset groups, and failed on the placed netlist (see section 4).

3. Sign-off
===========

``signoff run signoff/bijapur_gfp.toml`` on this layout ended SIGNOFF FAIL, with 23 checks passed
and these lines, in the order the checks ended:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   FAIL  structure    5 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   FAIL  crossings    1 of 2 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   12 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  routing      5 of 5 items passed
   PASS  power        6 of 6 items passed
   PASS  bench        18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.0579 % (at most 3), 28.4 mV at u_egress_staging.g_mem[0].u_ram.u_macro
           fail drop/VSS: 4.7034 % (at most 3), 32.9 mV at u_egress_staging.g_mem[0].u_ram.u_macro
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          25 of 25 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught
   PASS  goals        1 of 1 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for bijapur_gfp

Setup and hold passed in both modes at SS, TT and FF, with a worst setup slack of 17.1 ps and a
worst hold slack of 7.3 ps. The run reported 97.5 mW. The failures and their answers:

* structure: the constant ``ing_xoff`` bits of the eight clients not built, and the unread
  ``apb_penable`` and ``apb_pwdata[31:27]``. They are now listed with their reasons (0f65c26).
* crossings: 4,821 crossings had no entry. One group was real: ``ing_tready`` closed on the raw
  resets also qualified the beat registers, so a raw reset reached them. Beats are now captured on
  the synchronized gate (0f65c26), and every crossing is listed with its scheme (5e66e8a). On the
  layout rebuilt from 5e66e8a, crossings, structure and electrical passed (``--only``).
* electrical: ``pkt_rst_n`` met logic with no input buffer, because the placement repair removed
  it. The flow now re-inserts and holds port buffers (5e66e8a).
* ir: the static drop peaks at the staging register files north of the keep-out, where the grid
  below M6 stops. Not answered yet.
* mutants: 23 of 30 caught with this run's testbench.
* record: no figures have been recorded yet.

The layout folder was rebuilt from 5e66e8a at 15:05, while this run was in progress, so a check
that read the layout after that time may have read the newer one. The ir figure in particular is
to be confirmed on the next full run.

4. Open after this run
======================

* The core_clk skew and the tree spread at SS, above.
* The four-state check on the placed netlist: the reset groups' handshake flops have no reset, so a
  four-state start keeps them unknown (19,110 unknown samples, 5 APB reads that never ended). From
  every two-state start tried they unwind, and the RTL passes.
* The static IR drop on both rails.
* The record of figures, which a full run with ``--record`` writes.
* Found by a probe of the register file, not yet tested by the bench: the region checks add base
  and size in 11 bits for ``BUF_REGION`` and 7 bits for ``STG_REGION``, so a sum that wraps is
  accepted (for example ``BUF_REGION`` base 1020 with size 1028, or ``STG_REGION`` base 63 with
  size 127). The sums must be one bit wider, with a bench case on each rule.
