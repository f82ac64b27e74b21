.. -----------------------------------------------------------------------------
.. mutant-proofs-2.rst : second proof attempt for two control mutants
.. -----------------------------------------------------------------------------

==============================
Mutant proofs, second attempt
==============================

Two control mutants of sign-off's draw survive at eight and twelve clients because no port shows
them, and the first attempt (a sequential comparison from all resets applied at once, with a
budget) gave no answer for either. The second attempt states an invariant of the original RTL,
proves it with every reset free to act alone after power-up, and then compares the mutant with
the original under that invariant, assumed of the original copy only. A control that differs from
the original only in the same state must be refused under the same assumption, and a deliberately
false invariant must be refused by the invariant proof.

The harnesses are ``tb/proofs/buffer_prefetch.sv`` and ``tb/proofs/path_region.sv``, with the
macros reduced to their pins by ``tb/proofs/macro_pins.sv``. ``make invariant-proofs`` runs
``scripts/invariant_proofs.py`` on the open formal tools, with two engines racing in each job
(k-induction on SMT and property-directed reachability on the AIG), three threads and a wall
budget per job. The equivalence checker has no way to assume an invariant, so it takes no part
in this attempt (its first-attempt verdicts stay in the tools folder).

1. Model
========

Every reset is asserted until each clock has ticked four times, as at power-up. From then on each
reset is an input of its own, free in every cycle, and so are both clocks of the egress path. The
macros keep their input pins, and their read data is a free value in each cycle of the read
clock. A comparison holds every macro pin of the two copies equal and gives both copies the same
read data, which covers any array content. Both copies of a comparison power up with every
register at 0 before the power-up reset. The RTL's own assertions are taken out of these proofs.

2. Invariants
=============

The invariants are stated of the original RTL as listed below. The egress invariant follows the
values that stem from a core reset with marks that load and hold exactly as the registers they
follow.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Mutant
     - Invariant of the original
   * - ``packet_buffer.sv`` 1169
     - A client's pair flag is set only while its descriptor is visible, and a valid descriptor
       candidate was chosen from a client whose descriptor was visible, so the pair flag that it
       carries was sampled while ``desc_ahead`` was not negative.
   * - ``egress_staging.sv`` 112
     - A region copy that the odu side takes from a ``core_last`` holding its reset value may be
       used by the one lookup that its acknowledge allows before the dropped request clears it,
       and the offset computed from it is cleared by the next load before the client is active
       again, so it never reaches the staging read address. While ``core_last`` holds its reset
       value the client is not live on the core side.

``desc_ahead`` is negative in normal cut-through operation, while the packet behind the next
descriptor is still being written, so "``desc_ahead`` is never negative" is not an invariant of
the original and was not used.

3. Results
==========

The runs below were made at eight clients on the harnesses and script of 2db932e, with
``make invariant-proofs INVARIANT_PROOFS=NAME`` or the script's own command line with
``--threads 3`` and the budget given. Times are wall seconds. The 1,800 s comparison of
``packet_buffer_1169`` ran on an earlier state of the script, which claimed register arrays whole
(section 5).

==================================  ========  ==========  ==========  ==========================
Job                                 Expected  Verdict     Time (s)    Engine and step
==================================  ========  ==========  ==========  ==========================
``prefetch_invariant``              pass      PASS        29          k-induction, k = 1
``prefetch_false``                  fail      FAIL        25          base case, step 8
``packet_buffer_1169``              pass      TIMEOUT     1,802       none within 1,800 s
``control_packet_buffer_1169``      fail      TIMEOUT     602         base case at step 9
``region_invariant``                pass      PASS        6           reachability (PDR)
``region_false``                    fail      FAIL        16          PDR trace, step 41
``egress_staging_112``              pass      not run     -           -
``control_egress_staging_112``      fail      TIMEOUT     402         none within 400 s
==================================  ========  ==========  ==========  ==========================

The invariant jobs were run again at twelve clients (``--clients 12``, budget 240 s) with the
same verdicts: ``prefetch_invariant`` PASS in 33 s, ``prefetch_false`` FAIL at step 8 in 25 s,
``region_invariant`` PASS in 8 s and ``region_false`` FAIL at step 41 in 41 s. No comparison or
control was run at twelve clients.

Both invariants are proved without a bound. The prefetch invariant closes by k-induction at
depth 1. The region invariant was refused by k-induction at depth 8, and property-directed
reachability proved it, which finds an inductive strengthening of its own. Each invariant proof
refused its false counterpart with a trace from power-up, so neither harness is vacuous.

.. code-block:: text

   prefetch_invariant: summary: successful proof by k-induction.
   prefetch_false:     failed assertion buffer_prefetch._witness_.check_7200 at buffer_prefetch.sv:164.7-164.26 step 8
   region_invariant:   summary: engine_1 (abc pdr) returned PASS
   region_false:       failed assertion path_region._witness_.check_3490 at path_region.sv:252.7-252.26 step 41

4. Reset order that reaches the stale copy
==========================================

The false egress invariant claims that a region copy taken from a ``core_last`` that holds its
reset value is never looked up. Its trace (41 steps) reaches that state with each reset acting
alone, on client 6. The table below gives the clock edges of the trace after power-up, with the
inputs sampled at each edge (a reset of 1 is released) and the state that follows. No ``odu_clk``
edge falls between the core edges at 240 and 320, so the odu side never sees the first drop of
the request.

=====  ===========  ============================================  ================================
Time   Edge         Inputs                                        State that follows
=====  ===========  ============================================  ================================
150    core         ``core_rst_n`` released, client 6 enabled     handshake starts
190    core         client 6 enabled                              request raised
200    odu          ``odu_clear_n`` released                      region loaded
240    odu, core    enable dropped at the core edge               acknowledge raised
260    core         ``core_rst_n`` alone asserted                 request dropped
320    core         client 6 enabled again                        request raised
330    odu          ``odu_clear_n`` alone asserted                acknowledge cleared
340    core         staging write for client 6                    word written
360    core         enable dropped                                client 6 off on the core side
370    odu          ``odu_clear_n`` released                      load raised, request still seen
380    core         ``core_rst_n`` alone, client 6 enabled        ``core_last`` reset, request dropped
390    odu          none                                          region copied from the reset
410    odu, core    ``odu_stop_n`` released, request client 6     acknowledge raised, lookup hits
=====  ===========  ============================================  ================================

At 380 the client is off, enabled and not acknowledged, so ``core_load`` is high under the core
reset. That is exactly where the mutant at line 112 loads ``core_last`` from the configuration
instead of clearing it, so this order carries the mutant's value into the one lookup at 410. The
proved invariant shows that the offset computed by that lookup is cleared by the next load
before the client is active again and never reaches the read address, which is why the mutant is
expected to stay invisible. Whether the top's reset groups can give this order was not examined.

5. Open
=======

Neither mutant is proved equivalent, and both stay survivors. Both attempts are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Mutant
     - First attempt
     - Second attempt
   * - ``packet_buffer.sv`` 1169
     - Comparison from all resets at once: no answer, budget used at 1,748 s.
     - Invariant proved; comparison under it TIMEOUT at 1,800 s; control TIMEOUT at 600 s, so
       the assumption is not yet seen to leave the state visible.
   * - ``egress_staging.sv`` 112
     - Comparison from all resets at once: no answer, budget used at 1,160 s (953 s when run
       again).
     - Invariant proved; comparison under it not run; control TIMEOUT at 400 s, so the
       assumption is not yet seen to leave the state visible.

The comparison of ``packet_buffer_1169`` claims every register of the two copies equal, except
the pair flags, which it relates as the invariant allows. In its 1,800 s run, property-directed
reachability made no progress and k-induction at depth 1 was refused by a claim on a whole
register array, which was then seen to compare fewer words than the array holds. With the
arrays claimed word by word, a diagnostic run at depth 1 was still refused at
``frame_fcs_q[1]``, a register array written only from registers that the claims hold equal. The
cause was not found in this attempt. Until it is, no comparison of this harness counts, and the
egress comparison, which claims arrays the same way, was not run. The next steps are to find why
an array claim is not carried from one step to the next, to run both comparisons and both
controls at eight and at twelve clients, and only then to list either mutant as proved.
