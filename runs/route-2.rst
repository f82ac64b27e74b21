.. -----------------------------------------------------------------------------
.. route-2.rst : shift-mode hold across the clock trees
.. -----------------------------------------------------------------------------

==============================
Run route-2
==============================

RTL 04a3279 at eight clients, taken to detailed routing with the first clock-tree scripts. Functional
timing met at SS and FF, but shift-mode hold missed by 430.7 ps at SS and 244.6 ps at FF, with a
total of -502.7 ns. The stage report gave these lines:

.. code-block:: text

   shift  scan_clk         5945.0     5846.4     -430.7     -244.6
   shift_slow setup wns   1410.5 tns        0.0  hold wns   -430.7 tns  -502728.8

Cause. The flow's repair read the functional constraints only, so no shift path was ever repaired,
and the trees were built for their own clocks. From scan_clk the four trees then spread by up to
131 ps across their sinks (core_clk 130.9, odu_clk 129.3), and every crossing and scan hop between
trees became a hold path, as the design review's finding R9 foresaw.

Fix. The flow now reads one constraint file that times both modes at once, with scan_clk passed by
the clock muxes and exclusive of the functional clocks, so the trees are balanced from scan_clk and
hold repair sees the shift paths. After the trees, each is padded below its mux towards the latest
one. Sign-off still reads each mode's own file.

==================================  ========  ========
Figure                              route-2   route-9
==================================  ========  ========
Shift hold at SS (ps)               -430.7    +20.4
Shift hold at FF (ps)               -244.6    +6.1
Tree spread from scan_clk, SS (ps)  8.9       11.0
Hold-repair area (share)            3.37%     3.62%
==================================  ========  ========

The tree spread is of the four trees' mean arrivals. route-9 still misses the reset synchronizers'
removal check in shift by 43.7 ps (see route-9.rst).
