.. -----------------------------------------------------------------------------
.. integration.rst : chip integration notes for Bijapur-GFP
.. -----------------------------------------------------------------------------

==============================
Bijapur-GFP integration notes
==============================

Bijapur-GFP maps the packets of up to 16 ODUflex clients, 8 as built, into GFP-F streams for one
ODU4. It sits between the packet switch, which feeds it on the west edge, and the ODUflex framer,
which reads it on the east edge, and is configured over APB from the north edge. The line-card
processor holds four instances, one per ODU4. The block is one flat hard macro in ASAP7 at 1.0 GHz.
The ports and registers are defined in the interface specification, and the structure, sizes and
floorplan in the specification. Layout figures below come from the record runs route-26 (eight
clients) and c12-route-12 (twelve clients) of ``make signoff SIGNOFF_ARGS=--record``, whose layouts
were built at commit 1a23c80 from the RTL of 24d17e2. Sign-off passed both configurations in both
modes at SS, TT and FF. Every own script of the project passed, and the targets met all 60 in both
configurations. A figure that these runs did not measure again names the release or run that gave
it. Sections 1 to 12 give the eight-client block and section 13 the twelve-client one.

1. Views
========

``make views`` builds the views listed below into ``build/flow/views`` from the final layout that
sign-off judges, and ``make signoff`` builds them too. The twelve-client configuration's views take
the name ``bijapur_gfp_c12`` in place of ``bijapur_gfp`` (section 13). Each view is rebuilt only
when its inputs change, and none is committed.

=============================  ==============================================================
File                           Content
=============================  ==============================================================
``bijapur_gfp.gds``            merged and filled layout of the block
``bijapur_gfp.lef``            abstract with the outline, the signal pins on their edges and
                               layers, the M9 supply straps, and obstructions on M1 to M9 over
                               the whole outline, the keep-out included
``bijapur_gfp_func_SS.lib``    timing model in ``func`` at SS, and likewise at TT and FF
``bijapur_gfp.v``              routed, scan-inserted netlist without taps, fill and decaps
``bijapur_gfp.spef``           parasitics of the routed block, as sign-off extracts them
``bijapur_gfp_func_SS.sdc``    constraints of ``func`` at SS, and likewise at TT and FF and of
                               ``shift`` (``bijapur_gfp_shift_SS.sdc`` and so on)
``bijapur_gfp_scan.txt``       scan chains and shift settings for the tester
=============================  ==============================================================

The platform has one set of extraction rules, which sign-off uses at SS, TT and FF alike, so one
SPEF serves all three corners. It is extracted by OpenROAD's own extractor, the one that sign-off
runs, with those rules and the platform's via resistances, and it holds the same nets with the
same parasitics as sign-off's extraction of each corner. ``make check-spef-view`` compares the two
net by net after a sign-off run, and ``make signoff`` runs it. The six unread inputs
(``apb_penable`` and ``apb_pwdata[31:27]``) carry no wire and have no entry in the SPEF. Up to
release 1.1 the SPEF came from the layout tool's own extractor, with 1.17 times sign-off's
capacitance at the median net.

The timing models are built from that SPEF, one corner to a session with that corner's Liberty
alone, from the ``func`` constraints without their driving cells, because a driving cell's delay
would count into every arc. They hold setup and hold checks at the inputs and an early and a late
clock-to-output arc at the outputs, each against its port's clock, and the arcs from the reset
ports to ``ing_tready``, ``ing_xoff`` and ``egr_data_valid``. Their delays carry none of the
constraints' 5% derates, so the chip's timing applies its own OCV to them as to any cell. The
macros have typical Liberty views only, so the figures of every model are estimates, as its
comment states. The models leave out exceptions that name endpoints only, so ``scan_out`` carries
clock-to-output arcs in ``func`` although the constraints exclude it there.

The models are written by the layout tool's timer, set to time the inputs of a gate one at a time
as sign-off's timer does. Timed so on the views, every register endpoint came within the figures
below of sign-off's own slack, in ps, on the eight-client layout of route-16 and the
twelve-client layout of c12-route-2 (``runs/views-1.2.rst``). A positive figure is slack that the
views show and sign-off does not. The hold endpoints that sign-off put under 20 ps at FF came
within 0.13 ps.

======  ======================  ======================  ==================  ==================
Corner  ``func`` hold           ``func`` setup          ``shift`` hold      Add to the models'
                                                                            port checks
======  ======================  ======================  ==================  ==================
SS      -0.45 to +1.70          -22.39 to +3.04         -1.16 to +2.33      hold 2.0, setup 3.5
TT      -0.30 to +1.14          -14.47 to +1.51         -0.75 to +1.98      hold 1.5, setup 2.0
FF      -0.21 to +1.15          -10.32 to +1.35         -0.69 to +1.63      hold 1.5, setup 1.5
======  ======================  ======================  ==================  ==================

An integrator who times the block from its models should add the last column to the hold and
setup uncertainty of the paths into and out of the block. It covers the largest figure by which
the views read a ``func`` endpoint better than sign-off, rounded up to half a picosecond. The
routed layout timed with this SPEF in OpenROAD's timer, with sign-off's constraints, gave
sign-off's hold slack of every endpoint of route-16 within 0.001 ps at FF, so flat timing in that
timer needs nothing added. The layout tool's timer reads the output ports' budgets up to 14 ps
worse in ``func``, and up to 47 ps worse in ``shift``, than sign-off does, because it places the
budgets' reference latency differently. The models do not carry those budgets.

``make view-correlation`` times the delivered netlist, SPEF and SDC of each mode at each corner in
the layout tool's timer and compares every endpoint with sign-off's slack. On the layouts of
release 1.4 the register endpoints came within -1.90 to +2.84 ps of sign-off in hold and the hold
endpoints under 20 ps within -0.09 to +1.11 ps, in both modes at SS, TT and FF
(``runs/view-budgets-1.rst``). The largest of these fall on scan inputs in ``shift`` at SS. On
the path that was traced, the whole figure comes from the layout tool's timer, which gives the
core clock mux a smaller slew than sign-off's timer does, and OpenROAD's timer read sign-off's
slack on the same views. Neither comparison has been repeated on later layouts, those of route-26
and c12-route-12 included.

The constraints are written by the timer once the clock trees are built, with propagated clocks,
and stand alone. There is one file for each mode at each corner, because every port delay names
as its reference pin a register that is picked at that corner (section 7.1). A chip's timing at
a corner must read the block's SDC of the same corner. Every exception carries the reason given in
the mode's file in ``constraints/``.

The scan description gives each chain's ports, its length in shift cycles, whether it inverts, and
its lockup latches in order, with the shift clock and the port values of the shift mode.

Each view is read back once. The abstract and the models are compared with the layout's pins, and
the abstract must block every layer over the whole outline. Every output of the models must have a
faster clock-to-output at TT than at SS, and at FF than at TT. The netlist is linked with the kit's
and the macros' views, the SPEF must annotate every net that a pin loads, each SDC must give the
same worst slacks and constraint gaps on the netlist, with its corner's Liberty, as in the
layout's session, every port delay of each SDC must count from the reference register of its
mode and corner, and the GDS must hold the block as its one top cell. ``make test-views`` cuts
each view to half its size and shows that its read-back fails, that the models' check fails with
the SS model given as the FF one, that the reference check fails on a register replaced, and that
the SPEF comparison fails on one net changed.

Every Liberty figure on a macro path carries a 10% derate (section 10). The kit ships no layout
for the memory macros, and the GDS holds them as empty cells that the chip's own memory layouts
must fill.

2. Outline and pins
===================

The outline is 215.136 by 179.280 um (38,570 um2, 1.20:1), sized by the floorplan rule for the
RTL of 24d17e2 (specification, section 9.1), and is a plain rectangle. In route-26 the core of
37,722 um2 holds 84,605 standard cells, 5,246 taps and the eight macros. Before placement the
cells, taps and macros filled 54.12% of the core less the keep-out, against the 54% for which the
outline was sized. The pins are placed by interface as listed below. The exact positions are in the
LEF view.

=======  =================================================================  =====  ========
Edge     Ports                                                              Count  Layers
=======  =================================================================  =====  ========
West     ingress, ``pkt_clk``, ``pkt_rst_n``                                169    M4, M6
East     egress, ``odu_clk``, ``odu_rst_n``, all north of the keep-out      136    M4, M6
North    APB, scan and test, ``core_clk``, ``core_rst_n``, ``pclk``,         120    M5, M7
         ``presetn``, ``scan_clk``
=======  =================================================================  =====  ========

``odu_clk`` enters on the east edge just north of the keep-out. After release 1.1,
``egr_data_valid`` and ``odu_rst_n`` moved from beside ``odu_clk`` to the north end of the east
edge, to keep the reset arc from ``core_rst_n`` short; release 1.1's LEF has them beside
``odu_clk``. The block routes its signals on
M1 to M7. M8 and M9 carry its power only.

3. Keep-out and PLL
===================

A 40 by 40 um keep-out at the southeast corner of the outline is left for the line-timing PLL that
makes ``odu_clk``. The block places no cells there and draws no M1 to M5 wires or straps, and the
abstract blocks M1 to M5 there for chip routing too, so that only the PLL uses those layers in the
keep-out. The block's M6 and M7 signals and its M6 to M9 power straps pass over it. The PLL's
output reaches the block at the ``odu_clk`` pin just north of the keep-out, which keeps that
clock's wire short.

4. Power
========

The block's supplies, VDD and VSS, are its M9 power straps, 1.6 um wide at a pitch of 10.8 um, which
are the supply pins of the LEF view. Below them the grid has M8 and M7 straps at 10.8 um, M6 and M5
straps at 5.4 um, M2 followpins and M1 rails, and each macro has its own M5 to M7 grid joined to
the core's M8 (specification, section 9.5). The nominal supply is 0.70 V, and timing holds from
0.63 V to 0.77 V at the corners of the specification, section 5.1.

The block's static IR-drop limit is 3% of the supply on VDD and on VSS (21 mV), measured from its
M9 pins at TT with the workload's activity and the macro powers of the specification, section 3.
That is the share of the chip's budget that the block takes. Because drops add through the
hierarchy, the chip's own drop down to those pins must fit in what is left of the chip's budget.
Route-26 gives 0.925% (6.48 mV) on VDD and 0.870% (6.09 mV) on VSS, and a total power of
101.85 mW.

In the shift mode every register runs on ``scan_clk`` at 10 ns. The power of that mode was taken
from the activity of the scan shift run through all 16 chains (``make power-shift``), on the final
layout with extracted parasitics, at TT and under the shift constraints. The table below sets it
beside the functional figures, both of route-26 at eight clients. The Liberty figure holds the
macros' own power from their typical-only views, and sign-off adds the macro powers of the
specification, section 3 (38 mW in all), on top of it.

=============================  ===============================  ========  =========  =======  ======
Mode                           Activity                         Internal  Switching  Leakage  Total
                                                                (mW)      (mW)       (mW)     (mW)
=============================  ===============================  ========  =========  =======  ======
``func``, Liberty              sustained workload, sign-off     53.95     8.74       1.16     63.85
``func``, macros' own share    the same (estimate)              30.79     0.09       1.03     31.91
``func``, as signed off        the same, macro powers added                                   101.85
``shift``                      scan shift run, 4,576 cycles     6.85      1.88       1.15     9.88
=============================  ===============================  ========  =========  =======  ======

At twelve clients, in c12-route-12, the Liberty figure is 71.46 mW, of which the macros' own is
31.95 mW, the figure as signed off is 109.46 mW, and the shift figure is 11.65 mW. The functional
figures of release 1.5 are split by clock domain, unit and class in the record of ``make
power-breakdown`` (``runs/power-1.5.rst``), and that split has not been repeated on later layouts.
The shift figure is the mean over the whole run, in which 1,024 of the 4,576 cycles shift random
data and the flushes toggle each flop once. The random stretch alone was not measured, and it would
draw more than the mean. The macros take 4.26 mW of the shift figure, 1.03 mW of it leakage, and
rest on typical-only views, so that share is an estimate. Glitches are not counted in either mode.

5. Clocks
=========

The block takes four functional clocks and a test clock, listed below. The functional clocks are
asynchronous to each other.

============  ===============================  =============  ======  ==========================
Clock         Source                           Period         Edge    Drives
============  ===============================  =============  ======  ==========================
``core_clk``  chip PLL                         1000.0 ps      north   buffer, pick, encapsulator,
                                                                      registers
``pkt_clk``   packet switch, asynchronous      1111.1 ps      west    ingress port and FIFO write
``odu_clk``   line-timing PLL, asynchronous    1221.4 ps      east    egress port and staging read
``pclk``      APB, asynchronous                10000.0 ps     north   APB bridge
``scan_clk``  tester                           10000.0 ps     north   every flop while
                                                                      ``test_mode`` is high
============  ===============================  =============  ======  ==========================

The block builds its own tree for each clock from its pin. Each tree is limited to 80 ps of skew and
350 ps of insertion delay at SS. In route-26 the worst skew is 63.7 ps and the latest sink of
any functional clock, register or macro clock pin, is reached 304.0 ps after its pin, both on
``core_clk`` at SS. In c12-route-12 these are 68.2 ps and 345.7 ps, again on ``core_clk``. The
four functional trees are built to one common insertion delay, within 20 ps at SS and FF (6.4 and
8.1 ps in route-26, 8.2 and 5.8 ps in c12-route-12), because in ``shift`` every crossing between
them is a hold path on ``scan_clk``.

6. Resets
=========

Each domain has its own active-low reset, which may be asserted at any time, asynchronously, and
is released through synchronizers in the block. A reset must be held low for at least 16 cycles
of the slowest clock of its reset groups with those clocks running: 160 ns for ``core_rst_n`` and
``presetn``, 18 ns for ``pkt_rst_n`` and 20 ns for ``odu_rst_n``. At power-up the sequence is:

1. Start every functional clock and assert every reset.
2. Hold the resets for at least their minimum time, with ``ing_tvalid`` low at one rising edge of
   ``pkt_clk`` or more.
3. Release the resets, in any order.
4. Program each client over APB (section 8).

Each reset may also be applied alone at run time. What it does alone is listed below, and the
interface specification, section 4.3, gives the outcome in full.

===============  ================================================================================
Reset            Effect alone
===============  ================================================================================
``core_rst_n``   Every register and all core state are reset and every client is disabled, so the
                 clients must be programmed again. The ingress and egress groups are reset with it,
                 and the packets held are lost. An APB access ends at once with ``apb_pslverr``.
``pkt_rst_n``    The ingress port and FIFO are reset and the words in the FIFO are lost. The
                 packet being received is dropped, or, if its frame has started, completed with
                 zero bytes and its pFCS inverted. After release the port discards the rest of
                 a packet that the reset cut, up to its ``ing_tlast``.
``odu_rst_n``    The staging pointers and the egress port are reset, and each live client loses
                 the words in its staging. Packets in the buffer are kept, and the stream resumes
                 after release from the encapsulator's position, so the receiver resynchronizes on
                 the next core header. The first frame after the resume can be lost as well,
                 because the receiver's descrambler lacks the lost words.
``presetn``      The APB bridge is reset and an access in progress is abandoned. Configuration and
                 traffic are not disturbed.
===============  ================================================================================

During a reset no port accepts a transfer. ``ing_tready`` is low and ``ing_xoff`` all ones during
a ``pkt_rst_n`` or ``core_rst_n`` reset, and ``egr_data_valid`` is low during an ``odu_rst_n`` or
``core_rst_n`` reset.

7. Port timing
==============

7.1 Budgets
-----------

The port budgets are listed below. They count from the mean arrival of each clock at the block's
registers, as sign-off times them once the trees stand. The chip's clock tree must therefore
treat each clock pin as a sink with the block's insertion delay of section 5, so that the
neighbour's clock edge meets the block's registers.

In the delivered SDC each budget counts from the clock pin of one reference register, the register
whose clock arrival lies nearest the clock's mean. The views pick it as sign-off's timer does, on
the final layout and the SPEF view for each mode at each corner, with the clock gates' clock arcs
read without their enable condition. On the layouts of release 1.4 the layout tool's own timer
would have picked another register, up to 3 ps away at SS. The pick differs between SS, TT and FF
for every clock, so each corner's SDC names its own registers.

=======================  ============  =============  ==============
Ports                    Clock         Input delay    Output delay
=======================  ============  =============  ==============
``ing_*``                ``pkt_clk``   500 ps         450 ps
``egr_*``                ``odu_clk``   550 ps         600 ps
``apb_*``                ``pclk``      4.0 ns         4.0 ns
every timed port         ``scan_clk``  4.0 ns         4.0 ns
(``shift``)
=======================  ============  =============  ==============

The minimum input delay is 40 ps on every input. Every input is assumed to be driven by
``BUFx4_ASAP7_75t_R`` and every output to carry 4 fF. Every output leaves a register, except for
the paths of section 7.2.

7.2 Reset to output
-------------------

The handshake outputs close on the raw reset pins through gates, so that no transfer is accepted
from the moment a reset is asserted. The paths are listed below. Each is timed by the 0.8 ns bound
of the reset ports, less the output's budget, which leaves the delay inside the block.

========================================  =============================  ================
Outputs                                   Reset pins                     Inside the block
========================================  =============================  ================
``ing_tready`` (falls), ``ing_xoff``      ``pkt_rst_n``, ``core_rst_n``  at most 350 ps
(rises)
``egr_data_valid`` (falls)                ``odu_rst_n``, ``core_rst_n``  at most 200 ps
========================================  =============================  ================

The tightest of them, ``core_rst_n`` to ``egr_data_valid``, has 74.2 ps to spare at SS in
route-26 and 76.2 ps in c12-route-12. Assertion reaches these outputs at any time, not on a clock
edge, so a neighbour that keeps running through a reset of the block samples the change
asynchronously. Release is synchronized to the port's own clock.

7.3 Egress latency
------------------

The egress answers every request with the client's next word exactly four ``odu_clk`` cycles
later, or with ``egr_data_valid`` low for an underrun (interface specification, section 2.2). The
latency does not depend on other requests or on the client, so the neighbour's GMP mapper can
schedule against it. Underruns are counted in ``UNDERRUN_CNT``, and a framer that sees one should
treat the word as lost.

7.4 XOFF reaction
-----------------

After a client's ``ing_xoff`` bit rises, the switch must start no new packet for it later than the
reaction time given in the interface specification, section 2.1. A packet already started is
completed. The buffer regions and ``XOFF_WORDS`` of the specification, section 6.3, are derived
for that reaction time. A switch that reacts later needs one more word of ``XOFF_WORDS`` and of
region size for every extra ``pkt_clk`` cycle.

Because a frame starts before its packet has fully arrived, the switch must send the beats of a
packet on consecutive cycles while ``ing_tready`` is high. A gap within a packet can leave a
started frame without data.

8. Programming
==============

8.1 Enabling a client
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

8.2 Hitless resize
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
   the resize cannot be hitless, and the region must be changed as in section 8.1.
2. For an increase, start the block's ramp no later than the framer's and make it at least as
   fast, or step ``RATE`` to the new value before the framer starts.
3. For a decrease, start the block's ramp no earlier than the framer's and make it no faster, or
   step ``RATE`` to the new value after the framer has finished.
4. Read ``STATUS`` until bit 16 (ramp in progress) is clear and bits 15:0 equal the new ``RATE``.

The buffer region and ``XOFF_WORDS`` do not depend on the rate and stay as they are. The block
does not check ``RATE`` against the staging region, so software must keep ``RATE`` within what the
region serves (specification, section 6.1).

9. Scan and test mode
=====================

In functional operation ``test_mode`` and ``scan_en`` must be held low, and ``scan_in`` is not
used. The tester drives ``test_mode``, ``scan_en`` and ``scan_clk`` for scan.

With ``test_mode`` high, ``scan_clk`` drives every flop through the clock muxes at the roots, and
the resets reach the logic straight from their pins, past the synchronizers. With ``scan_en`` high
as well, the 16 chains shift from ``scan_in[i]`` to ``scan_out[i]``, the clock gates stay open and
the memories are neither read nor written. The tester must hold every reset released while it
shifts, because ``shift`` is timed with the resets constant. Shift is timed at the ``scan_clk``
period with 4.0 ns budgets on every port. Capture is not a timed mode, and the block has no memory
self-test.

Every flop is a scan flop except the reset synchronizers, and a lockup latch stands wherever a
chain passes from one clock tree to another. In route-26 the chains hold 1,175 to 1,176 flops
each, 18,804 scan flops in all, with 4 lockup latches, and the scan shift simulation on the routed
netlist shifted through every chain. The chain order is set along the clock trees once they are
built, so it is given by the scan description and the netlist of each run, not fixed in advance.

With ``test_mode`` high and ``scan_en`` low the block runs its function on ``scan_clk``, and the
testbench brings it out of reset, programs a client over APB and reads its idle frames in that
state.

10. Memories
============

The block holds eight memory macros of the kit, listed below. Each stands behind a wrapper, and
the powers are those assumed for the IR-drop analysis.

===========  ======================  =====  =============  ===============================  =====
Use          Macro                   Count  Size (um)      Clocks                           Power
===========  ======================  =====  =============  ===============================  =====
Ingress      ``fakeregfile_128x64``  2      8.36 x 33.60   write ``pkt_clk``, read          4 mW
FIFO                                                       ``core_clk``
Packet       ``fakeram_256x128``     4      16.72 x 84.00  ``core_clk``                     6 mW
buffer
Staging      ``fakeregfile_64x64``   2      8.36 x 28.00   write ``core_clk``, read         3 mW
                                                           ``odu_clk``
===========  ======================  =====  =============  ===============================  =====

The macros have typical Liberty views only. Every timing figure on a macro path, in sign-off and
in the Liberty view, is therefore an estimate, and macro paths carry a 10% derate on delays and
checks at every corner. A memory that replaces a macro must meet its pins' timing at the real
corners, which sign-off has not checked. The kit's behavioural models of the macros are not used,
because their register files have a single clock and address. Each wrapper carries a simulation
model with the pins and function of the Liberty view.

11. Hold triage
===============

Hold is closed by class (specification, section 10.2), and the hold triage sorts every
hold-repaired endpoint of the final layout into one of six classes. For each class it gives the
endpoint count, the worst hold slack before and after repair in both modes at SS, TT and FF, and
the cells and area that each of the three repairs placed: the tree stage, the global route stage
and the late stage on the routed layout. Before repair is the tree stage's database just ahead of
its repair, with placement parasitics, and after repair is the final layout with the SPEF view.

In route-26 the repairs used 1,527 hold cells of 122.6 um2, 0.90% of the standard-cell area against
the budget of 8%, none of them placed by the late stage, and sign-off's worst hold was +7.1 ps at
FF. In c12-route-12 they used 1,769 cells of 142.5 um2 (0.79%), one of them placed by the late
stage, and sign-off's worst hold was +7.3 ps at FF. The triage passes both configurations. It
split the eight-client cells as listed below, with the worst hold slack at FF in ps before and
after repair, the worse of the two modes. ``make triage`` writes the full tables of each
configuration to ``hold_triage.rst`` in its ``checks`` folder (``build/flow/checks`` and
``build/c12/flow/checks``).

=================  =========  =====  ========  =====  ==============  ==============
Class              Endpoints  Cells  Area um2  Share  Before, FF      After, FF
=================  =========  =====  ========  =====  ==============  ==============
within a domain    424        627    32.3      26.4%  +0.4            +13.3
macro pin          316        545    26.2      21.4%  -10.8           +16.1
domain crossing    216        453    36.9      30.1%  -15.8 (shift)   +15.9 (shift)
scan hop           370        375    26.8      21.9%  -2.8            +11.3
port               3          4      0.3       0.2%   +11.9 (shift)   +25.1 (shift)
untimed            0          0      0.0       0.0%   none            none
=================  =========  =====  ========  =====  ==============  ==============

The worst figures after repair are those of the repaired endpoints on the SPEF view, and
sign-off's are those given above. On the layout of release 1.4 most of the scan-hop cells padded
the scan inputs of the crossings' capturing flops, which the crossings' margin holds too
(``runs/release-1.4.rst``, section 3). That split has not been traced on later layouts.

12. Open items
==============

The items below are open on the layouts of route-26 and c12-route-12.

* The Liberty view and every macro path rest on typical-only memory models (section 10), and the
  GDS holds no memory layout (section 1).
* In release 1.6 five control-logic mutants survived sign-off's bench at eight clients and four at
  twelve (15 and 16 of 20 caught, against the bar of 70%), and none was proved equivalent. They sat
  at ``packet_buffer.sv`` lines 1205 and 1496, ``egress_port.sv`` line 115 and ``egress_staging.sv``
  line 112 in both configurations, and at ``packet_buffer.sv`` line 1565 at eight clients only
  (``runs/mutants-1.6.rst``). The proof attempts of ``runs/mutant-proofs-2.rst`` and
  ``runs/mutant-proofs-3.rst`` were made on the RTL of release 1.5 and have not been repeated.
  Sign-off draws its mutants from the RTL, and the survivors on the RTL of 010643f are given in
  the record of run mutants-1.7. On the RTL of 24d17e2, sign-off of route-26 and c12-route-12 left
  the same survivors by number and caught 15 and 14 of the 20 control-logic mutants.
* The refill loop was measured in simulation without wire delay (specification, section 2.4).
* At sixteen clients, which neither configuration builds, the ``backlog`` run is not measured,
  because its window's later part is too short for the rate's resolution (``signoff/pending``,
  ``runs/bench-16.rst``).

13. Configurations
==================

The block is built in two configurations from the same RTL, flow and floorplan generator. They
differ only in the client count, which the design description's define ``BIJAPUR_GFP_CLIENTS``
sets, and in what follows from it. Both keep the top cell ``bijapur_gfp``, the same ports, clocks,
modes and pin plan. ``make ... LEVEL=bijapur_gfp_c12`` builds the twelve-client configuration into
``build/c12/flow``; without it, the eight-client one is built into ``build/flow``.

=======================  ===============================  ===============================
Item                     Eight clients                    Twelve clients
=======================  ===============================  ===============================
Level                    ``bijapur_gfp``                  ``bijapur_gfp_c12``
Design description       ``design.json``                  ``designs/bijapur_gfp_c12.json``
View files               ``bijapur_gfp.*``                ``bijapur_gfp_c12.*``
LEF ``SIZE``             215.136 BY 179.28                236.196 BY 196.83
``INFO[7:0]``            0x08                             0x0C
``ing_xoff`` held high   bits 8 to 15                     bits 12 to 15
Status                   route-26 (1a23c80)               c12-route-12 (1a23c80)
=======================  ===============================  ===============================

An integrator tells the two apart by the view files' names, by the abstract's size and, on
silicon, by reading ``INFO`` (interface specification, section 3.1) before any client is
configured. The cell inside every view is ``bijapur_gfp`` in both configurations: the GDS
structure, the LEF macro, the Liberty cell, the netlist's module and the SPEF's design.

The twelve-client block's views are built by ``make views LEVEL=bijapur_gfp_c12`` into
``build/c12/flow/views`` and read back as in section 1. The figures of this section come from the
record run c12-route-12.

Its outline is 236.196 by 196.830 um (46,490 um2, 1.20:1), sized by the same rule, with the same
40 by 40 um keep-out at the southeast corner. Its core of 45,560 um2 holds 112,849 standard cells
of 18,129 um2, 6,000 taps and the eight macros. Before placement the cells, taps and macros filled
54.17% of the core less the keep-out. The pins follow the plan of section 2 on the larger outline,
as listed below, with positions measured along each edge from its south or west end.

=======  ======================================================  =====  ========  ================
Edge     Ports                                                   Count  Layers    Span
=======  ======================================================  =====  ========  ================
West     ingress, ``pkt_clk``, ``pkt_rst_n``                     169    M4, M6    66.3 to 133.5 um
East     egress, ``odu_clk``, ``odu_rst_n``                      136    M4, M6    41.0 to 194.8 um
North    APB, scan and test, ``core_clk``, ``core_rst_n``,       120    M5, M7    94.3 to 141.9 um
         ``pclk``, ``presetn``, ``scan_clk``
=======  ======================================================  =====  ========  ================

``odu_clk`` is the lowest east pin, at 41.0 um just north of the keep-out, and ``odu_rst_n`` and
``egr_data_valid`` are the highest, at 194.3 and 194.8 um.

The 16 scan chains hold 1,556 to 1,557 flops each, 24,904 scan flops in all, with 4 lockup latches
(chain 0, two in chain 7, and chain 15). Chains 0 to 7 invert from ``scan_in`` to ``scan_out`` and
chains 8 to 15 do not. The chain order is set along the clock trees of each run, so the scan
description of the delivered views is the one to use.

Twelve equal buffer regions take 84 words each (1,008 of the 1,024 words) by the rule of the
specification, section 6.3, and the packet limits per client follow from it, as listed below.
Twelve equal staging regions take 4 words each, 48 of the 64, for a ``RATE`` of 5,461
(specification, section 6.1).

==========================================  ===============
Per client, twelve equal regions            Value
==========================================  ===============
``BUF_REGION`` size                         84 words
Largest packet at the full ingress rate     608 bytes
Largest packet into an empty region         1,328 bytes
``XOFF_WORDS``                              68
``STG_REGION`` size                         4 words
==========================================  ===============

A client that carries longer packets needs a larger region, taken from the others: a 1,518-byte
packet at the full rate needs 144 words.

A chip that holds both configurations would have two different cells of one name. Its flow would
have to rename the top cell of one configuration consistently in all of its views (GDS structure,
LEF macro, Liberty cell and library, Verilog module, SPEF design and the constraints'
``current_design``), and its scan description's chain ports would then belong to that cell. The
standard cells and memory macros inside are the same kit cells in both, and need no renaming. The
project builds no renamed views, so such a chip is not supported as delivered.
