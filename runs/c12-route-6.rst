.. -----------------------------------------------------------------------------
.. c12-route-6.rst : port hold cells taken back, twelve clients
.. -----------------------------------------------------------------------------

================================
Runs c12-route-5 and c12-route-6
================================

Both runs built the twelve-client configuration from committed files and ran ``make signoff
LEVEL=bijapur_gfp_c12 THREADS=8 SIGNOFF_ARGS=--record``: c12-route-5 at f8bef8d, whose layout
inputs are those of 30e9eca, and c12-route-6 at b9e774b, which adds the take-back of port hold
cells described below. Route-19 (``runs/route-19-correlation.rst``, ``runs/route-19-triage.rst``)
is the eight-client layout of the same flow before that change.

1. The miss of c12-route-5
==========================

C12-route-5 wrote its figures to ``runs/signoff.csv`` (setup +20.0 ps, hold +6.9 ps); its log
and build folder were not kept, so its verdict and triage lines are not given here. The evidence below comes from a
rebuild at f8bef8d, whose layout inputs are the same, with a first form of the take-back that
timed the ports inside the repairing session. The global route stage took back five cells, on
``egr_data[99]``, ``[65]``, ``[42]``, ``[71]`` and ``[28]``, which that session put at +14.0 to
+14.2 ps, and the hold triage still failed on one cell of the tree stage:

.. code-block:: text

   hold triage: FAIL port endpoint egr_data[83] takes hold-repair cell hold10476 in the tree
   stage's hold step although that step's view gave it +15.0 ps, above its margin of 14.0 ps

Each of these cells drives an egress data port alone, behind the port's output buffer. The layout
tool's hold repair keeps in hand, where wires matter, a slack taken on wires a little worse than
its timer's own, and with the option to pad only the ends that miss the margin it still padded
ports that the triage's view puts between +14.0 and +15.0 ps against the 14 ps margin. All of the
cells taken back below are on egress data outputs of the east edge.

2. The take-back
================

Each repairing stage now times its output ports on the database between its setup and its hold
step, in four sessions of their own (``func`` and ``shift`` at SS and FF, with each mode's
sign-off constraints and the stage's wire estimate, ``flow/port_slacks.tcl``), as the triage does.
After the hold step it takes back each new hold cell that drives output ports alone where every
one of them was at or above the margin in all four sessions. Chains are taken back from the port
inwards.

The first form timed the ports in the repairing session itself, after the repair had built the
clock trees. That session put ``egr_data[83]`` at +13.6 ps in ``shift`` at FF, where a session of
its own on the same database puts it at +15.0 ps: the clock wires are priced differently once the
trees are built in the session, the reference register of the port's budget changes from
``u_regfile.frame_count[8][3]`` to ``u_packet_buffer.queue_addr_q[0][1][7]``, and the launching
flop's clock arrives 10.5 ps earlier. Only the sessions of their own give the triage's view, so
the flow uses them. At the global route stage the two agreed, to the 0.1 ps printed, on every
port that both listed.

In c12-route-6 the tree stage took back one cell and the global route stage three:

.. code-block:: text

   4_1_cts:  repair: taken out hold10476 (egr_data[83] +15.0 in shift_fast)
   5_1_grt:  repair: taken out hold14612 (egr_data[16] +14.0 in shift_fast)
   5_1_grt:  repair: taken out hold14613 (egr_data[5] +14.1 in shift_fast)
   5_1_grt:  repair: taken out hold14614 (egr_data[115] +14.1 in shift_fast)

The global route stage kept 105 port cells, each on a port under the margin in at least one of
the four sessions (``runs/c12-route-6-triage.rst`` lists them with their views). At eight clients
neither stage's hold step placed a cell on an output port, so nothing is taken back and the
layout is that of route-19.

3. Sign-off of c12-route-6
==========================

.. code-block:: text

   SIGNOFF PASS bijapur_gfp_c12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   step port-delays: PASS
   step scan-shift: PASS
   step four-state: PASS
   step power-shift: PASS
   step triage: PASS
   step bench-directed: PASS
   step check-chains-final: PASS
   targets: PASS, 60 of 60 met, configuration bijapur_gfp_c12

The worst path of each mode and corner, from sign-off's report, in ps:

=====  ======  =====  =======  ==============================================================
Mode   Corner  Check  Slack    Path
=====  ======  =====  =======  ==============================================================
func   SS      setup  +24.9    ``u_packet_buffer.slot_addr_q[2][0]`` to ``next_addr_q[2][9]``
func   TT      setup  +105.6   ``core_rst_n`` to ``egr_data_valid``, 0.8 ns bound
func   FF      setup  +124.2   as at TT
func   SS      hold   +34.6    ``u_egress_staging.mem_wdata[95]`` to ``u_gfp_encap.c2_part_q[110]``
func   TT      hold   +20.9    ``u_gfp_encap.c1_first_q[121]`` to ``held_last_q[103]``
func   FF      hold   +11.5    ``u_packet_buffer.crc_a_done_q[15]`` to ``crc_done_q[15]``
shift  SS      setup  +4392.5  ``scan_lockup_15_3`` to ``g_odu_link[1].u_req_sync.stage1``
shift  SS      hold   +23.1    ``scan_in[5]`` to ``u_packet_buffer.queue_data_q[3][0][121]``
shift  TT      hold   +16.7    ``u_egr_core_group.u_req_sync.stage2`` to ``u_egr_odu_group.u_ack_sync.stage1``
shift  FF      hold   +6.9     as at TT
=====  ======  =====  =======  ==============================================================

Register paths and output paths are taken together. At SS the worst output path, ``core_rst_n``
to ``ing_xoff[9]``, has +59.2 ps.

=======================================  ==============  ==============
Figure                                   c12-route-4     c12-route-6
=======================================  ==============  ==============
Setup, func, worst corner                +29.0 ps        +24.9 ps
Hold, worst of both modes                +6.5 ps         +6.9 ps
Hold-repair cells                        5,204           5,214
Hold-repair area, share                  394.0 um2,      394.9 um2,
                                         2.96%           2.97%
Standard-cell area                       not kept        13,301.6 um2
Power, func / shift (TT)                 102.67 /        102.67 /
                                         9.79 mW         9.80 mW
=======================================  ==============  ==============

The hold-repair share, 2.97%, meets the project's target of 3.0% by 0.03 points. The scan hops
take 3,733 of the cells (266.6 um2, 67.5% of the hold area); at a shared margin of 14 ps the
global route view leaves thousands of scan hops just under it, as in c12-route-4
(``runs/route-18.rst``, section 2).

4. Not done
===========

The port sessions of the take-back do not source the timer's delay-model hook that the triage's
sessions source (tools/). On c12-route-6's two databases between the steps, the port slacks of
all four sessions were the same with and without it, port by port, in a check by hand that is not
part of the flow.

No correlation or view correlation was run on this layout; the margins are those of c12-route-3
(``runs/c12-route-3-margins.rst``). The figures of c12-route-5 beyond the ones given above were
not kept.
