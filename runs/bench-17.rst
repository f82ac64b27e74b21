.. -----------------------------------------------------------------------------
.. bench-17.rst : backlog accounting for three prefetch entries
.. -----------------------------------------------------------------------------

==============================
Run bench-17
==============================

The ``backlog`` run on the RTL of 6cae028, whose packet buffer holds three prefetch entries and
three first-word stores per client. The RTL is unchanged. The commands were, with
``CHECK_THREADS=4`` or ``-j 4``:

* ``make bench-backlog-probe`` on 6cae028, before the change
* ``make bench-backlog-probe``, ``make bench-counts BENCH_RUNS=backlog``, ``make
  test-bench-backlog-probe``, ``make test-bench-backlog-rate``, ``make test-bench-held-cut`` and
  ``make test-bench-held-cut-probe`` on 574cba9
* ``make bench LEVEL=bijapur_gfp THREADS=4`` and ``make bench LEVEL=bijapur_gfp_c12 THREADS=4``
  on 574cba9, whose testbench and RTL are those of the branch's last commit

1. Cause
========

Sign-off's bench failed its ``backlog`` run at 8 and 12 clients. The testbench still left out the
bytes of two frames read ahead per client:

.. code-block:: text

   BENCH FAIL at 9418.170 ns: frame bytes are 94.78% of the words delivered while packets wait, above the read port's 94.69%
   BENCH FAIL at 13568.170 ns: frame bytes are 95.02% of the words delivered while packets wait, above the read port's 94.41%
   NOTE at 13568.170 ns: later part from word 107, 2097 words, at least 36 frames of every client: rate 96.34% frame bytes, read port allows 94.68%, bound 93.73%, fixed loss 28.4 words
   BENCH FAIL at 13568.170 ns: frame bytes come at 96.34% of the words delivered while packets wait, above the read port's 94.68%

The probe found three whole entries per client as requests began (24 at 8 clients, 36 at 12), so
the share over the whole window needs the bytes of three frames per client left out. That alone
does not mend the rate, which does not depend on them. A scratch probe, not committed, sampled
every 50 window words at 12 clients the entries that each client held and the buffer reads done
less the reads of the bytes delivered. The whole entries fell from 36 to 12 by word 400 and to
between 1 and 3 from word 750 on, and the reads done less those delivered fell from 51 to about
-10 by word 700 and then stayed within 8 of that. The read port is busy with the frames' own
words once requests run, so it refills the entries more slowly than frames leave them, and the
frames of the first 700 words take some of their reads from before the window. A later part
starting at each client's k-th frame still gave 96.10% for k = 3 and 95.46% for k = 8 against a
read port share of 94.7%.

2. Fix
======

The testbench leaves out the bytes of three frames read ahead per client (``READ_AHEAD_FRAMES``),
and the later part starts at the word by which every client has sent an idle frame after its
first frame byte of the window. An idle frame goes out only where no frame may start, so the
client's entries filled before the window have all left by then. A client that sends none fails
the run, because its later part cannot be placed. The probe now counts the third entry, keeps the
word at which each client's slot first holds an entry that is not whole, and fails where the
testbench's later part starts before every client has reached it. The specification's section
7.4 states the method and gives the figures below.

3. Results
==========

The testbench's figures before (6cae028, from the probe run) and after (574cba9, ``make
bench-counts BENCH_RUNS=backlog``) are listed below.

========  =======  ==========  =========  ==========  ========  =========  ========  ========
Clients   Commit   Share (%)   Read port  Later part  Rate (%)  Read port  Frames,   Verdict
                               (%)        from word             (%)        later
                                                                           part
========  =======  ==========  =========  ==========  ========  =========  ========  ========
8         6cae028  94.78       94.69      71          94.96     94.69      95        fail
8         574cba9  94.45       94.69      831         94.69     94.69      75        pass
12        6cae028  95.02       94.41      107         96.34     94.68      36        fail
12        574cba9  94.18       94.41      1,308       94.68     94.54      15        pass
16        6cae028  89.26       92.88      127         100.00    92.88      4         fail
16        574cba9  83.89       92.88      none        none      none       none      fail
========  =======  ==========  =========  ==========  ========  =========  ========  ========

The probe put the word by which every client's entries had run out at 439 and 656 at 8 and 12
clients, before the later part's 831 and 1,308. At 16 clients the window of 494 words closes
before any client runs out, and that run stays listed in ``signoff/pending``. The stray of the
slope over 1.3 repeats of the packet lengths fell from 5.48% and 5.51% to 0.68% and 0.74% at 8
and 12 clients, still above the 0.6% that the upper check allows.

The planted prefetch stall still fails the run at every count. Its share was 92.99% and 92.50%
and its rate 92.97% and 92.68% against bounds of 93.75% and 93.68% at 8 and 12 clients, and at
16 clients its window was too short and its later part never started. The test's copy with the
upper check 0.6% below the read port's share failed the faultless design at 8 clients. The
probe's, the rate's and both held-cut tests passed.

4. Sign-off's bench
===================

``make bench`` passed lock, design, bench (18 of 18 items, the twelve runs included), coverage
and mutants at both levels. The mutants' survivors were:

========  ========  ========  =====  =========================================
Clients   Draw      Caught    Least  Survivors
========  ========  ========  =====  =========================================
8         all       26 of 30  85%    19, 27, 28, 29
8         control   15 of 20  70%    91, 93, 95, 98, 104
12        all       26 of 30  85%    19, 21, 25, 30
12        control   15 of 20  70%    91, 93, 95, 105, 106
========  ========  ========  =====  =========================================

One mutant of each ``all`` draw was proved equivalent. The survivors lie in ``packet_buffer.sv``
(lines 841, 850, 1323, 1551, 1552, 1843, 1857, 1904 and 1951, most of them in the moves, drops
and skips of the second and third entries), ``egress_port.sv`` line 115 and
``egress_staging.sv`` line 112, the last already shown equivalent by relation
(mutant-proofs-3.rst). No test was added for them here.

5. Not run
==========

The ``backlog_phases`` run, its calibration and the sixteen-client runs of ``make bench-clients``
were not run again, so their figures in the specification and ``signoff/pending`` predate the
third prefetch entry. The specification's section 2.3 at 6cae028 still describes two prefetch
entries.
