.. -----------------------------------------------------------------------------
.. specification.rst : design, floorplan and clocking of Bijapur-GFP
.. -----------------------------------------------------------------------------

==============================
Bijapur-GFP specification
==============================

Bijapur-GFP maps the packets of up to 16 ODUflex clients into GFP-F streams for one ODU4. Packets
arrive from the packet switch on a 128-bit AXI4-Stream on ``pkt_clk``, cross into ``core_clk``
through a two-clock FIFO and are held per client in a 16 KB packet buffer. Every ``core_clk``
cycle a refill pick chooses the client whose staging is furthest below its target, and the
encapsulator writes 16 bytes of that client's GFP stream into a 64-word staging memory. The ODUflex
framer reads each client's words from staging on ``odu_clk``, one word per request. The block is
built in ASAP7 at 1.0 GHz and is signed off as one flat level, ``bijapur_gfp``, with
``NUM_CLIENTS`` set to 8, the client count whose placed size lies nearest the planned 50,000
cells (the sizing record in runs/ gives the counts).

The ports, registers and stream formats are defined in the interface specification and are not
repeated here.

1. Operation
============

A client is configured over APB with its buffer region, staging region, drain rate, ramp step and
XOFF threshold, and is then enabled. Once both clock sides have loaded its regions the client is
live and is served.

A packet arrives as a descriptor beat followed by its data beats. The ingress port checks the
length, writes the beats into the ingress FIFO and raises ``ing_xoff`` for a client whose buffer
region is short of space. In the core domain the packet buffer admits the packet whole into its
client's region, or drops it when the region lacks room. A client's frame may start once the
start threshold of the interface specification, section 4.2, is held. After that the packet
arrives at up to 0.9 words per ns while no client drains faster than 0.82 words per ns, so a
started frame never runs dry.

The refill pick serves, in every core cycle, the client with the largest staging deficit, which is
its staging level less its staging fill. The level follows the staging target, but a rise of the
target is filled only in cycles in which no client has a deficit, so a running client never waits
behind one that becomes live or steps its rate up. The encapsulator builds the GFP core header with cHEC,
the type header with tHEC, the payload with its optional pFCS, scrambles the payload area, and packs
frames and 4-byte idle frames into 128-bit words without gaps. Where the picked client has no frame
in progress and none may start, the word holds idle frames. The word is written into the client's
staging region.

The framer requests a client's next word in any ``odu_clk`` cycle. The egress port answers exactly
four cycles later, from staging, or reports an underrun when the client's staging is empty. The
staging fill crosses between the two domains as free-running Gray-coded word counts, so the core
side learns of each read and the egress side of each write.

A client's rate can be changed while it is live. The block then moves its current rate to the new
value by the programmed ramp step, and the staging target follows it. Regions never change while
the client is enabled.

2. Units and pipeline
=====================

2.1 Units
---------

The units are listed below in data-flow order. Each unit is one module in one file, and the top
module only connects them.

.. list-table::
   :header-rows: 1
   :widths: 16 16 44 24

   * - Unit
     - Clock
     - Function
     - Latency
   * - ``ingress_port``
     - ``pkt_clk``
     - Registers the stream, checks the length against ``ing_tlast``, pads or trims, writes the
       FIFO, drives ``ing_tready`` and ``ing_xoff``
     - 2 cycles from pin to FIFO write
   * - ``ingress_fifo``
     - ``pkt_clk`` to ``core_clk``
     - 128 words of 128 bits on two register-file macros, Gray pointers, one error bit per word
       in flops beside the macros
     - write count seen 3 ``core_clk`` cycles after the write, read in 1 cycle
   * - ``packet_buffer``
     - ``core_clk``
     - Per-client circular regions in four banks, admission and drop, cut-through counts, bank
       arbitration, per-bank write queues, descriptor and first-word prefetch
     - 1 cycle from bank address to the read-data register
   * - ``idle_ctrl``
     - ``core_clk``
     - Per-client rate and linear ramp, staging target, fill and deficit, refill pick
     - two-stage loop, one pick per cycle
   * - ``gfp_encap``
     - ``core_clk``
     - Core header and cHEC, type header and tHEC, CRC-32 pFCS, x^43+1 scrambler, core-header
       scrambling, idle frames, byte packer
     - set by the RTL within the refill loop of section 2.4
   * - ``egress_staging``
     - ``core_clk`` to ``odu_clk``
     - 64 words of 128 bits on two register-file macros, per-client regions and offsets, Gray word
       counts each way
     - write in 1 cycle, count seen by the egress 3 ``odu_clk`` cycles later
   * - ``egress_port``
     - ``odu_clk``
     - Request register, read-pointer lookup with same-client bypass, staging read, output register
     - exactly 4 cycles
   * - ``apb_bridge``
     - ``pclk`` to ``core_clk``
     - APB3 completer, request and acknowledge handshake into the core domain
     - not fixed
   * - ``regfile``
     - ``core_clk``
     - Per-client configuration, status and counters, region checks, enable handshake
     - 1 cycle

The wrappers are ``ram_sp_256x128``, ``ram_2clk_128x64``, ``ram_2clk_64x64``, ``clock_gate``,
``clock_mux``, ``sync_bit`` and ``reset_sync``. No other module instantiates a kit cell.

2.2 Ingress path
----------------

The ingress FIFO words carry no sideband in the macros. The core side tells descriptors from data
by the length in each descriptor, so the ingress port pads or trims a packet whose ``ing_tlast``
disagrees with its descriptor, and ``ing_tready`` is low while pad words are written. The error
bit of each word travels in flops beside the macros on the same pointers, and the encapsulator
inverts the pFCS of a frame whose packet was marked in error.

2.3 Packet buffer
-----------------

The buffer holds 1024 words of 16 bytes, interleaved across four banks by word address bits 1:0.
A packet is stored as its descriptor word followed by its data words. A write and a read may share
a cycle on different banks, and a read wins a bank conflict. Each bank has a two-word write queue,
so a write that loses at one bank does not hold up the next word's write to the next bank. A read
of a word still in a queue is served from the queue, so a word counts as held once it is queued.
Bank writes can complete out of order, which is why the queue is read rather than waited for.

The pFCS is computed on the write side, in packet order, by one CRC-32 engine. Each packet is taken
as padded at its front with zeros to whole words, so the engine works on whole words with a start
value chosen by the pad. Partial remainders of each group of four lanes are registered and combined
with the state in the next cycle. The completion then waits in a queue of five descriptor rewrites.
A completion whose descriptor the reader already holds, in a prefetch entry or as the frame in
progress, is handed to the reader and not written. Any other is written back into the packet's
descriptor word, with the length of the client's next packet (the NEXT field) where that packet
was admitted before the rewrite left the queue. The parser waits only while the queued rewrites
and the completions on their way fill four entries, the fifth keeping room for the skip of a cut
packet. The FIFO therefore drains at the arrival rate for every packet length, also when many
clients write packets of one or two words in step and their descriptors fall in one bank. A packet
marked in error gets its pFCS stored uncomplemented, so it leaves inverted and needs no other
storage.

Each bank's read data passes a 2:1 mux at the north end of its pair's channel and the final 2:1
mux, and is registered just north of the banks. The buffer performs at most one read per cycle, and
a read returns three cycles after it issues. Because a frame also needs its descriptor, the buffer
prefetches, for each client, the descriptors and first data words of the next three packets in read
cycles that the frames in progress leave free, and a chooser keeps the read port busy in every cycle
that the pick leaves free while some client wants a word. The next packet's first data word is read
before the descriptor of the packet after it.

The reader's next descriptor position moves on as soon as the length of the descriptor there is
known: from that descriptor's own return, from the NEXT field of the descriptor before it, or from
the packet's admission while the reader waits for it. A client's descriptor reads therefore overlap
rather than wait for one another. The word count from a returning descriptor to the next one is
formed beside the read-data register, so the position that a return gives is chosen in the cycle
in which it returns and read in the next.

A frame may start once its own descriptor is held and the read of its first data word was issued at
least three core cycles earlier, because such a word reaches its store by the start's cycle and the
encapsulator reads the store two cycles later. Three entries are needed because packets of up to
16 bytes arrive every 2.2 core cycles at the full ingress rate, while a descriptor read, the start
that it allows and the next read into the entry take about six. The first data words are kept per
client in three stores in the encapsulator, and each new entry takes the store that no other entry
holds, so a frame starts right behind the previous one even when that frame reads its last word in
the same pick (a packet shorter than 9 bytes may wait behind one or two idle frames, interface
specification 4.2). A lone client's frames then leave at the lesser of the ingress formula and the
egress rate for every packet length (section 7.1). Idle frames still go out while no packet of the
client is whole, and, behind them, for as long as staging holds the idle words that it took before
the next packet became whole.

2.4 Refill pick and refill loop
-------------------------------

The pick is a two-stage loop. Stage one compares the deficits of all clients, with the previous
cycle's winner already reduced by one word, in a comparison tree of depth four. Stage two writes
the served deficit back. The bypass keeps one pick per cycle. A second tree of the same depth
compares the words by which each client's level is below its target, and its winner is picked in
a cycle in which no deficit is positive. Such a word raises the level by one and leaves the
deficit as it is. A level above the target falls to it at once, and a level below the fill rises
without a pick, as after a fall of the rate. The fill of each client counts words
written or in flight less words read, where the read count arrives through a Gray synchronizer.
The fill and in-flight counts belong to the egress reset group (section 4.2).

The refill loop runs from a staging read at the egress, through the read count's crossing, the
deficit update, the pick, the buffer read, the encapsulator and the staging write, to the new
word's count reaching the egress side. It was first budgeted at 17 ns. The measurement below gave
up to 14 ``odu_clk`` cycles (17.10 ns), and the staging target and region sizes of section 6.1 rest
on those 14 cycles.

The loop was measured in RTL simulation by the directed run ``refill_loop`` of ``make
bench-directed`` at commit ae33afe. One client alone, at ``RATE`` 65,535 with its 16-word staging
region, was requested in every ``odu_clk`` slot for 10.1 us, which closed 8,255 loops while the two
clocks' edges passed through every phase of each other. Its legs are listed below.

==============================================  ====================  ================
Leg                                             Cycles                ns
==============================================  ====================  ================
Read count through its synchronizer             2 to 3 ``core_clk``   2.00 to 3.00
Deficit update and pick                         3 ``core_clk``        3.00
Buffer read, encapsulator and staging write     8 ``core_clk``        8.00
Write count through its synchronizer            2 to 3 ``odu_clk``    2.44 to 3.66
Whole loop                                      13 or 14 ``odu_clk``  15.88 or 17.10
==============================================  ====================  ================

The loop starts and ends on ``odu_clk`` edges, so it lasts a whole number of ``odu_clk`` cycles. It
takes 14 cycles (17.10 ns) whenever the staging read falls more than about 0.44 ns ahead of the next
``core_clk`` edge, and 13 cycles (15.88 ns) otherwise, with no underrun. The staging target
therefore drains 14 cycles. The simulation has no wire delay, so the delay of each crossing, bounded
at 0.8 ns (section 6.4), is not in these figures. Both crossings together can add at most one more
``odu_clk`` cycle, which one of the two spare words of the target covers at full rate.

2.5 Encapsulator
----------------

The encapsulator produces 16 bytes of the picked client's stream per cycle. It keeps per client the
frame state, the payload bytes left, the held word of the packer, the three prefetched first data
words and the 43-bit scrambler state, so any client can follow any other on the next cycle, itself
included: each per-client loop reads its state one stage ahead and takes the previous cycle's
result through a one-deep bypass. The pFCS arrives with the descriptor (section 2.3).

The pipeline from the pick register to the staging write has six stages: state lookup, frame-start
decision and read request, bank access with the headers and their HECs, the read muxes and
read-data register, the payload funnel over the new and held words, and the scrambler with the
expansion into core headers and idle frames. The staging write takes one more cycle, so a word
enters the staging memory eight cycles after its pick (section 2.4).

2.6 Staging and egress
----------------------

Each client owns a staging region given by base and size in words, of any whole size. The core and
egress sides each keep their own binary offset into the region, which wraps at the region's size,
and the crossing carries only the free-running per-client word counts in Gray code. The regions are
copied into the ``odu_clk`` domain over a handshake when a client is enabled and after an
``odu_clk`` reset.

The egress port's four cycles are the request register, the read-pointer lookup, the staging read
and the output register. The lookup is a 16-way pointer mux, a base add and an increment, with a
bypass for two requests to one client in consecutive cycles.

2.7 Register access
-------------------

The APB bridge forwards each access to the register file on ``core_clk`` and holds ``apb_pready``
low until the acknowledgement returns. Configuration is held on ``core_clk`` and survives a
``pclk`` reset.

3. Memories
===========

The block uses eight macros of the kit, listed below. Sizes are from the macros' LEF views and
powers are the sign-off values for the IR-drop analysis.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 8 12 18 12 8

   * - Use
     - Macro
     - Wrapper
     - Count
     - Words x bits
     - Clocks
     - Size (um)
     - Power
   * - Ingress FIFO
     - ``fakeregfile_128x64``
     - ``ram_2clk_128x64``
     - 2
     - 128 x 64
     - write ``pkt_clk``, read ``core_clk``
     - 8.36 x 33.60
     - 4 mW
   * - Packet buffer
     - ``fakeram_256x128``
     - ``ram_sp_256x128``
     - 4
     - 256 x 128
     - ``core_clk``
     - 16.72 x 84.00
     - 6 mW
   * - Staging
     - ``fakeregfile_64x64``
     - ``ram_2clk_64x64``
     - 2
     - 64 x 64
     - write ``core_clk``, read ``odu_clk``
     - 8.36 x 28.00
     - 3 mW

The packet buffer banks are single-port, with one access per cycle. The register files have one
write port and one read port on separate clocks, and each two-macro memory holds the low and high
64 bits of a word in its two macros. Every write is a whole word, so the register files' write
masks are tied high. Each macro has all its signal pins on its west edge in R0, on M4, and the
macros' area is 6,648 um2.

The kit's behavioural models of these macros are not used in simulation. Their register-file
models have a single clock and address, unlike the Liberty and LEF views, and every model ORs the
write data into the stored word. Each wrapper carries its own simulation model with the pins and
function of the Liberty view.

The macros have typical Liberty views only. Every timing figure on a macro path is therefore an
estimate, and macro paths carry a 10% derate.

4. Clocks and resets
====================

4.1 Clocks
----------

The clocks are listed below. Their frequencies are given in the interface specification, section
2.5. Setup uncertainty is 3% of the period and hold uncertainty is 10 ps for every clock.

=============  =====================================  ===========  ======================
Clock          Source                                 Period (ps)  Setup uncertainty (ps)
=============  =====================================  ===========  ======================
``core_clk``   chip PLL                               1000.0       30.0
``pkt_clk``    packet switch, asynchronous            1111.1       33.4
``odu_clk``    line-timing PLL, asynchronous          1221.4       36.7
``pclk``       APB, asynchronous                      10000.0      300.0
``scan_clk``   tester, shift only                     10000.0      300.0
=============  =====================================  ===========  ======================

Each functional clock passes a ``clock_mux`` wrapper at its root, which selects ``scan_clk`` while
``test_mode`` is high.

4.2 Reset groups
----------------

Each domain has its own active-low reset, asserted asynchronously and released through a
``reset_sync`` wrapper. Its test-mode bypass, which hands the reset pin straight to the domain
while ``test_mode`` is high, is one instantiated AO22 cell with an inverter on its select, as in
``clock_mux``, so that synthesis cannot add a consensus term through which the raw reset would
reach a register's data pin in functional mode. Datapath and control flops use synchronous resets,
because the kit's scan flops have no reset pin. Each two-clock structure is one reset group, held in reset while either
side's reset is asserted. The groups are listed below.

=========  ==========================================================  ============================
Group      Members                                                     Resets
=========  ==========================================================  ============================
Ingress    ingress port, ingress FIFO, the packet buffer's ingress     ``pkt_rst_n``, ``core_rst_n``
           parser
Egress     staging pointers on both sides, the pick's fill and         ``odu_rst_n``, ``core_rst_n``
           in-flight counts, egress port
APB        APB bridge                                                  ``presetn``, ``core_rst_n``
Core       all other ``core_clk`` logic and the register file          ``core_rst_n``
=========  ==========================================================  ============================

In each group, the reset of the other domain reaches the running side's logic through a
synchronizer in the running domain, for assertion as well as release, so that every synchronous
reset changes on a clock edge. On assertion the running side first stops using the crossing (no
FIFO read, pick or staging write) and then clears its pointers. The handshake outputs
(``ing_tready``, ``ing_xoff`` and ``egr_data_valid``) are forced to their reset
values by the asynchronous reset level at once, and an APB access during a ``core_clk`` reset
ends at once with ``apb_pslverr``. No port accepts a transfer while the logic behind it is in
reset.

A reset must be held for at least 16 cycles of the slowest clock in its group, with the group's
clocks running, because the logic behind it is reset on clock edges. For ``core_rst_n`` that is
160 ns of ``pclk``.

Each side of a group holds a request level, which the other side synchronizes and returns as the
acknowledge. The handshake flops have no reset of their own. A local reset sets the request and
clears the drop state on every clock edge, whatever their value, so at power-up, with every reset
asserted, each side's request is known after one edge, the other side's synchronized copies two
edges later and the acknowledge two edges after that. Every flop of the handshake then holds a
known value long before the minimum reset width has passed, and the sequence after release is the
same as after a reset in mid-traffic. While a local reset is held, the side stops at once and
clears its shared state only when the other side requests. Its own clear starts in the first
cycle after the release, when the acknowledge has come back for the request held through the
reset. An acknowledge left high by a round that the reset interrupted answers the held request by
then, because the minimum width exceeds the loop of two synchronizers on each side. After one
cleared cycle the request falls, and the side runs again once the other side has seen it fall.

4.3 Reset of one domain
-----------------------

The outcome at the ports of each reset alone is stated in the interface specification, section
4.3. The internal sequence that produces it is given below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Sequence
   * - ``pkt_rst_n``
     - The core side stops reading the FIFO and clears its read pointer. The ingress parser drops a
       packet whose frame has not started and frees its reservation. A packet whose frame has
       started is completed with zero bytes in place of its missing payload and its pFCS
       inverted. After release the ingress port discards the rest of a packet that the
       reset cut, as its pins show it (interface specification, section 2.1).
   * - ``core_rst_n``
     - Every group and all core state are reset, so every client is disabled. An APB access ends at
       once with ``apb_pslverr``.
   * - ``odu_rst_n``
     - Picks stop. The core side's staging pointers and the pick's fill and in-flight counts stay
       in reset until every word already picked has left the encapsulator and been discarded. The
       egress side clears its offsets and counts. After both sides are released, the regions are
       copied to the egress side and picks resume from the encapsulator's position.
   * - ``presetn``
     - The bridge's ``pclk`` side is reset. An access that has reached the register file completes
       there and its answer is discarded.

5. Modes and test
=================

5.1 Modes
---------

Timing is analysed in two modes, listed below. Capture is not a timed mode.

=========  =============  ===========  =============================================================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  =============================================================
``func``   0              0            ``core_clk``, ``pkt_clk``, ``odu_clk`` and ``pclk`` at ports
``shift``  1              1            ``scan_clk`` at every clock root, through the clock muxes
=========  =============  ===========  =============================================================

Both modes are analysed at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C) with the
kit's single RC set and 5% OCV early and late. Setup is signed off at SS and hold at all three
corners.

5.2 Scan
--------

Every flop is a scan flop except the reset synchronizers, which ``test_mode`` bypasses so that the
resets come straight from their pins. The flops form 16 chains, from ``scan_in`` to ``scan_out``,
balanced within one flop. The design at 8 clients has 14,461 scan flops, so a chain holds 903 or
904 (the plan's 10,000 flops and 625 a chain were an estimate before synthesis). At 12 clients it
has 18,541, and a chain holds 1,158 or 1,159.

The chains are stitched twice. After a first global placement they are stitched by location, so
that placement sees short chain nets. Once the clock trees are built, and before any hold repair,
they are stitched again along the trees: each functional tree is walked depth first from its clock
port, nearest branch first, and its flops are taken leaf by leaf. Neighbours in a chain then share
the deepest clock buffer that they can (13,961 of 14,441 hops share their last buffer in release
1.1), so common-path pessimism removal cancels the derate on the shared path and a hop keeps
the flop's own hold margin. Both stitches take the clock domains in the order ``pkt_clk``, half of
``core_clk``, ``pclk``, the other half and ``odu_clk``, so that a chain changes tree only between
clocks that already cross in the function, and neither ends a chain, nor hands over to a lockup
latch, on the first stage of a synchronizer.

A lockup latch (``DLLx1``, transparent while its clock is low) is inserted wherever a chain passes
from one clock tree to another, and is clocked by the tree of the flop before it. Every clock gate
is a ``clock_gate`` wrapper on ``ICGx1`` whose test enable is ``scan_en``. ``scan_en`` also holds
the banks' ``ce_in`` and the register files' ``wen_in`` and ``ren_in`` low, so shift neither stops
a clock nor writes or reads a memory.

5.3 Timing exceptions
---------------------

In ``func`` every path between two asynchronous clocks carries
``set_max_delay -ignore_clock_latency`` of 0.8 ns (section 6.4) and ``set_false_path -hold``.
The clocks are not declared as asynchronous groups, because a clock group would remove the 0.8 ns
bound. The reset ports carry the same bound without a hold check, because each is asserted
asynchronously and released through synchronizers. Every exception carries its reason in the
constraints.

In ``shift`` there is one clock, and every functional crossing is a ``scan_clk`` path between two
trees whose hold is checked. These paths get no exception (section 10.2).

Every exception of the two modes' constraints is listed below with its reason. A crossing names
the synchronizer scheme that makes it safe, from the crossing list of the sign-off configuration.
Neither mode's constraints hold a multicycle path, a disabled arc or a clock group. The case
analysis that sets each mode is listed too, because it removes the other mode's paths.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 14 15 34

   * - No.
     - Command
     - Mode
     - From
     - To
     - Reason, and scheme or proof
   * - E1
     - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - ``func``
     - ``test_mode``, ``scan_en``
     - clock muxes, reset synchronizers, scan flops, clock-gate and macro enables
     - Sets the mode. Every clock root takes its functional clock, the reset synchronizers are in
       use and every scan flop loads D, so the ``scan_clk`` paths and scan hops of ``shift`` are
       left out. The chip holds both pins low in functional operation (interface specification,
       section 2.4).
   * - E2
     - ``set_case_analysis 0``
     - ``func``
     - ``scan_in[15:0]``
     - scan input of each chain's first flop
     - ``scan_en`` is low, so no scan input is selected and the ports carry no function. Their
       timing is that of ``shift``. The ports belong to no clock in ``func``.
   * - E3
     - ``set_false_path``
     - ``func``
     - ``core_clk``, ``pkt_clk``, ``odu_clk``
     - ``scan_out[15:0]``
     - ``scan_out`` only mirrors the last flop of its chain, nothing reads it in ``func``, and the
       tester reads it in ``shift``, where it is timed at 4.0 ns. Scheme "other" in the crossing
       list. The output budget is on ``pclk``, so a chain that ends on a ``pclk`` flop stays timed
       against it, and the exception never lies inside one clock.
   * - E4
     - ``set_max_delay 800.0 -ignore_clock_latency``
     - ``func``
     - ``core_rst_n``, ``pkt_rst_n``, ``odu_rst_n``, ``presetn``
     - every endpoint
     - Each reset is asserted asynchronously and released through a two-flop ``reset_sync`` in each
       domain that takes it. The bound times assertion into the synchronizers' asynchronous pins and
       through gates into ``ing_tready``, ``ing_xoff`` and ``egr_data_valid`` (section 5.4).
       Scheme "reset".
   * - E5
     - ``set_false_path -hold``
     - ``func``
     - the four reset ports
     - every endpoint
     - The reset ports belong to no clock, and release reaches the logic only through the
       synchronizers. Scheme "reset".
   * - E6
     - ``set_max_delay 800.0 -ignore_clock_latency`` and ``set_false_path -hold``
     - ``func``
     - ``pkt_clk``
     - ``core_clk``
     - Asynchronous clocks. The ingress FIFO's Gray write pointer crosses through a ``sync_bit`` per
       bit, the error bits are read only behind that synchronized pointer, and the ingress reset
       group's request and acknowledge are levels through ``sync_bit``. Schemes "synchroniser"
       and "qualified".
   * - E7
     - as E6
     - ``func``
     - ``core_clk``
     - ``pkt_clk``
     - Asynchronous clocks. The ingress FIFO's Gray read pointer and each client's XOFF level cross
       through a ``sync_bit`` per bit, and the ingress reset group's handshake as in E6. Scheme
       "synchroniser".
   * - E8
     - as E6
     - ``func``
     - ``core_clk``
     - ``odu_clk``
     - Asynchronous clocks. The staging write counts are Gray coded with a ``sync_bit`` per bit, and
       each client's live request is a level through ``sync_bit``. A region is held while the
       request is up and is loaded behind its synchronized copy. The egress reset group's handshake
       is as in E6. Schemes "synchroniser" and "qualified".
   * - E9
     - as E6
     - ``func``
     - ``odu_clk``
     - ``core_clk``
     - Asynchronous clocks. The egress read counts and the underrun count are Gray coded with a
       ``sync_bit`` per bit, and the live acknowledges and the egress reset group's handshake are
       levels through ``sync_bit``. Scheme "synchroniser".
   * - E10
     - as E6
     - ``func``
     - ``pclk``
     - ``core_clk``
     - Asynchronous clocks. The APB request is one toggle per access through ``sync_bit``, and the
       held address, write data and direction are loaded only once the synchronized toggle has
       changed. The APB reset group's handshake is as in E6. Schemes "synchroniser" and
       "qualified".
   * - E11
     - as E6
     - ``func``
     - ``core_clk``
     - ``pclk``
     - Asynchronous clocks. The APB acknowledge is one toggle per access through ``sync_bit``, and
       the held answer is loaded only once the synchronized toggle matches the request. The APB
       reset group's handshake is as in E6. Schemes "synchroniser" and "qualified".
   * - E12
     - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en``
     - ``shift``
     - ``test_mode``, ``scan_en``
     - clock muxes, reset synchronizers, scan flops, clock-gate and macro enables
     - Sets the mode. Every clock root takes ``scan_clk`` and every scan flop loads its scan input,
       so the functional clocks and their crossings are left out. The D pins keep their hold check
       (section 10.2).
   * - E13
     - ``set_case_analysis 1``
     - ``shift``
     - ``core_rst_n``, ``pkt_rst_n``, ``odu_rst_n``, ``presetn``
     - reset synchronizers and handshake outputs
     - The tester holds every reset released while it shifts, so the synchronizers' recovery and
       removal checks against ``scan_clk`` do not apply. The reset ports belong to no clock. The
       scan shift testbench holds the resets released, and no assertion checks it.

The layout flow times both modes at once, and its constraints add two exceptions of their own,
which sign-off does not read. The clock muxes pass either ``scan_clk`` or the functional clocks, so
the two are declared physically exclusive. The paths from the reset ports to ``scan_clk``
endpoints are false in the flow, because ``shift`` holds the resets released (E13) and the 0.8 ns
bound would otherwise count a tester budget of 4.0 ns.

5.4 Port budgets
----------------

The port budgets are listed below. They count from the mean arrival of each clock at the block's
registers, as sign-off times them once the trees stand.

===========================  ============  ===========  ============
Ports                        Clock         Input delay  Output delay
===========================  ============  ===========  ============
``ing_*``                    ``pkt_clk``   500 ps       450 ps
``egr_*``                    ``odu_clk``   550 ps       600 ps
``apb_*``                    ``pclk``      4.0 ns       4.0 ns
every timed port, ``shift``  ``scan_clk``  4.0 ns       4.0 ns
===========================  ============  ===========  ============

The minimum input delay is 40 ps on every input. Every input is driven by ``BUFx4_ASAP7_75t_R``
and every output carries 4 fF.

``ing_tready``, ``ing_xoff`` and ``egr_data_valid`` also close on the raw reset pins of their
groups through gates (section 4.2). These paths are held to the reset ports' 0.8 ns bound of
section 5.3 less the output's budget, which leaves 350 ps inside the block for the ingress
outputs and 200 ps for ``egr_data_valid``. On the twelve-client outline the arc from
``core_rst_n`` to ``egr_data_valid`` lost 7.4 ps between the global route stage's estimate and
sign-off (run c12-route-1), so the flow's constraints bound these arcs at 788 ps, a margin of
that loss plus 5 ps as for hold (section 10.2). Sign-off keeps 0.8 ns.

6. Derived sizes and margins
============================

6.1 Staging region
------------------

The staging target of a client is the words that its rate drains over the refill loop of 14
``odu_clk`` cycles (section 2.4), plus two, and at most the client's staging region. At rate r
(``RATE``/65,536 of the ``odu_clk`` slots) the loop drains 14 x r words, so a client needs a staging
region of ceil(14 x r) + 2 words at the highest rate to which it will be resized. A larger ``RATE``
is accepted, and the target then stays at the region's size. The region sizes and the largest
``RATE`` that each one serves are listed below.

=============  ==============  =================
Region words   Largest RATE    Largest rate
=============  ==============  =================
3              4,681           7.49 Gb/s
4              9,362           14.97 Gb/s
6              18,724          29.94 Gb/s
8              28,086          44.91 Gb/s
10             37,449          59.88 Gb/s
12             46,811          74.85 Gb/s
14             56,173          89.82 Gb/s
16             65,535          104.79 Gb/s
=============  ==============  =================

Every enabled client needs at least 3 words. Twelve equal clients (``RATE`` 5,461) take 4 words
each, 48 in all.

6.2 Staging total
-----------------

Each region rounds up by less than one word, so for n clients whose rates add up to at most the
whole ODU4 the regions total less than 14 + 3n words. For 16 clients that is 62, so at most 61 of
the 64 words are needed. For 12 clients it is at most 49, and for the 8 built it is at most
37. The bound of 61 is reached, for
example, by one client at ``RATE`` 61,604 (16 words) and fifteen at ``RATE`` 262 (3 words each).

6.3 Buffer region and XOFF threshold
------------------------------------

A packet is admitted whole, so a client's buffer region bounds its largest packet. A region of
SIZE words must hold three parts:

* the largest packet with its descriptor, 1 + ceil(Lmax/16) words
* the words that can arrive after ``ing_xoff`` is due, W words
* 256 bytes (16 words), so that a frame can start from data already held while the switch
  resumes

W is the switch's reaction time of the interface specification, section 2.1, plus the block's own
XOFF latency, counted in ``pkt_clk`` cycles at one beat per cycle. The own latency counts ``pkt_clk``
edges from the one at which a descriptor is taken to the first one at which the change of
``ing_xoff`` that it causes is high, which is edge 1 of the reaction time. Its stages are listed below.

==============================================================  ============
Stage                                                           Cycles
==============================================================  ============
Input register and FIFO write                                   2 pkt_clk
Write count synchronized into the core, with phase              3 core_clk
FIFO read and descriptor register                               1 core_clk
Admission and free-space update                                 1 core_clk
Threshold comparison and launch register                        2 core_clk
XOFF bit synchronized into ``pkt_clk``, with phase              3 pkt_clk
==============================================================  ============

The RTL's ingress unit test measured 12 to 14 ``pkt_clk`` cycles from the descriptor at the pins
to ``ing_xoff``. The longest, 14 cycles, is taken, so W is 15 + 14 = 29 words. A region therefore
needs

   SIZE >= 1 + ceil(Lmax/16) + 29 + 16 = 46 + ceil(Lmax/16),

and the largest packet carried at the full ingress rate without a drop is 16 x (SIZE - 46) bytes.
A packet of up to 16 x (SIZE - 1) bytes is admitted into an empty region. The sizing holds for
packets whose ``ing_tlast`` comes on data beat D. A packet with an early ``ing_tlast`` reserves its
whole length but frees the switch after fewer beats, so a following packet can be dropped until the
region has drained. ``XOFF_WORDS`` is set to
the words that must still be free when ``ing_xoff`` rises:

   XOFF_WORDS = 1 + ceil(Lmax/16) + 29.

The region sizes below follow from this rule. Eight equal regions, as built, take 128 words each.
Twelve equal regions take 84 words each, because regions are multiples of four words and
12 x 84 = 1,008 of the 1,024 words.

==========  ======================  ==================  ===============
SIZE        Largest at full rate    Largest admitted    ``XOFF_WORDS``
==========  ======================  ==================  ===============
84          608 bytes               1,328 bytes         68
128         1,312 bytes             2,032 bytes         112
144         1,568 bytes             2,288 bytes         128
256         3,360 bytes             4,080 bytes         240
1024        15,648 bytes            16,368 bytes        1008
==========  ======================  ==================  ===============

A 1,518-byte packet needs a region of 144 words, so at most seven clients can carry such packets
in the 16 KB buffer. Each cycle of extra switch or block latency adds one word to W.

6.4 Crossing bound
------------------

A Gray count stays coherent when consecutive changes, launched one source period apart, arrive at
the synchronizers in different sampling windows. The bound is taken from the shortest launching
period, that of ``core_clk``:

   1000 ps - 80 ps (launch skew) - 120 ps (OCV and sampling window) = 800 ps.

Every crossing is bounded at 0.8 ns, including those launched on the slower clocks.

6.5 Macro input hold
--------------------

A macro input needs the hold time of the Liberty view with its derate and the hold uncertainty:

   50 ps + 10% x 50 ps + 10 ps = 65 ps.

Each macro's clock pin arrives about 50 ps ahead of the registers that launch its inputs at SS
(section 10.1). The offset is made of buffer delay and shrinks with it to about 28 ps at FF, which
leaves 37 ps for the launch path. An LVT launching flop covers that with about 5 ps to spare and an
SLVT one misses by about 1.5 ps. Flops that launch macro inputs are therefore never SLVT, and one
small hold cell is budgeted for each macro input.

The macros have 868 inputs driven by flops: 138 on each bank, 80 on each FIFO macro and 78 on each
staging macro. At 0.058 um2 per ``HB1xp67`` cell that is 51 um2, or 0.7% of the estimated
7,300 um2 of standard cells, against the hold-repair budget of 8% (584 um2) in section 11.

7. Throughput and packet length
===============================

7.1 Rates
---------

The ingress carries 128 bits x 900 MHz = 115.2 Gb/s, the core 128 Gb/s and the egress
128 bits x 818.7 MHz = 104.79 Gb/s. A packet of L bytes takes one descriptor beat and ceil(L/16)
data beats, and leaves as a frame of L + 8 bytes, or L + 12 with pFCS. The ingress can therefore
feed frames at

   7.2 Gb/s x (frame bytes) / (1 + ceil(L/16)).

The buffer read port reads the same 1 + ceil(L/16) words per packet at 1.0 GHz, so its limit is
8.0 Gb/s x (frame bytes) / (1 + ceil(L/16)) and never below the ingress limit.

The ingress-fed rate for selected lengths is listed below. The worst case of each 16-byte step is
the length just above a multiple of 16.

=========  =====  ==========================  ============================
L (bytes)  Beats  With pFCS (Gb/s)            Without pFCS (Gb/s)
=========  =====  ==========================  ============================
64         5      109.44                      103.68
65         6      92.40                       87.60
177        13     104.68                      102.46
178        13     105.23                      103.02
193        14     105.43                      103.37
209        15     106.08                      104.16
211        15     107.04                      105.12
256        17     113.51                      111.81
640        41     114.50                      113.80
=========  =====  ==========================  ============================

Every length from 178 bytes up with pFCS, and from 211 bytes up without, is fed faster than the
egress rate. Shorter packets are limited by the ingress, also for a lone client (section 2.3).

7.2 Throughput bar
------------------

The bar is 103.7 Gb/s, which is 99% of the egress rate. It is measured by the testbench's
sustained workload. The workload runs every clock at its period, requests a word in every
``odu_clk`` slot across the 8 live clients with equal regions of 128 words, sends packets from 256 bytes up to the
largest packet at full rate (section 6.3), and keeps every client's buffer backlogged. The
testbench decodes each client's GFP stream at the egress and prints ``FIGURE egress_gbps X``, the
GFP frame bits (idle frames excluded) delivered per second over the steady part of the run. A
second run with packets of 64 to 192 bytes measures the ingress-limited rate against the formula of
section 7.1, and the directed runs of one client at 64, 48, 32, 16 and 1 bytes and of two clients
at 16 bytes measure it at single lengths, each against 99% of the lesser of the formula and the
egress rate.

The throughput does not depend on the client count. Built at 12 and 16 clients, with cases written
for each count and equal buffer regions of 84 and 64 words, the same workload delivered 104.76 and
104.61 Gb/s in ``make bench-clients`` at commit f041907, against 104.74 Gb/s at 8 clients in
``make bench-counts`` at the same commit.

7.3 Packet-length limits
------------------------

The limits on packet length are listed below.

==========================================================  ======================================
Limit                                                       Value
==========================================================  ======================================
Accepted at the port                                        interface specification, section 2.1
Admitted into an empty region of SIZE words                 16 x (SIZE - 1) bytes
Carried at the full ingress rate without a drop             16 x (SIZE - 46) bytes (section 6.3)
Fed at the egress rate or faster                            178 bytes up with pFCS, 211 without
==========================================================  ======================================

7.4 Frame share while backlogged
--------------------------------

Idle frames may be sent only where no frame may start (section 1). Short packets are limited by
the buffer's read port (section 7.1), so while every client is backlogged idle frames fill the
words that the read port cannot. The testbench's ``backlog`` run sends 65-byte packets without
pFCS, every eighth one 64 bytes, with no egress request until every client's ``ing_xoff`` is high,
and then requests a word in every ``odu_clk`` slot while the ingress goes on. Its window lasts
while every client has at least three whole packets waiting. The run gives two figures, the share
over the whole window and the rate over the window's later part. Each must reach 99% of the read
port's share of the words delivered and must not exceed that share.

The share over the whole window is taken over the frames completed in the window. The window must
last 1,000 ns or more, and a shorter one fails the run, with both figures printed.

The window counts only the work that the block does while backlogged. While requests are off,
staging fills each client's target with idle frames, and the buffer reads the descriptors and
first data words of each client's next three frames, one pair for each prefetch entry (section
2.3). The testbench therefore leaves out the words that a client delivers before its first frame
byte, and the bytes that those reads supply to the client's first three frames of the window, for
each frame the core and type headers, any pFCS and up to 16 payload bytes. Both are found from
each run's egress streams, not set per client count. The run prints the share without them as
``backlog_share_pct``, the share over the whole window that is judged, and the share with them as
``backlog_frame_pct``. A frame that started in staging before requests began would not be found
this way, and its words would count. None did at 8, 12 or 16 clients.

The correction follows the run's miss at twelve clients, where the 47 idle words held at the start
took the share under its bound. ``make bench-backlog-probe`` binds a probe into the testbench that
reads each client's staging fill and the buffer's prefetch state as requests begin. At commit
574cba9 it gave the figures below. Each client held its whole target of idle frames (4 words at 8
and 12 clients, 3 at 16) and the descriptors and first data words of its next three frames, and
the read port was busy in 2,686 of 2,698 core cycles at twelve clients. Leaving out the held words
alone gives a share above the read port's limit, because of those six reads per client. Leaving
out the bytes of two frames read ahead, as for two prefetch entries, gave 94.78% at eight clients,
above the read port's 94.69%. The testbench leaves out the words and frames that the probe finds
at every count.

========  ======================  ==========  ===============  =========  =========  =====
Clients   Words held (in window)  Share (%)   Without held     Corrected  Read port  Bound
                                              words (%)        share (%)  (%)        (%)
========  ======================  ==========  ===============  =========  =========  =====
8         32 (31)                 94.63       95.43            94.45      94.69      93.74
12        48 (47)                 94.62       96.69            94.18      94.41      93.47
16        48 (47)                 90.49       100.00           83.89      92.88      91.95
========  ======================  ==========  ===============  =========  =========  =====

A loss of a fixed number of words early in the window lowers the share over the whole window by
that number over the window's words. The rate over the later part leaves such a loss out. Let
B(w) be the frame bytes carried by the first w words of the window, each byte counted in the word
that carried it, and R(w) the buffer reads that those bytes cost, with each frame's reads spread
evenly over its bytes. Straight lines are fitted to B(w) and R(w) over the later part by least
squares. The rate is the slope of B divided by 16 bytes (``backlog_rate_pct``). The read port's
share over the same bytes is the slope of B over the slope of R, times 1.2214 ns / 1.0 ns (one
read per ``core_clk`` cycle in each ``odu_clk`` slot) and divided by 16, and at most 100%
(``backlog_rate_limit_pct``). A loss of a fixed number of words before the later part moves only
the offset of the line B, which the run prints in words as ``backlog_fixed_words``. A loss that
goes on through the window lowers the slope.

The later part starts at the word by which every client has sent an idle frame after its first
frame byte of the window (``backlog_later_word``). Frames start from the prefetch entries filled
while requests were off until those run out. Once requests run, the read port is busy with the
frames' own words and refills the entries more slowly than frames leave them, so they last for
about a dozen frames of each client, and meanwhile frame bytes come faster than the read port
allows. An idle frame goes out only where no frame may start, by which time every entry filled
before the window has left. From each client's first frame of the window the rate was 96.34% at
twelve clients, against the read port's 94.68%. A run in which some client sends no such idle
frame has no later part and fails. The probe of ``make bench-backlog-probe`` finds the word at
which each client's slot first holds an entry that is not whole, and fails where the testbench's
later part starts before every client has reached it. At commit 574cba9 every client's entries
had run out by word 439 at 8 clients and 656 at 12, and the later part started at words 831 and
1,308 of windows of 3,720 and 2,204 words.

The slope swings with the packet lengths, which repeat every eight packets of each client and are
in phase across clients. ``make bench-backlog-probe`` fits R(w) over stretches of the later part,
one starting every ten words, and gives the largest deviation from the read port's share. At
commit 574cba9 it was 1.59% and 1.47% over one repeat, 0.68% and 0.74% over 1.3 repeats and
0.56% and 0.35% over 1.5 repeats, at 8 and 12 clients. The testbench requires at least 11 frames
of every live client in the later part, 1.3 repeats, and allows the rate at most 0.6% above the
read port's share. Both limits rest on strays of 0.58% and 0.52% over 1.3 repeats, measured with
one prefetch entry per client at commit 0aa7956. The strays of the present design over 1.3
repeats exceed that allowance, so neither limit is founded on them. The lower bound is not
widened.

``make bench-counts BENCH_RUNS=backlog`` at commit 574cba9 gave the judged figures below. The
share over the whole window is the corrected share of the table above, and the rate's read port
share and bound are taken over the later part's bytes.

========  ============  ==========  =====  ========  =========  =====  ========  =======  =======
Clients   Window        Share (%)   Bound  Rate (%)  Read port  Bound  Frames,   Fixed    Verdict
                                    (%)              (%)        (%)    later     loss
                                                                       part      (words)
========  ============  ==========  =====  ========  =========  =====  ========  =======  =======
8         3,720 words,  94.45       93.74  94.69     94.69      93.74  75        1.2      pass
          4,543 ns
12        2,204 words,  94.18       93.47  94.68     94.54      93.60  15        0.1      pass
          2,692 ns
16        494 words,    83.89,      91.95  none      none       none   none      none     open
          603 ns        window
                        too short
========  ============  ==========  =====  ========  =========  =====  ========  =======  =======

At 16 clients the 64-word buffer regions hold 82 packets with requests off, and the window lasts
603 ns, so the run fails on the window's length. The window closes before any client runs out of
its prefetch entries, so no client sends an idle frame after its first frame, the later part never
starts and the run fails on that as well. It stays open in the pending list.

Sign-off holds a planted fault in which the read port skips its prefetch read in one core cycle
of every 20. ``make test-bench-backlog-rate`` at commit 574cba9 plants it at 8, 12 and 16 clients.
The fault lowers the share over the whole window by 1.46 points at 8 clients (92.99%) and 1.68 at
12 (92.50%), below its bound, and the run fails at each count. The rate falls below its bound at
8 and 12, as listed below, where the bound is that of the faulty run. At 16 clients the later part
never starts, with or without the fault. On a copy of the testbench whose upper check lies 0.6%
below the read port's share instead of above it, the check fails the faultless design at 8
clients (94.69% against 94.69%).

========  ==========  ==========  =====
Clients   Clean (%)   Fault (%)   Bound
                                  (%)
========  ==========  ==========  =====
8         94.69       92.97       93.75
12        94.68       92.68       93.68
========  ==========  ==========  =====

A third figure is taken in a run of its own, ``backlog_phases``, because the window at sixteen
clients is too short for either figure above. It keeps the backlog case's 16 equal clients at
sixteen, its regions, its XOFF settings, its 64-byte and 65-byte packets and the three-packet
rule, with more packets per client so that the window can be repeated. Each window is entered
from the state in which the first one starts. Between windows the ingress of every client stops
at one packet index, the first of the next window's phase in the eight-packet length pattern that
no client has passed. Requests go on until every buffer is empty and staging holds idle frames
alone, and then stop until every client's ``ing_xoff`` is high and 100 ns more. Requests then run
in every slot. A window closes by the three-packet rule or once every client has delivered seven
frames after its first.

The phase of a window is the index of its clients' first frame modulo 8. Its judged part runs from
the word by which every client has delivered that frame to the word by which every client has
delivered seven more, so that every client's frames in it start at the window's phase. A window
whose clients deliver fewer than seven frames after their first is listed and not judged, and its
phase is entered again. At most 64 windows are run. The run needs 32 judged windows, four at each
phase, so that for every client each frame position of the judged parts covers the length pattern
four whole times, 224 frames of every client in all.

Straight lines are fitted to B(w) and R(w) of every judged part by least squares with one slope
for all windows and an offset for each. The rate (``backlog_phases_rate_pct``) and the read
port's share over the same bytes (``backlog_phases_limit_pct``) follow from the two slopes as for
the rate over the later part. The rate must reach 99% of that share and may exceed it by at most
the figure's resolution, the largest stray of the common slope of R from one read per ``core_clk``
cycle on the faultless design. The resolution is calibrated on the backlog run's long windows at
8 and 12 clients. Their later parts are cut into pieces at every frame index, each from the word
by which every client has delivered the frame before it to the word by which every client has
delivered seven more, as the run judges a window. Sets of 32 consecutive pieces, four at each
phase, are fitted as the run fits its windows. The figure cannot judge a client count at which its
resolution is coarser than the stall's gap, the distance of the planted prefetch stall's rate
below its bound as a share of its read port's share. Sixteen clients are then not shown by it.

``make bench-backlog-phases-calibration`` at commit f041907 gave the strays below. The resolution
is therefore 0.73%. The testbench allows the rate 0.08% above the read port's share.

========  ======  =================  =======  ============
Clients   Pieces  Stray of one       Sets of  Stray of the
                  piece (%)          32       set (%)
========  ======  =================  =======  ============
8         89      4.62               58       0.622
12        33      5.39               2        0.732
========  ======  =================  =======  ============

``make bench-backlog-phases`` at commit f041907 gave the figures below. The stall's gap is
negative where its rate lies above its bound. The target stops at 16 clients, where no run reached
its figure, so the rows at 8 and 12 clients were tabled by its table script over those counts.

========  =======  ======  =========  =====  ==========  ======  ======  =========  ========
Clients   Judged   Rate    Read port  Bound  Stray on    Stall   Stall   Verdict,   Verdict,
          windows  (%)     (%)        (%)    faultless   rate    gap     faultless  stall
                                             design (%)  (%)     (%)
========  =======  ======  =========  =====  ==========  ======  ======  =========  ========
8         32       99.68   94.71      93.76  +5.25       98.88   -5.43   fail       pass
12        32       99.86   94.70      93.75  +5.45       99.30   -5.84   fail       pass
16        none     none    none       none   none        none    none    fail       fail
========  =======  ======  =========  =====  ==========  ======  ======  =========  ========

The figure fails the faultless design at 8 and 12 clients, above the read port's share by 5.2%
and 5.4%, and passes the stall, so it cannot judge either count. At 16 clients the faultless and
stalled runs both stopped on the testbench's 200,000 ns watchdog, with 20,875 and 20,585 of 22,400
packets sent and no window reported, so sixteen clients are not shown by it.

8. Region rules
===============

Staging and buffer regions change only while their client is disabled. A client's staging region
is sized for the highest rate to which it may be resized (section 6.1), so a hitless resize changes
only the rate and never moves or resizes a live region. Software keeps the regions of enabled
clients apart, so the staging regions of live clients total at most 64 words. The register file
rejects the region writes listed in the interface specification, section 3.3.

When a client is enabled, the core and egress sides both load its regions and clear their offsets,
counts and synchronized count copies in a handshake. The client becomes live only when both sides
have done so, and neither side uses the region before that.

9. Floorplan
============

9.1 Size and utilization
------------------------

Utilization is the area of standard cells, taps and macros over the core area less the keep-out,
taken after scan insertion and before placement. The core is sized for 54% by this measure, and
the project's floorplan check uses it. Sign-off's ``utilisation_pct`` counts the keep-out as core
and reads 54% x (A - 1,600 um2) / A for a core of area A.

The first estimate is 7,300 um2 of standard cells and 6,650 um2 of macros. It gives

   (7,300 + 6,650) / 0.54 + 1,600 = 27,433 um2,

a core of 181.4 by 151.2 um at 1.2:1, and a sign-off reading of 50.9%. Until the RTL freeze the
core was sized again from the area after scan insertion, by the same rule, 1.2 times as wide as it
is tall, and the die added the floorplan's core margin on every side.

Each configuration's outline is frozen with its RTL and kept whatever the netlist, and the
floorplan reports what the rule alone would give. The outlines below were given by the rule from the
area after scan insertion of the RTL at 24d17e2, whose packet buffer keeps three prefetch entries
per client.

The table below gives each outline, its area and its starting utilization.

=======  ===================  ===================  ==========  ======  ===========
Clients  Level                Outline, um          Area, um2   Aspect  Utilization
=======  ===================  ===================  ==========  ======  ===========
8        ``bijapur_gfp``      215.136 x 179.280    38,570      1.20:1  54.09%
12       ``bijapur_gfp_c12``  236.196 x 196.830    46,490      1.20:1  54.14%
=======  ===================  ===================  ==========  ======  ===========

At eight clients the rule takes 12,781.8 um2 of standard cells after the scan swap, 6,647.9 um2 of
macros and about 5,328 taps, and at twelve 17,025.3 um2, the same macros and about 5,998 taps
(``make final`` at 1a23c80). The floorplan check and the targets script
hold each die to its outline.

9.2 Keep-out
------------

A 40 by 40 um keep-out at the southeast corner holds the line-timing PLL. It holds no cells and no
M1 to M5 wires or straps. Signals route on M1 to M7, and M8 and M9 carry power only.

9.3 Macro placement
-------------------

Macro placement follows the data flow. Every macro stands in R0 or MY so that its pins face its
logic, as listed below. Each macro has a 2 um halo.

.. list-table::
   :header-rows: 1
   :widths: 22 48 16 14

   * - Macros
     - Place
     - Pins face
     - Orientation
   * - Ingress FIFO, 2 x ``fakeregfile_128x64``
     - stacked on the west side, by the rules below
     - east
     - MY
   * - Packet buffer banks 0 and 1
     - south edge, west pair, with an 18 um channel between them
     - the channel
     - MY, R0
   * - Packet buffer banks 2 and 3
     - south edge, east pair, with an 18 um channel between them, bank 2 back to back with
       bank 1 and bank 3 next to the keep-out
     - the channel
     - MY, R0
   * - Staging, 2 x ``fakeregfile_64x64``
     - stacked on the east side north of the keep-out, with a strip for the ``odu_clk`` logic
       between them and the east edge
     - east
     - MY

Each 18 um channel holds a tapped row of 14 um between the 2 um halos, with the registers at its
two banks' pins. Each pair's 2:1 read mux sits at the north end of its channel, and the final 2:1
mux and the read-data register sit just north of the banks. The encapsulator and the pick occupy
the centre north of the banks, and the APB bridge and register file sit under the north edge.

The width beside the banks is the tightest dimension. The bank row takes
4 x 16.72 + 2 x 18 = 102.9 um and ends with its east halo at the keep-out, which leaves
181.4 - 40 - 2 - 102.9 = 36.5 um west of it in the first-estimate core. The FIFO column one
channel in, with a channel at its pins, needs 18 + 8.36 + 18 = 44.4 um. Lifted clear of the banks
it needs 2 x 33.6 + 3 x 2 = 73.2 um of height above them, where 151.2 - 84 = 67.2 um remain.
The FIFO column is therefore placed by the first of these rules that fits:

1. one channel in from the west edge at mid-height, with a channel at its pins
2. one tapped row in from the west edge at mid-height, with a tapped row at its pins
3. north of the banks, at mid-height or higher
4. flush with the west edge at mid-height, with a channel at its pins

In the first-estimate core only the fourth fits, with 28.1 um between the FIFO and the banks for
the ingress logic.

9.4 Pins
--------

The pins are placed by interface as listed below. West and east edges use the horizontal layers,
the north edge the vertical ones.

=======  =================================================================  =====  ========
Edge     Ports                                                              Count  Layers
=======  =================================================================  =====  ========
West     ingress, ``pkt_clk``, ``pkt_rst_n``                                169    M4, M6
East     egress, ``odu_clk``, ``odu_rst_n``, all north of the keep-out      136    M4, M6
North    APB, scan and test, ``core_clk``, ``core_rst_n``, ``pclk``,         120    M5, M7
         ``presetn``, ``scan_clk``
=======  =================================================================  =====  ========

``odu_clk`` enters on the east edge just north of the keep-out, and the other east pins rise
from there, except ``egr_data_valid`` and ``odu_rst_n``, which stand at the north end of the east
edge. ``egr_data_valid`` closes a reset arc of 200 ps from ``core_rst_n`` on the north edge
(section 5.4), which missed by 4.8 ps at sign-off on the twelve-client outline with the output at
the south end of the group (run c12-route-1).

9.5 Power grid
--------------

The grid has M1 rails, M2 followpins, straps on M5 and M6 at 5.4 um, and straps on M7, M8 and M9
at 10.8 um, whose M9 straps are the block's supply pins. Below M6 it stops at the keep-out. Each
macro has a grid of its own over it, with M5 straps at 1.8 um, M6 at 2.7 um and M7 at 5.4 um,
which meet its M4 supply pins and the core's M8. Static IR drop is analysed on VDD and on VSS at TT, with the
workload's activity and the macro powers of section 3 (38 mW in all), against the limit of
section 11.

10. Clock trees and hold
========================

10.1 Clock trees
----------------

Each functional clock has its own tree from its clock mux, rooted at the centroid of its registers,
with LVT buffers and clock wires on M5 to M7 under a double-width, double-spacing rule. The skew
and insertion-delay targets are those of section 11, and the skew counts every sink, macro clock
pins included. The four functional trees are built to one common insertion delay, within 20 ps at
SS and at FF, because in ``shift`` every crossing between them is a ``scan_clk`` path whose hold is
checked. Routing moves the trees by different amounts, so the routed database is trimmed: clock
buffers on each tree's trunk and on its ``scan_clk`` feed, and the buffers that feed early macro
clock pins, are swapped between LVT, RVT and SLVT, which share footprint and pins.

Each macro's clock pin is fed from its own domain's register tree at a point that arrives about
50 ps ahead, at SS, of the registers that launch its inputs (section 6.5).

10.2 Hold plan
--------------

Hold is closed by class, as listed below. The classes are those of the hold triage.

================  =================================================================================
Class             Plan
================  =================================================================================
Scan hop          Chains restitched along the clock trees (section 5.2), and a lockup latch at
                  every change of tree
Macro pin         The clock offset of section 6.5, small hold cells, and the largest repair margin
Domain crossing   In ``func``, the exceptions of section 5.3. In ``shift``, the common insertion
                  delay and repair, without exceptions
Port              Port delays counted from the mean clock arrival in every stage after the trees
================  =================================================================================

The hold-repair cells are held to the budget of section 11. The triage classes each
hold-repaired endpoint of the final layout by its worst hold path at FF over both modes. A
register is a flop or latch on one of the functional trees, and a scan input is the scan input of
a scan flop or the D input of a lockup latch. The four classes above and two further ones, which
no plan above covers, are defined as follows.

================  =================================================================================
Class             Worst hold path
================  =================================================================================
Port              starts at an input port or ends at an output port
Macro pin         ends at a macro input or starts at a macro output
Scan hop          runs from a register to a scan input
Domain crossing   runs from a register to a data input of a register on another tree
Within a domain   runs from a register to a data input of a register on the same tree
Untimed           none in either mode at the triage's corners, such as at a scan-enable pin, which
                  case analysis holds in both modes
================  =================================================================================

Every hold-repaired endpoint must fall in exactly one class, and the triage fails on an endpoint
that matches none or two. For each class it gives the count of endpoints, the worst hold slack
before and after repair in both modes at SS, TT and FF, the cells and area that each of the three
repairs placed, and the area of all hold cells, a cell that reaches several classes being shared
out between them. The slack before repair is taken on the tree stage's database just ahead of its
repair, which the flow keeps for this purpose, with placement parasitics. The slack after repair
is taken on the final layout with the SPEF view, sign-off's own extraction. Each repairing stage resizes cells for setup first
and pads hold after, as two steps, and keeps its database before the first and between them. The
setup step of the layout tool also pads hold in its own view of both modes at once, whatever
margin it is given, so the flow takes the setup step's hold cells out again before it writes the
database, and hold is left to the hold step. The hold step's own timer takes long wires a little
worse than sign-off's and pads output ports that every sign-off mode and corner puts at or above
the port margin. Before the hold step the flow therefore times every output port on the database
between the steps in sessions of its own, one for each mode at SS and at FF with the sign-off
constraints, as the triage does, and after it takes back each new hold cell that drives output
ports alone where all of them were at or above the margin in every one of those sessions. Every hold cell on a port endpoint is judged against the view of the step that placed
it, timed in both modes with the sign-off constraints: for a cell of a hold step the database
between the steps, for a cell of a setup step the database after that step, less the delay that
the cell adds to the endpoint's worst path. The first kept database that holds a cell tells its step, and a cell that the tree stage
already holds before its repair fails. A cell fails the triage if that view put the endpoint above
the port margin. Where the endpoint was above the margin before the setup step and under it
after, the triage names the cells that the setup step changed on its worst path. Every cell of
the late stage, in any class, is judged against that stage's timing before the pass that placed
it, in both modes at SS, TT and FF, and fails where that timing put each of its endpoints at or
above the late margin.

The flow repairs hold three times: in the tree stage on placement estimates, in the global route
stage on global routes, and in the late stage on the routed layout after the clock trim, which
moves the trees. The late stage times sign-off's own extraction with the timer set to sign-off's
delay model, so that its margin need cover only the small difference between the two timers. The
two early repairs aim at margins past the 10 ps hold uncertainty that leave most endpoints above
the late margin at sign-off, and the late stage pads those that are not.

Each early repair sizes for setup first with the flow's constraints, which time both modes at once
with ``test_mode`` and ``scan_en`` free. Hold is then repaired with each mode's own sign-off
constraints and the class margins, in a mode per corner, because with both modes in one set every
clock mux and scan flop takes the slowest of its conditional arcs. Hold paths that do not share
those cells, from the ports and between trees in ``shift``, then read up to 3 ps worse than in
either mode, and the repair padded endpoints that sign-off puts above their margin.

The early margins are set in the flow's constraints alone. The shared margin
(``HOLD_SLACK_MARGIN``) is kept by the output ports, which the late stage leaves to the early
repairs, and by the registers whose setup could not take a late cell. Each repairing stage lists
the registers with less setup slack in its own view than the late stage's setup guard plus 45 ps,
the delay that a late cell is taken to add at SS (25 ps) and 20 ps for the difference between the
stage's wire estimate and the routed layout. Those registers keep the clock's hold uncertainty.
Every other register takes ``REGISTER_HOLD_UNCERTAINTY`` at its clock pin, the synchronizers' first
stages and the APB bridge's held registers ``CROSSING_HOLD_UNCERTAINTY``, and the macros' clock
pins ``MACRO_HOLD_UNCERTAINTY``. A class's margin is the shared margin plus that uncertainty less
10 ps.

The loss of an endpoint is its slack in a view less sign-off's own slack. It is measured by the
hold correlation, endpoint by endpoint, in both modes at SS, TT and FF, from both early repair
views and from the late stage's final view, which times the final layout as the late stage does.
Every endpoint with a hold path is timed, repaired or not, and an endpoint is counted where either
early view leaves its slack less than 20 ps above its class's margin. Each early margin is the late
margin plus the 90th percentile at FF, over both modes, of the loss from the global route view of
the class's endpoints that this view leaves near, rounded up to the whole picosecond, so that
about one in ten of them is left to the late stage. The losses below were measured by ``make
correlation`` on release 1.2's layouts (45fe4da), whose margins set the window. Near counts the
endpoints near the margin in either view, and Largest is the largest loss of those near in the
global route view.

================  ======  =======  =======  ======  ======  =======  =======  ======
\                 Eight clients                     Twelve clients
----------------  --------------------------------  --------------------------------
Class             Near    P90, ps  Largest  Rule    Near    P90, ps  Largest  Rule
================  ======  =======  =======  ======  ======  =======  =======  ======
Within a domain   1,893   2.3      9.8      10      1,893   2.5      14.1     10
Scan hop          13,389  1.4      8.0      9       18,119  1.1      9.3      9
Domain crossing   352     3.9      7.2      11      472     8.0      15.4     16
Macro pin         640     9.0      12.6     17      673     7.0      13.5     15
Port              240     2.2      9.1      10      369     3.5      7.3      11
================  ======  =======  =======  ======  ======  =======  =======  ======

Release 1.3's own layouts were correlated the same way after the fix of the port budgets' reference
registers below. At eight clients the crossings, repaired to 11 ps, lost more from the global route
view (P90 10.6 ps at FF, rule 18) than on release 1.2's layout. Each early margin is therefore
raised once, upward only, to its largest rule over the layouts of releases 1.2 and 1.3, and a
margin at or above its rule is kept. Only the crossings at eight clients were short, and their
margin is 18 ps. The crossing loss follows the shift of one tree against another after routing
and the clock trim, not the margin, so no further round is made.

The registers' margin serves the endpoints within a domain and the scan hops alike, since a flop's
D and SI inputs share its clock pin, and takes the larger of their two rules. The port class keeps
the shared margin, above its rule, since output ports, which the late stage does not time, fall
in it. The flow's settings, given below per configuration in ps, carry these margins, each
class's margin in brackets.

===============================  ================  ========  ========
Setting (levels.mk)              Classes           8         12
===============================  ================  ========  ========
``HOLD_SLACK_MARGIN``            port, and         16        14
                                 setup-critical
                                 registers
``REGISTER_HOLD_UNCERTAINTY``    within a domain,  4 (10)    6 (10)
                                 scan hop
``CROSSING_HOLD_UNCERTAINTY``    domain crossing   12 (18)   12 (16)
``MACRO_HOLD_UNCERTAINTY``       macro pin         11 (17)   11 (15)
``LATE_HOLD_MARGIN``             late stage        7         7
``LATE_SETUP_GUARD``             late stage        4         5
``LATE_HOLD_LIMIT``              late stage        500       500
===============================  ================  ========  ========

The late stage works in passes on the routed database. Each pass extracts the layout with
sign-off's extractor, rules and via resistances, as the SPEF view is made, and times each mode
with its own sign-off constraints at SS, TT and FF, one mode and corner a session. Every register
or macro input pin whose worst hold slack over those sessions is under the late margin takes one
buffer (``BUFx2_ASAP7_75t_R``) in front of it in that pass. The buffer is placed at the endpoint's
cell with every other cell locked, the fillers are taken out where it goes and laid again, and the
changed nets are routed incrementally. A pass fails on any router violation or wiring fault.
The constraints count the port budgets from the register nearest the mean clock arrival, which
the constraints' helper picks by a rule of each timer's own, and the layout tool's timer picked
registers up to 3 ps from those of sign-off's timer on the same extraction. Each pass therefore
picks them in a session of sign-off's timer, OpenROAD's, on the pass's layout and extraction, each
mode and corner in a session of its own, with the clock gates read as sign-off reads them, and its
timer sessions count the budgets from those registers. The
next pass extracts and times again, so a cell that is not enough gets another in a later pass,
up to six passes. The late stage's setup guard is the layout tool's optimism at SS setup on
sign-off's extraction, up to 1.7 ps at eight clients and 3.0 ps at twelve, plus 2 ps, rounded
up. No cell is put on an endpoint whose setup slack less 25 ps falls under the guard, and the
setup timing after each pass takes back every cell of that pass whose endpoint, or a path
through it, fell under the guard. Such an endpoint is not padded again. Every endpoint left under
the late margin is listed with its slack, and the stage fails only where one of them is under the
project's floor of +4.2 ps, where it would leave more than ``LATE_HOLD_LIMIT`` cells, or on a
router violation or wiring fault. Each pass's database, extraction and timing are kept, and a
stopped stage goes on from the last pass kept.

The late margin comes from the correlation of the late stage's final view to sign-off over every
register and macro pin that it leaves within that margin plus 20 ps, by the rule that the margins
of release 1.2 followed: the largest loss plus 5 ps, rounded up. On release 1.2's layouts that
view read those pins -0.1 to +0.9 ps from sign-off's slack at eight clients (11,205 endpoints) and
-0.1 to +1.4 ps at twelve (16,970), which call for 6 and 7 ps. On release 1.3's layout at eight
clients the view read one scan input 3.8 ps above sign-off in ``shift`` at SS
(``u_gfp_encap.g_held[2].held_q[48]``, fed from ``scan_in[10]``). Its port budget counted from a
register whose clock arrived 2.9 ps later than that of the register that sign-off's timer picked,
and the clock mux's output took a slew of 9.6 ps in the layout tool's timer against 12.3 ps in
sign-off's, whose capture clock was 0.9 ps later for it. With the reference registers picked as
above, the view read the same pins -0.1 to +0.9 ps from sign-off's slack (11,631 endpoints, make
correlation on route-20), which calls for 6 ps. The slew of a clock mux, whose conditional arcs the
two timers merge differently, stays in the view's loss. Both configurations use 7 ps, at or above
every rule, so every endpoint that the late stage pads signs off above the floor of +4.2 ps. A
lower late margin would lower every early rule with it, so it is not lowered. The late stage
leaves output ports to the early repairs, which time them with the shared margin.

The repairs pad only the endpoints that miss their margin. The margins of release 1.2 were 14 to
24 ps for every class, with no late stage, and cost 1.38% of the standard-cell area at eight
clients and 2.97% at twelve, most of it one cell on each scan hop that sat at 12 to 16 ps before
the tree stage's repair and signed off well above any margin (``runs/hold-area-1.2.rst``).

10.3 Threshold voltages
-----------------------

LVT is the main threshold, for flops, clock buffers and most logic. SLVT is used only on critical
paths, within the limit of section 11. RVT is used where slack allows, for leakage and for hold.

11. Targets
===========

The implementation targets are listed below with the check that measures each one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Measured in
   * - Hold, ``func`` and ``shift``, SS, TT and FF
     - no violation
     - sign-off timing
   * - Hold-repair cells
     - at most 8% of standard-cell area
     - cells of the final layout
   * - Skew per functional domain, every corner
     - at most 80 ps
     - clock arrivals of the final layout
   * - Insertion delay per functional clock, SS
     - at most 350 ps
     - clock arrivals of the final layout
   * - SLVT cells
     - at most 25% of cells
     - cells of the final layout
   * - Static IR drop, TT, on VDD and on VSS
     - at most 3%, 21 mV of 0.70 V, with the macro powers of section 3
     - sign-off power grid

The project's targets script holds each configuration to these targets and to the project's own:
hold-repair cells at most 3.0% of standard-cell area, a worst sign-off hold slack of at least
+4.2 ps, the tree spread of section 10.1 in ``shift``, the starting utilization, aspect and keep-out
of section 9, the throughput and the testbench's own bounds of section 7, the egress latency of
four ``odu_clk`` cycles in every run on the RTL and the final netlist, the refill loop of section
2.4, the port budgets of section 5.4, coverage and mutants at sign-off's bars, the four-state reset,
scan shift through every chain and the hold triage of the final layout. It takes each figure from
sign-off's report, the timer's figures of the layout or the logs of the project's own scripts, and
a figure that is missing fails its target.
