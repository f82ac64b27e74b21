.. -----------------------------------------------------------------------------
.. c12-bench-1.rst : backlogged window, coverage and mutants at twelve clients
.. -----------------------------------------------------------------------------

==============================
Run c12-bench-1
==============================

The ``backlog`` run at twelve clients, its diagnosis and correction, and sign-off's coverage and
mutants checks of both configurations on the corrected testbench. The RTL is that of 7ea5bb2,
unchanged. The commands were, with four threads:

* ``make bench-backlog-probe`` and ``make bench-counts`` (8, 12 and 16 clients)
* ``signoff run signoff/bijapur_gfp_c12.toml --only bench,coverage,mutants`` and the same for
  ``signoff/bijapur_gfp.toml``, on 1d853ae and again on 42d9b5f
* ``signoff run ... --only faults`` for both configurations
* ``make mutant-proofs LEVEL=bijapur_gfp_c12 PROOFS="egress_port_115 control_egress_port_115_pins"``
* ``signoff run signoff/bijapur_gfp_c12.toml --only gatesim`` on 346bdab, with the synthesized and
  final netlists of the twelve-client layout built from 7ea5bb2, copied into this run's build
  folder

1. Diagnosis
============

At c12-route-2 the run gave 93.10% frame bytes against a bound of 93.63%. The diagnostic binds a
probe into the testbench that reads, as requests begin, each client's staging fill and the
buffer's prefetch slot, and follows those words through the window. On 9a91675 it gave:

.. code-block:: text

   NOTE backlog probe: 12 clients, staging words held as requests began, by client: 4 4 4 4 4 4 4 4 4 4 4 4
   NOTE backlog probe: 48 words held, 47 of them in the window, with 0 frame bytes
   NOTE backlog probe: 12 descriptors and 12 first data words held, 0 frames in progress
   NOTE backlog probe: 3080 buffer reads in 3093 core_clk cycles from the start of requests
   NOTE backlog probe: window 2527 words, 93.10% frame bytes, read port 94.58%
   NOTE backlog probe: without the held words, 2480 words, 94.87% frame bytes

Every held word was an idle frame, and the read port was busy in all but 13 cycles, the refill
loop's start. The miss therefore lies in the measurement, not in the pick. Without the held words
the share rises above the read port's limit, which no design can reach: each client's first
frame had its descriptor and first data word read while requests were off, so 24 of its 73 bytes
came from work done before the window. Leaving out the whole of those frames, words and bytes,
still gave 94.76% against 94.62%, because the read port works for other clients while those
words leave.

2. Correction
=============

The testbench (1d853ae) leaves out the words that a client delivers before its first frame byte,
and the bytes that the descriptor and first data word supply to that frame (both headers, any
pFCS and up to 16 payload bytes). It finds both in each run's egress streams. The judged share,
``backlog_share_pct``, must reach the bound and stay within the read port's limit, and
``backlog_frame_pct`` keeps the share as measured before. The probe checks that the words and
frames the testbench left out are those that the design held.

========  ==============  ============  ===========  ==========  ======  ========
Clients   Window          Before (%)    After (%)    Read port   Bound   Verdict
                                                     (%)         (%)
========  ==============  ============  ===========  ==========  ======  ========
8         3,744 words     93.96         94.42        94.69       93.74   pass
12        2,527 words     93.10         94.14        94.58       93.63   pass
16        890 ns          89.64         92.30        94.56       93.61   open
========  ==============  ============  ===========  ==========  ======  ========

At 16 clients the window stays shorter than the 1,000 ns that the run needs, and the row stays in
``signoff/pending``. On 346bdab ``make bench-counts`` passed 34 of its 36 runs in 61 s, failing
``backlog`` and ``stage_odd`` at 16 clients, both listed, and ``make bench-clients`` passed with
those two open in 37 s.

3. Planted fault
================

``tests/cases/prefetch_stall.patch`` blocks the prefetch read in one core cycle of every 40.
Sign-off's faults check caught it in the ``backlog`` run of each configuration.

========  ============  ============  ======  ======
Clients   Clean (%)     Fault (%)     Loss    Bound
========  ============  ============  ======  ======
8         94.42         93.45         0.97    93.74
12        94.14         93.26         0.88    93.73
========  ============  ============  ======  ======

A frame start held back by one word was tried first. The read port stays busy while other clients
wait, so one start in 16 or 24 cost nothing, one in 4 cost 0.23 and 0.51 points (passing at 8
clients), and one in 3 cost 1.62 and 2.33 points, and none could be sized between.

4. Coverage and mutants
=======================

Sign-off's checks on 42d9b5f gave the figures below. The bars are 90% of lines and branches, and
26 of 30 mutants overall and 14 of 20 in the control logic.

===================  ==========  ==========  ============  ============
Configuration        Lines (%)   Branches    Mutants, all  Mutants,
                                 (%)                       control
===================  ==========  ==========  ============  ============
``bijapur_gfp``      99.04       98.01       29 of 30      17 of 20
``bijapur_gfp_c12``  99.55       98.77       29 of 30      17 of 20
===================  ==========  ==========  ============  ============

On 1d853ae the twelve-client draw left six survivors. Two of them got checks in existing runs at
42d9b5f, and the others stand as listed below with their reasons. The eight-client draw leaves
``packet_buffer.sv`` 642, ``egress_port.sv`` 115, ``packet_buffer.sv`` 1169 and
``egress_staging.sv`` 112, as in release 1.1.

==============================  =========  ===================================================
Mutant                          Draw       Outcome
==============================  =========  ===================================================
``idle_ctrl.sv`` 108, bit 14    all, 12    Caught by ``resize``. No region at twelve clients
of the rate lost in a ramp                 allows a rate with bit 14 set, so the ramp-timing
down's distance                            check now also ramps from 0xFFFF to 0x0380 and back.
``idle_ctrl.sv`` 181, client    control,   Caught by ``tlast``, which gives every live client a
11 takes every client's step    12         ``RATE`` of its own and a ``RAMP`` write after the
                                           traffic; client 11 read 0x5101 for 0x7D00.
``egress_port.sv`` 115          control,   Proved equivalent at 8 and at 12 clients by ``make
                                8 and 12   mutant-proofs``; the control is refused at both.
``packet_buffer.sv`` 642        all, 8     Proved equivalent (``runs/route-11.rst``).
``packet_buffer.sv`` 1169       control,   Not proved. It differs only for a negative
                                8 and 12   ``desc_ahead``, when the client cannot be chosen for
                                           a descriptor fetch, so no port shows it.
``egress_staging.sv`` 112       control,   Not proved. ``core_last`` differs only while the
                                8 and 12   client is inactive after a core reset in the enable
                                           handshake, and the next enable loads it again.
``packet_buffer.sv`` 1311,      all, 12    Open. Only an ingress reset that cuts a packet whose
client 10's held descriptor                descriptor client 10's prefetch slot holds reaches
with its skip flag is never                it; the client would then stall. ``reset_pkt`` makes
dropped                                    that cut once, on the first client that qualifies
                                           (not client 10), and a cut on every client would
                                           take one more ingress reset per client than the
                                           ``resets`` case was written for.
==============================  =========  ===================================================

5. Testbench changes
====================

``git diff 7ea5bb2 -- tb/`` adds ``tb/backlog_probe.sv`` (206 lines, the diagnostic's probe, kept
out of sign-off's build) and changes ``tb/bijapur_gfp_tb.sv`` by 106 lines added and 12 removed:

* the backlogged window counts the words a client delivers before its first frame byte and the
  bytes its first frame takes from the reads made before requests, prints both shares and judges
  the corrected one against the bound and the read port's limit, with the window's comment and
  the share's comment stating why
* the ``resize`` run's ramp-timing check ramps also from 0xFFFF to 0x0380 and back by 0x1A00
* the ``tlast`` run checks that a ``RAMP`` write moves no client's rate, and sets ``RATE`` and
  ``RAMP`` back as programmed

No run, case or bound changed.

6. Gate-level runs
==================

Sign-off's gate-level check of the twelve-client configuration passed all twelve runs on the
synthesized and the final netlist, each from three random starts and from all ones, in 704 s. The
``backlog`` run gave 94.14% against 93.63% on both netlists from every start, as on the RTL, and
the pending row of its earlier miss was removed. The eight-client gate-level runs were not
repeated.

7. Not run
==========

* ``make signoff`` and a full sign-off run, which this work did not need: sign-off's bench,
  coverage, mutants and faults checks need only the RTL.
* The figure ``bench_backlog_share_pct`` is new and stands in no row of ``signoff.csv``, and the
  twelve-client configuration has no backlog row there yet. The next run with ``--record`` adds
  them.
