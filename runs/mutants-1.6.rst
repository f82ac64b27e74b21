.. -----------------------------------------------------------------------------
.. mutants-1.6.rst : sign-off's mutant survivors on release 1.6's RTL
.. -----------------------------------------------------------------------------

==============================
Run mutants-1.6
==============================

Sign-off draws its mutants from the RTL, so the draw changed with release 1.6's RTL (f041907).
This record gives the survivors of that draw, the tests added to sign-off's twelve runs for them
and the reasons for the rest. The RTL is unchanged throughout. Each check was ``signoff run
signoff/NAME.toml -j 3 --only bench,mutants`` (two threads for the last pass), in a folder of its
own. The tests went into ``reset_pkt`` because sign-off's bench takes at most twelve runs, and
the ``workload``, ``short`` and ``backlog`` runs and their cases, whose figures are recorded, were
left as they were. The bench figures of both configurations are the same before and after.

1. Survivors before and after
=============================

The survivors of each pass are listed below by sign-off's number.

==================  ===========================================  ==============================
Pass                Eight clients                                Twelve clients
==================  ===========================================  ==============================
f041907             21, 25, 28, 30, 90, 91, 92, 94, 96, 102      23, 27, 28, 90, 91, 92, 94,
                    (26/30 all, 14/20 control)                   103 (27/30, 15/20)
dbc83ed, release    28, 30, 90, 91, 92, 96, 102                  23, 90, 91, 92, 103
                    (28/30, 15/20)                               (29/30, 16/20)
bd561a9             30, 90, 91, 92, 96, 102 (29/30, 15/20)       23, 90, 91, 92, 103 (29/30,
                                                                 16/20)
==================  ===========================================  ==============================

2. Killed
=========

* ``packet_buffer.sv`` line 766 (``skip_request_q``, 25 and 27) and line 775 (``skip_q``, 94):
  ``reset_pkt`` cuts a packet behind two packets that wait whole, so that both prefetch entries
  are taken and the cut descriptor is read only after the reset (76ddace).
* Line 1375 (``cut_ahead``, 21 and 28 at twelve): a later reset cuts client 3's packet whose
  descriptor sits in its second prefetch entry (1b28932; a691f01 gives the sixteen-client case
  the cut packets it needs).
* Line 1377 (client 3 reading client 1's skip mark, 28 at eight): a sixth reset cuts client 1's
  packet in its second entry while client 3 holds two waiting packets (bd561a9,
  ``runs/mutant-28-96.rst``).

3. Not killed
=============

The survivors that remain and the reason for each are listed below. None was proved.

* ``egress_port.sv`` line 115 (90, control): with ``look_hit`` stuck at 1 the capture registers
  load every cycle, but every reader is gated by the previous cycle's ``look_hit``. eqcheck proved
  it equivalent before (``tools/mutant_proofs.rst``); the file is unchanged.
* ``packet_buffer.sv`` line 1205 (91, control): ``desc_pair_q`` differs only while the next
  descriptor is not yet visible, and then no descriptor candidate is chosen.
* ``idle_ctrl.sv`` line 406 (30, all, eight clients): bit 14 of a refill code needs a deficit of
  15 words, which one refill pick per core cycle against at most one read per ``odu_clk`` cycle
  never lets build up; a target's rise goes through the raise tree.
* ``egress_staging.sv`` line 112 (102 and 103, control): held equivalent as in earlier releases.
* ``packet_buffer.sv`` line 1565 (96, control, eight clients): the word's state turns ``HELD``
  only in the first cycle of a disable and is cleared in the next, while everything that reads it
  is gated by the client being live (``runs/mutant-28-96.rst``, where a disable swept over 16
  half-cycle steps did not show it).
* ``packet_buffer.sv`` line 1496 (92, control): the entry behind the slot never fills, so the
  buffer prefetches one packet ahead as release 1.5 did. The stream's content is unchanged and
  only the short-packet rate of few clients falls, which the directed ``solo_rate`` run measures
  but sign-off's bench does not; whether ``solo_rate`` fails on it was not run.
* ``packet_buffer.sv`` line 1377 (23, all, twelve clients): client 8's skipped second entry leaves
  a cycle earlier or later, which moves only where idle words fall in its stream.
