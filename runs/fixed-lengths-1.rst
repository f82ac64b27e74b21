.. -----------------------------------------------------------------------------
.. fixed-lengths-1.rst : rate and drops at fixed packet lengths
.. -----------------------------------------------------------------------------

==============================
Run fixed-lengths-1
==============================

Nine directed runs were added to ``make bench-directed`` for two faults of the packet buffer:
frames of short packets leave below the rate that the ingress feeds, and packets of two beats are
dropped although their regions follow the sizing rule. The cases are those of 555f9e2,
the testbench that of d0d61f8 and the make files those of 0beef76. The RTL is that of 157b0a8,
which the branch does not change. Every figure below comes from ``make bench-directed
CHECK_THREADS=4`` at 0beef76 at eight clients and with ``LEVEL=bijapur_gfp_c12``, and from ``make
bench-clients CHECK_THREADS=4`` for sixteen clients. All nine runs fail at both levels, and
``burst_16`` fails at sixteen clients, as they must until the RTL is mended. The six earlier
directed runs still pass. Sign-off's twelve runs, whose list is unchanged, passed on the changed
testbench at both levels in ``signoff run --only lock,design,bench`` at 035bd6c, with the workload
at 104.74 Gb/s at eight clients. Its coverage and mutant checks were not run.

1. Rate at fixed lengths
========================

Each ``solo`` run has one client with the whole buffer, ``RATE`` 65,535, ``RAMP`` 0, 16 staging
words and ``XOFF_WORDS`` 42, fed packets of one length back to back with PFI random and requested
in every ``odu_clk`` slot. ``pair_16`` shares the slots between two clients with half the buffer
each at ``RATE`` 32,768. The frames must reach 99% of the lesser of the ingress formula of the
specification, section 7.1, and the egress rate, and no idle frame may go out while a packet has
been whole for 100 ns. One length per run keeps the judgement exact for that length. The cases
are sized for a window of about 12 us at that bound, above the 10 us that the testbench needs.

The rate at the egress differs from the rate fed over the same window by the change of the frame
bytes held between the pins and the egress, which the runs print as a share of the window's bytes.
It was 0.13% to 0.32% on these runs and 0.22% and 0.28% on ``solo_rate`` and ``pair_rate``, which
pass, so the figure resolves the 1% margin. The figures were the same at eight and twelve clients,
since each case has the same clients and packets at both counts.

The table below gives the figures of each run.

==========  ==========  ==========  ==========  ==========  ========  ==========
Run         Frames      Formula     Bound       Idle with   Window    DROP_CNT
            Gb/s        Gb/s        Gb/s        a packet    ns
                                                whole,
                                                Gb/s
==========  ==========  ==========  ==========  ==========  ========  ==========
solo_64     96.74       106.48      103.75      7.59        13,440    0
solo_48     73.95       104.40      103.36      30.42       17,556    0
solo_32     51.11       100.82      99.82       53.38       24,318    0
solo_16     34.68       93.64       92.70       69.90       32,928    10
solo_1      14.64       39.52       39.13       89.87       32,928    10
pair_16     69.46       93.78       92.85       34.77       16,488    0
==========  ==========  ==========  ==========  ==========  ========  ==========

The egress of one client carried one frame about every 6 ns at 16 and at 1 byte, so the frame rate,
not the bytes, sets the limit. The lines of ``solo_64`` and ``solo_16`` read:

.. code-block:: text

   BENCH FAIL at 14288.170 ns: solo_64: 96.74 Gb/s of GFP frames, under 99% of 104.80 Gb/s, the
        lesser of the ingress formula (106.48 Gb/s) and the egress rate; 8.06 Gb/s of idle frames
   BENCH FAIL at 14288.170 ns: solo_64: 12744 idle bytes (solo_64_waiting_idle_gbps 7.59) went out
        while a packet had been whole for 100 ns
   BENCH FAIL at 33908.170 ns: solo_16: DROP_CNT counts 10 and 10 frames never arrived, the first
        of them from packet 835 of 5500 (client 0, sent at 2604.8 ns)

In ``solo_16`` and ``solo_1`` the slow egress fills the region, and from packet 835 on ten packets
were dropped, which is the second fault below.

2. Drops of two-beat packets
============================

The specification, section 6.3, carries packets of up to 16 x (SIZE - 46) bytes at the full ingress
rate without a drop, and 16 and 1-byte packets take two beats. The drop runs react to ``ing_xoff``
as late as the interface allows. ``fill_16`` and ``fill_1`` have the client of the ``solo`` runs and
hold every request until its ``ing_xoff`` has been high for 32 cycles, so the region fills whatever
the egress does. ``burst_16`` has every client in equal regions (128 words at eight clients, 84 at
twelve, 64 at sixteen) at ``RATE`` 65,536/N rounded down and ``XOFF_WORDS`` 42, requested in turn in
every slot, with its packets listed client by client. The testbench sends the first packet in that
order whose client's ``ing_xoff`` is low, so each client is fed back to back until its region
reaches the threshold.

The table below gives the drops of each run.

==================  ========  ============  ===========================  =======================
Run                 Packets   DROP_CNT      First packet lost            DROP_CNT per client
==================  ========  ============  ===========================  =======================
fill_16, 8 and 12   1,000     12            512, of 530 sent before      12
                                            requests
fill_1, 8 and 12    1,000     12            512                          12
burst_16, 8         1,600     199           123                          17 to 41
burst_16, 12        2,400     370           64                           17 to 44
burst_16, 16        3,200     502           51                           0 to 48
==================  ========  ============  ===========================  =======================

In the fill runs the threshold is crossed at packet 492 and the region is full at packet 512, so
more than 40 words arrived after ``ing_xoff`` was due, where the rule allows 29. The ``solo`` runs
at 16 and 1 byte dropped from packet 835, when the slow egress let the region fill.

The same eight and twelve clients fed in turn, the order of the other cases, dropped nothing, with
requests in every slot from the start or held until every region was full, and with up to 1,000
packets a client. Two and four clients in 128-word regions, two in 512-word regions and four in
256-word regions dropped nothing either. Fed client by client, every count dropped, and 17 and
32-byte packets in that order dropped nothing at eight and twelve clients. These trials used scratch
cases written from the generator's functions and are not committed.

3. Running one alone
====================

``make bench-directed DIRECTED_RUNS=NAME`` builds the testbench and runs one of them, with
``LEVEL=bijapur_gfp_c12`` for twelve clients. The built bench then runs again without a build as
``build/flow/checks/bench_directed/bench +test=NAME +cases=tests/cases``, or from
``build/c12/flow/checks/bench_directed`` with ``+cases=tests/cases_c12``. Each run took 0.6 to 4.5 s on
its own, and the nine together about 19 s at eight clients and 28 s at twelve. The
sixteen-client ``burst_16`` runs in ``make bench-clients-16``, which took 75 s with its build and
sign-off's twelve runs.

4. Open and unchecked
=====================

* No mended RTL was at hand, so no run has been seen to pass. Their checks were seen to fail on
  the RTL of 157b0a8 only.
* If only the rate is mended, the region of ``solo_16`` and ``solo_1`` no longer fills and their
  drops may vanish. ``fill_16``, ``fill_1`` and ``burst_16`` fill their regions without that help.
* ``make bench-directed`` now fails, so CI's eight-client stream stops at that step and skips
  the steps after it until the RTL is mended.
* The runs are outside sign-off's bench, so sign-off's mutant check does not use them.
