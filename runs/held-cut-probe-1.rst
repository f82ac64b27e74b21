.. -----------------------------------------------------------------------------
.. held-cut-probe-1.rst : prefetch slot state at reset_pkt's held cut
.. -----------------------------------------------------------------------------

==============================
Run held-cut-probe-1
==============================

The ``reset_pkt`` run's last ingress reset is meant to cut a packet whose descriptor the chosen
client's prefetch slot holds (client 10 where it is built, else client N - 2), so that the drop of
a ``HELD`` descriptor marked to skip, ``packet_buffer.sv`` line 1311, is reached. Sign-off's
testbench sees the ports alone and infers that state from their timing (record of run
mutant-1311, section 2). Here a probe reads the slot itself, in a build of its own, on the RTL of
5708922, unchanged. The commands were, pinned to two cores:

* ``make bench-held-cut-probe CHECK_THREADS=2`` on 3002f2e and again on 0672c8f, which changes
  only the probe's message for a run cut short, with the same table, failing both times (section 2)
* ``make test-bench-held-cut-probe CHECK_THREADS=2`` on 3002f2e and 0672c8f, which passed in 9 s
* ``signoff run signoff/bijapur_gfp_c12.toml -j 2 --only lock,design,bench,coverage,mutants
  --out build/signoff/held-cut-probe-c12`` on 3002f2e (section 5)
* ``signoff run signoff/bijapur_gfp.toml -j 2 --only lock,design,bench,coverage,mutants --out
  build/signoff/held-cut-probe-8`` on df259ef, which differs from 3002f2e in CI's step list
* the runs of section 3, on copies of the testbench and the RTL that were not committed

1. Probe
========

``tb/held_cut_probe.sv`` is bound into the testbench only in the builds of these two targets, as
the backlog probe is in its own. Neither design description lists it, nor ``BENCH_SOURCES``, so
sign-off's bench stays black-box and runs without it. The probe wakes when the testbench names
its held client, in the same time step as ``pkt_rst_n`` falls, and reads the slot of the client
that the rule gives, which it keeps itself rather than taking the testbench's choice. It reads
the slot twice, as listed below, and prints a verdict line for each.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Reading
     - Moment
     - Passes when
   * - port
     - as ``pkt_rst_n`` falls for the held cut
     - the cut is made on the rule's client, its slot is ``HELD`` with the cut packet's length,
       PFI and UPI and no skip mark, the parser is writing that packet at the slot's descriptor
       word, and no frame of it has started
   * - buffer
     - the core cycle in which the reset reaches the parser and its abort marks the slot
     - the same, then ``HELD`` with the skip mark in the next cycle and ``NONE`` in the one
       after, which is the drop of line 1311

State is read at the falling ``core_clk`` edge, and the time at which the slot turned ``HELD``
is the rising edge before it. ``scripts/held_cut_probe.py`` fails a run on any ``FAIL`` line, on a
missing verdict or figure, on a client count or client other than the rule's, and on a log
without the testbench's own verdict, which a run cut short leaves.

2. Results
==========

The cases were those of ``tests/cases`` at eight clients and ``tests/cases_c12`` at twelve, and at
sixteen those that ``model/make_cases.py`` wrote into the build folder. The probe's readings at
each count are given below. Times after the cut are counted from the fall of ``pkt_rst_n``.

=======  ======  =========  ========  ===========  ==========  ========  ===========  =====  =====  ======
Clients  Client  Cut (ns)   Slot at   Turned HELD  Abort (ns   Slot at   Dropped (ns  Bench  Port   Buffer
                            the port  (ns after)   after)      the       after)
                                                               buffer
=======  ======  =========  ========  ===========  ==========  ========  ===========  =====  =====  ======
8        6       14968.964  PENDING   +0.286       +2.786      HELD      +4.786       PASS   FAIL   PASS
12       10      18458.929  PENDING   +0.321       +2.821      HELD      +4.821       PASS   FAIL   PASS
16       10      21562.231  PENDING   +0.019       +3.519      HELD      +5.519       PASS   FAIL   PASS
=======  ======  =========  ========  ===========  ==========  ========  ===========  =====  =====  ======

At twelve clients the log gave:

.. code-block:: text

   NOTE at 18458.929 ns: pkt_rst_n asserted again, client 10 packet 16 beat 14 of 20, its descriptor held in the prefetch slot
   PROBE held cut at 18458.929 ns: 12 clients, intended client 10, cut packet of client 10, packet 16, beat 14 of 20, length 304, pfi 1, upi 0x31
   PROBE held cut at 18458.929 ns, port: client 10 slot PENDING, first word NONE, skip 0, descriptor at word 321, length 138, pfi 1, upi 0x0e; parser busy on client 10 at word 321; slot last turned HELD at 18069.250 ns
   PROBE held cut at 18461.750 ns, buffer: client 10 slot HELD, first word PENDING, skip 0, descriptor at word 321, length 304, pfi 1, upi 0x31; parser busy on client 10 at word 321; slot last turned HELD at 18459.250 ns
   PROBE held cut at 18461.750 ns, buffer: client 10 slot marked to skip while HELD at 18462.750 ns, dropped at 18463.750 ns
   PROBE held cut verdict, port: FAIL client 10 slot is PENDING at the port reading, not HELD
   PROBE held cut verdict, buffer: PASS client 10 slot held the cut packet's descriptor at 18461.750 ns, 2.500 ns after it turned HELD

At the port the premise fails at every count, so ``make bench-held-cut-probe`` fails. When
``pkt_rst_n`` falls, the read of the cut packet's descriptor is still in flight, and the slot
turns ``HELD`` at the next rising ``core_clk`` edge, 19 to 321 ps later. The length, PFI and UPI
shown at the port are those of the client's previous packet, because they load when the
descriptor returns. At twelve clients the packet's first beat reached the parser nine core cycles
after it entered the port, so by the port's fifteenth beat (beat 14) the parser had made five
words of the packet visible, its descriptor among them, and the descriptor's read had just
issued. The testbench's description of the cut, that the descriptor became readable long
before, does not hold.

At the buffer the premise holds at every count. The reset takes 2.8 to 3.5 ns through the reset
group to the parser, by which time the slot has been ``HELD`` for 2.5 to 3.5 ns, and the drop of
line 1311 frees it two cycles after the abort. Line 1311 is therefore reached at 8, 12 and 16
clients, as sign-off's mutants check found at twelve, but only because the reset path is slower
than the descriptor's read.

3. Margin
=========

To measure the margin, the held cut was moved to other beats in copies of the testbench made in
the build folder, with the held cut's wait changed to ``drive_beat == (only >= 0 ? B : 14)``.
Each copy was built with the probe at 8, 12 and 16 clients and run on the cases of section 2. On
the unchanged RTL the testbench passed every one of these runs. The readings are given below.

=====  ===============  ===============  ===============  ============================================
Beat   8 clients        12 clients       16 clients       Line 1311
       (port, buffer)   (port, buffer)   (port, buffer)
=====  ===============  ===============  ===============  ============================================
10     NONE, PENDING    NONE, PENDING    NONE, PENDING    not reached, the descriptor is still pending
                                                          in the cycle after the abort
11     NONE, PENDING    NONE, PENDING    NONE, PENDING    reached, the descriptor returns in the
                                                          abort's cycle
12     PENDING, HELD    PENDING, HELD    PENDING, HELD    reached
13     PENDING, HELD    PENDING, HELD    PENDING, HELD    reached
14     PENDING, HELD    PENDING, HELD    PENDING, HELD    reached (section 2)
15     HELD, HELD       HELD, HELD       HELD, HELD       reached, port margin 0.83, 0.79 and 1.09 ns
16     HELD, HELD       HELD, HELD       HELD, HELD       reached, port margin 1.94, 1.90 and 2.20 ns
=====  ===============  ===============  ===============  ============================================

Line 1311 is reached from beat 11 on, so the cut of beat 14 has three beats (3.3 ns) of margin
at every count. The RTL fault of ``make test-bench-held-cut`` (line 1311 with bit 1 of client 10's
state inverted) was also planted under the copies of beats 10 and 11 at twelve clients. The
testbench passed the fault with the cut in beat 10 and failed it in beat 11:

.. code-block:: text

   NOTE at 18455.595 ns: pkt_rst_n asserted again, client 10 packet 16 beat 11 of 20, its descriptor held in the prefetch slot
   PROBE held cut verdict, buffer: FAIL client 10 slot is HELD the cycle after its skip mark, not dropped
   BENCH FAIL at 28528.170 ns: held descriptor cut: client 10 delivered no frame for 10000 ns after the ingress reset that cut its packet 16 with the descriptor held; the client has stalled

A cut in beat 15 or 16 would make the port reading pass at every count as well, still
well short of the 17 words that a frame start needs. That is a change of sign-off's testbench and
was not made here.

4. Planted failures
===================

``make test-bench-held-cut-probe`` builds two copies of the testbench at twelve clients with the
probe: one whose rule chooses client 9 (``num_clients - 3`` below eleven clients), and one that
makes the held cut in beat 2. Sign-off's testbench passed both, and the probe failed both:

.. code-block:: text

   held cut probe: FAIL .../client/reset_pkt.log (12 clients): FAIL port: the cut was made on client 9, the intended client is 10
   held cut probe: FAIL .../client/reset_pkt.log (12 clients): FAIL buffer: no abort of a client 10 packet within 2000 ns of the cut
   held cut probe: FAIL .../moment/reset_pkt.log (12 clients): FAIL port: client 10 slot is NONE at the port reading, not HELD
   held cut probe: FAIL .../moment/reset_pkt.log (12 clients): FAIL buffer: no abort of a client 10 packet within 2000 ns of the cut

It also runs the second build without its case folder, where the run ends before any cut, and
judges the first log with the probe's lines removed:

.. code-block:: text

   held cut probe: FAIL .../absent/reset_pkt.log (12 clients): FAIL port: the run ended without a held cut
   held cut probe: FAIL .../silent/reset_pkt.log lacks held_probe_clients, ..., the port verdict, the buffer verdict, so the probe never reported

The target is a CI step after ``test-bench-backlog-probe``. ``make bench-held-cut-probe`` is not,
because it fails.

5. Sign-off's bench
===================

``git diff main -- design.json designs/bijapur_gfp_c12.json tb/bijapur_gfp_tb.sv`` is empty on
0672c8f, and ``BENCH_SOURCES`` is unchanged. Sign-off's bench, coverage and mutants build
compiled ``tb/bijapur_gfp_tb.sv`` alone, and no file of its output folder names the probe. Its
figures are given below beside those of 0fb8859 (record of run mutant-1311, section 5).

===================  ========  ============  ============  ==================  =========  ==========
Configuration        Commit    Mutants, all  Mutants,      Line 1311,          Lines (%)  Branches
                                             control       client 10                      (%)
===================  ========  ============  ============  ==================  =========  ==========
``bijapur_gfp``      0fb8859   29 of 30      17 of 20      not drawn           99.30      98.16
``bijapur_gfp``      df259ef   29 of 30      17 of 20      not drawn           99.30      98.16
``bijapur_gfp_c12``  0fb8859   30 of 30      17 of 20      caught, reset_pkt   99.55      98.77
``bijapur_gfp_c12``  3002f2e   30 of 30      17 of 20      caught, reset_pkt   99.55      98.77
===================  ========  ============  ============  ==================  =========  ==========

The mutants took 958 s at eight clients and 1,109 s at twelve on two threads. The survivors are
those of 0fb8859: ``packet_buffer.sv`` 642 over all modules at eight clients, and
``egress_port.sv`` 115, ``packet_buffer.sv`` 1169 and ``egress_staging.sv`` 112 in the control
logic of both.

6. Not checked
==============

* Only the held cut of ``reset_pkt`` is read. Its other three ingress resets, and the other
  runs, are not probed.
* The probe reads RTL names, so it cannot run on a netlist. The testbench's port checks are the
  only ones that bind there.
* The client rule stands in the testbench, the case generator and the probe. The probe's copy
  makes it fail when the testbench's rule changes alone, but a change made to all three is not
  caught.
* The first data word's state is printed and not judged, because the drop does not depend on it.
* The slot is sampled once per core cycle, so the times after the cut are exact to the edge only
  for the turn to ``HELD``. The abort and drop are those of the falling edge of their cycle.
* ``make bench-counts``, ``make ci`` and sign-off's testbench runs on the netlists were not run.
