.. -----------------------------------------------------------------------------
.. sizing.rst : client count against the planned cell count
.. -----------------------------------------------------------------------------

==============================
Sizing runs
==============================

``NUM_CLIENTS`` sets the per-client state of the packet buffer, the encapsulator, the refill pick,
the staging pointers and the register file. The datapaths do not scale with it. The plan asked for
about 50,000 cells after placement, of which about a fifth are flops, and for the client count
whose cell count lies nearest that figure, within the accepted range of 8 to 16. The block is built
with ``NUM_CLIENTS`` = 8, and the planned size is corrected to the figure placed at 8 clients,
about 64,300 cells.

1. Runs
=======

Each count was synthesized for the slow corner with every register kept. Placement used the
project's floorplan, scan swap and stitching, with setup repair at the slow corner. Slack is the
worst of each clock group at SS with ideal clocks and placement parasitics.

=====  =============  ===========  ============  =============  ==========  =========  =========
N      Synthesized    Registers    Cell area     Placed cells   core_clk    pkt_clk    odu_clk
       cells                       um2                          ps          ps         ps
=====  =============  ===========  ============  =============  ==========  =========  =========
8      54,924         13,321       14,652        64,314         -16.2       +231.9     +268.1
12     73,957         18,555       17,517        84,727         -6.2        +282.9     +378.2
16     88,096         20,385       19,329        not placed
=====  =============  ===========  ============  =============  ==========  =========  =========

The placed count at 8 clients holds 59,721 standard cells, 4,585 taps and the 8 macros. The run at
16 clients was not placed.

The row at 12 clients replaces one made from an RTL before the freeze, which missed ``core_clk`` by
296 ps after placement. It was synthesized and placed as the twelve-client configuration
(``make place LEVEL=bijapur_gfp_c12``) at commit 45108d8, whose RTL is release 1.1's with the client
count taken from a project define, on the configuration's own floorplan sized by the rule of
specification section 9.1 (die 212.868 by 177.390 um). Its placed count holds 79,515 standard
cells, 5,204 taps and the 8 macros, 1.69 times the planned 50,000. Placement stitched 18,541 scan
flops into 16 chains of 1,158 or 1,159. The worst ``core_clk`` path runs from the packet buffer's
client register of the second pipeline stage through the client's next-address mux and the address
adder to ``pk_addr_q``, 30 cells deep.

The three counts were synthesized again from the frozen RTL (41d25bd) at commit aa12023, with
``make synth NUM_CLIENTS=N BUILD=build/nN THREADS=4``, and not placed. These counts are on one
line with each other, and are listed below.

=====  =============  ===========  ============
N      Synthesized    Registers    Cell area
       cells                       um2
=====  =============  ===========  ============
8      57,596         14,507       15,127
12     72,796         18,587       17,466
16     91,372         22,667       20,127
=====  =============  ===========  ============

On the frozen RTL each client adds about 4,220 synthesized cells and 1,020 registers. The rows of
the first table at 8 and 16 clients were recorded at a2f8dce, four RTL commits before the freeze.

2. Flops by unit
================

The flops of the synthesized netlists are counted below by the unit that holds them. The runs at
8 and 16 clients come from the same RTL.

==================  ======  ======  ==========
Unit                N = 8   N = 16  Per client
==================  ======  ======  ==========
packet_buffer       5,350   7,646   287
gfp_encap           3,193   5,089   237
regfile             1,529   2,921   174
egress_staging      1,035   1,915   110
idle_ctrl           670     1,094   53
ingress_fifo        615     615     0
ingress_port        347     347     0
egress_port         346     522     22
apb_bridge          158     158     0
reset logic         78      78      0
Total               13,321  20,385  883
==================  ======  ======  ==========

3. Why 50,000 cells cannot be reached
=====================================

A fifth of 50,000 is 10,000 flops, and the smallest accepted count of 8 clients already needs
13,321. Every client adds about 883 flops and 4,150 synthesized cells, so the units that do not
scale, together with the shared parts of those that do, carry about 6,250 flops at any count.
Placement adds 17% to the synthesized count (buffers, repair, scan buffers and taps), so 50,000
placed cells would need about 42,700 synthesized cells, which the slope reaches at about 5 clients.
That lies below the accepted range. The per-client state is the function itself (CRC, scrambler,
packer residue, payload count and frame state in the encapsulator, region pointers and counts in
the packet buffer, rate and ramp in the register file), so no count within the range meets the
planned figure.

On the RTL before the freeze, the placed core clock missed by 296 ps at 12 clients and by 16 ps at
8. Eight clients is the nearest count to the planned size. On the current RTL the twelve-client
configuration misses the core clock by 6 ps after placement, within 5% of the period.

4. Not checked
==============

The run at 16 clients stops after synthesis. No count of these runs was taken through the clock
trees or routing; the twelve-client configuration's layout runs are recorded on their own.
