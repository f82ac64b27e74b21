.. -----------------------------------------------------------------------------
.. mutant-proofs-3.rst : third proof attempt for two control mutants
.. -----------------------------------------------------------------------------

=============================
Mutant proofs, third attempt
=============================

The control mutants at ``packet_buffer.sv`` line 1169 (the sign test of ``desc_ahead`` stuck at 1
in ``desc_pair_q`` of client 2) and ``egress_staging.sv`` line 112 (``core_rst_n`` stuck at 1 in
the load of ``core_last`` of client 4) differ from the original in reachable states, so neither
can be proved by a claim that the mutated register keeps its value. The third attempt states a
relation between the two copies instead. Every register bit of the original is claimed equal to
the same bit of the mutant, except the registers that the mutated expression reaches, which are
related only as the original's proved invariants allow. The outputs of the unit and its macro pins
are claimed equal as well, and the whole claim is proved invariant without a bound.

1. Model
========

``scripts/relational_proofs.py`` builds the two-copy harness of the second attempt
(``tb/proofs/buffer_prefetch.sv`` and ``tb/proofs/path_region.sv``), flattens it and maps the
register arrays to words, and then writes one equality claim per register of the flattened netlist.
A register bit without a twin in the other copy stops the script. The variant's macro read data
register is removed and driven by the original's, so both copies read one free value in every
cycle of the read clock. Every reset is asserted for four ticks of each clock and is free after
that. Both copies power up with every register at 0, as in the second attempt. The original's
invariant of the second attempt is assumed of the original copy (proved there with every reset
free).

The units are the ones of the second attempt. The packet buffer is proved alone, because every
signal that leaves it is one of its ports or a bank pin, and its inputs are free. The staging and
the egress port are proved together, because the region copy (``odu_last``) that the mutant
changes leaves the staging only towards the egress port. Every other staging output, the port's
outputs and the staging macro pins are compared. Outputs that are equal for every input sequence
keep the top's ports equal.

2. Relations
============

The relation of each mutant is given below in plain words.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Mutant
     - Relation between original and mutant
   * - ``packet_buffer.sv`` 1169
     - 5,911 register bits equal. A client's pair flag may differ only while the original's
       descriptor of that client is not visible, and the candidate's pair flag only while the
       candidate is not a valid descriptor candidate (9 related bits).
   * - ``egress_staging.sv`` 112
     - 1,359 register bits equal. ``core_last`` may differ only while it holds a core reset's value,
       the odu side's copy only while it was taken from such a value, and the lookup offset and
       each read offset only while computed from such a copy (150 related bits, followed by the
       marks of the second attempt).

3. Results
==========

The runs were made at eight clients on 7bcc4a1 (the packet buffer's proof on d0b1c21), with
``python3 scripts/relational_proofs.py --build build/relational_proofs --threads T --budget B NAME``
on cores 10 to 12. Times are wall seconds and include the netlist step.

=========================================  ========  ==========  ========  ================================
Job                                        Expected  Verdict     Time (s)  Engine and step
=========================================  ========  ==========  ========  ================================
``relation_egress_staging_112``            pass      PASS        28        k-induction, depth 8
``relation_false_egress_staging_112``      fail      FAIL        8         BMC, ``core_last`` claim, step 1
``relation_control_egress_staging_112``    fail      FAIL        12        BMC, relation, step 9
``ports_control_egress_staging_112``       fail      FAIL        208       BMC, staging pins, step 39
``relation_packet_buffer_1169``            pass      see below   254       ABC ``scorr`` by hand
``relation_control_packet_buffer_1169``    fail      FAIL        44        BMC, pair relation, step 8
``ports_control_packet_buffer_1169``       fail      FAIL        296       BMC, ports and pins, step 15
``relation_false_packet_buffer_1169``      fail      TIMEOUT     927       none within 900 s
=========================================  ========  ==========  ========  ================================

The egress relation is proved by k-induction at depth 8. Its false relation (``core_last`` of the
two copies always equal) is refused at step 1, where the mutant loads ``core_last`` under the
power-up reset while client 4 is enabled. The packet buffer's AIG, as the script wrote it for
sby, was first given by hand to ``yosys-abc -c 'read_aiger; fold; strash; scorr -v; pdr -v -l'``.
Signal correspondence (induction over candidate equivalences) reduced all 343 outputs to constants
and 11,249 latches to none in 254 s.

.. code-block:: text

   relation_egress_staging_112:  summary: successful proof by k-induction.
   scorr (packet buffer):        NBeg = 149045. NEnd = 0. (Gain = 100.00 %).  RBeg = 11249. REnd = 0.
                                 Property proved.  Time =     0.01 sec

The jobs were then run again through the project's targets on the release tree (741763e), at
eight clients with ``make relational-proofs
RELATIONAL_PROOFS="relation_packet_buffer_1169 relation_false_packet_buffer_1169"`` and the other
six with ``scripts/relational_proofs.py --threads 3 --budget 1200 --clients 8``, and the two
relations at twelve clients with ``--clients 12``, on three cores each:

=========================================  =======  ========  ==========  ========  ==========================
Job                                        Clients  Expected  Verdict     Time (s)  Engine
=========================================  =======  ========  ==========  ========  ==========================
``relation_egress_staging_112``            8        pass      PASS        29        k-induction
``relation_false_egress_staging_112``      8        fail      FAIL        8         BMC
``relation_control_egress_staging_112``    8        fail      FAIL        12        ABC ``bmc3``
``ports_control_egress_staging_112``       8        fail      FAIL        196       BMC
``relation_packet_buffer_1169``            8        pass      PASS        383       ABC ``scorr; pdr``
``relation_control_packet_buffer_1169``    8        fail      FAIL        59        BMC
``ports_control_packet_buffer_1169``       8        fail      FAIL        382       BMC, ``buffer_prefetch.sv`` 245, step 15
``relation_false_packet_buffer_1169``      8        fail      TIMEOUT     1,232     none, NOT REFUSED
``relation_egress_staging_112``            12       pass      PASS        85        k-induction
``relation_packet_buffer_1169``            12       pass      PASS        793       ABC ``scorr; pdr``
=========================================  =======  ========  ==========  ========  ==========================

Both relations are proved without a bound through the targets at eight and twelve clients, and every
control was refused. The buffer's false relation was searched by SMT, ``bmc3`` and ``bmc3``
after signal correspondence, and none reached a trace within 1,200 s. ``make
test-relational-proofs`` cuts the buffer's proof at 20 s and passed: the job printed ``TIMEOUT
(expected PASS) ... NOT PROVED`` and the script failed.

4. Controls
===========

Each control differs from the original in a way that reaches a port or a macro pin. For the
packet buffer the pair flag of client 2 is loaded with 1 out of reset, so a descriptor is followed
by its first word before that word is written. For the staging the load of ``core_last`` of client
4 takes the reset value, so its writes wrap on every word. Each was refused twice under its
harness: with the relation, by a trace from power-up that breaks the relation, and with the
outputs compared alone, by a trace that breaks the assertion of ports and pins
(``buffer_prefetch.sv`` line 245 at step 15, ``path_region.sv`` line 320 at step 39). The output-only
jobs check one late step only (``skip``), because earlier steps that pass cost far more than the
step that fails.

5. Open
=======

The false relation of the packet buffer (pair flags always equal) was not refused within
1,200 s, so that harness has been seen to refuse its two controls but not a relation that fails
only deep in cut-through: its trace needs a negative ``desc_ahead`` on client 2. The proofs stand
for copies that power up at 0; an arbitrary equal power-up state was tried only once with
k-induction, whose base case had not passed step 1 after 900 s. The controls were not run at
twelve clients. The egress reset order that reaches the stale copy was not checked against the
top's reset groups. Sign-off's mutant check still counts both mutants as survivors, since it
takes no proof.

The three attempts are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mutant
     - First attempt
     - Second attempt
     - Third attempt
   * - ``packet_buffer.sv`` 1169
     - Sequential equivalence from all resets at once: no answer at 1,748 s.
     - Invariant proved, comparison under it TIMEOUT at 1,800 s.
     - Relation proved by ``scorr`` and PDR through ``make relational-proofs`` in 383 s at
       eight clients and 793 s at twelve; both controls refused; the false relation not refused
       in 1,200 s.
   * - ``egress_staging.sv`` 112
     - Sequential equivalence from all resets at once: no answer at 1,160 s.
     - Invariant proved, comparison not run, control TIMEOUT at 400 s.
     - Relation proved by k-induction in 29 s at eight clients and 85 s at twelve, false
       relation and both controls refused.
