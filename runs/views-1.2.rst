.. -----------------------------------------------------------------------------
.. views-1.2.rst : hand-off views against sign-off's extraction and timing
.. -----------------------------------------------------------------------------

==============================
Views against sign-off
==============================

Release 1.1 handed over a SPEF view that the layout tool had extracted, with 1.171 times the net
capacitance of sign-off's extraction at the median net, and timing models built from it. Its hold
slack at single endpoints differed from sign-off's by up to 8.2 ps at FF (``release-1.1.rst``,
section 5). An integrator times the block with those views, so they are now made from the
extraction that sign-off times, and timed as sign-off times.

The comparison below was run on two signed-off layouts with their own sign-off output: route-16's
final DEF (eight clients) and c12-route-2's final DEF as its confirmation run at 575c46f judged it
(twelve clients). The views were built from each with ``make views`` and ``make test-views`` on
the committed scripts of this change, and timed with ``make view-correlation``.

1. Parasitics
=============

The layout tool's extractor is an engine of its own. On the same DEF, rules and via resistances
it gave the nets the capacitance below, against sign-off's parasitics. Its engine versions and
OpenROAD's neighbour and coupling settings changed the median to 1.103 at best (``tools/``).

=============  ======  ===============  ===============  ==============================
Layout         Nets    Median ratio     Extremes         Nets that sign-off has not
=============  ======  ===============  ===============  ==============================
route-16       67,396  1.168            0.742 to 2.947   the 6 unread inputs
c12-route-2    85,267  1.168            0.785 to 3.927   the 6 unread inputs
=============  ======  ===============  ===============  ==============================

The SPEF view is now extracted by OpenROAD's own extractor, the one that sign-off runs, with the
platform's rules and the vias in ohms. For both layouts the file equals sign-off's ``SS.spef``
but for its date line, and ``make check-spef-view`` passed against sign-off's parasitics of every
corner:

.. code-block:: text

   spef view: pass bijapur_gfp_c12.spef against .../parasitics/FF.spef: 85267 nets, each with the
   same capacitance, resistance and elements

The read-back of the parasitics had counted an unread input as a loaded driver, because it looked
for a port on the net. It now counts an output port only, so the six unread inputs, which the new
extractor leaves out, pass as unloaded nets.

2. Timing
=========

The timer sessions of the views, and their read-back, run on the layout tool, which times the
inputs of a gate that carry one signal as switching together. Sign-off's timer times them one by
one, and the views' sessions now do too (``tools/timer_model.tcl``). ``make view-correlation``
times every endpoint on the final DEF with a SPEF, in each mode and corner with sign-off's
constraints, and subtracts sign-off's own slack of that endpoint. The table gives the range of
that difference in ps over the register pins, before (the layout tool's extraction and its own
timing, run with ``VIEW_CORRELATION_SPEF`` and an empty ``VIEW_CORRELATION_HOOKS``) and after.
A positive figure is slack that the views show and sign-off does not.

======  ======  =====  ==================  ================  ==================  ================
Mode    Corner  Check  route-16 before     route-16 after    c12-route-2 before  c12-route-2 after
======  ======  =====  ==================  ================  ==================  ================
func    SS      hold   -32.18 to +15.52    -0.15 to +1.70    -28.72 to +17.95    -0.45 to +1.59
func    TT      hold   -23.92 to +10.02    -0.17 to +1.11    -19.62 to +11.34    -0.30 to +1.14
func    FF      hold   -16.44 to +7.77     -0.17 to +0.95    -14.29 to +8.42     -0.21 to +1.15
func    SS      setup  -39.01 to +10.78    -19.20 to +1.73   -35.59 to +11.05    -22.39 to +3.04
func    FF      setup  -19.43 to +6.84     -9.58 to +0.69    -18.32 to +6.56     -10.32 to +1.35
shift   SS      hold   -32.18 to +15.52    -1.16 to +2.25    -28.72 to +17.95    -0.79 to +2.33
shift   FF      hold   -16.44 to +7.77     -0.69 to +1.63    -14.29 to +8.42     -0.46 to +1.16
======  ======  =====  ==================  ================  ==================  ================

Over the hold endpoints that sign-off put under 20 ps at FF (11,507 of route-16 and 13,645 of
c12-route-2 in ``func``), the views' slack is now within -0.13 to +0.08 ps of sign-off's, where it
was -4.99 to +5.75 ps before. In ``func`` the hold differences above 1 ps that remain lie on
endpoints with 56 ps of hold slack or more, among them the staging memories' address pins and the
egress port's request registers, and the setup figures below -3 ps are the four lockup latches,
with 357 ps or more to spare. In ``shift`` at SS the scan hops under 20 ps read 1.1 to 1.9 ps
better than sign-off (3 endpoints of route-16 and 5 of c12-route-2), and the hops with more slack
up to 2.3 ps better.

The output ports are not in the table. The views' timer reads their slack up to 14 ps lower than
sign-off in ``func`` and up to 45 ps lower in ``shift``, after as before, because the two timers
place a port budget's reference latency differently. The clock-to-output arrival at every output, which the models carry, was
timed once by hand on route-16 at FF in both timers on sign-off's parasitics, and agreed within
-0.4 to +0.9 ps. Timed in OpenROAD's timer, the routed layout with the SPEF view gave sign-off's
hold slack of every endpoint at FF within 0.001 ps.

3. Models by corner
===================

Each model was already written in a session of its own with that corner's Liberty alone, so no
fast model held a slow clock-to-output. The read-back now shows it: ``flow/read_models.py``
evaluates every output's clock-to-output arcs at no clock slew and a 4 fF load, and fails unless
each output is faster at TT than at SS and at FF than at TT. ``make test-views`` shows it failing
on the SS model given as the FF one. A few outputs of each model, earliest and latest arc in ps:

====================  ===============  ===============  ===============  ===============
Output                route-16 SS      route-16 FF      c12-route-2 SS   c12-route-2 FF
====================  ===============  ===============  ===============  ===============
``egr_data_valid``    355.1 / 410.7    212.5 / 239.6    367.5 / 494.5    224.9 / 285.5
``egr_data[0]``       311.0 / 327.0    187.8 / 197.2    345.1 / 363.9    210.5 / 221.0
``ing_tready``        289.3 / 357.8    164.5 / 207.6    268.8 / 396.0    158.9 / 233.1
``apb_pready``        239.5 / 251.4    133.5 / 139.8    231.2 / 243.3    129.4 / 136.2
All outputs           235.4 to 683.4   131.1 to 355.5   229.4 to 703.1   128.3 to 377.7
====================  ===============  ===============  ===============  ===============

The models hold the delays without the constraints' 5% derates: a model written without the
``set_timing_derate`` lines came out the same, and the latest arc of ``egr_data_valid`` at FF,
239.6 ps, times 1.05 is the timer's 251.7 ps. The largest figures are the ``scan_out`` ports,
which the models time in ``func``.

4. Views of the twelve-client configuration
===========================================

``make views LEVEL=bijapur_gfp_c12`` and ``make test-views LEVEL=bijapur_gfp_c12`` built and read
back every view of c12-route-2's layout:

.. code-block:: text

   read back: abstract bijapur_gfp_c12.lef, 427 pins as in the layout, layers LVTN LVTP M1 M2 M3
   M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP blocked over the die
   read back: clock-to-output of 192 outputs at 4 fF, SS 229.4 to 703.1 ps, TT 164.9 to 496.0 ps,
   FF 128.3 to 377.7 ps, each output faster at every faster corner
   read back: parasitics bijapur_gfp_c12.spef, every loaded driver annotated, 475 drivers of
   unloaded nets without wires
   read back: constraints bijapur_gfp_c12_func.sdc, clocks core_clk odu_clk pclk pkt_clk, worst
   setup 38.42, hold 28.03 as in the layout's session
   read back: GDS bijapur_gfp_c12.gds, top cell bijapur_gfp of 212.868 by 177.390 um, 290 cells

The views and their sizes in bytes:

============================  ===========  ================================  ===========
Eight clients (route-16)      Bytes        Twelve clients (c12-route-2)      Bytes
============================  ===========  ================================  ===========
``bijapur_gfp.lef``           68,156       ``bijapur_gfp_c12.lef``           68,276
``bijapur_gfp_func_SS.lib``   1,131,706    ``bijapur_gfp_c12_func_SS.lib``   1,170,000
``bijapur_gfp_func_TT.lib``   1,146,112    ``bijapur_gfp_c12_func_TT.lib``   1,188,381
``bijapur_gfp_func_FF.lib``   1,157,699    ``bijapur_gfp_c12_func_FF.lib``   1,167,666
``bijapur_gfp.v``             8,993,529    ``bijapur_gfp_c12.v``             11,398,461
``bijapur_gfp.spef``          112,365,647  ``bijapur_gfp_c12.spef``          147,805,018
``bijapur_gfp_func.sdc``      184,019      ``bijapur_gfp_c12_func.sdc``      185,143
``bijapur_gfp_shift.sdc``     183,188      ``bijapur_gfp_c12_shift.sdc``     191,472
``bijapur_gfp_scan.txt``      1,618        ``bijapur_gfp_c12_scan.txt``      1,626
============================  ===========  ================================  ===========

The GDS views were copies of the final GDS of a later rebuild, not of these DEFs, so their sizes
are not given; their read-back found the top cell on each outline.

5. Not done
===========

* The views of the release layouts were not built here. ``make signoff`` builds them, and runs
  ``check-spef-view`` after them.
* The project's own timer figures (targets, hold triage and correlation) still come from the
  layout tool's extraction and its joint-input timing; only the views changed.
* The output ports' slack differs between the two timers by up to 45 ps in ``shift`` (section 2).
  The constraints view's read-back compares the netlist with the layout in the same timer, so it
  does not see this.
