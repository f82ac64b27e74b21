.. -----------------------------------------------------------------------------
.. c12-place-1.rst : placed timing of the twelve-client configuration
.. -----------------------------------------------------------------------------

==============================
Run c12-place-1
==============================

``make place LEVEL=bijapur_gfp_c12 THREADS=8`` at 45108d8, the RTL of release 1.1 with the client
count taken from the project define. Synthesis gave 73,957 cells, 18,555 registers and
17,517 um2 of cell area. The floorplan generator sized the die by the rule of specification
section 9.1 to 212.868 by 177.390 um, 54.12% of the core less the keep-out. Placement held
84,727 cells (79,515 standard cells, 5,204 taps, 8 macros) and stitched 18,541 scan flops into
16 chains of 1,158 or 1,159, with 4 lockup latches.

1. Placed timing
================

Setup at SS is timed with ideal clocks, placement parasitics, the scan flops, the 5% derates and
the specified uncertainty, as ``flow/report_timing.tcl`` gives it. The worst path of each group
is listed below.

============  ==========  ==========  ==================================================
Group         Period ps   Slack ps    Endpoint
============  ==========  ==========  ==================================================
core_clk      1000.0      -6.2        ``u_packet_buffer.pk_addr_q[9]``
pkt_clk       1111.1      +282.9      ``ing_xoff[4]``
odu_clk       1221.4      +378.2      ``u_egress_port.mem_raddr[5]``
pclk          10000.0     +4636.7     ``scan_lockup_7_2/D``
path delay    -           -65.9       ``egr_data_valid``
============  ==========  ==========  ==================================================

Every clock group lies within 5% of its period, so no RTL change was made for placed timing. The
worst ``core_clk`` path starts at the packet buffer's client register of the second stage,
selects that client's allocation state, and runs through the region step's adder into the packet
address, 30 cells deep:

.. code-block:: text

   u_packet_buffer.p2_client_q[1]/QN (SDFHx1)       62.8   62.8 ^
   _121751_/Y (INVx4, fanout 32)                    32.4  372.5 v
   _131870_/CON (FAx1)                              37.4  727.3 ^
   _131990_/Y (INVx1)                                9.9  947.9 ^
   u_packet_buffer.pk_addr_q[9]/D                          947.9
   required                                                941.7
   slack                                                    -6.2

The next endpoints are ``next_addr_q`` of clients 1, 7 and 8 at -0.1 to +4.0 ps. The ``path
delay`` group holds the reset arcs, whose bound of 0.8 ns less the output delay leaves 200 ps to
``egr_data_valid`` and 350 ps to ``ing_xoff``. Its worst, core_rst_n to ``egr_data_valid`` at
-65.9 ps, crosses from the north edge to the east edge of the larger die; at eight clients the
same arc read -37.2 ps after placement and +19.5 ps at sign-off. ``ing_xoff[4]`` follows at
+5.8 ps.

2. Checks
=========

``make check-floorplan``, ``make equivalence`` and ``make check-flow`` passed on this placement.
The equivalence checker proved the placed netlist equal to the RTL with scan held off.

3. Not done
===========

No run at 16 clients was placed. The refill pick's loop, the pick-to-staging latency and the
request-to-data latency are unchanged, since the RTL is unchanged.
