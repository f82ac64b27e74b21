.. -----------------------------------------------------------------------------
.. faults-1.7.rst : short-packet rate and two-beat drops of the packet buffer
.. -----------------------------------------------------------------------------

==============================
Run faults-1.7
==============================

Two faults of the packet buffer were found at release 1.6 (6e1c2d5), at eight, twelve and sixteen
clients: a lone client's frames of packets of 64 bytes or less left below the rate that the
ingress feeds, and packets of one or two beats were dropped at the full ingress rate within the
buffer sizing of the specification, section 6.3. The directed runs of ``runs/fixed-lengths-1.rst``
fail on that RTL. The mends are in 6cae028 and, for timing, 010643f. This record gives the causes,
the traces and scratch runs that decided the mends, and the figures before and after.

1. Rate of short packets
========================

Cause
-----

A client's descriptor reads formed a chain. The position of the next descriptor was known only
from the descriptor before it; a read returns three core cycles after it issues, the next position
was registered, its visibility flag was registered again, and the candidate was chosen a cycle
ahead, so the next descriptor read issued six cycles after the last. A trace of one client with
64-byte packets (a scratch copy of the RTL with a print of the reader state) read:

.. code-block:: text

   cycle 9007  desc read 2654 issues, frame of 2649 starts
   cycle 9010  desc 2654 returns, first word of 2654 read (the frame's own reads took 9008, 9009)
   cycle 9011  next position 2659, held one cycle (next_wait)
   cycle 9013  desc read 2659 issues, frame of 2654 starts

A frame of a 64-byte packet drains in 5.5 to 5.8 core cycles at the egress rate, and the ingress
delivers one every 5.6 ns, so the chain of six cycles set the rate. The second prefetch entry of
release 1.6 stayed empty, because it could take a descriptor only once the slot's had returned.

Mend
----

The reader's next position moves on as soon as the length of the descriptor there is known, from
its own return, from the NEXT field that the descriptor before it carries (the length of the
client's next packet, written with the pFCS when that packet was admitted before the rewrite left),
or from the packet's admission while the reader waits for it. The word count from a returning
descriptor is formed beside the read-data register, so the next position is chosen in the cycle
in which a descriptor returns, four cycles after the last read. With two entries this gave the
figures below (scratch runs of the ``solo_rate`` and ``pair_rate`` tests on cases written by the
model's generator, before the third entry):

==============================  ==========  ==========
Case                            Gb/s        Bound Gb/s
==============================  ==========  ==========
one client, 64 bytes            104.78      103.75
one client, 48 bytes            104.30      103.31
one client, 32 bytes            92.37       99.77
one client, 16 bytes            62.04       92.55
one client, 1 byte              26.36       39.32
two clients, 16 bytes           93.62       92.69
==============================  ==========  ==========

At 16 bytes and less a packet arrives every 2.2 core cycles, while a descriptor read, the start that
it allows and the next read into the same entry take about six, so two entries cap a lone client at
one frame per three cycles. A third entry, and a third first-word store per client in the
encapsulator, took every case above its bound. Each new entry takes the store that no other entry
holds, and one entry leaves per cycle; an entry to be skipped behind one that leaves does so a
cycle later from its new place.

2. Drops of one- and two-beat packets
=====================================

Cause
-----

Parser stage one waited whenever three descriptor rewrites were queued or on their way, and with
two-beat packets a completion is on its way nearly every other cycle, while a queued rewrite cannot
take its bank in a cycle in which stage two pushes a word there. The FIFO then fell behind the pins
by about 0.12 ns per packet, and once ``ing_xoff`` rose the words still in the FIFO were dropped at
admission.

Mend
----

The rewrite queue has five entries and stage one waits at four; the fifth takes the skip request
of a cut packet, and an assertion in the RTL checks that no load finds the queue full (seen to fire
on a copy whose assertion claims no load at all). That alone left stage one waiting in 2,625
cycles of a scratch case of eight clients with 16-byte packets in equal regions, because the
clients' descriptors fell in one bank in step: that bank took every descriptor write, every
rewrite and every descriptor read, 1.35 accesses per cycle. A completion whose descriptor the
reader already holds, in an entry or as the frame in progress, now reaches it through the event
alone and is not written again. The same case then wrote none of its 7,000 rewrites, and no case
of the sweep below waited on the rewrite queue:

===================================================  ===========  ==========  =========
Scratch case (counts from a print in a copy of RTL)  Stage-one    Rewrites    Rewrites
                                                     waits        handed      written
===================================================  ===========  ==========  =========
eight clients, 16 bytes                              0            7,000       0
two clients, 1 byte                                  0            5,782       1,218
one client, 16 bytes                                 0            2           6,573
one client, 1 to 64 bytes                            0            1,488       2,912
===================================================  ===========  ==========  =========

3. Timing
=========

Synthesis of the first mend gave -542.8 ps on the path from the read-data register through the
next position, the visibility compare and the chooser to the candidate register, against -280.1 ps
for release 1.6's netlist; forming the word count beside the read-data register took it to
-254.9 ps. Placement at the rule's outlines then gave the figures below (``make place``):

=============================================================  ==========  ==========
Change                                                         8 clients   12 clients
=============================================================  ==========  ==========
word count beside the read-data register                       -49.0       not run
NEXT source found by the descriptor before next, not an adder  +26.5       -0.6
room registered for staying and moving, the move selecting     +1.6        -58.8
place against next compared a cycle ahead, chooser takes the   +5.6        -14.7
candidate as issuing
room without the cut's jump of the count                       +8.9        -51.9
tests per source of the length, return test from the read tag  +17.9       +18.6
=============================================================  ==========  ==========

The spread between runs of one change is that of the placement itself; each row kept the previous
ones.

4. Before and after
===================

The directed runs of ``runs/fixed-lengths-1.rst`` fail on the RTL of 157b0a8 (before) and pass on
that of 010643f (after, ``make bench-directed`` in the own scripts of the record run route-25 at
9de390f, eight clients). Gb/s are GFP frame bits, idle frames excluded; the idle column counts
idle frames sent while a packet had been whole for 100 ns.

==========  ==================  ==================  ==========  =====================
Run         Gb/s before         Gb/s after          Bound       Idle Gb/s before/after
==========  ==================  ==================  ==========  =====================
solo_64     96.74               104.79              103.75      7.59 / 0.00
solo_48     73.95               104.37              103.36      30.42 / 0.00
solo_32     51.11               100.80              99.82       53.38 / 0.00
solo_16     34.68 (10 drops)    93.60               92.70       69.90 / 0.00
solo_1      14.64 (10 drops)    39.50               39.12       89.87 / 0.00
pair_16     69.46               93.77               92.85       34.77 / 0.00
==========  ==================  ==================  ==========  =====================

``fill_16`` and ``fill_1`` dropped 12 of 1,000 packets before and none after; ``burst_16``
dropped 199 of 1,600 at eight clients before and none after, every frame arriving. The earlier
directed runs, ``solo_rate`` and ``pair_rate`` among them (104.74 Gb/s each), pass as before.
