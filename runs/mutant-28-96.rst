.. -----------------------------------------------------------------------------
.. mutant-28-96.rst : two prefetch survivors, one killed by reset_pkt
.. -----------------------------------------------------------------------------

==============================
Run mutant-28-96
==============================

Each client of the packet buffer prefetches the descriptors of its next two packets, into the slot
and into the entry behind it, and reads the first data word of each. A descriptor or word is
``NONE``, ``PENDING`` or ``HELD``. Sign-off's eight-client mutant draw on dbc83ed left two
survivors in this logic that were thought reachable by a better test. This record covers the test
that kills the first and the attempt on the second, which turned out to be unobservable. The RTL
is unchanged. The commands were, with two threads:

* ``signoff run signoff/bijapur_gfp.toml -j 2 --only bench,mutants`` on dbc83ed (before) and on
  bd561a9 (after), and ``signoff run signoff/bijapur_gfp_c12.toml -j 2 --only bench,mutants`` on
  bd561a9, each from a copy of the commit into its own folder under ``build/signoff/``
* ``make bench-directed CHECK_THREADS=2`` and ``make test-bench-held-cut
  test-bench-held-cut-probe CHECK_THREADS=2`` on bd561a9
* ``reset_pkt`` at 8, 12 and 16 clients, built with ``BIJAPUR_GFP_CLIENTS`` as the client-range
  targets do, on ``tests/cases``, ``tests/cases_c12`` and cases written by
  ``model/make_cases.py --clients 16``
* ``reset_pkt`` on a copy of the RTL with survivor 28 planted by hand, and ``reset_apb`` with a
  trial sweep (section 2) on sign-off's own mutated netlist with survivor 96 selected
* ``python3 -m unittest discover -s model``, 61 tests passed

1. Survivor 28, the entry behind the slot
=========================================

.. code-block:: text

   note: survivor 28 (all): rtl/packet_buffer.sv:1377: bit 1 of a constant inverted in
   'ahead_skip_q[c]', in the logic of u_packet_buffer.g_reader[3].ahead_drop

Client 3's drop of its second entry reads client 1's skip mark. Client 1's mark is set when an
ingress reset cuts the packet whose descriptor client 1's second entry holds, and it is cleared
in the next cycle, when client 1 drops that entry. Only a client 3 holding a descriptor in its
own second entry in that cycle loses a packet.

``reset_pkt`` takes a sixth ingress reset. Client 3's requests are held from a point where its
earlier frames have all left, while two of its packets are sent. The first must leave
``ing_xoff`` low and the region must hold both. After 300 ns both prefetch entries hold whole
packets. The reset is then taken as the second reset of the run, on client 1, in the fifteenth
beat of the packet behind one that waits unstarted, so that its descriptor is in client 1's second
entry. Both of client 3's waiting frames must then arrive, none passed over. The cases are
unchanged but for their notes. The sixth reset fell as follows at each client count.

=======  ======================  ===================  ==============
Clients  Client 3 holds packets  Client 1 packet cut  Client 3 frames
=======  ======================  ===================  ==============
8        29 and 30               34, beat 14 of 29    both arrived
12       34 and 35               40, beat 14 of 32    both arrived
16       34 and 35               37, beat 14 of 20    both arrived
=======  ======================  ===================  ==============

With line 1377 reading ``ahead_skip_q[c == 3 ? 1 : c]``, the run at eight clients failed:

.. code-block:: text

   NOTE at 26505.515 ns: pkt_rst_n asserted again, client 1 packet 34 beat 14 of 29, packet 33 waiting unstarted
   BENCH FAIL at 27250.170 ns: client 3 lost frame 29 or 30 of its waiting packets to client 1's ingress reset (1 lost, 0 cut, 0 broken)

2. Survivor 96, the slot's first word on a disable
==================================================

.. code-block:: text

   note: survivor 96 (control): rtl/packet_buffer.sv:1565: u_packet_buffer.active[0] stuck at 1 in
   'slot_word_q[c] <= NONE;', in the logic of u_packet_buffer.slot_word_q

In sign-off's mutated netlist the stuck input feeds only the enable of the ``HELD`` write, which
follows the ``NONE`` write of a disabled client and so overrides it. Client 0's word therefore
becomes ``HELD`` instead of ``NONE`` when its first word read returns in the first core cycle of a
disable. In the next cycle the unchanged ``NONE`` write clears it, since the client is still
disabled. ``active`` stays low for at least three core cycles, because the link of
``egress_staging.sv`` leaves ``OFF`` only through ``LOAD`` and ``ARM`` and an answer from the
``odu_clk`` side. Every reader of the word (``first_open``, ``first_back``, ``word_due`` into
``ready_q``) is gated by ``active`` or needs ``PENDING``, so the one cycle of ``HELD`` reaches no
port.

A trial sweep in ``reset_apb`` disabled client 0 in sixteen steps while a packet of its own
arrived alone, half a core cycle later in each step against the ``pclk`` edge of the disable.
Built with Verilator on sign-off's mutated netlist and run as sign-off runs it
(``+signoff_mutant=96``), with a probe of the netlist's own nets, steps 3 and 4 met the read's
return in the first disabled cycle, and both writes fired:

.. code-block:: text

   PROBE 6477.250 word=1 active=1 held_en=0 none_en=0
   PROBE 6478.250 word=1 active=0 held_en=1 none_en=1
   PROBE 6699.250 word=0 active=1 held_en=0 none_en=0

The run passed on the mutant as on the clean netlist, with client 0's next frame whole after each
of the sixteen steps. The sweep kills no drawn mutant, so it was not kept, and ``reset_apb`` is
unchanged. Survivor 96 belongs with the equivalent ones. A formal proof was not attempted.

3. Sign-off's mutants
=====================

The mutants check of each configuration gave the figures below. The bars are 85% over all modules
and 70% in the control logic. Survivors 28 and 96 are numbers of the eight-client draw, and the
twelve-client draw holds neither mutant. Its survivors after the change are those of an earlier
run on the same RTL (23 over all modules, and 90, 91, 92 and 103 in the control logic). The bench
figures of both configurations are unchanged.

===================  ========  ============  ============  ============  ============
Configuration        Commit    Mutants, all  Mutants,      Survivor 28   Survivor 96
                                             control
===================  ========  ============  ============  ============  ============
``bijapur_gfp``      dbc83ed   28 of 30      15 of 20      survived      survived
``bijapur_gfp``      bd561a9   29 of 30      15 of 20      caught,       survived
                                                           reset_pkt
``bijapur_gfp_c12``  bd561a9   29 of 30      16 of 20      not drawn     not drawn
===================  ========  ============  ============  ============  ============

Sign-off's run of mutant 28 on bd561a9 failed as the planted copy did:

.. code-block:: text

   BENCH FAIL at 27250.170 ns: client 3 lost frame 29 or 30 of its waiting packets to client 1's ingress reset (1 lost, 0 cut, 0 broken)

4. Not run
==========

* Sign-off's twelve-client mutants on dbc83ed, so section 3 compares with an earlier run of that
  configuration on the same RTL
* Coverage, and the testbench on the netlists (sign-off's gatesim check), with the changed runs
* ``make ci`` and ``make signoff``
