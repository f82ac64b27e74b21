.. -----------------------------------------------------------------------------
.. mutant-1311.rst : held descriptor cut by an ingress reset, client 10
.. -----------------------------------------------------------------------------

==============================
Run mutant-1311
==============================

Each client of the packet buffer has a prefetch slot that reads the descriptor and first data
word of the client's next packet ahead of its frame start. The slot's descriptor is in one of
three states (``NONE``, ``PENDING``, ``HELD``). When a ``pkt_clk`` reset cuts a packet whose
descriptor the slot has fetched, the slot is marked to skip, and ``packet_buffer.sv`` line 1311
drops a ``HELD`` descriptor with that mark:

.. code-block:: systemverilog

   assign slot_drop   = desc_skip || ((slot_desc_q[c] == HELD) && slot_skip_q[c]);

This record covers the test that kills sign-off's twelve-client mutant of that line. The RTL is
that of 7ea5bb2, unchanged. The commands were, with four threads:

* ``signoff run signoff/bijapur_gfp_c12.toml -j 4 --only lock,design,bench,coverage,mutants``
  and the same for ``signoff/bijapur_gfp.toml``, on 5519f08 (before) and on 0fb8859 (after),
  each into its own folder under ``build/signoff/``, and the twelve-client one also on 6a0ed40
* ``make bench-counts CHECK_THREADS=4`` on 6a0ed40 and on 0fb8859
* ``make test-bench-held-cut CHECK_THREADS=4`` on 6a0ed40 and on 0fb8859
* ``python3 -m unittest discover -s model`` on 0fb8859, 56 tests passed

886326e changes only a comment of the generator, and writes the same cases.

1. The mutant
=============

Sign-off's twelve-client draw on 5519f08 left one survivor over all modules:

.. code-block:: text

   note: survivor 28 (all): rtl/packet_buffer.sv:1311: bit 1 of 'slot_desc_q[c]' inverted, in the
   logic of u_packet_buffer.g_reader[10].slot_drop (Yosys's $memrd_v2, pin DATA, bit 1 of 2)

With bit 1 inverted, client 10 reads ``HELD`` as ``NONE``, so a held descriptor marked to skip is
never dropped. The slot then never frees, no frame of the client can start again, and its
region fills until ``ing_xoff`` stays high. A ``PENDING`` descriptor that is cut is dropped on
its return by ``desc_skip`` and is not affected.

Only an ingress reset that cuts a packet of client 10 while its slot holds that packet's
descriptor reaches the mutant. The ``reset_pkt`` run made such a cut once, on the first client
that qualified, which was client 0 on 5519f08:

.. code-block:: text

   NOTE at 11854.550 ns: pkt_rst_n asserted again, client 0 packet 7 beat 14 of 22, its descriptor fetched

2. The test
===========

``reset_pkt`` now takes a third reset before a frame starts, after the two it took before, on one
chosen client: client 10 where it is built, else client N - 2 (client 6 at eight clients). It
waits until the client's earlier frames have all left and its next packet has 20 beats or more
with a packet behind it, and asserts ``pkt_rst_n`` in that packet's fifteenth beat. The testbench
sees the ports alone, so the held state is inferred from their timing: the descriptor entered the
buffer with the packet's first beats into an empty slot, and 14 words are fewer than the 17 that
a frame start needs. The planted fault of section 3 shows that the cut reaches the held state. The
interface specification (section 4.3) requires the packet to be dropped. The checks are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Message on failure
   * - The client's next frame arrives within 10 us of the release
     - ``held descriptor cut: client 10 delivered no frame for 10000 ns after the ingress reset
       ...; the client has stalled``
   * - The cut packet's frame never leaves, whole or cut
     - ``... left whole, although the ingress reset cut its packet ...`` or ``... left cut, ...``
   * - Every later frame arrives whole and in order, the cut frame the only one lost
     - ``held descriptor cut: client 10 did not deliver its N frames after packet P whole and in
       order``
   * - A qualifying packet is found
     - ``held descriptor cut: client 10 never had its earlier frames gone ahead of a long
       packet``

The ``resets`` case was written for the first resets alone. On its twelve packets per client the
third cut found no qualifying packet of client 10 before the traffic ended, and taking it before
the other two left those without traffic at 8 and 16 clients. ``model/make_cases.py`` therefore
gives every client a tail of packets after its twelve, sent after all the others, and the held
client's tail alternates 304-byte packets (20 beats) with shorter ones, so that no cut packet is
trimmed. The model's test ``test_held_cut_packet_at_every_client_count`` holds the tail at every
count from 8 to 16, and failed on a copy of the generator whose tail packets were 200 bytes.

A tail of eight packets (6a0ed40) was enough for the cut, but it moved the first reset, which is
taken once a fifth of the packets are sent. At twelve clients that reset then fell in a packet
whose frame had not started, so no frame was completed with zeros, and sign-off's coverage lost
the zero fill's branch:

.. code-block:: text

   rtl/packet_buffer.sv:273	packet_buffer	cond_then	p1_error_q <= fill_word ? 1'b1 : fifo_error;

A tail of twelve (0fb8859) cuts a started frame again at 8 and 12 clients, as the case did before.
At 16 clients no run on either case cut a started frame. The case grows from 96 to 192 packets at
eight clients and from 144 to 288 at twelve. The run at twelve clients on 0fb8859 gave:

.. code-block:: text

   NOTE at 18458.929 ns: pkt_rst_n asserted again, client 10 packet 16 beat 14 of 20, its descriptor held in the prefetch slot
   NOTE at 19528.170 ns: client 10: frame 16 of the cut packet passed over, frame 17 arrived 1069.2 ns after the cut
   NOTE at 25978.170 ns: 1 frames completed with zeros after the ingress reset
   NOTE at 25978.170 ns: client 10: 7 of the 7 frames after its held descriptor's cut arrived, 1 lost, 0 cut, 0 broken

3. Planted fault
================

``make test-bench-held-cut`` builds the testbench at twelve clients on a copy of the RTL whose
line 1311 reads ``(slot_desc_q[c] ^ {c == 10, 1'b0}) == HELD``, the mutant for client 10 alone,
and runs ``reset_pkt`` on ``tests/cases_c12``. It must fail with the new message. On 0fb8859 it
did, in 10 s:

.. code-block:: text

   BENCH FAIL at 28538.170 ns: held descriptor cut: client 10 delivered no frame for 10000 ns after the ingress reset that cut its packet 16 with the descriptor held; the client has stalled
   BENCH FAIL at 46001.000 ns: no frame completed for 20 us; 281 of 288 packets sent, ing_xoff f400, frames per client: ... 10:16/24 11:24/24

The target is a CI step after ``test-bench-clients``.

4. Client range
===============

``make bench-counts`` on 0fb8859 ran sign-off's twelve runs at 8, 12 and 16 clients in 148 s. It
passed 34 of 36, failing ``stage_odd`` and ``backlog`` at 16 clients, the two misses already
listed in ``signoff/pending``, as on 5519f08. The third cut of ``reset_pkt`` at each count is
given below.

========  ======  =================  =============  ===============  ==============
Clients   Client  Packet cut         Next frame     Later frames     Started frame
                                     after the cut  whole, in order  cut with zeros
========  ======  =================  =============  ===============  ==============
8         6       18, beat 14 of 20  629 ns         5 of 5           1
12        10      16, beat 14 of 20  1,069 ns       7 of 7           1
16        10      16, beat 14 of 20  1,296 ns       7 of 7           0
========  ======  =================  =============  ===============  ==============

The twelve runs of sign-off's bench took 20.8 s of simulation together at twelve clients on
0fb8859, against 16.9 s on 5519f08, and 13.2 s against 11.3 s at eight clients, because the four
reset runs carry the longer case. Sign-off asks for under 40 s.

5. Sign-off's mutants
=====================

The mutants check of each configuration gave the figures below. The bars are 26 of 30 over all
modules and 14 of 20 in the control logic.

===================  ========  ============  ============  ==================  ==========
Configuration        Commit    Mutants, all  Mutants,      Line 1311,          Branches
                                             control       client 10           (%)
===================  ========  ============  ============  ==================  ==========
``bijapur_gfp``      5519f08   29 of 30      17 of 20      not drawn           98.01
``bijapur_gfp``      0fb8859   29 of 30      17 of 20      not drawn           98.16
``bijapur_gfp_c12``  5519f08   29 of 30      17 of 20      survived            98.77
``bijapur_gfp_c12``  6a0ed40   30 of 30      17 of 20      caught, reset_pkt   98.62
``bijapur_gfp_c12``  0fb8859   30 of 30      17 of 20      caught, reset_pkt   98.77
===================  ========  ============  ============  ==================  ==========

Sign-off's mutants check kills line 1311 at twelve clients, so the twelve-client draw now loses
no mutant over all modules. Its run of mutant 28 failed as the planted fault did:

.. code-block:: text

   NOTE at 18458.929 ns: pkt_rst_n asserted again, client 10 packet 16 beat 14 of 20, its descriptor held in the prefetch slot
   BENCH FAIL at 28538.170 ns: held descriptor cut: client 10 delivered no frame for 10000 ns after the ingress reset that cut its packet 16 with the descriptor held; the client has stalled

The three control survivors at twelve clients (``egress_port.sv`` 115, ``packet_buffer.sv`` 1169,
``egress_staging.sv`` 112) are those of ``runs/c12-bench-1.rst``, with its reasons. The
eight-client draw is unchanged, with the same four survivors (``packet_buffer.sv`` 642 over all
modules and the same three in the control logic). At eight clients the longer case also reaches
``apb_bridge.sv`` line 114, so lines rose from 99.04% to 99.30% and branches from 98.01% to
98.16%. At twelve clients lines stayed at 99.55%, and the uncovered list is that of 5519f08.

6. Testbench changes
====================

``git diff 5519f08 0fb8859 -- tb/`` changes ``tb/bijapur_gfp_tb.sv`` by 88 lines added and 7
removed, all in the ``reset_pkt`` run and the helpers that it alone uses, and one comment of the
main sequence (the ingress reset run now takes four resets):

* ``reset_pkt_unstarted`` takes the client to cut, and ``reset_pkt`` calls it a third time with
  client 10 (client N - 2 below eleven clients), because the first client that qualified was
  client 0 at twelve clients
* ``watch_held_cut`` follows the client after the release and fails when its next frame does not
  arrive within 10 us, or when the cut packet's frame leaves whole or cut, because a stalled
  client is what the mutant shows and the specification drops a packet whose frame has not
  started
* ``check_held_cut`` fails at the end of the run unless every later frame of the client arrived
  whole and in order with only the cut frame lost, because the stall can also end the run
  before the watch does
* the failure when no qualifying packet is found names the held client

No other run, check or bound changed. The case changes of section 2 affect the four reset runs,
which all passed at 8, 12 and 16 clients.

7. Not run
==========

* ``make ci`` as a whole, and ``make signoff``. The testbench runs on the netlists (sign-off's
  gatesim check) were not repeated with the longer case.
* The eight-client sign-off run on 6a0ed40 was stopped when the tail of eight was found to lose
  the started-frame cut, so that configuration has figures on 5519f08 and 0fb8859 only.
* At eight and sixteen clients the held cut falls on a late packet of the tail (18 and 16), since
  the earlier cut packets go by while the earlier resets settle. Two or three cut packets of the
  held client remain behind the one taken at each count.
