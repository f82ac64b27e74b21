.. -----------------------------------------------------------------------------
.. bench-16.rst : backlog and stage_odd runs at sixteen clients
.. -----------------------------------------------------------------------------

==============================
Run bench-16
==============================

The ``backlog`` and ``stage_odd`` runs at sixteen clients, the rate over the backlogged window's
later part, which leaves a fixed start-up loss out, and sign-off's function checks of both
configurations on the changed testbench. The RTL is that of 7ea5bb2, unchanged. The commands
were, with ``CHECK_THREADS=4`` or ``-j 4``:

* ``make bench-counts``, ``make bench-clients`` and ``make bench-backlog-probe`` on 0aa7956, with
  ``signoff/pending`` as at 1fe3716 for ``make bench-clients``
* ``make test-bench-counts``, ``make test-bench-clients``, ``make test-bench-backlog-probe`` and
  ``make test-bench-backlog-rate`` on 0aa7956
* ``python3 -m unittest discover -s model``
* ``signoff run signoff/bijapur_gfp.toml -j 4 --only lock,design,bench,coverage --out
  build/signoff/b16-8`` and the same with ``signoff/bijapur_gfp_c12.toml`` and ``--out
  build/signoff/b16-12``, on 1fe3716

1. Cause
========

At sixteen clients the 64-word buffer regions hold 82 packets with requests off, against 130 at
eight and 110 at twelve (``make bench-counts`` on 0aa7956), so the backlogged window lasts 890 ns (729 words), under the 1,000 ns that the run needed.
Its share over the whole window, without the work done before requests began, was 92.30% against
a bound of 93.61%. The same share misses the read port's limit by about 10 words at 8 and 12
clients and 15 at 16, idle read cycles as requests begin, which weigh 0.3 to 0.4 points over the
longer windows and about 2 points over this one.

Before the method was fixed, the testbench was run at 8, 12 and 16 clients with a dump of every
window word's frame bytes and buffer reads, which was not committed. The loss against the slope
of the later part grew over the first 32 to 48 words, while staging delivered the idle words it
held, and then stayed within about 5 words of a constant to the window's end. A difference of two
window lengths strayed by up to 1.1% at 8 and 12 clients even over a whole repeat of the packet
lengths, so a line fitted over the later part was taken instead. The probe now gives the fitted
slope's spread (section 2).

2. Method
=========

Specification section 7.4 states the method, which was committed (3e668c0) before the testbench.
Each window word keeps the frame bytes that it carried, and the buffer reads that those bytes
cost, with each frame's reads spread evenly over its bytes. The later part starts at the word by
which every client has delivered its first frame of the window. Lines fitted over it by least
squares give the rate (the slope of the frame bytes over 16) and the read port's share over the
same bytes (the ratio of the two slopes, scaled to one read per ``core_clk`` cycle). A fixed loss
before the later part moves only the offset, which is printed in words. The rate is judged at
every count against 99% of that share and may exceed it by at most 0.6%. The whole-window share
keeps its bound and read-port check, and is judged in windows of 1,000 ns or more.

The slope swings with the packet lengths, which repeat every eight packets of every client in
phase, so the later part must hold 1.3 repeats, 11 frames of every client. ``make
bench-backlog-probe`` on 0aa7956 gave the largest deviation of the slope from the read port's share over stretches of the later part:

.. code-block:: text

   Clients  Stray 1 repeat %  Stray 1.3 %  Stray 1.5 %
   8        1.47              0.58         0.43
   12       1.44              0.52         0.43
   16       -                 -            -

At sixteen clients the later part is shorter than one repeat, so no stretch fits in it.

3. Backlog results
==================

``make bench-counts`` gave at 16 clients:

.. code-block:: text

   NOTE at 17768.170 ns: backlogged 7633 ns to 8523 ns: 729 words, 89.64% frame bytes, read port allows 94.56%, bound 93.61%
   NOTE at 17768.170 ns: the backlogged window lasted 890 ns, under 1000 ns, so the share above is printed and not judged
   NOTE at 17768.170 ns: later part from word 127, 602 words, at least 7 frames of every client: rate 94.11% frame bytes, read port allows 94.49%, bound 93.55%, fixed loss 38.0 words
   BENCH FAIL at 17768.170 ns: the later part of the backlogged window holds 7 frames of a client, under 11, too short to measure

The figures after the change (0aa7956) are listed below with the verdicts before it, which at 16
clients come from ``make bench-counts-16`` on 5519f08 and at 8 and 12 from c12-bench-1. The share,
its read port and its bound are the same as before at every count.

========  ============  ==========  =====  ========  =========  =====  ======  =======  ========
Clients   Window        Share (%)   Bound  Rate (%)  Read port  Bound  Frames  Fixed    Verdict
                                    (%)              (%)        (%)    later   (words)  before,
                                                                                        after
========  ============  ==========  =====  ========  =========  =====  ======  =======  ========
8         3,744 words   94.42       93.74  94.70     94.69      93.74  95      28.9     pass,
                                                                                        pass
12        2,527 words   94.14       93.63  94.70     94.70      93.76  41      41.9     pass,
                                                                                        pass
16        729 words     92.30       93.61  94.11     94.49      93.55  7       38.0     fail,
                                                                                        open
========  ============  ==========  =====  ========  =========  =====  ======  =======  ========

The fixed loss at sixteen clients is that of twelve, and the rate lies between its bound and the
read port's share, so the shortfall of the whole-window share is a fixed loss and does not grow
with the window. No RTL change follows. The run is still not measured at sixteen clients, because
its later part holds less than one repeat of the packet lengths, over which the slope strays by
up to 1.5%, more than the 1% between the bound and the read port's share. Its row stays in
``signoff/pending`` with these figures. A window of about 970 words (1,190 ns) would be needed,
and the case is not changed to make one.

4. stage_odd at sixteen clients
===============================

Client 3 has a 40-word buffer region at sixteen clients, so the generator gave it packets of 64
to 160 bytes. The run stops the client while a frame still has more than 9 words (its target of 3
and six more) to send, and only packets of 153 bytes or more leave that many after the word that
holds their core header. In 3 us no such moment came. The generator now draws the client's
lengths from 153 bytes up wherever fewer than half of the lengths its region carries would do,
which applies at 15 and 16 clients, so at 16 the packets are 153 to 160 bytes. The stop condition
is unchanged, and the cases at 8 and 12 clients are as before, which the model's test of the
committed cases confirms. ``make bench-counts`` gave:

.. code-block:: text

   NOTE at 10326.856 ns: client 3 stopped after 49 words, read offset 1 of 6, frame in progress
   NOTE at 11458.170 ns: client 3 live again with staging base 19, 4 words (was 17, 6 words)
   bench: PASS stage_odd_n16

The run passes at sixteen clients and its row left ``signoff/pending`` (1fe3716).

5. Planted fault
================

``make test-bench-backlog-rate`` applies ``tests/cases/prefetch_stall.patch``, in which the read
port skips its prefetch read in one core cycle of every 40, to a copy of the RTL and runs the
backlog at each count. The rate falls below its bound at all three. A copy of the testbench that
allows the rate no margin above the read port's share fails the upper check at eight clients
(94.70% against 94.69%).

========  ==========  ==========  =====  ==========
Clients   Clean (%)   Fault (%)   Bound  Share with
                                  (%)    fault (%)
========  ==========  ==========  =====  ==========
8         94.70       93.68       93.74  93.45
12        94.70       93.64       93.74  93.26
16        94.11       93.54       93.65  92.01
========  ==========  ==========  =====  ==========

The fault costs about 1.1% of the read port's share, so the rate misses its bound by only 0.06 to
0.11 points. At sixteen clients the run fails on the later part's length too.

6. Testbench and check changes
==============================

``git diff 5519f08 -- tb/`` changes ``tb/bijapur_gfp_tb.sv`` by 164 lines added and 4 removed, in
the backlog run's window and report and in the egress monitor's backlog lines:

* every window word keeps the frame bytes it carried and the reads they cost, with the bytes of a
  core header that arrived in the client's previous word given back to it, so that the rate has
  no error at the ends of the later part
* each client's frame ends in the window and the end of its first frame are kept, to place the
  later part and count its frames
* the report fits the later part, prints ``backlog_rate_pct``, ``backlog_rate_limit_pct``,
  ``backlog_rate_bound_pct``, ``backlog_fixed_words`` and ``backlog_later_frames``, and judges
  the rate, the upper check with the 0.6% resolution and the length, each with its own message
* at 0aa7956 the whole-window share was printed without a verdict in a window under 1,000 ns. A
  later commit restored the failure on a window under 1,000 ns, so that every existing check of
  the run stays at every count: at 16 clients the run now fails on the window's length as well as
  on the later part's frames, and stays in the pending list

``tb/backlog_probe.sv`` (90 lines added) fits its own count of the frame bytes over the later part,
which ``scripts/backlog_probe.py`` holds within 0.25 points of the bench's rate, and gives the
slope's spread over stretches of 1, 1.3 and 1.5 repeats. ``make test-bench-backlog-probe`` now
also fails a log whose rate is raised by one point. ``make test-bench-backlog-rate`` is new.
``model/make_cases.py`` gives ``stage_odd``'s client 3 its stop lengths, and ``model/test_cases.py``
checks them at every count from 8 to 16. No bound and no RTL changed.

7. Other runs
=============

``make bench-counts`` passed 35 of its 36 runs in 178 s and failed ``backlog`` at sixteen clients,
as listed. ``make bench-clients`` passed with that run open in 107 s. The four test targets
failed their bad inputs as they should, and the model's 58 tests passed.

Sign-off's function checks on 1fe3716 passed every check that they ran, in both configurations.
The verdict is partial because the other checks were not asked for.

.. code-block:: text

   b16-8:  PASS  bench        18 of 18 items passed, 178 s
   b16-8:  PASS  coverage     3 of 3 items passed, 210 s
   b16-8:  SIGNOFF PARTIAL bijapur_gfp (not signed off): 4 passed; not run: mutants, gatesim, ...
   b16-12: PASS  bench        18 of 18 items passed, 178 s
   b16-12: PASS  coverage     3 of 3 items passed, 215 s
   b16-12: SIGNOFF PARTIAL bijapur_gfp_c12 (not signed off): 4 passed; not run: mutants, gatesim, ...

Coverage was 99.04% of lines and 98.01% of branches at eight clients, and 99.55% and 98.77% at
twelve, as at c12-bench-1. The bench's backlog figures there were those of ``make bench-counts``
(rate 94.70% at both counts).

8. Not run
==========

* Sign-off's mutants and faults checks, which others run, and the gate-level runs. The bench
  change is the backlog report's, so the faults check's ``backlog`` run should now fail on both
  figures at 8 and 12 clients, which was not run here.
* ``test-bench-backlog-rate`` is not among CI's steps.
* The rate's resolution at sixteen clients is not known, since no stretch of one repeat fits in
  its later part. The figures of 8 and 12 clients over one repeat (1.47% and 1.44%) suggest it is
  about as wide.
* The new figures stand in no row of ``signoff.csv``; the next run with ``--record`` adds them.
