.. -----------------------------------------------------------------------------
.. route-11.rst : full sign-off from a clean checkout, RTL freeze
.. -----------------------------------------------------------------------------

==============================
Run route-11
==============================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` on a clean checkout of aa3ba8c, with the RTL of
41d25bd, which is the frozen RTL. The command built the layout from the RTL to the GDS, ran every
check of the sign-off command, wrote ``runs/signoff.csv``, and then ran the project's own scripts.
It took 56 minutes. The verdict was SIGNOFF PASS. Of the own scripts, only the four-state check on
the placed netlist failed, and it stays open in ``signoff/pending``.

The die is 198.288 x 165.240 um (32,765 um2, aspect 1.20:1) with a core of 31,985 um2. It holds
68,123 standard cells, 4,741 taps and eight macros. Synthesis gave 57,588 cells.

.. image:: route-11.png

1. Changes since route-10
=========================

Three changes closed the misses of route-10.

* The region checks of the register file add base and size one bit wider, so a sum that wraps is
  rejected (41d25bd). Four new edge cases in the bench expect the rejection. The old register file
  fails the ``tlast`` run at the first of them.
* Power grid (6c36cba). The staging register files' M4 supply pins met one M5 strap each, and M6
  ran up to 10.8 um to the next M7 strap, so their pins read the worst drop. M7 to M9 now stand at
  10.8 um, and each macro has its own grid of M5, M6 and M7 straps joined to the core's M8.
* Clock trim (197ccbf). Routing moved the four trees by different amounts after the tree stage
  had balanced them. A stage on the routed database times it with extracted parasitics and swaps
  clock buffers between LVT, RVT and SLVT, which share footprint and pins. The tree stage also
  counts a tree's root as a macro tap and pads by measured delay.

The trim made these swaps on this layout. The lines are from its report, the long ones wrapped:

.. code-block:: text

   before: slow spread 12.2 (core_clk 297.6, pkt_clk 298.6, odu_clk 295.4, pclk 307.6);
           fast spread 7.5 (core_clk 180.1, pkt_clk 174.3, odu_clk 172.5, pclk 178.3)
   swap pclk_pad_0_06500 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL, spread 7.5
   after: slow spread 7.4 (core_clk 297.6, pkt_clk 298.6, odu_clk 295.4, pclk 302.8);
          fast spread 7.5 (core_clk 180.1, pkt_clk 174.3, odu_clk 172.5, pclk 176.9)
   u_egress_staging.g_mem\[1\].u_ram.u_macro/wclk on core_clk: 56.9 ps before the latest register, 1 swaps
   u_packet_buffer.g_ram\[0\].u_bank.u_macro/clk on core_clk: 55.7 ps before the latest register, 1 swaps

2. Sign-off
===========

The sign-off command ended with these lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  bench        18 of 18 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          25 of 25 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bijapur_gfp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static drop was 0.999% on VDD (6.99 mV) and 0.982% on VSS, at a clock leaf buffer, against 3%.
Power was 96.57 mW, of which the macros' stated power is 69.90 mW. Coverage was 99.05% of lines
and 98.01% of branches. The mutants check caught 27 of 30 mutants overall and 17 of 20 in the
control logic. The record check compared nothing, because this run wrote the figures.

The worst path of each mode and corner is listed in the next table, in ps.

=====  ======  =====  ======  ============================================================
Mode   Corner  Check  Slack   Path
=====  ======  =====  ======  ============================================================
func   SS      setup  +10.4   ``core_rst_n`` to ``egr_data_valid``, 0.8 ns bound
func   TT      setup  +58.7   ``core_rst_n`` to ``egr_data_valid``, 0.8 ns bound
func   FF      setup  +84.5   ``core_rst_n`` to ``egr_data_valid``, 0.8 ns bound
func   SS      hold   +26.0   ``u_gfp_encap.held_last_q[108]`` to ``g_first[2].first_q[44]``
func   TT      hold   +16.2   ``u_gfp_encap.g_first[7].first_q[29]`` to ``g_first[0].first_q[99]``
func   FF      hold   +5.7    ``u_egress_staging.mem_wdata[71]`` to staging memory 1
shift  SS      setup  +4412   ``scan_lockup_15_3`` to ``u_egress_port.data_q[2]``
shift  TT      setup  +4489   ``scan_lockup_15_3`` to ``u_egress_port.data_q[2]``
shift  FF      setup  +4532   ``scan_lockup_15_3`` to ``u_egress_port.data_q[2]``
shift  SS      hold   +26.0   as in ``func``
shift  TT      hold   +16.2   as in ``func``
shift  FF      hold   +5.7    as in ``func``
=====  ======  =====  ======  ============================================================

The flow's own report after the trim, with its own extraction, gave setup at SS of +21.0 ps on
``core_clk``, +291.7 ps on ``pkt_clk`` and +316.9 ps on ``odu_clk``, +8.1 ps on the bounded
paths, and hold at FF of +8.0 ps.

3. Targets and own scripts
==========================

``make targets`` met 21 of 21 items. The misses of route-10 compare as follows.

=================================================  =========  ==========  =======
Target                                             route-10   route-11    Limit
=================================================  =========  ==========  =======
Skew, core_clk at SS (ps)                          86.7       69.1        80
Spread of the four trees from scan_clk, SS (ps)    24.2       7.2         20
Spread of the four trees from scan_clk, FF (ps)    13.4       7.5         20
Insertion, worst functional clock at SS (ps)       281.3      293.2       350
Hold-repair cells, share of cell area              4.92%      4.24%       8%
SLVT cells                                         3.08%      3.57%       25%
Utilization, specification's measure               54.06%     54.06%      54%
Static drop, VDD / VSS                             4.06% /    1.00% /     3%
                                                   4.70%      0.98%
=================================================  =========  ==========  =======

The hold triage sorted 5,580 hold-repair cells (448.6 um2). Scan hops took 75.6% of the area,
within-domain paths 10.9%, macro pins 7.1%, domain crossings 6.0%, ports none. The worst macro-pin
hold at FF was 10.1 ps in the triage's sessions.

The scan shift passed on the routed netlist, with 16 chains of 905 to 906 flops, all 14,493 scan
flops and 4 lockup latches. The four-state check passed on the RTL and from eight random two-state
starts of the reset groups. On the placed netlist it failed as in route-10, with 19,110 unknown
control outputs and 5 APB reads that never ended. An acknowledge held low during a local reset
settled the handshake flops there, but the handshake then ended only after release and the bench's
first APB read failed, so the RTL was left as it is.

4. Macro clock offsets
======================

The tree stage hung the macro clock pins with these offsets ahead of their launching registers
at SS, with placement parasitics:

=====================  =========  ========================================
Macros                 Clock      Offset (ps)
=====================  =========  ========================================
Buffer banks 0 to 3    core_clk   49.9, 49.1, 49.9, 48.9
Staging, write         core_clk   35.1, 43.2
Ingress FIFO, read     core_clk   9.1, -20.1
Staging, read          odu_clk    -6.4, -0.4
Ingress FIFO, write    pkt_clk    -13.3, -18.8
=====================  =========  ========================================

The shallow pkt and odu trees have no net early enough for an offset of 50 ps, and hold repair
covers those pins. Sign-off hold passed at every corner.

5. Open after this run
======================

* The four-state check on the placed netlist, above.
* After this run the bench gained a check of the pick order (d24927c), so that the pick-tree
  mutant that survived (``idle_ctrl.sv`` line 388) now fails the ``reset_odu`` run. The other
  survivors were read against the RTL, and two of them were then proved by the equivalence
  checker. They are listed below.

  ==========================  ==============================================================
  Mutant                      Finding
  ==========================  ==============================================================
  ``packet_buffer.sv`` 642    Equivalent, proved. The pad-7 comparator also fires for pad 15,
                              whose later arm decides ``crc_start``. ``make mutant-proofs``
                              proves the mutant's netlist equal to the original and to the
                              mutated RTL (below).
  ``gfp_encap.sv`` 92         Caught since by the ``stage_odd`` run, which disables a client
                              as a frame's last word reaches stage C2, so ``FRAME_CNT`` must
                              not count that frame.
  ``egress_port.sv`` 115      Equivalent, proved. ``mem_raddr`` loads every cycle, but the
                              register file takes the address only with its read enable, the
                              registered hit, when both designs hold the same address. The
                              proof compares the port with the address shown only while the
                              read enable is high. Compared at the module's own pins, the
                              same mutant is refused, which is the proof's control.
  ``packet_buffer.sv`` 1169   Survivor, not proved. Read against the RTL, it differs only for
                              a negative ``desc_ahead``, when the client cannot be chosen for
                              a descriptor fetch.
  ``egress_staging.sv`` 112   Survivor, not proved. Read against the RTL, ``core_last`` is
                              loaded again before any use when the link leaves its off
                              state.
  ==========================  ==============================================================
  The proof script of ``make mutant-proofs`` was run entry by entry with two threads on commit
  2e9e04c. The equivalence checker proved two mutants equal to the original RTL (exit 0),
  refused both controls as it must (exit 1), and gave no answer for the other two (exit 2).
  The table gives the time of each entry, both of its proofs together. The checker's lines,
  shortened, are kept with the proof script in ``tools/mutant_proofs.rst``.

  ==============================  ==========  ============  ==============================
  Entry                           Exit        Time (s)      Outcome
  ==============================  ==========  ============  ==============================
  ``egress_port.sv`` 115          0           5             equivalent
  Control at the port's pins      1           3             refused, at ``mem_raddr[0]``
  ``packet_buffer.sv`` 642        0           23            equivalent
  Control with pad 8              1           610           refused, at ``pb_word[33]``
  ``packet_buffer.sv`` 1169       2           1763          no answer, 1800 s budget
  ``egress_staging.sv`` 112       2           1163          no answer, 1800 s budget
  ==============================  ==========  ============  ==============================

  The proof of ``packet_buffer.sv`` 1169 let the registers that no reset sets take any value
  after the reset, which the checker had suggested after the first attempt, and found neither
  a proof nor a run in which the designs part. The proof of ``egress_staging.sv`` 112 now runs
  on the staging and the egress port together, with their resets free, because the region copy
  ``odu_last`` leaves the staging module as an output. A core_clk reset during the enable
  handshake can copy a different ``core_last`` there, but only while the client is inactive,
  and the next enable loads both again. The check of pulses on clocks and resets is off in
  that proof, because of its two clocks. A second run of it by hand, with the unset registers
  free after the reset as well, also ended without an answer after 953 s. Both mutants stay
  survivors. Read against the RTL, neither shows at a port, so no bench check was written.

  The mutants check run again on commit 2e9e04c, with the RTL and the bench as before,
  caught 29 of 30 mutants overall and 17 of 20 in the control logic. Its four survivors are
  the four mutants above, two of them proved equivalent, which the check does not count.
* A staging target follows ``RATE`` alone and can exceed the staging region, so software must keep
  ``RATE`` within what the region allows. This was found by reading the RTL and was not simulated.
