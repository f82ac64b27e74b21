.. -----------------------------------------------------------------------------
.. c12-route-2.rst : second full pass of the twelve-client configuration
.. -----------------------------------------------------------------------------

==============================
Run c12-route-2
==============================

``make signoff LEVEL=bijapur_gfp_c12 THREADS=8 SIGNOFF_ARGS=--record`` at 52b4e77, with nothing
uncommitted, on the frozen RTL and outline. It took 26 minutes and wrote the configuration's
first 17 figures to ``runs/signoff.csv``. The run carries three changes that c12-route-1 called
for: ``egr_data_valid`` and ``odu_rst_n`` at the north end of the east edge (d106798), hold
margins from each configuration's measured loss (f55c544), and a listed crossing through
synthesis's mapping of the ingress reset bypass (52b4e77).

.. image:: c12-route-2.png

1. Sign-off
===========

The sign-off command ended with these lines:

.. code-block:: text

   OPEN  crossings    19 of 20 items passed
   FAIL  slack        39 of 40 items passed
   OPEN  bench        17 of 18 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      22 of 24 items passed
   FAIL  record       0 of 1 items passed
   SIGNOFF FAIL bijapur_gfp_c12 (not signed off): 22 passed; failed: slack, record; open: bench,
   coverage, mutants, gatesim, crossings

Both failures are pending rows under which nothing failed any more: the reset arc to
``egr_data_valid`` now passes at +38.1 ps, and the record was written. Those rows were then
removed. The listed crossing covered ``u_ingress_port.tready_q`` alone, and the crossings check
still found 304 paths from the raw resets to the other registers that read the ingress port's
reset gate (``closed_q``, ``stop_seen_q`` and the ``beat_*`` registers), through the same
consensus term; the entry was widened to them after the run. The backlog run at twelve clients
misses as in c12-route-1, and coverage and mutants are not measured while it does.

Worst slack of sign-off in each mode and corner, in ps, against c12-route-1:

======  ======  ==================  ==================  ===============  ===============
Mode    Corner  Setup c12-route-1   Setup c12-route-2   Hold route-1     Hold route-2
======  ======  ==================  ==================  ===============  ===============
func    SS      -4.8                +38.1               +24.9            +28.0
func    TT      +46.7               +80.3               +14.4            +15.5
func    FF      +73.7               +102.6              +6.3             +7.5
shift   SS      +4460.8             +4311.1             +14.9            +9.2
shift   TT      +4532.5             +4439.0             +14.4            +12.5
shift   FF      +4572.6             +4513.7             +0.8             +7.5
======  ======  ==================  ==================  ===============  ===============

The worst setup in ``func`` is the reset arc to ``egr_data_valid`` at every corner; the register
paths' worst at SS is +54.5 ps, into the packet buffer's ``next_addr_q``. The worst hold, +7.5 ps
at FF in both modes, is a scan hop in the encapsulator.

2. Project scripts
==================

Every own script passed but the hold triage. The targets passed, 29 of 29: hold-repair cells
2,127, 172.4 um2, 1.31% of the standard-cell area (1.00% in c12-route-1), skew at most 66.9 ps
(core_clk, SS), latest insertion 317.6 ps, tree spread 8.3 and 9.1 ps, sign-off's hold at least
+7.5 ps in every mode and corner, and the die on its outline. Power is 102.05 mW in ``func`` and
9.71 mW in ``shift`` at TT.

The triage failed on two chain heads from ``scan_in`` that took a hold cell each although their
slack before repair, +14.6 and +20.8 ps, was above the port margin of 9 ps. One cell was added
by the tree stage's repair, the other by the global route stage's. The triage takes the slack
before repair from the tree stage's database ahead of its repair, on placement estimates. The
tree stage's repair resizes cells for setup before it repairs hold, and the global route stage
times on its routes, so either can find an endpoint below its margin that the triage's view put
above it. The miss stands; the two cells take 0.1 um2.

===============  =========  =====  ========  ===========  ===========
Class            Endpoints  Cells  Area um2  shift FF     shift FF
                                             before       after
===============  =========  =====  ========  ===========  ===========
domain crossing  334        696      57.2    -11.0        +22.0
macro pin        571        1,056    51.9    -4.6         +20.8
scan hop         357        357      26.1    -4.9         +14.3
port             2          2         0.1    +25.7        +34.4
within a domain  485        872      37.1    +6.8         +19.9
===============  =========  =====  ========  ===========  ===========

The scan hops rose from 39 endpoints to 357 with the shared margin of 9 ps, and the crossings
from 279 to 334 with their margin of 19 ps; the pin plan changed in the same run, so the share of
each change was not measured apart.

3. Figures
==========

The layout holds 82,630 standard cells, 5,204 taps and the 8 macros, with 13,171 um2 of
standard-cell area and sign-off's utilization of 54.1%. Routing is clean (0 violations, 0 of
85,731 nets open) and IR drop is 1.00% on VDD.

4. Confirmation run
===================

``make signoff LEVEL=bijapur_gfp_c12 THREADS=8`` at 575c46f, with the crossing entry widened to
every register that reads the ingress port's reset gate, the closed pending rows removed and the
hold triage taking the global route stage's view too, rebuilt the same final DEF byte for byte.
It took 27 minutes and ended with these lines:

.. code-block:: text

   PASS  crossings    20 of 20 items passed
   PASS  slack        39 of 39 items passed
   OPEN  bench        17 of 18 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN bijapur_gfp_c12 (not signed off): 25 passed; open: bench, coverage, mutants,
   gatesim

Every other check passed. What stays open is the backlog run at twelve clients, with coverage and
mutants unmeasured while it fails and its gate-level runs. Every own script passed but the hold
triage, which still flags the chain head padded by the tree stage's repair (+14.6 ps before
repair); the one padded by the global route stage's repair read below the margin in that stage's
view and is no longer flagged.

5. Correlation
==============

``make correlation LEVEL=bijapur_gfp_c12 CORRELATION_RUN=c12-route-2`` on this layout, after the
confirmation run, gave the table in ``c12-route-2-correlation.rst``. Its largest loss from the
global route view to sign-off at FF, over the hold-repaired endpoints, is +6.4 ps for the domain
crossings, +13.6 ps for the macro pins, +3.3 ps for the scan hops, +6.0 ps within a domain and
-2.1 ps for the ports, each under its class's margin. It covers the repaired endpoints only; the
crossing that set the twelve-client crossing margin was one that no repair touched.

6. Not done
===========

The eight-client configuration takes the same pin plan and margins and was signed off again in
run route-16.
