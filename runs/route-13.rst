.. -----------------------------------------------------------------------------
.. route-13.rst : stale scan port delays and chains restitched along the trees
.. -----------------------------------------------------------------------------

==============================
Run route-13
==============================

``make final THREADS=8`` at f0df24b, then ``make triage targets`` and
``signoff run --only slack``. The RTL and the floorplan are release 1.0's. The run tested two
changes to the hold-repair area of release 1.0 (4.27% of standard-cell area, 5,633 cells).

1. Port cells behind scan_in
============================

Release 1.0 gave the 16 first flops of the chains 220 hold cells, on endpoints whose slack before
repair was already +8.1 ps at SS and +17.1 ps at FF in ``shift``. The tree stage reads the flow's
constraints a second time once the trees stand, so that port delays count from a register near
the mean clock arrival. The functional ports' delays are set without ``-add_delay`` and replace
the first read's. ``scan_in`` and ``scan_en`` took theirs only with ``-add_delay``, so the delays
of the first read, counted from the ideal clock edge, stayed beside the new ones. Release 1.0's
tree stage constraints held 34 such lines, and every later stage inherited them:

.. code-block:: text

   set_input_delay 40.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_in[0]}]
   set_input_delay 40.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin
       [get_pins {u_packet_buffer.queue_data_q[2][1][46]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]

Against the ideal edge the first flops needed about 300 ps of hold delay, which sign-off's shift
constraints never ask for. ``scan_en``'s stale delay took the 24 cells of the untimed class. The
scan ports now take their delays without ``-add_delay``, one side each, since a delay set without
it replaces only its own side. ``make port-delays`` fails on any port delay without a reference
pin in the constraints written after the trees, and finds none in this run. No other port was
affected: the ingress, egress and APB ports had no stale line, and the reset ports have no input
delay. The reference pin that the tree stage writes stays within 0.4 ps of one picked afresh on
the global routes (five chain-head endpoints, both corners).

2. Chains along the clock trees
===============================

The chains were stitched by location after global placement, so a hop's two flops often hung on
different leaves of the tree. Such a hop carries the 5% derates on the tree below their common
buffer, and most of release 1.0's 4,292 scan-hop cells went to them. The tree stage now restitches
the chains before its unrepaired database and its repair (``flow/scan_restitch.tcl``,
specification section 5.2), with the domain order, chain lengths and lockup latch rule of the
placement stitch.

The gain was estimated first on release 1.0's unrepaired tree database, in ``shift`` with
placement parasitics, by counting the hop endpoints below the repair margin of 10 ps.

=====================================  ==========  ==========
Hop endpoints (14,461 scan inputs)     1.0 order   New order
=====================================  ==========  ==========
Below 10 ps at SS                      125         0
Below 10 ps at FF                      3,229       70
Below 0 ps at FF                       456         1
Worst slack at SS / FF, ps             -0.5/-13.7  +14.5/-1.9
Hops on one last clock buffer          5,971       13,970
=====================================  ==========  ==========

3. Result
=========

The chains rule on the final layout (``make check-chains-final``) passed: 903 to 904 flops a
chain, 4 lockup latches, and 13,970 of 14,445 hops on one last clock buffer. The triage:

=================  =========  =====  ========  ===============  ===============
Class              Endpoints  Cells  Area um2  Before, shift FF  After, shift FF
=================  =========  =====  ========  ===============  ===============
domain crossing    252        466    39.4      -9.9             +13.3
macro pin          378        578    27.6      -27.9            +9.1
scan hop           80         82     6.0       -1.8             +16.7
port               3          3      0.2       +19.8            +30.3
within a domain    604        797    45.4      -2.0             +17.9
=================  =========  =====  ========  ===============  ===============

Hold-repair cells fell to 1,464 (118.7 um2, 1.16% of standard-cell area). Sign-off's slack check
passed, with worst setup +18.4 ps and worst hold +3.5 ps at FF on bank 1's ``wd_in[116]``, below
release 1.0's +4.2 ps. Bank 1's inputs had +16 to +18 ps in both repair views and were never
repaired, and the clock trim then delayed the bank's clock. The three port cells went to chain
heads whose slack before repair was above the margin. Both misses are taken up in route-14 and
route-15.
