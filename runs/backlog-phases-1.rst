.. -----------------------------------------------------------------------------
.. backlog-phases-1.rst : phased backlog figure at 8, 12 and 16 clients
.. -----------------------------------------------------------------------------

==============================
Run backlog-phases-1
==============================

The third method for the frame share while backlogged, a new ``backlog_phases`` run that repeats
the backlogged window at every phase of the packet lengths and fits one slope over the windows.
The RTL is that of main at 5708922, unchanged. Specification section 7.4 stated the method at
3099143, before the testbench change. The commands were, pinned to four cores:

* ``make bench-backlog-phases-calibration CHECK_THREADS=4`` on 1b29939
* ``make -j 4 bench-backlog-phases CHECK_THREADS=1`` on c91fb66, 47 s for the six runs
* ``make test-bench-backlog-phases CHECK_THREADS=4`` and ``make test-bench-backlog-probe
  CHECK_THREADS=4`` on c91fb66
* ``python3 -m unittest discover -s model`` on c91fb66
* ``make bench-counts CHECK_THREADS=4`` on c91fb66

1. Cause
========

The ``backlog`` run's lengths are fixed, every eighth packet 64 bytes and the rest 65, so a second
seed repeats the same window. At sixteen clients its later part holds 7 frames of the fewest
client, under one repeat of the lengths, over which the slope strays by up to 1.5%. The planted
prefetch stall misses its bound by only 0.06 to 0.11 points, so no figure over one such window can
tell the stall from the faultless design.

2. Method
=========

The run keeps the backlog case's equal clients, regions, XOFF settings, lengths and the
three-packet rule. Its case, ``backlog_phases``, has 1,400 packets per client and is written by
``model/make_cases.py`` into the build folder at each count. Between windows the ingress of every
client stops at one packet index of the next window's phase, requests drain every buffer until
staging holds idle frames alone, and requests then wait until every ``ing_xoff`` is high and
100 ns more. A window closes by the three-packet rule or once every client has delivered seven
frames after its first, and one that closes with fewer is listed and entered again. The judged
part of a window runs from the word by which every client has delivered its first frame to the
word by which every client has delivered seven more. The run needs 32 judged windows, four at each
phase, 224 frames of every client. One slope with an offset per window is fitted to the frame
bytes and to the reads they cost. The rate must reach 99% of the read port's share and may exceed
it by the resolution.

An earlier form stopped requests at a window's end and requested each client one word at a time
until its next frame had the next phase. Staging then held frame words as the next window began,
and the rate came out up to 4% above the read port's share in single windows, so each window is
now entered as the first is after reset. A first form of the drain stopped each client at its own
next packet of the phase. At twelve clients that left client 0 eight packets ahead of the others,
its packets arrived last before the windows, and every later window closed at once by the
three-packet rule, so every client now stops at one index.

The resolution comes from the ``backlog`` run's long windows at 8 and 12 clients, dumped by the
probe and cut by ``scripts/backlog_phases.py`` into pieces of seven frames of every client at
each frame index. Sets of 32 consecutive pieces, four at each phase, are fitted as the run fits
its windows.

.. code-block:: text

   Clients  Pieces  Largest stray of one piece %  Sets of 32  Lowest %  Highest %  Largest stray %
   8        89      1.78                          58          -0.079    +0.064     0.079
   12       35      1.85                          4           -0.026    +0.029     0.029
   backlog phases: PASS calibration over 2 dumps, resolution 0.079%

The testbench allows 0.08%. At twelve clients the long window holds only 35 pieces, so its four
sets overlap and its figure is weak.

3. Results
==========

``make bench-backlog-phases`` ran the faultless RTL and ``tests/cases/prefetch_stall.patch`` at
each count and gave:

.. code-block:: text

   16 clients, faultless: BENCH FAIL at 184668.170 ns: frame bytes come at 95.979% of the words delivered over the phased windows, above the read port's 94.706%
   backlog phases: FAIL 16 clients: cannot judge, the resolution of 0.080% is coarser than the stall's gap of -1.616% below its bound
   backlog phases: FAIL 16 clients: the faultless design fails the figure
   backlog phases: FAIL 16 clients: the prefetch stall does not fall below the bound

The table below lists every count. The frames are those of the fewest client over the judged
parts. At sixteen clients 33 windows ran, one of which closed after six frames and was entered
again.

========  =======  ======  ======  =========  ======  ==========  ==========  ======  =======  =========  =======
Clients   Windows  Frames  Rate    Read port  Bound   Resolution  Stray,      Stall   Stall    Verdict,   Verdict
                           (%)     (%)        (%)     (%)         faultless   rate    gap (%)  faultless  with
                                                                  (%)         (%)                         stall
========  =======  ======  ======  =========  ======  ==========  ==========  ======  =======  =========  =======
8         32       224     95.538  94.666     93.719  0.080       +0.921      94.730  -1.050   fail       pass
12        32       224     95.834  94.699     93.752  0.080       +1.199      95.016  -1.363   fail       pass
16        32       224     95.979  94.706     93.759  0.080       +1.344      95.272  -1.616   fail       pass
========  =======  ======  ======  =========  ======  ==========  ==========  ======  =======  =========  =======

The figure fails the faultless design at every count and passes the stall at every count, so it
cannot judge any of them. Sixteen clients are not shown. ``signoff/pending`` keeps
``bench_clients_n16_backlog`` with the old run's figures and names this figure beside them.

4. Diagnosis
============

The windows' deviations from one read per ``core_clk`` cycle, averaged by phase, follow those of
the long windows' pieces with a common shift.

.. code-block:: text

   Phase               0      1      2      3      4      5      6      7
   long window, 8     -1.09  -1.22  -0.78  -0.34  +0.53  +1.24  +1.37  +0.43
   windows, 8         -0.15  -0.28  +0.15  +0.61  +1.17  +1.92  +2.77  +1.23
   long window, 12    -1.06  -1.33  -0.92  -0.40  +0.57  +1.34  +1.55  +0.63
   windows, 12        +0.08  -0.11  +0.45  +0.93  +1.58  +2.27  +3.49  +1.28
   windows, 16        +0.08  +0.30  +0.82  +0.78  +1.71  +2.39  +3.68  +1.32

Entering at every phase cancels the phase profile, as the calibration shows, but not the shift of
about 0.9% at 8 clients and 1.2% at 12. In the probe's dumps the reads of the delivered bytes
gain on one read per ``core_clk`` cycle by about 4 reads over the first 100 words at 8 clients,
and by 13 to 18 reads up to word 200 or 250 at 12 and 16, before they level off. Every window
starts in that state and its judged part begins at word 70 to 100, inside this start-up, so the
gain is common to all windows. The calibration's pieces lie past the start-up. A judged part that
began after it would leave about four frames per client at sixteen clients, and that was not
tried as a run. A fit of the faultless runs' dumps by a script that the project does not keep,
with judged parts of four or five frames that begin after the second or third frame of every
client, still gave +0.5% to +1.2%.

5. Planted inputs
=================

``make test-bench-backlog-phases`` failed after 85 s, as it must while the figure cannot see the
stall. Its script checks failed their bad inputs as they should: a log whose rate was raised by 0.1
point against its dump's fit, a dump with a garbled word, a run without its dump, and a calibration
dump whose 64-byte frame was moved. The stall runs then gave:

.. code-block:: text

   the phased figure at 8 clients passed the stalled prefetch
   the phased figure at 12 clients passed the stalled prefetch
   the phased figure at 16 clients passed the stalled prefetch

6. Testbench and check changes
==============================

``git diff main -- tb/`` adds 350 lines and changes one:

* ``tb/bijapur_gfp_tb.sv``: the ``backlog_phases`` run (``enter_phase``, ``run_backlog_phases``),
  its report (``report_backlog_phases``) and its window dump (``dump_phases``, with
  ``+backlog_dump``), so that the figure exists and the script can fit it again. The run reuses
  the backlogged window's counters and resets them for each window. The changed line starts the
  traffic with requests off for ``backlog_phases`` as for ``backlog``, which it needs to fill the
  buffers before its first window. The ``backlog`` run, its checks and its case are unchanged.
* ``tb/backlog_probe.sv``: a window dump with ``+backlog_dump``, for the calibration. The probe's
  figures are unchanged.

``scripts/backlog_phases.py`` calibrates the resolution and tables the runs, and fits every run
again from its dump. ``scripts/checks.mk`` adds ``bench-backlog-phases-calibration``,
``bench-backlog-phases`` and ``test-bench-backlog-phases``, and the probe's runs pass
``+backlog_dump``. ``model/make_cases.py`` writes ``backlog_phases`` only when named, and two
model tests hold it to the backlog case's configuration and lengths and keep it out of the
committed case folders. The 61 model tests passed. No bound, case of sign-off or RTL changed, and
``design.json`` is as before.

7. Other runs
=============

``make test-bench-backlog-probe`` passed, so the probe with its dump still fails its bad inputs.
``make bench-counts`` passed 35 of its 36 runs in 110 s and failed ``backlog`` at sixteen clients
on the window's length and the later part's frames, as before. The ``backlog`` figures at 8 and 12
clients are those of bench-16 (share 94.42% and 94.14%, rate 94.70% at both).

.. code-block:: text

   BENCH FAIL at 17768.170 ns: the backlogged window lasted 890 ns, too short to measure
   BENCH FAIL at 17768.170 ns: the later part of the backlogged window holds 7 frames of a client, under 11, too short to measure

8. Not run
==========

* A judged part that begins after the start-up, with fewer frames per client, as a run.
* Sign-off's bench, coverage and mutants, which the change leaves as they were.
* ``test-bench-backlog-phases`` and ``bench-backlog-phases`` are not among CI's steps.
