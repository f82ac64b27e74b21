.. -----------------------------------------------------------------------------
.. late-view-1.rst : the late view's optimism on a scan input, cause and fix
.. -----------------------------------------------------------------------------

==============================
Run late-view-1
==============================

On release 1.3's eight-client layout (route-20) the late stage's final view read the scan input
``u_gfp_encap.g_held[2].held_q[48]$_DFF_P_/SI`` in ``shift`` at SS 3.8 ps above sign-off, on the
same extraction, where release 1.2's layouts gave at most 0.9 ps. The late margin's rule then
asked 9 ps against the 7 ps in use. This run compares the two timers' reports of that path,
fixes the cause that lies in the project's sessions and measures the view again on both release
1.3 layouts. It also plants a router fault in the late stage.

1. The two reports
==================

The path was reported with ``report_checks -path_delay min -format full_clock_expanded`` in a
session of sign-off's timer (OpenROAD's) and in one of the layout tool's timer with the timer hook
of the late stage, each reading the release layout, sign-off's SPEF of SS
(``parasitics/SS.spef``), the corner's libraries and ``constraints/bijapur_gfp_shift.sdc``. The
path starts at the port ``scan_in[10]``, whose input delay of 40 ps counts from a reference
register's clock pin that the constraints' helper (``at_mean_arrival``) picks. Times are in ps.

=================================================  ===================  ===================
Point                                              Sign-off's timer     Layout tool's timer
=================================================  ===================  ===================
Reference register of the port budget              ``g_first[6]``       ``u_packet_buffer``
                                                   ``.first_q[94]``     ``.desc_pair_q[3]``
Early clock arrival at the reference register      277.471              280.340
Data arrival at the SI pin                         362.568              365.436
Clock mux ``u_core_clk_mux.u_mux/Y``, late slew    12.258               9.604
Next buffer ``core_clk_pad_0_09908``, late delay   29.020               28.215
Late clock arrival at the capturing flop           328.602              327.670
Library hold time                                  7.544                7.524
Data required time                                 346.145              345.194
Slack                                              +16.423              +20.242
=================================================  ===================  ===================

The derates (0.95 early, 1.05 late), the clock uncertainty of 10 ps and the common-path removal,
zero for a path from a port, are alike, and every net delay agrees within 0.06 ps. Two causes
remain:

* The reference register (2.87 ps). The constraints' helper picks the register whose clock
  arrives nearest the mean, by a rule of each timer's own: in sign-off's timer over every
  register with an active clock edge, latches included, with the clock gates read as sign-off
  reads them; in the layout tool's timer over the rising-edge flops alone. The two means differ,
  and so does the register nearest them. The pick also depends on the clock gates: with the
  kit's own libraries, in which a gate's clock arc keeps its enable condition, sign-off's timer
  picked a third register (``u_packet_buffer.desc_pair_q[1]``).
* The clock mux's slew (0.95 ps). ``AO22x2_ASAP7_75t_SL`` has three conditional arcs from B1 to Y.
  Both timers take the same delay, and sign-off's takes the largest slew over the arcs that
  ``test_mode`` leaves, the layout tool's a smaller one. The late clock then reaches the capturing
  flop 0.93 ps later at sign-off.

2. Fix
======

The late stage now picks the reference registers in a session of sign-off's timer
(``flow/port_reference.tcl``) on each pass's DEF and SPEF, one mode and corner a session, with
run-time copies of the kit's sequential libraries whose clock gates lose their enable condition
on the clock arc (byte for byte the copies that sign-off reads). Its timer sessions then count the
port budgets from those registers. The correlation's final figures do the same. The clock mux's
slew is the layout tool's own merging of conditional arcs and stays in the view's loss.

With the pick, the layout tool's session read the path at +17.331 ps, 0.91 ps above sign-off.
``make test-port-reference`` sees the reference session stop on constraints without a port budget
and the timer session stop on a reference file with an unread line and on one that names a
clock from which no budget counts.

3. Correlation of release 1.3's layouts
=======================================

``make correlation`` was run again on both release 1.3 layouts, with their tree and route views
kept and the final figures timed anew with the reference registers (commit 103a274). The late
stage's row gives the loss of the final figures to sign-off at every register and macro pin
within 20 ps of the late margin, over both modes at SS, TT and FF.

==============  ==========  =========================  =========================
Configuration   Endpoints   Loss, before (ps)          Loss, after (ps)
==============  ==========  =========================  =========================
Eight clients   11,631      -0.1 to +3.8, rule 9       -0.1 to +0.9, rule 6
Twelve clients  18,808      -0.1 to +1.7, rule 7       -0.1 to +1.1, rule 7
==============  ==========  =========================  =========================

The early classes' rules on route-20 are unchanged by the fix, since the views that set them are
the tree and route views: domain crossing 18 (margin 11), macro pin 15 (17), scan hop 9 (10),
port 7 (16), within a domain 9 (10).

4. Planted router fault
=======================

The late stage fails a pass on any router violation or wiring fault. The check had never fired,
so it was made to by hand, in a scratch checkout with one change to ``flow/hold_late_eco.tcl``:
after the pass's routing and fill, a stripe of the ground net was laid on M3 across the core's
middle. The stage ran on the trimmed eight-client layout of route-21 with a late margin of 9.5 ps,
so that its first pass had one cell to add:

.. code-block:: text

   make late-passes LATE=/var/cache/late_plant LATE_HOLD_MARGIN=9.5 THREADS=4 ...
   late hold: pass 0: worst hold +9.03 ps in func FF (output ports aside), worst setup +33.90 ps,
     1 cells to add, 0 to take back, 0 endpoints under the margin that no cell may pad
   late hold: planted a VSS stripe on M3 at 99.144 82.62
   late hold: FAIL pass 1: 3 router violations and 0 wiring faults, report .../pass0/edits.rpt

   violation type: Short
           srcs: net:VSS inst:u_packet_buffer.g_ram\[1\].u_bank.u_macro
           bbox = (99.1440, 82.6200) - (99.2160, 87.2640) on Layer M3

The make target exited with 2 and the pass's database was not kept (only ``layout.odb.tmp``).
The message counts the lines of the router's check report, three for the one short.
