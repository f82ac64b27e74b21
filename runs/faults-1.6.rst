.. -----------------------------------------------------------------------------
.. faults-1.6.rst : short-packet rate, target jumps and first packet after reset
.. -----------------------------------------------------------------------------

==============================
Run faults-1.6
==============================

Three faults of the RTL of release 1.5 were mended for release 1.6, each with a run of the
project's testbench that fails on release 1.5's RTL (be95453) and passes on the mended RTL
(f041907). The runs are ``solo_rate``, ``pair_rate``, ``newcomer`` and ``first_packet`` of ``make
bench-directed``, because sign-off's design check takes at most twelve bench runs and its lists
are full. The before and after figures below come from ``make bench-directed CHECK_THREADS=2`` at
eight clients, once on a tree of be95453 with the testbench, cases and make files of f041907, and
once on f041907, each with a build folder of its own. The same runs at twelve clients (``LEVEL=
bijapur_gfp_c12``) and at sixteen (cases made with ``model/make_cases.py --clients 16``, built with
``BIJAPUR_GFP_CLIENTS=16``) gave the same verdicts.

1. Short packets of one or two live clients
===========================================

One client alone at ``RATE`` 65,535 with 16 staging words, requested in every ``odu_clk`` slot and
fed 64 to 192-byte packets back to back, sent 78.03 Gb/s of frames against an ingress formula of
105.04 Gb/s. The packet buffer kept one prefetch slot per client and wanted the next descriptor
only once the slot emptied at its frame's start. Fetching a descriptor and its first data word
took about eight core cycles even with free read cycles, while a frame of a 64-byte packet lasts
about six at the 0.82 words per core cycle that one client drains, and the frame's own pick reads
took most read cycles. Idle frames filled the staging target in between.

Each client now has a second prefetch entry behind the slot, with a second first-word store in
the encapsulator (7f0fce8). A trace of the idle words that still went out while a packet was
whole found 51 gaps of 1 to 4 words, 41 of them with the next descriptor not yet read: the
descriptor chain waited two cycles for the next descriptor's position, and a frame waited for
its first word to be held. The next descriptor's count and address are now formed on the cycle
the descriptor returns, and a frame may start on a first word whose read issued at least three
cycles before the start (6058b6e). The runs now also fail on any idle frame sent while a packet
had been whole for 100 ns (a8867ea).

.. code-block:: text

   be95453: BENCH FAIL at 22288.170 ns: solo_rate: 78.03 Gb/s of GFP frames, under 99% of
            104.80 Gb/s, the lesser of the ingress formula (105.04 Gb/s) and the egress rate
   be95453: BENCH FAIL at 22288.170 ns: solo_rate: 70812 idle bytes (solo_rate_waiting_idle_gbps
            26.44) went out while a packet had been whole for 100 ns
   f041907: solo_rate: 104.76 Gb/s of GFP frames over 15962 ns, ingress formula 105.04 Gb/s,
            egress 104.80 Gb/s, 84 idle bytes, 0 of them with a packet whole for 100 ns

The figures of both runs are given below. The middle column is the second entry alone, at
a61ba1c.

==============================================  ==========  ==========  ==========
Figure                                          be95453     a61ba1c     f041907
==============================================  ==========  ==========  ==========
``solo_rate``, Gb/s (bound 103.75)              78.03       104.19      104.76
``solo_rate``, idle with a packet whole, Gb/s   26.44       0.34        0.00
``pair_rate``, Gb/s (bound 103.75)              103.30      104.72      104.74
``pair_rate``, idle with a packet whole, Gb/s   1.13        0.00        0.00
==============================================  ==========  ==========  ==========

Sign-off's twelve runs pass at 8 and 12 clients. The workload's figure is unchanged (104.74 and
104.76 Gb/s), ``short`` gives 101.09 and 100.91 Gb/s (101.11 and 100.82 before). The backlog run
now leaves out the two frames per client that are read ahead while requests are off, not one, and
the planted prefetch stall of sign-off's fault list skips one cycle in 20, since the second entry
absorbs one in 40 (96b3d91). At placement the eight-client netlist has 16,447 flops and 74,251
cells (14,645 and 67,727 without the two packet-buffer changes), and the twelve-client one
21,511 and 94,716 (18,809 and 84,732).

2. A jump in one client's deficit
=================================

Client 0 at ``RATE`` 46,811 with 12 staging words, requested in exactly that share of the slots
and never more than 10 times in 14, underran six times while client 5 at ``RATE`` 1,000 was
enabled and disabled forty times. The pick served the largest deficit, target less fill. A client
whose target jumped, on becoming live or on a ``RATE`` step up, entered with a deficit of several
words while a running client's grows by one word per read, so it won the picks until the deficits
met, and the running client's refill waited longer than its target covers.

Each client now keeps a level between fill and target, and the pick compares level less fill. A
rise of the target raises the level one word per pick, from a second comparison tree that is
picked only in cycles in which no deficit is positive (1d154cf).

.. code-block:: text

   be95453: BENCH FAIL at 28908.170 ns: enable phase: client 0 underran 6 times (egr_data_valid
            low, UNDERRUN_CNT up by 6) at RATE 46811 with a staging region of 12 words and at
            most 10 requests in any 14 slots
   f041907: enable phase: client 0 answered 0 requests with egr_data_valid low, UNDERRUN_CNT
            rose by 0, at most 10 requests in 14 slots

The run's phase of ``RATE`` steps of client 5 (to 18,724 and back to 100 with ``RAMP`` 0) gave no
underrun on be95453 with the committed case and failed on one seed of five, so the enable phase is
the one that shows the fault.

3. The first packet after a reset
=================================

After power-up, after a ``pkt_rst_n`` held with ``ing_tvalid`` low and after a ``core_rst_n``, the
first of two packets sent back to back was lost without a count. The ingress port reset its state
to dropping beats up to the next ``ing_tlast`` on every reset. A flop without reset now follows
the pins, set while a packet is open there, and a reset leaves the port dropping only when it is
set (d3832d5).

.. code-block:: text

   be95453: BENCH FAIL at 1238.170 ns: after power-up: the first packet after the reset was not
            framed, 1 of 2 frames at the egress, FRAME_CNT 1 where 2 are due, DROP_CNT 0,
            LEN_ERR_CNT 0
   f041907: after power-up: 2 of the 2 packets sent back to back framed, FRAME_CNT 2, DROP_CNT 0,
            LEN_ERR_CNT 0

The table below gives the frames of each phase.

==================================================  ==========  ==========
Phase of ``first_packet``                           be95453     f041907
==================================================  ==========  ==========
After power-up, frames of 2                         1           2
After ``pkt_rst_n`` with ``ing_tvalid`` low         1           2
After ``core_rst_n`` and a new set-up               1           2
A ``pkt_rst_n`` that cuts a packet, next framed     1           1
==================================================  ==========  ==========

The last phase holds ``ing_tvalid`` high through the reset and passes on both, so the rest of a
cut packet is still discarded.

4. Open and unchecked
=====================

* On one of five further seeds of the ``solo_rate`` case (same generator, seed moved by 1 to 5),
  20 idle bytes went out while a packet had been whole, at 0.01 Gb/s. The gaps of one or two
  words follow a run of short frames in which the read port was busy in 27 of 30 cycles, and the
  next packet's reads waited behind the frame's own pick reads. The committed case passes.
* The four runs are outside sign-off's bench, so sign-off's mutant check does not use them.
* The mutant-proof and relational-proof scripts name mutants by their text at the lines where it
  now stands; they were not rerun on the mended RTL.
