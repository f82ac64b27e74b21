.. -----------------------------------------------------------------------------
.. c12-route-1.rst : first full pass of the twelve-client configuration
.. -----------------------------------------------------------------------------

==============================
Run c12-route-1
==============================

``make signoff LEVEL=bijapur_gfp_c12 THREADS=8`` at 45108d8. The working copy also held the
twelve-client cases, as later committed at 2c797ea, and the CI change of 50f543a, which no step
of the run reads. The command built the layout from the RTL to the GDS with release 1.1's flow and
margins (scan swap, 16 chains, the trees, the restitch along them, hold repair, routing, the clock
trim, fill and GDS), ran every check of the sign-off command, the project's own scripts and the
hand-off views. It took about 22 minutes. The verdict was SIGNOFF FAIL, and the targets and the
hold triage failed among the own scripts. Each miss is listed in ``signoff/pending``. The outline
was the sizing rule's, 212.868 by 177.390 um, later frozen unchanged; the frozen outline rebuilt
the same final DEF byte for byte.

.. image:: c12-route-1.png

1. Sign-off
===========

The sign-off command ended with these lines:

.. code-block:: text

   FAIL  crossings    18 of 19 items passed
   FAIL  slack        38 of 39 items passed
   FAIL  bench        17 of 18 items passed
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      22 of 24 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL bijapur_gfp_c12 (not signed off): 22 passed; failed: bench, coverage, mutants,
   gatesim, crossings, slack, record

Every other check passed: placement, size, structure, grid, design, lvs, parasitics, electrical,
corners, equiv, routing, rtl, power, ir, macros, constrained, clocks, exceptions, sdc, drc and
goals (egress throughput 104.76 Gb/s). The misses are listed below.

=========================  ====================================================================
Check                      Miss
=========================  ====================================================================
slack                      ``output_setup/func/SS`` -4.8 ps, core_rst_n to ``egr_data_valid``
crossings                  306 unlisted paths from core_rst_n and pkt_rst_n to
                           ``u_ingress_port.tready_q``
bench, gatesim             ``backlog`` at 12 clients, 93.10% frame bytes against a bound of
                           93.63%, on the RTL, the synthesized and the final netlist
coverage, mutants          not measured, since the backlog run fails
record                     no row of the configuration in ``runs/signoff.csv``
=========================  ====================================================================

The reset arc to ``egr_data_valid`` has 200 ps after its output delay. It runs from the north edge
to the east edge of a die 14.6 um wider and 12.2 um taller than at eight clients; the flow's global
route estimate gave +2.6 ps and its final extraction -8.4 ps. The crossing miss is a structure of
synthesis: the test-mode bypass of ``u_ing_port_rst_sync`` is mapped as a mux with its consensus
term, (test_mode | stage2) & (~test_mode | rst_n) & (rst_n | stage2), and the search follows rst_n
through the last term, although with test_mode held at 0 in ``func`` the output is stage2 alone.
The eight-client netlist maps the same bypass without that term. The backlog run's cause is given
in its pending row: the window opens on the idle frames that staging held before any packet
arrived, and is shorter at twelve clients because the 84-word buffer regions hold fewer packets.

Worst slack of sign-off in each mode and corner, in ps:

======  ======  ==============  ==========  ======  ==============
Mode    Corner  Setup           Hold        Power   Note
======  ======  ==============  ==========  ======  ==============
func    SS      -4.8 (+20.5)    +24.9       -       setup in
                                                    brackets:
                                                    register paths
func    TT      +46.7           +14.4       101.87  mW, workload
func    FF      +73.7           +6.3        -
shift   SS      +4460.8         +14.9       -
shift   TT      +4532.5         +14.4       9.73    mW, own run
shift   FF      +4572.6         +0.8        -
======  ======  ==============  ==========  ======  ==============

The worst hold, +0.8 ps in ``shift`` at FF, is the crossing from ``u_egress_staging.link_req[1]``
(core_clk tree) to ``g_odu_link[1].u_req_sync.stage1`` (odu_clk tree). The flow's own final
figures put the worst of that class at +11.4 ps, so this endpoint lost more than its class's
margin of 12 ps between the flow's views and sign-off.

2. Project scripts
==================

The port delays, scan shift (16 chains of 1,158 to 1,159 flops, 4 lockup latches), four-state
(RTL, eight random starts, placed and final netlists), shift power (9.727 mW at TT, 99.99% of
pins annotated), directed runs (``rate_region``; ``refill_loop`` 15.878 to 17.100 ns), the chains
rule on the final layout (17,910 of 18,525 hops on one last clock buffer) and the views with their
read-back passed. Two scripts failed:

* targets: 28 of 29 met; sign-off's hold in ``shift`` at FF, +0.8 ps, lies below the floor of
  +4.2 ps. Hold-repair cells 1,569, 131.1 um2, 1.00% of the standard-cell area. Skew at most
  71.4 ps (core_clk, SS), latest insertion 322.1 ps, tree spread 8.8 ps (SS) and 9.2 ps (FF).
* triage: three chain heads from ``scan_in`` took one hold cell each although their slack before
  repair, +11.6 to +16.8 ps, was above the port class's margin of 8 ps.

The triage's table by class, in ps:

===============  =========  =====  ========  ===========  ===========
Class            Endpoints  Cells  Area um2  shift FF     shift FF
                                             before       after
===============  =========  =====  ========  ===========  ===========
domain crossing  279        510    39.5      -9.3         +11.4
macro pin        518        984    49.1      -6.1         +25.7
scan hop         39         40     2.9       -5.2         +15.1
port             4          4      0.3       +12.9        +22.3
within a domain  452        867    39.2      -15.6        +12.9
===============  =========  =====  ========  ===========  ===========

3. Figures
==========

The layout holds 82,103 standard cells, 5,204 taps and the 8 macros, with 13,119 um2 of
standard-cell area, 5.3% SLVT cells and 18,555 flops. Sign-off's utilization is 53.9% and its
die area 37,761 um2. Global routing's final congestion report shows no overflow (the
incremental reroutes of the repair after it reported 2 tracks on 2 edges, as at eight clients), and
detailed routing wrote an empty violation report. IR drop is 1.00% on VDD.

4. Eight-client configuration
=============================

The only RTL change, the define that sets the top's default client count, leaves the eight-client
netlist byte for byte as release 1.1 synthesized it, and ``make final THREADS=6`` at 45108d8 rebuilt
release 1.1's final DEF byte for byte. Its sign-off was therefore not run again.

5. Not done
===========

No hold margin was derived from this configuration's own correlation; the run used release 1.1's
margins. The record figures of the configuration were not written, since it is not signed off.
