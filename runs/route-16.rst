.. -----------------------------------------------------------------------------
.. route-16.rst : eight-client sign-off with the twelve-client pin plan and margins
.. -----------------------------------------------------------------------------

==============================
Run route-16
==============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at 52b4e77. The working copy also held the
twelve-client configuration's widened crossing entry and pending rows and its figures in
``runs/signoff.csv``, which the eight-client run does not read. The command built the layout from
the RTL to the GDS, ran every check of the sign-off command, renewed the configuration's figures
in ``runs/signoff.csv``, ran the project's own scripts and built the hand-off views. The verdict
was SIGNOFF PASS with 28 checks (the record written, not compared), and every own script passed
but the hold triage. The run took 20 minutes.

1. Changes since release 1.1
============================

The RTL and outline are release 1.1's; the eight-client netlist is byte for byte the same. Three
flow changes that the twelve-client passes called for reach this configuration too:

* ``egr_data_valid`` and ``odu_rst_n`` stand at the north end of the east edge (d106798).
* The shared hold margin of the domains, scan hops and ports is 9 ps, by the rule of
  specification section 10.2 from release 1.1's measured loss of 3.8 ps; the crossings keep
  14 ps of hold uncertainty in this configuration (f55c544).
* The flow bounds the reset arcs to the outputs at 788 ps (f55c544).

2. Results
==========

The figures below compare release 1.1 (route-15's layout) with this run. Slack is sign-off's, in
ps.

===================================  ===================  ===================
Figure                               Release 1.1          route-16
===================================  ===================  ===================
Setup, func SS / TT / FF             +19.5 / +65.2 /      +29.5 / +87.9 /
                                     +89.4                +110.3
Reset arc to ``egr_data_valid``, SS  +19.5                +46.0
Hold, func SS / TT / FF              +25.8 / +15.2 / +7.0 +28.5 / +13.3 / +6.5
Hold, shift SS / TT / FF             +9.7 / +12.1 / +7.0  +13.7 / +13.3 / +6.5
Hold-repair cells                    1,505, 127.3 um2,    2,096, 177.6 um2,
                                     1.24%                1.72%
Cell area, sign-off, um2             10,252               10,322.9
Power, func / shift, TT, mW          96.36 / 8.63         96.73 / 8.67
Wire length, um                      459,670              469,937
Hops on one last clock buffer        13,961 of 14,445     13,527 of 14,445
===================================  ===================  ===================

The worst setup moved from the reset arc to a register path, the encapsulator's client register
into the packet buffer's forwarded data. The worst hold, +6.5 ps at FF in both modes, is a scan
hop inside the packet buffer. The hold-repair area rose by 40%: with the shared margin 1 ps higher the triage counts 148
scan-hop endpoints (32 in release 1.1) and 705 within a domain (489), and with the new pin plan's
placement 630 macro pins (531) at an unchanged margin. How much of the rise each change caused was
not measured apart. It stays under the 3.0% target. The targets passed,
29 of 29.

3. Hold triage
==============

The triage failed on one chain head from ``scan_in``, ``u_regfile.len_err_count[7][22]/SI``,
that took a hold cell in the global route stage's repair although its slack before repair was
above the port margin of 9 ps: +20.9 ps in the tree stage's view. After 4ea9ccc the triage also
times the global route stage's database before its repair, where the endpoint reads +10.1 ps,
still above the margin. That repair resizes cells for setup before it repairs hold in the same
command, and the endpoint fell below 9 ps in between. The miss stands, one cell of 0.07 um2.

===============  =========  =====  ========  ===========  ===========
Class            Endpoints  Cells  Area um2  shift FF     shift FF
                                             before       after
===============  =========  =====  ========  ===========  ===========
domain crossing  217        305      25.1    -3.1         +15.8
macro pin        630        1,282    65.9    -9.6         +24.3
scan hop         148        150      11.0    -2.2         +12.1
port             2          2         0.1    +17.7        +29.7
within a domain  705        1,391    75.6    +1.4         +12.7
===============  =========  =====  ========  ===========  ===========

4. Not done
===========

No correlation was run on this layout, and no release was cut from it. Release 1.1 (aa92351)
remains the released eight-client block.
