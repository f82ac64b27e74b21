.. -----------------------------------------------------------------------------
.. correlation-1.0.rst : hold slack lost after the repair, release 1.0
.. -----------------------------------------------------------------------------

===============================
Hold correlation of release 1.0
===============================

The layout flow repairs hold twice, to a margin of 10 ps on top of the 10 ps hold uncertainty: in
the clock tree stage on placement estimates, and in the global route stage on its global routes.
The clock trim then swaps clock cells on the routed database. This record measures, for every
hold-repaired endpoint of release 1.0, how much slack was lost between what each repair saw and
the final figures, and compares the final figures with sign-off.

1. Method
=========

The databases are those of the release run (e711dc3): ``4_cts.odb`` after the tree stage's repair,
``5_1_grt.odb`` after the global route stage's repair, and ``6_final.odb`` with ``6_final.spef``.
The final figures are the release's own figures of the hold triage, and the same sessions run again
on these databases gave identical figures. ``make correlation`` timed the triage's 19,815 endpoints
on the two repair views, in ``func`` and ``shift`` at SS and FF, each mode with its own constraints
and each corner with its own Liberty, in eight sessions two at a time with four threads. The tree
view takes placement estimates with clock wires on M5, the route view the parasitics of the global
routes kept in the database. The command was:

.. code-block:: text

   make -j 2 correlation THREADS=4 CHECK_THREADS=4 CHECKS=build/r10/checks \
       CORRELATION_FINAL=<release 1.0>/flow/checks/figures \
       CORRELATION_TREE_DB=<release 1.0>/flow/orfs/results/asap7/bijapur_gfp/base/4_cts.odb \
       CORRELATION_ROUTE_DB=<release 1.0>/flow/orfs/results/asap7/bijapur_gfp/base/5_1_grt.odb \
       CORRELATION_RUN='release 1.0 (e711dc3)' CORRELATION_RST=runs/release-1.0-correlation.rst

The flow's repair timed both modes at once with ``constraints/bijapur_gfp_flow.sdc``, while this
measurement times each mode with its own file, as sign-off does. Timed with the flow constraints
at FF, no endpoint's worst slack in either view moved by more than 1.8 ps, so the choice of
constraints does not explain the losses below. Of the 19,815 endpoints, 14,477 are scan-enable
pins, untimed in both modes, and 5,338 fall in the five timed classes. ``<release 1.0>`` stands for
the release run's build folder.

2. Loss by class
================

.. include:: release-1.0-correlation.rst

Hold binds only at FF. At SS no endpoint of either view lies within 10 ps of the margin, and the
worst final slack at SS is +38.6 ps. In the route view at FF, macro pins lose most (median +5.5 ps,
90th percentile +10.5 ps, 57 endpoints in ``func`` above 10 ps), then scan hops (90th percentile
+3.1 ps, largest +10.8 ps). Domain crossings lose up to +8.5 ps in ``shift`` and little in ``func``.
Within a domain, the largest loss is +11.8 ps, but only +1.6 ps near the margin. Ports lose up to
+26.7 ps and keep more than 188 ps. The tree view's losses are mostly negative, because the global
route stage added 1,573 hold buffers and resized 804 cells after it.

3. Final figures against sign-off
=================================

The worst hold slack of the final figures was compared with sign-off's report of the release run
(its summary and its list of every endpoint's worst slack per mode and corner). The comparison was
made by reading those files once, and no script of the project reads them. The table below gives
sign-off's worst over every endpoint, sign-off's worst over the triage's endpoints, and the final
figures, in ps.

=====  ======  ==============  ===================  =============
Mode   Corner  Sign-off, all   Sign-off, triage     Final figures
=====  ======  ==============  ===================  =============
func   SS      +24.2           +38.0                +38.6
func   TT      +14.5           n/a                  n/a
func   FF      +4.2            +8.2                 +8.9
shift  SS      +24.2           +38.0                +38.6
shift  TT      +14.5           n/a                  not timed
shift  FF      +4.2            +8.2                 +8.9
=====  ======  ==============  ===================  =============

The final figures do not equal sign-off's. Endpoint by endpoint, the final figures less sign-off
range from -7.5 to +4.3 ps at FF in ``func`` (up to +6.4 ps in ``shift``), with a median of
+0.5 ps, and from -14.8 to +13.3 ps at SS. The cause is the parasitics. The final figures read
``6_final.spef`` from the layout tool's extraction in the flow's final stage, while sign-off
extracts its own with a resistance set on every cut layer, and the total wire resistance of the two
differs by 1.8%. Timed with sign-off's parasitics instead, 4,136 of the 5,144 endpoints timed in
``func`` at FF came within 0.05 ps of sign-off. Of the rest, 446 kept more than 1 ps less slack
than sign-off gives them, up to 8.5 ps on registers of the APB bridge, and none more than 1.2 ps
more. Sign-off's own copies of the Liberty changed nothing, and that rest is not explained. Sign-off
reads a database built from the final DEF, which was not compared.

The worst endpoints at sign-off are mostly not hold-repaired. Of the 204 endpoints under 10 ps at
FF in ``func`` (203 in ``shift``), 5 (4) are endpoints of the triage, so the tables above do not
cover them. Timed in the repair views in a session of their own, the lowest of them were as
follows, in ps.

==============================================================  =========  ==========  ========  ======
Endpoint                                                        Tree view  Route view  Sign-off  Loss
==============================================================  =========  ==========  ========  ======
``u_packet_buffer.g_ram[1].u_bank.u_macro/wd_in[124]``          +17.6      +19.5       +4.2      +15.3
``u_packet_buffer.g_ram[1].u_bank.u_macro/wd_in[120]``          +16.6      +20.6       +5.9      +14.7
``u_packet_buffer.g_ram[1].u_bank.u_macro/wd_in[127]``          +18.2      +20.9       +6.0      +14.9
``u_packet_buffer.g_ram[1].u_bank.u_macro/addr_in[1]``          +16.0      +20.1       +7.0      +13.1
``u_egress_staging.g_mem[1].u_ram.u_macro/wdata_in[49]``        +15.4      +19.5       +7.3      +12.2
==============================================================  =========  ==========  ========  ======

Bank 1's inputs were above the margin in both views, so neither repair touched them, and they lost
up to 15.3 ps from the route view to sign-off. Over all 204 endpoints the loss from the route view
has a median of +1.3 ps.

4. Margin per class
===================

A repair margin equal to a class's largest loss near the margin would have kept every repaired
endpoint of that class met. The table below gives that loss at FF from the route view, against the
final figures (from ``make correlation``) and against sign-off (from the reading of section 3), in
ps.

================  ===================  ==============  ============================
Class             Near, final figures  Near, sign-off  All endpoints, final figures
================  ===================  ==============  ============================
Macro pin         +10.6                +11.3           +16.7
Scan hop          +8.1                 +10.2           +10.8
Domain crossing   +5.8                 +7.2            +8.5
Within a domain   +1.6                 +3.6            +11.8
Port              n/a                  n/a             +26.7, at 188 ps or more
================  ===================  ==============  ============================

The present margin of 10 ps covers every class but the macro pins and, against sign-off, the scan
hops. A macro pin repaired to exactly 10 ps would have ended 1.3 ps short of its uncertainty at
sign-off. None did, because the macro pins near the margin had 19.2 ps or more in the route view.
Rounded up, release 1.0 asks for margins of 12 ps on macro pins, 11 ps on scan hops, 8 ps on domain
crossings and 4 ps within a domain. A margin alone does not cover the macro pins that no repair
reached, since bank 1's inputs lost up to 15.3 ps from above the margin. Scan hops take 74% of the
hold-repair area in the release's triage, so each picosecond of their margin costs the most area,
as the route-8 record found.

5. Open points
==============

* The tree view, timed again from ``4_cts.odb``, has a worst hold slack of +6.9 ps at FF, where the
  tree stage's own session reported +10.01 ps after its repair. The flow's stage report gives the
  same +6.9 ps from the database, so the 3.1 ps lie between the repair's session and any session
  that reads the database anew, and were not explained. Tree view losses can be low by that much.
* The final figures use the flow's extraction, not sign-off's, so the losses of section 2 are
  losses to the final figures. Making the flow extract as sign-off does was not tried.
* Only hold-repaired endpoints are correlated. The endpoints that sign-off sees lowest were
  measured once by hand, not by ``make correlation``.
* TT was not correlated. The final figures at TT list no hold-repaired endpoints.
