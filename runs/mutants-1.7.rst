.. -----------------------------------------------------------------------------
.. mutants-1.7.rst : mutant survivors on the buffer with three entries
.. -----------------------------------------------------------------------------

==============================
Run mutants-1.7
==============================

Sign-off draws its mutants from the RTL, so the draw changed with the packet buffer of three
prefetch entries (RTL of 010643f). On that RTL the eight-client mutant check failed at 25 of 30
over all modules, one below the bar of 85%. This record gives the survivors of both
configurations, the test added for them and the reasons for the rest. The RTL is unchanged
throughout. The test went into ``reset_pkt`` because sign-off's bench takes at most twelve runs,
and the ``workload``, ``short`` and ``backlog`` runs and their cases were left as they were.

The runs were:

* ``make bench THREADS=3`` and ``make bench THREADS=3 LEVEL=bijapur_gfp_c12`` on 9de390f (before),
  and the same at both levels on 81f67ae (after, with two threads at eight clients)
* ``reset_pkt`` built with Verilator on the RTL at 8 and 12 clients, and on sign-off's mutated
  netlist of the eight-client draw with each survivor selected (``+signoff_mutant=N``), as
  sign-off runs it
* ``make test-bench-held-cut``, ``make test-bench-held-cut-probe`` and ``make bench-clients`` with
  one thread on 81f67ae, all passing
* ``make bench-directed DIRECTED_RUNS='solo_rate solo_16 solo_1 pair_16'`` on a copy of the RTL
  with survivor 19 planted by hand (section 3)

1. Survivors before and after
=============================

The survivors of each pass are listed below by sign-off's number. The numbers belong to each
configuration's own draw.

===========  ===========================================  ===========================================
Pass         Eight clients                                Twelve clients
===========  ===========================================  ===========================================
9de390f      19, 21, 28, 29, 30, 91, 92, 94, 97, 103,     19, 21, 25, 26, 91, 92, 94, 102, 106, 107
             104 (25/30 all, 14/20 control), FAIL         (26/30, 14/20)
81f67ae      19, 21, 28, 30, 91, 92, 97, 103, 104         unchanged (26/30, 14/20)
             (26/30, 15/20)
===========  ===========================================  ===========================================

Both levels now pass the mutant check, the twelve-client one at exactly both bars, so one more
survivor there fails sign-off. The bench figures of both levels are the same before and after
(eight clients: 104.74 Gb/s workload, 101.14 Gb/s short, 94.63% backlog frame share; twelve
clients: 104.76, 100.92 and 94.62%). The sign-off reports gave:

.. code-block:: text

   9de390f  bijapur_gfp      FAIL  mutants  1 of 2 items passed, 820 s
                                   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   81f67ae  bijapur_gfp      PASS  mutants  2 of 2 items passed, 1099 s
   81f67ae  bijapur_gfp_c12  PASS  mutants  2 of 2 items passed, 970 s

2. Killed
=========

``packet_buffer.sv`` line 843 (29, all) keeps ``skip_request_q`` low, so the descriptor of a packet
cut before its frame started is never rewritten as skipped. Line 852 (94, control) never loads
``skip_q``, so the skip rewrite carries a stale client and position. Both went unseen because in
every earlier cut of ``reset_pkt`` the cut descriptor sat in one of the three prefetch entries,
whose own skip flag drops it without the rewrite.

``reset_pkt`` now opens with a cut behind three waiting packets. Requests for a client whose
earlier frames have all left are held while three of its packets arrive whole, one for each
entry, and the fourth, of at least 20 beats, is cut in its fifteenth beat. Its descriptor is read
only after the slot leaves, so the skip rewrite alone can mark it. The three waiting frames must
then arrive whole, the cut frame must be passed over and the client's next frame must follow
within 10 us. The search for the client uses the rule of the other cuts (the waiting packets fit
below the ``ing_xoff`` threshold with two words to spare), and the stage ends before the first
mid-packet reset, so the later cuts fall on the same clients and packets as before, 40 ns later.
At eight clients it fell as follows:

.. code-block:: text

   NOTE at 5717.945 ns: pkt_rst_n asserted again, client 2 packet 4 beat 14 of 35, packets 1 to 3 waiting unstarted
   NOTE at 6927.170 ns: client 2: 3 waiting frames arrived whole, frame 4 of the cut packet passed over, frame 5 followed

On sign-off's mutated netlist both mutants failed the run at the cut frame, and mutant 23, which
``reset_pkt`` caught before, still failed it:

.. code-block:: text

   +signoff_mutant=29: BENCH FAIL at 6721.874 ns: client 2 frame 4: pFCS 71470119 is neither the CRC-32 ed0a3b83 nor its inverse
   +signoff_mutant=94: BENCH FAIL at 6721.874 ns: client 2 frame 4: pFCS 71470119 is neither the CRC-32 ed0a3b83 nor its inverse

The twelve and sixteen-client cases leave 16 to 18 and 15 words of each region below the
``ing_xoff`` threshold, and no client there has three packets in a row that fit with two words to
spare (a packet takes at least five words). There the run notes that the cut is not made, and
twelve-client survivor 94 stays open. A case with larger regions at twelve clients would reach
it.

3. Not killed
=============

None of the reasons below was proved. Where a mutant only delays a read or a drop, the frames and
their order are unchanged and only the time at which a frame may start moves. Sign-off's bench
judges content and order at every port, and the rates that some runs measure stayed within their
bounds on every one of these mutants.

* Line 1907 (19, both configurations): an entry that moves up from the third place loses its first
  word's state and reads the word again. The frames are unchanged, but a lone client's rate on
  short packets falls far below its bound, which the directed runs see and sign-off's bench does
  not. With the line writing ``NONE`` in a copy of the RTL, ``make bench-directed`` failed three
  of the four runs tried (``pair_16`` passed):

  .. code-block:: text

     solo_16: 38.95 Gb/s of GFP frames, under 99% of 93.64 Gb/s, the lesser of the ingress formula (93.64 Gb/s) and the egress rate
     solo_1: 16.44 Gb/s of GFP frames, under 99% of 39.52 Gb/s, the lesser of the ingress formula (39.52 Gb/s) and the egress rate
     solo_rate: 99.44 Gb/s of GFP frames, under 99% of 104.80 Gb/s, the lesser of the ingress formula (105.04 Gb/s) and the egress rate

  Sign-off's runs would need a lone client on short packets to kill it, which none of the twelve
  has and which ``reset_pkt``'s case of 64 to 640-byte packets cannot give.
* Line 1660 (21 at eight, 25 at twelve): a descriptor whose length came from its own return is no
  longer followed at once by its first data word, which is read later by the entry.
* Line 1921 (28, eight clients): client 4's third entry clears its first word's state in every
  cycle in which it does not move, so the word is read again until the entry moves up. The cut
  behind three waiting packets passes on this mutant with client 4 as the waiting client, which
  was tried.
* Line 1548 (30, eight clients) and line 1547 (26, twelve clients): client 5's third entry, and
  client 8's second, read the neighbor's state in their drop, so a held cut entry leaves only
  when it moves up. An entry that is still being read cannot be dropped early unless the cut falls
  within the three cycles of its own read, which the bench cannot time from the ports.
* Line 1319 (21, twelve clients): the third entry of a cut packet may read its first data word,
  which goes to the entry's own store and is dropped with it.
* Line 1604 (102, twelve clients): client 10 no longer takes a length from the NEXT field, and its
  position moves on the descriptor's own return instead.
* Line 1968 (92, both) and line 1657 (103, eight clients): a first data word can be read before it
  is in the buffer only where its descriptor was written at least two cycles ahead of it. The
  ingress sends a packet's beats in consecutive cycles, so this takes a stall of the parser
  between the two words, which no run of the bench produced.
* Line 2015 (97 at eight, 107 at twelve): the slot's first word is ``HELD`` for one cycle of a
  disable, as survivor 96 of the earlier draw (``runs/mutant-28-96.rst``).
* ``egress_port.sv`` line 115 (91) and ``egress_staging.sv`` line 112 (104 at eight, 106 at
  twelve): held equivalent as in earlier releases (``runs/mutant-proofs-3.rst``).

4. Not run
==========

* The directed runs on the mutants of section 3 other than 19
* A formal proof of any survivor
* Sign-off's gatesim check with the changed run, and ``make ci`` and ``make signoff``
