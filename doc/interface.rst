.. -----------------------------------------------------------------------------
.. interface.rst : ports, registers and stream formats of Bijapur-GFP
.. -----------------------------------------------------------------------------

==============================
Bijapur-GFP interface
==============================

Bijapur-GFP takes packets from the packet switch on a 128-bit AXI4-Stream, holds them per client,
encapsulates them as GFP-F frames and hands each client's GFP stream to the ODUflex framer one
16-byte word per request. This document gives what is seen at the ports and registers, fully enough
to verify the block from. ``NUM_CLIENTS`` (8 to 16, 8 or 12 as built) is written N below. Clients are
numbered 0 to N-1.

1. Conventions
==============

1.1 Bytes and bits
------------------

Every 128-bit word carries 16 bytes in lanes 0 to 15. Lane i occupies bits ``[8*i+7:8*i]``, and
lane 0 comes first, both in a packet and in a GFP stream. Within a byte, bit 7 is the most
significant and is transmitted first. CRCs and the payload scrambler work on this bit order.

1.2 Clocks and resets
---------------------

Each interface belongs to one clock, given in the port tables. All resets are active low and may
be asserted at any time, asynchronously. Release is taken after synchronization to each clock
that uses it. The clocks are asynchronous to each other.

2. Ports
========

2.1 Ingress (pkt_clk, west)
---------------------------

The ingress follows AXI4-Stream. A beat is transferred on a rising edge of ``pkt_clk`` with
``ing_tvalid`` and ``ing_tready`` both high.

=====================  =====  =====  ==========================================================
Port                   Dir    Width  Function
=====================  =====  =====  ==========================================================
``ing_tvalid``         in     1      beat valid
``ing_tready``         out    1      beat accepted
``ing_tdata``          in     128    descriptor or packet data, lane 0 first
``ing_tkeep``          in     16     valid lanes of the last data beat
``ing_tlast``          in     1      last beat of a packet
``ing_tdest``          in     4      client of the packet, valid on the descriptor beat
``ing_xoff``           out    16     per-client request to start no new packet
=====================  =====  =====  ==========================================================

A packet is one descriptor beat followed by ceil(L/16) data beats, where L is the packet length in
bytes given by the descriptor. Data beats are numbered from 1, so packet byte j is in data beat
floor(j/16) + 1, lane j mod 16. Once the
descriptor has been sent, ``ing_tvalid`` stays high up to and including the beat with ``ing_tlast``,
so the beats of one packet are sent in consecutive cycles while ``ing_tready`` is high. Packets
never interleave, and gaps are allowed between packets only. ``ing_tdest`` is
read on the descriptor beat only.

The descriptor fields are listed below. Other bits are reserved, should be zero and are ignored.

============  ===========  ==========================================================
Bits          Field        Meaning
============  ===========  ==========================================================
``[15:0]``    ``LENGTH``   L, packet length in bytes
``[16]``      ``PFI``      1 appends the payload FCS (pFCS) to the GFP frame
``[31:24]``   ``UPI``      user payload identifier of the type header
============  ===========  ==========================================================

``ing_tkeep`` is checked on the last data beat only. It must have lanes 0 to ((L-1) mod 16) set and
the others clear.

Length check. Let D = ceil(L/16).

* ``ing_tlast`` on data beat D with the expected ``ing_tkeep``: the packet is correct.
* ``ing_tlast`` on data beat D with another ``ing_tkeep``: the packet is stored as received, with
  the bus bytes in lanes whose ``ing_tkeep`` bit is clear, and marked in error.
* ``ing_tlast`` early, on the descriptor (D > 0) or on data beat k < D: ``ing_tready`` falls for
  the cycles in which the port writes D - k zero pad words, and the packet is marked in error.
* No ``ing_tlast`` on data beat D: beat D is stored as the packet's last, the packet is marked in
  error, and the following beats are discarded up to and including the one with ``ing_tlast``.

A packet marked in error is sent with its pFCS inverted (all 32 bits). Without pFCS it is sent
unchanged. Each such packet increments the client's ``LEN_ERR_CNT``.

Admission. A packet is admitted to its client's buffer region whole, when its descriptor reaches
the packet buffer, if 1 + D words are free in the region. Otherwise it is dropped and counted in
``DROP_CNT``. A packet for a client that is not live, with L = 0, or with L above 16,368 is dropped and
counted the same way. A packet with ``ing_tdest`` of N or more is dropped and counted in
``BAD_DEST_CNT``.

Flow control. ``ing_xoff[c]`` is high while client c's free buffer space is below its
``XOFF_WORDS`` threshold, while client c is not live (section 3.4), and for every c of N or more. Counting
the first rising edge of ``pkt_clk`` at which ``ing_xoff[c]`` is high as edge 1, the switch presents
no new descriptor for client c after edge ``XOFF_REACTION`` = 15. A descriptor first presented by
then may wait for ``ing_tready``, and a packet already started is completed.

``ing_tready`` is low only while the ingress logic is in reset (``pkt_rst_n`` or ``core_rst_n``
asserted, and until release has been synchronized), while the ingress FIFO is full, and while pad
words are written. ``ing_xoff`` is all ones under the same resets.

After such a reset the port discards the rest of a packet that the reset cut. A packet is cut when
a beat without ``ing_tlast`` had been taken before the reset and ``ing_tvalid`` was high at every
rising edge of ``pkt_clk`` from then to the release. The beats after the release up to and
including the one with ``ing_tlast`` are then discarded. Otherwise the first beat taken after the
release is a descriptor. At power-up ``ing_tvalid`` must be low at one rising edge of ``pkt_clk``
or more during the reset, or the beats up to the first ``ing_tlast`` may be discarded.

2.2 Egress (odu_clk, east)
--------------------------

=====================  =====  =====  ==========================================================
Port                   Dir    Width  Function
=====================  =====  =====  ==========================================================
``egr_req_valid``      in     1      request for one word
``egr_req_client``     in     4      client of the request
``egr_data``           out    128    staging word, lane 0 first in the GFP stream
``egr_data_valid``     out    1      ``egr_data`` holds the requested word
=====================  =====  =====  ==========================================================

A request in ``odu_clk`` cycle t is answered in cycle t + 4, always, whatever other requests
do. The answer is the client's next word of its GFP stream with ``egr_data_valid`` high, or, when
that client's staging holds no word at the time of the lookup, ``egr_data_valid`` low with
``egr_data`` zero and one count in ``UNDERRUN_CNT``. A request for a client that is not live, or
for a client of N or more, is an underrun. ``egr_data`` is zero and ``egr_data_valid`` low in every cycle
that answers no request. A request may come in every cycle, for any client in any order.

``egr_data_valid`` is low from the assertion of ``odu_rst_n`` or ``core_rst_n``, asynchronously,
until the release has been synchronized, and ``egr_data`` is zero from the first rising edge of
``odu_clk`` after the assertion. Requests made during the reset, or in the four cycles before its
assertion, are answered with ``egr_data_valid`` low. Requests answered low from the assertion
until the release has been synchronized, which takes at most 13 ``odu_clk`` cycles after an
``odu_rst_n`` release and 10 after a ``core_rst_n`` release, are not counted in ``UNDERRUN_CNT``.

2.3 APB (pclk, north)
---------------------

The port is an APB3 completer with ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready`` and ``apb_pslverr``. Each access is
forwarded to the register file on ``core_clk`` and completes when the answer returns, with
``apb_pready`` low until then. The number of wait cycles depends on the clock ratio and is not
fixed. ``apb_pslverr`` is high in the completing cycle for an access that fails: an
address with no register, a rejected region write (section 3.3), or any access that starts while
the core domain is in reset, which completes at once. An access that starts in the first four
``pclk`` cycles after ``core_rst_n`` is released may end at once in the same way. ``apb_prdata`` is zero in every cycle but the
completing cycle of a read. ``apb_pready`` is low from the first rising edge of ``pclk`` after
``presetn`` is asserted until the release, and no access is taken while ``presetn`` is asserted. Byte strobes do not exist in APB3: every write is a full 32-bit write.

2.4 Scan and test
-----------------

=====================  =====  =====  ==========================================================
Port                   Dir    Width  Function
=====================  =====  =====  ==========================================================
``scan_clk``           in     1      clock of every flop while ``test_mode`` is high
``test_mode``          in     1      selects ``scan_clk`` at every clock root, bypasses reset synchronizers
``scan_en``            in     1      shift enable; holds clock gates open and macro chip enables low
``scan_in``            in     16     chain inputs
``scan_out``           out    16     chain outputs
=====================  =====  =====  ==========================================================

``test_mode`` and ``scan_en`` are low in functional operation. In the RTL ``scan_out`` is tied low;
the chains are stitched after placement.

2.5 Clocks and resets
---------------------

=================  ===========  ====================================================
Clock              Frequency    Reset of its domain
=================  ===========  ====================================================
``core_clk``       1000 MHz     ``core_rst_n``
``pkt_clk``        900 MHz      ``pkt_rst_n``
``odu_clk``        818.7 MHz    ``odu_rst_n``
``pclk``           100 MHz      ``presetn``
``scan_clk``       100 MHz      none, test only
=================  ===========  ====================================================

Each reset must be held low for at least 16 cycles of the slowest clock of the reset groups it
belongs to (section 4.3), so 160 ns for ``core_rst_n`` and ``presetn``, 18 ns for ``pkt_rst_n``
and 20 ns for ``odu_rst_n``.

3. Registers
============

3.1 Map
-------

Addresses are byte addresses on ``apb_paddr``. Registers are 32 bits wide and word aligned.
Client c's registers start at ``0x100 + 0x40*c``, for c from 0 to N-1. Unused bits read zero and
are ignored on write. An access to any other address fails with ``apb_pslverr``.

=========  ================  ====  ====================================================
Address    Name              Type  Content
=========  ================  ====  ====================================================
``0x000``  ``INFO``          RO    ``[7:0]`` N, ``[31:16]`` 0x4746
``0x004``  ``BAD_DEST_CNT``  RC    packets with ``ing_tdest`` of N or more
``0x008``  ``UNDERRUN_CNT``  RC    underruns (section 2.2)
``+0x00``  ``CTRL``          RW    ``[0]`` ENABLE
``+0x04``  ``BUF_REGION``    RW    ``[9:0]`` BASE, ``[26:16]`` SIZE, words of 16 bytes
``+0x08``  ``STG_REGION``    RW    ``[5:0]`` BASE, ``[22:16]`` SIZE, staging words
``+0x0C``  ``RATE``          RW    ``[15:0]`` drain rate, fraction of odu_clk slots times 65,536
``+0x10``  ``RAMP``          RW    ``[15:0]`` rate step per ramp interval, 0 for a step change
``+0x14``  ``XOFF_WORDS``    RW    ``[10:0]`` free words below which ``ing_xoff[c]`` is high
``+0x18``  ``STATUS``        RO    ``[15:0]`` current rate, ``[16]`` ramp in progress, ``[17]`` live
``+0x1C``  ``FRAME_CNT``     RC    GFP frames completed into staging
``+0x20``  ``DROP_CNT``      RC    packets dropped at admission
``+0x24``  ``LEN_ERR_CNT``   RC    packets marked in error
=========  ================  ====  ====================================================

Type RC is a 32-bit counter that a write of any value clears. Counters wrap.

3.2 Reset values
----------------

Every register resets to zero on ``core_rst_n``. A ``presetn`` reset leaves every register as it is.

3.3 Regions
-----------

``BUF_REGION`` gives the client's part of the 1024-word packet buffer. BASE and SIZE must be
multiples of four words, and BASE + SIZE at most 1024. ``STG_REGION`` gives the client's part of
the 64-word staging memory, with SIZE from 1 to 64 and BASE + SIZE at most 64. Regions of
different enabled clients must not overlap; software ensures this and the block does not check it.

A write to ``BUF_REGION`` or ``STG_REGION`` of an enabled client is rejected: the register keeps
its value and the access ends with ``apb_pslverr``. So is a ``STG_REGION`` write whose BASE + SIZE
exceeds 64, or whose SIZE is zero, and a ``BUF_REGION`` write that breaks its rules.

3.4 Enable
----------

Writing ENABLE from 0 to 1 starts a handshake in which the core and odu_clk sides load the
regions and clear the client's buffer pointers, staging offsets, counts and synchronized count
copies. The client is live (``STATUS[17]``) once both sides have done so, and only a live client is
served. Writing ENABLE from 1 to 0 stops the client at once: no new packet is admitted, no new
word is picked, the packets held are discarded, and staging words not yet read are discarded. A
frame in progress is cut off where it stands. While ENABLE is 0 and the handshake of the previous
disable has not ended, a write of 1 is accepted and takes effect once it has.

3.5 Rate and ramp
-----------------

The drain rate r of a client is ``RATE``/65,536 of the ``odu_clk`` slots. The block does not police
the rate: it uses it to size the client's staging target, the words the client drains over the
refill loop of 14 ``odu_clk`` cycles plus two, held to the client's staging region. The framer's own schedule sets
the actual rate. A live client whose staging region is sized for its current rate does not
underrun while the framer makes at most ceil(14 x r) requests for it in any 14 consecutive
``odu_clk`` cycles, counted from the completion of the ``STATUS`` read that shows it live and of
the ``RATE`` write that raises its current rate (integration notes, sections 8.1 and 8.2). A ``RATE`` above what the staging region serves (specification, section 6.1) is
accepted, and the target is then the whole region, so no staging word is written over before it is
read, but the client may underrun at that rate.

When ``RATE`` is written while the client is live, the current rate moves from its present value
to the new one by ``RAMP`` every 256 ``core_clk`` cycles, and lands exactly on the new value. Each
client is stepped at a fixed phase of that interval, so the first step comes within one interval of
the write. With ``RAMP`` zero it changes at once. While a client is not live, its current rate is
``RATE``.

3.6 Colliding accesses
----------------------

* An APB write and a counter increment in the same ``core_clk`` cycle: the counter reads 1
  afterwards (the clear takes effect and the event is counted).
* An APB read and a counter increment in the same cycle: the read returns the value before the
  increment.
* Two counter events in one cycle cannot occur for one counter, except ``UNDERRUN_CNT``, which
  counts each event.

4. GFP stream
=============

4.1 Frames
----------

Each client's egress words form one continuous byte stream of GFP-F client data frames and GFP idle
frames, butted with no gaps, following the GFP standard (ITU-T G.7041, Generic framing procedure).

A frame for a packet of L bytes is, in order:

==========================  =====  ==========================================================
Field                       Bytes  Content
==========================  =====  ==========================================================
core header PLI             2      payload area length: L + 4, or L + 8 with pFCS
core header cHEC            2      CRC-16 of the PLI
type header                 2      PTI 000, PFI, EXI 0000, UPI (byte 0: PTI, PFI, EXI; byte 1: UPI)
type header tHEC            2      CRC-16 of the type field
payload                     L      the packet bytes in order
pFCS                        0 / 4  CRC-32 of the payload, when PFI is 1
==========================  =====  ==========================================================

Multi-byte fields are sent most significant byte first. The CRC-16 is ``x^16 + x^12 + x^5 + 1``
with an initial value of zero. The pFCS is the CRC-32 of the GFP standard, with an initial value of
all ones, computed most significant bit first, and sent complemented. The four core header bytes
are sent XORed with ``B6 AB 31 E0``. The payload area (type header, tHEC, payload and pFCS) is
scrambled with the self-synchronous scrambler ``x^43 + 1``, whose state carries over from one
payload area to the next and is held during core headers. An idle frame is a core header with PLI
and cHEC zero, so it is sent as ``B6 AB 31 E0``.

4.2 Frame order and idles
-------------------------

A client's packets are sent in the order of their arrival, each as one frame. A frame may start once
256 bytes of its packet, or the whole packet if shorter, are in the buffer. A frame's payload never
ends in the word in which the frame starts, so a packet shorter than 9 bytes starts at the first
idle frame boundary from which its last byte falls in the next word, which may put one or two idle
frames before it. Where the client's next word is wanted and no frame is in progress and none may
start, idle frames are sent. A started frame is never interrupted by idle frames. Which word a frame
starts in depends on timing and is not specified. The scrambler state is cleared when a client
becomes live.

4.3 Resets and traffic in flight
--------------------------------

``pkt_rst_n`` alone: the ingress port, ingress FIFO and the packet buffer's ingress parser are
reset. Words in the FIFO are lost. The packet being received is dropped, unless its frame has
already started, in which case the frame is completed to its length with zero bytes in place of the
missing payload and its pFCS inverted, and counted in ``LEN_ERR_CNT``. After release the port
discards the rest of a packet that the reset cut (section 2.1).

``core_rst_n``: every register and all core state is reset, so every client is disabled, and the
ingress and egress groups are reset with it. Packets held are lost.

``odu_rst_n`` alone: the staging pointers on both sides, the refill pick's fill counts and the
egress port are reset. Staging words not yet read are lost, so each live client's stream loses the
words that were in staging. Packets in the buffer are kept. No new word is picked until the
reset has ended on both sides. After release, streams resume from the encapsulator's position, so
the frame that was in progress arrives incomplete and the receiver resynchronizes on the next core
header. The receiver's descrambler lacks the lost words, so the first 43 bits of payload area after
the resume descramble wrongly, and the first frame after the resume can be lost as well.

``presetn`` alone: the APB bridge is reset, and an access in progress is abandoned. An access that
had reached the register file completes there. Configuration and traffic are not disturbed.

An access on any port in the first cycle after its reset has been released is served normally.
