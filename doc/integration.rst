.. -----------------------------------------------------------------------------
.. integration.rst : chip integration notes for Bijapur-GFP
.. -----------------------------------------------------------------------------

==============================
Bijapur-GFP integration notes
==============================

Bijapur-GFP maps the packets of up to 16 ODUflex clients, 12 as built, into GFP-F streams for one
ODU4. It sits between the packet switch, which feeds it on the west edge, and the ODUflex framer,
which reads it on the east edge, and is configured over APB from the north edge. The line-card
processor holds four instances, one per ODU4. The ports and registers are defined in the interface
specification, and the structure, sizes and floorplan in the specification.

1. Clocks
=========

The block takes four functional clocks and a test clock, listed below. The clocks are asynchronous
to each other, and their frequencies are given in the interface specification, section 2.5.

============  ================  ======  ====================================================
Clock         Source            Edge    Use
============  ================  ======  ====================================================
``core_clk``  chip PLL          north   packet buffer, pick, encapsulator, registers
``pkt_clk``   packet switch     west    ingress stream
``odu_clk``   line-timing PLL   east    egress requests, enters just north of the keep-out
``pclk``      APB               north   APB bridge
``scan_clk``  tester            north   every flop while ``test_mode`` is high
============  ================  ======  ====================================================

The block builds its own tree for each clock from its pin, with the insertion delay given in the
specification, section 11. The port budgets of the specification, section 5.4, are taken against
each clock at the block's pin, so the chip's clock skew between a neighbour and the block must fit
within them.

2. Resets
=========

Each domain has its own active-low reset, which may be asserted at any time, asynchronously. A
reset must be held for the time given in the specification, section 4.2, with its group's clocks
running, because the logic behind it is reset on clock edges. At power-up the sequence is:

1. Start every functional clock and assert every reset.
2. Hold the resets for at least the minimum time.
3. Release the resets, in any order.
4. Program each client over APB (section 4).

Each reset may also be applied alone at run time. Its effect on traffic in flight is stated in the
interface specification, section 4.3. A ``core_rst_n`` reset clears every register, so the
clients must be programmed again after it.

3. Data path timing
===================

3.1 Egress latency
------------------

The egress answers every request with the client's next word exactly four ``odu_clk`` cycles
later, or with ``egr_data_valid`` low for an underrun (interface specification, section 2.2). The
latency does not depend on other requests or on the client, so the neighbour's GMP mapper can
schedule against it. Underruns are counted in ``UNDERRUN_CNT``, and a framer that sees one should
treat the word as lost.

3.2 XOFF reaction
-----------------

After a client's ``ing_xoff`` bit rises, the switch must start no new packet for it later than
the reaction time given in the interface specification, section 2.1. A packet already started is
completed. The buffer regions and ``XOFF_WORDS`` of the specification, section 6.3, are derived
for that reaction time. A switch that reacts later needs one more word of ``XOFF_WORDS`` and of
region size for every extra ``pkt_clk`` cycle.

Because a frame starts before its packet has fully arrived, the switch must send the beats of a
packet on consecutive cycles while ``ing_tready`` is high. A gap within a packet can leave a
started frame without data.

4. Programming
==============

4.1 Enabling a client
---------------------

A client is set up while it is disabled, in the following order:

1. Write ``BUF_REGION`` with the region of the specification, section 6.3.
2. Write ``STG_REGION`` with a region sized for the client's highest rate, from the
   specification, section 6.1.
3. Write ``RATE``.
4. Write ``RAMP``.
5. Write ``XOFF_WORDS``.
6. Write ``CTRL`` with ENABLE set.
7. Read ``STATUS`` until bit 17 (live) is set.

The switch may send packets for the client and the framer may request its words once it is live.
A region write for an enabled client is rejected with ``apb_pslverr``. To move or resize a region,
the client is disabled, the region is written, and the client is enabled again, which discards
its held packets and staging words (interface specification, section 3.4).

4.2 Hitless resize
------------------

A live client's rate is changed by writing ``RATE``. The block moves its current rate to the new
value by ``RAMP`` every 256 ``core_clk`` cycles, which is about 6.25 Gb/s per ms for each unit of
``RAMP``. With ``RAMP`` at zero the change is a step. A ramp takes

   ceil(abs(new ``RATE`` - current rate) / ``RAMP``) x 256 ``core_clk`` cycles,

so a change from 10 Gb/s (``RATE`` 6,254) to 40 Gb/s (``RATE`` 25,015) at ``RAMP`` 1 takes 4.8 ms.
A slower ramp is made by writing ``RATE`` in steps.

The block uses its current rate only to size the client's staging target, so that rate must never
fall below the rate at which the framer requests the client's words. The procedure is:

1. Check that the client's staging region is sized for the higher of the two rates. If it is not,
   the resize cannot be hitless, and the region must be changed as in section 4.1.
2. For an increase, start the block's ramp no later than the framer's and make it at least as
   fast, or step ``RATE`` to the new value before the framer starts.
3. For a decrease, start the block's ramp no earlier than the framer's and make it no faster, or
   step ``RATE`` to the new value after the framer has finished.
4. Read ``STATUS`` until bit 16 (ramp in progress) is clear and bits 15:0 equal the new ``RATE``.

The buffer region and ``XOFF_WORDS`` do not depend on the rate and stay as they are.

5. Scan
=======

Scan needs ``test_mode`` and ``scan_en`` from the tester, and ``scan_clk``. With ``test_mode`` high,
``scan_clk`` drives every flop through the clock muxes and the resets reach the logic straight from
their pins. With ``scan_en`` high, the 16 chains shift from ``scan_in[i]`` to ``scan_out[i]``, the
clock gates stay open and the memories are neither read nor written. The chains are balanced
within one flop, and their length is given in the specification, section 5.2. Shift is timed at
the ``scan_clk`` period. Capture is not a timed mode, and the block has no memory self-test.

The chain order is set by placement and is held in the hand-off netlist.

6. Power
========

The block's supplies, VDD and VSS, are its M9 power straps. The nominal supply is 0.70 V, and
timing holds from 0.63 V to 0.77 V at the corners of the specification, section 5.1. The block's
static IR-drop limit of the specification, section 11, is measured from its M9 pins, with its
macros at the powers of the specification, section 3. The chip's own drop to those pins adds to it
and must be budgeted separately.

The keep-out at the southeast corner holds no cells and no M1 to M5 wires of the block, so the
chip can place the PLL there and route its connections on M1 to M5. The block's M6 and M7 signals
and its M6, M8 and M9 power may pass over it.

7. Hand-off views
=================

``make views`` builds the views listed below into ``build/flow/views`` from the final layout that
sign-off judges, and ``make signoff`` builds them too. Each view is rebuilt only when its inputs
change, and none is committed.

=============================  ==============================================================
File                           Content
=============================  ==============================================================
``bijapur_gfp.gds``            merged and filled layout of the block
``bijapur_gfp.lef``            abstract with the outline, the signal pins on their edges and
                               layers, the M9 supply straps, and obstructions on M1 to M9 with
                               the keep-out left free on M1 to M5
``bijapur_gfp_func_SS.lib``    timing model in ``func`` at SS, and likewise at TT and FF
``bijapur_gfp.v``              routed, scan-inserted netlist without taps, fill and decaps
``bijapur_gfp.spef``           parasitics of the routed block
``bijapur_gfp_func.sdc``       constraints of ``func``, and of ``shift`` in
                               ``bijapur_gfp_shift.sdc``
``bijapur_gfp_scan.txt``       scan chains and shift settings for the tester
=============================  ==============================================================

The timing models are written one corner to a session, from the ``func`` constraints without
their driving cells, because a driving cell's delay would count into every arc. They hold setup
and hold checks at the inputs and clock-to-output arcs at the outputs, each against its port's
clock, and the arcs from the reset ports to ``ing_tready``, ``ing_xoff`` and ``egr_data_valid``.
The macros have typical Liberty views only, so the figures of every model are estimates, as its
comment states. The models leave out exceptions that name endpoints only, so ``scan_out`` carries
clock-to-output arcs in ``func`` although the constraints exclude it there.

The platform has one set of extraction rules, which sign-off uses at SS, TT and FF alike, so one
SPEF serves all three corners. It is extracted by the router with those rules and with the
platform's via resistances, as sign-off takes them.

The constraints are written by the timer once the clock trees are built, with propagated clocks,
and stand alone. Each port delay names as its reference pin the register nearest its clock's mean
arrival at SS. Every exception carries the reason given in the mode's file in ``constraints/``.

The scan description gives each chain's ports, its length in shift cycles, whether it inverts, and
its lockup latches in order, with the shift clock and the port values of the shift mode.

Each view is read back once. The abstract and the models are compared with the layout's pins and
keep-out, the netlist is linked with the kit's and the macros' views, the SPEF must annotate every
net that a pin loads, each SDC must give the same worst slacks and constraint gaps on the netlist
as in the layout's session, and the GDS must hold the block as its one top cell. ``make
test-views`` cuts each view to half its size and shows that its read-back fails.

The hold triage of the final run is handed over with the views.
