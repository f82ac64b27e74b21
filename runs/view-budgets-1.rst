.. -----------------------------------------------------------------------------
.. view-budgets-1.rst : the hand-off views' port budgets and their correlation
.. -----------------------------------------------------------------------------

==============================
Run view-budgets-1
==============================

Release 1.4's view correlation read the eight-client layout up to +5.14 ps above sign-off in
``shift`` at SS, and the scan inputs fed from scan input ports within 20 ps of their margin at
+4.05 to +4.23 ps (``runs/release-1.4.rst``, section 7). The view sessions counted the port
budgets from the reference register that the layout tool's timer picks, and the correlation timed
the final DEF with the constraints in ``constraints/``, not the delivered views. This run moves
the views onto sign-off's reference registers, writes the constraints once per mode and corner,
and times the delivered netlist, SPEF and constraints on both release 1.4 layouts.

1. Commands
===========

The code is commit 4639708. The build folder is a copy of release 1.4's (``cp -a`` of the
reference build, eight clients in ``build/flow``, twelve clients in ``build/c12/flow``, sign-off's
outputs in ``build/signoff``). The commands below ran on four cores.

.. code-block:: text

   make THREADS=4 -o build/flow/final/bijapur_gfp.def -o build/flow/final/bijapur_gfp.gds views
   make THREADS=2 -o build/flow/final/bijapur_gfp.def -o build/flow/final/bijapur_gfp.gds \
       views view-correlation test-views check-spef-view
   make LEVEL=bijapur_gfp_c12 THREADS=2 -o build/c12/flow/final/bijapur_gfp.def \
       -o build/c12/flow/final/bijapur_gfp.gds views view-correlation test-views check-spef-view

Each target ran as a make call of its own, the two configurations side by side. The first call
stopped in the read-back (section 6), and the second finished the eight-client views.

The first make call in the new worktree, before these, reran the layout stages from the clock
trees to the final DEF in both configurations. The content stamps hash the tool hooks by their
absolute path, which differs between checkouts. The final DEFs came out byte for byte release
1.4's (sha256 ``14bb5643...b665`` at eight clients, ``63ec09a9...589c`` at twelve), and the GDS
files differ from release 1.4's only in their time stamps. Every later call named the final DEF
and GDS with ``-o``, so no layout stage ran again, and both DEFs still had those sums at the end.
At the end a plain ``make views`` in each configuration, without ``-o``, ran nothing but its list
of the view files, so the stamps of this checkout see unchanged inputs.

The "before" figures come from the release 1.4 view session (``scripts/view_slack.tcl`` of
5708922, final DEF, SPEF view and ``constraints/``) rerun by hand on the same build. It
reproduced every range of release 1.4's table.

2. Reference registers
======================

Sign-off's pick is made by ``flow/port_reference.tcl`` in OpenROAD's timer on the final DEF and
the SPEF view, one session per mode and corner, with the clock-gate-patched sequential
libraries. Every pick equals the reference pin of sign-off's own effective constraints of that
mode and corner, in both configurations. The layout tool's pick is the one that its own timer
makes in the same view session (the log line ``view timing: ... where this timer picks``). The
registers of the eight-client layout are listed below.

======  ======  =========  ==============================================  ================================================
Mode    Corner  Clock      Sign-off's timer                                Layout tool's timer
======  ======  =========  ==============================================  ================================================
func    SS      odu_clk    ``u_egress_port.hit_client_q[1]``               ``u_egress_port.read_offset[4][0]``
func    SS      pclk       ``u_apb_pclk_group.drop_q``                     ``u_apb_bridge.hold_wdata[16]``
func    SS      pkt_clk    ``u_ingress_port.beat_keep[4]``                 ``u_ingress_port.beat_keep[2]``
func    TT      odu_clk    ``u_egress_port.read_offset[6][4]``             ``u_egress_staging.odu_last[25]``
func    TT      pclk       ``u_apb_bridge.hold_addr[3]``                   ``u_apb_bridge.apb_prdata[1]``
func    TT      pkt_clk    ``u_ingress_port.fifo_wr_data[47]``             the same
func    FF      odu_clk    ``u_egress_staging.g_odu_count[0].count_q[6]``  ``u_egr_odu_group.drop_q``
func    FF      pclk       ``u_apb_bridge.apb_prdata[26]``                 ``u_apb_bridge.apb_prdata[12]``
func    FF      pkt_clk    ``u_ingress_port.fifo_wr_data[59]``             ``u_ingress_port.fifo_wr_data[56]``
shift   SS      scan_clk   ``u_gfp_encap.g_held[1].held_q[6]``             ``u_packet_buffer.crc_a_part_q[3][19]``
shift   TT      scan_clk   ``u_regfile.drop_count[2][26]``                 ``u_packet_buffer.queue_data_q[2][0][125]``
shift   FF      scan_clk   ``u_gfp_encap.scramble_q[2][31]``               ``u_packet_buffer.rewrite_q[1][67]``
======  ======  =========  ==============================================  ================================================

The registers of the twelve-client layout are listed below.

=====  ======  ========  ==========================================================  ==========================================================
Mode   Corner  Clock     Sign-off's timer                                            Layout tool's timer
=====  ======  ========  ==========================================================  ==========================================================
func   SS      odu_clk   ``u_egress_staging.g_odu_count[1].g_bit[2].u_sync.stage2``  ``u_egress_port.read_count[2][7]``
func   SS      pclk      ``u_apb_pclk_group.u_ack_sync.stage2``                      ``u_apb_bridge.hold_wdata[23]``
func   SS      pkt_clk   ``u_ingress_port.beat_data[17]``                            ``u_ingress_fifo.error_bits[114]``
func   TT      odu_clk   ``u_egress_port.read_offset[7][5]``                         ``u_egress_port.read_count[6][6]``
func   TT      pclk      ``u_apb_pclk_group.u_req_sync.stage1``                      ``u_apb_bridge.hold_addr[10]``
func   TT      pkt_clk   ``u_ingress_port.fifo_wr_data[79]``                         the same
func   FF      odu_clk   ``u_egress_port.hit_q``                                     ``u_egress_staging.g_odu_count[7].g_bit[1].u_sync.stage1``
func   FF      pclk      ``u_apb_bridge.hold_wdata[19]``                             ``u_apb_pclk_group.u_ack_sync.stage1``
func   FF      pkt_clk   ``u_ingress_port.beat_data[10]``                            the same
shift  SS      scan_clk  ``u_packet_buffer.crc_a_part_q[2][22]``                     ``u_egress_port.read_count[2][1]``
shift  TT      scan_clk  ``u_packet_buffer.crc_a_part_q[2][5]``                      ``u_regfile.cfg_rate[56]``
shift  FF      scan_clk  ``u_regfile.wdata_q[5]``                                    ``u_gfp_encap.held_last_q[98]``
=====  ======  ========  ==========================================================  ==========================================================

The register names drop the cell suffix (``$_DFFE_PP_`` and the like) and the pin ``/CLK``.
Sign-off's timer picks another register at each corner for every clock in both configurations,
so one SDC per mode could not carry sign-off's budgets at TT and FF.

3. Change
=========

``flow/view_timing.tcl`` reads the reference file of its mode and corner and replaces the
constraints' helper after each ``source``, as the late stage's timer sessions do. It stops on a
line that it cannot read, on a clock without a reference and on a reference that the constraints
never use. The constraints are written per mode and corner (``bijapur_gfp_func_SS.sdc`` to
``bijapur_gfp_shift_FF.sdc``), each in a session with that corner's Liberty, and the written
files name sign-off's registers as their reference pins. The timing models are byte for byte
those of release 1.4, because the model writer does not time the port budgets.

The read-back reads every SDC with its corner's Liberty and must find the worst slacks and gaps of
the layout's session, and ``scripts/view_references.py`` holds every port delay of each SDC to the
reference file of its mode and corner. ``make view-correlation`` reads the netlist view, the SPEF
view and the six written SDCs, and nothing else of the layout.

4. Correlation
==============

The ranges below are the views' slack less sign-off's over the register pins, in ps, before
(release 1.4's sessions) and after (the delivered views).

======  ======  =====  ================  ================  ================  ================
Mode    Corner  Check  Eight, before     Eight, after      Twelve, before    Twelve, after
======  ======  =====  ================  ================  ================  ================
func    SS      hold   -1.90 to +1.38    -1.90 to +1.42    -0.78 to +1.81    -0.78 to +1.81
func    TT      hold   -0.81 to +1.10    -0.81 to +1.10    -0.40 to +1.29    -0.40 to +1.29
func    FF      hold   -1.19 to +0.93    -1.19 to +0.93    -0.42 to +1.09    -0.42 to +1.09
func    SS      setup  -22.31 to +1.49   -22.31 to +1.50   -18.40 to +1.76   -18.40 to +1.66
func    TT      setup  -14.37 to +0.78   -14.37 to +0.78   -12.34 to +0.66   -12.34 to +0.64
func    FF      setup  -10.28 to +0.59   -10.28 to +0.65   -9.08 to +0.82    -9.08 to +0.82
shift   SS      hold   -1.90 to +5.14    -1.90 to +2.02    -1.09 to +2.46    -1.09 to +2.46
shift   TT      hold   -0.98 to +1.66    -0.98 to +1.66    -0.79 to +2.84    -0.79 to +2.84
shift   FF      hold   -1.19 to +2.13    -1.19 to +2.13    -0.60 to +1.09    -0.60 to +1.09
shift   SS      setup  -22.85 to +5.80   -22.85 to +5.80   -18.81 to +3.26   -18.81 to +3.26
shift   TT      setup  -14.77 to +3.97   -14.77 to +3.97   -12.66 to +2.44   -12.66 to +2.44
shift   FF      setup  -10.56 to +2.70   -10.56 to +2.70   -9.31 to +1.51    -9.31 to +1.51
======  ======  =====  ================  ================  ================  ================

Every endpoint of sign-off's timing was found in the views' sessions (none unmatched). The hold
endpoints that sign-off puts under 20 ps are listed below, with their count where it is small.

======  ======  ====================  ====================  ====================  ====================
Mode    Corner  Eight, before         Eight, after          Twelve, before        Twelve, after
======  ======  ====================  ====================  ====================  ====================
func    FF      -0.08 to +0.91        -0.08 to +0.91        -0.09 to +1.04        -0.09 to +1.04
shift   SS      +4.05 to +4.23 (4)    +0.71 to +0.89 (4)    +1.58 to +1.66 (5)    +1.03 to +1.11 (5)
shift   TT      +0.00 to +0.76        +0.00 to +0.41        -0.03 to +0.51        -0.03 to +0.46
shift   FF      -0.08 to +1.05        -0.08 to +0.91        -0.12 to +1.05        -0.09 to +1.05
======  ======  ====================  ====================  ====================  ====================

The +5.14 ps of release 1.4 was ``u_apb_bridge.access_q[0]$_SDFFE_PP0P_/D``, a path from an APB
input port timed against ``scan_clk``, and is now +1.80 ps. The largest ``shift`` SS figure, +2.02
ps at ``u_packet_buffer.g_reader[5].next_settle_q``, is a register-to-register path with 111 ps of
slack. The output ports, which the register ranges leave out, read 14 to 47 ps worse in ``shift`` at SS
in the layout tool's timer (23 to 47 ps at eight clients, against 16 to 44 ps before), because it places an output budget's reference
latency differently from sign-off's timer, as in earlier releases.

5. Remaining cause
==================

The scan input ``u_gfp_encap.g_held[2].held_q[48]$_DFF_P_/SI`` (from ``scan_in[10]``) was reported
with ``report_checks -path_delay min -format full_clock_expanded`` in both timers on the netlist
view, the SPEF view and ``bijapur_gfp_shift_SS.sdc``. Times are in ps.

=================================================  ===================  ===================
Point                                              Sign-off's timer     Layout tool's timer
=================================================  ===================  ===================
Reference register ``g_held[1].held_q[6]``, clock  277.498              277.455
Data arrival at the SI pin                         362.771              362.724
Clock mux ``u_core_clk_mux.u_mux/Y``, late slew    12.097               9.481
Next buffer ``core_clk_pad_0_09908``, late delay   28.975               28.184
Late clock arrival at the capturing flop           328.236              327.319
Library hold time                                  7.342                7.325
Slack                                              +17.193              +18.080
=================================================  ===================  ===================

Both timers now count the budget from the same register, and its clock arrives within 0.05 ps.
The 0.89 ps that remain are the clock mux's slew (``runs/late-view-1.rst``, section 1): the layout
tool's timer merges the three conditional arcs of ``AO22x2_ASAP7_75t_SL`` to a smaller slew, so
the late capture clock arrives 0.92 ps earlier than at sign-off. That is a property of the layout
tool's timer, not of the views, and OpenROAD's timer on the same views read sign-off's +17.193 ps.
The five twelve-client scan inputs at +1.03 to +1.11 ps were not traced path by path.

6. Checks seen to fail
======================

``make test-views`` passed in both configurations. Besides the existing cases it saw the
reference check fail on a reference file whose first register was replaced, and the view session
stop on the reference files of ``make test-port-reference``:

.. code-block:: text

   bijapur_gfp_func_SS.sdc: read back: FAIL bijapur_gfp_func_SS.sdc line 123: a odu_clk budget
     counts from u_egress_port.hit_client_q[1]$_DFFE_PP_/CLK, where sign-off picks u_planted_register/CLK
   Error: view_timing.tcl, 42 view timing: unparsed line in tests/cases/port_reference_unparsed.txt:
     reference scan_clk
   Error: view_timing.tcl, 83 view timing: the constraints never counted from sign-off's reference
     register of core_clk

The first read-back of the eight-client views failed too, on a fault of the new check itself. Its
pattern cut a braced pin name at the first bracket and it read
``u_egress_port.hit_client_q[1`` for every register. The pattern was mended before the commit.

7. Not run
==========

``make check-spef-view`` passed in both configurations, the SPEF view net for net equal to
sign-off's extraction at SS, TT and FF (65,331 and 82,254 nets). Sign-off was not run again,
since no input of the layout changed. CI, the late stage's own correlation (``make correlation``)
and ``make test-port-reference`` were not run, and their scripts did not change.
