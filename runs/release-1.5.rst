.. -----------------------------------------------------------------------------
.. release-1.5.rst : release run of both configurations at 4c5ff02
.. -----------------------------------------------------------------------------

==============================
Release 1.5
==============================

Release 1.5 is commit 4c5ff02 for the eight-client block ``bijapur_gfp`` and the twelve-client
block ``bijapur_gfp_c12``. It changes no RTL (7ea5bb2), no constraints, floorplan or layout
setting, so both final DEFs are release 1.4's byte for byte. It adds the phased backlog figure
at 8, 12 and 16 clients, a probe of the held cut's prefetch slot, a third proof attempt for the
two surviving control mutants, hand-off constraints per mode and corner that count the port
budgets from sign-off's reference registers, a view correlation on the delivered views, and a
router check of the late stage that counts violations. The breakdown of the functional power
(313e3ab) and the relational proofs (741763e) landed after the release commit. Both run by hand
on the release run's outputs and the unchanged RTL, and neither adds to what ``make signoff``
builds or checks.

1. Release run
==============

A clean clone of 4c5ff02 with an empty build folder ran both configurations side by side, each
with an empty home folder and seven threads:

.. code-block:: text

   env -i HOME=<empty> PATH=$PATH make signoff SIGNOFF_ARGS=--release THREADS=7
   env -i HOME=<empty> PATH=$PATH make signoff LEVEL=bijapur_gfp_c12 SIGNOFF_ARGS=--release THREADS=7

Both exited 0, the eight-client run after 70 minutes and the twelve-client run after 90:

.. code-block:: text

   SIGNOFF PASS bijapur_gfp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS bijapur_gfp_c12: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   step port-delays: PASS ... step check-chains-final: PASS   (all seven, both configurations)
   targets: PASS, 60 of 60 met, configuration bijapur_gfp
   targets: PASS, 60 of 60 met, configuration bijapur_gfp_c12
   spef view: pass bijapur_gfp.spef against build/signoff/bijapur_gfp/parasitics/TT.spef: 65331 nets, ...
   spef view: pass bijapur_gfp_c12.spef against build/signoff/bijapur_gfp_c12/parasitics/TT.spef: 82254 nets, ...

Every view was read back, the constraints of each mode at SS, TT and FF with their reference
registers among them (section 6). The final DEFs and the eight-client netlist have the same
SHA-256 as release 1.4's (``14bb5643...`` and ``63ec09a9...``). Sign-off was then run once more
on each layout with ``--record`` (``signoff run signoff/NAME.toml -j 4 --record``), both side by
side: SIGNOFF PASS, 29 passed (the record check does not apply to a run that writes it). Both
runs rewrote their configuration's rows of ``runs/signoff.csv`` with the values already there,
so the file is unchanged.

2. Figures of both configurations
=================================

Every target of both configurations gives the figure of release 1.4, since the layouts are the
same. The table gives the main figures, all from the release runs.

==================================================  ==============  ==============  ==============  ==============
Figure                                              1.4, 8          1.5, 8          1.4, 12         1.5, 12
==================================================  ==============  ==============  ==============  ==============
Setup, worst, func at SS, ps                        +34.0           +34.0           +41.3           +41.3
Hold, worst, ps                                     +9.0            +9.0            +7.5            +7.5
Hold-repair cells, um2 (share)                      70.4 (0.69%)    70.4 (0.69%)    109.4 (0.84%)   109.4 (0.84%)
Cells of the final layout, taps and macros          67,982          67,982          84,920          84,920
Power, func at TT, sign-off workload, mW            95.94           95.94           101.91          101.91
Power, shift at TT, scan shift run, mW              8.44            8.44            9.63            9.63
Line / branch coverage                              99.30 / 98.16%  99.30 / 98.16%  99.55 / 98.77%  99.55 / 98.77%
Mutants caught, all / control                       29/30, 17/20    29/30, 17/20    30/30, 17/20    30/30, 17/20
==================================================  ==============  ==============  ==============  ==============

Release 1.4's README gave 67,681 cells at eight clients, release 1.3's count; its final layout
holds 67,982 (912 hold cells against 644). The targets now print each layout's own count.

3. Sixteen clients
==================

The third method (specification, section 7.4; ``runs/backlog-phases-1.rst``) runs the
backlogged window 32 times in the ``backlog_phases`` run, four at each phase of the eight-packet
length pattern, and fits one slope with an offset per window over 224 frames of every client.
``make bench-backlog-phases`` on the release tree gave:

========  =======  ======  =========  =====  ==========  ======  ======  =========  ========
Clients   Judged   Rate    Read port  Bound  Stray on    Stall   Stall   Verdict,   Verdict,
          windows  (%)     (%)        (%)    faultless   rate    gap     faultless  stall
                                             design (%)  (%)     (%)
========  =======  ======  =========  =====  ==========  ======  ======  =========  ========
8         32       95.54   94.67      93.72  +0.92       94.73   -1.05   fail       pass
12        32       95.83   94.70      93.75  +1.20       95.02   -1.36   fail       pass
16        32       95.98   94.71      93.76  +1.34       95.27   -1.62   fail       pass
========  =======  ======  =========  =====  ==========  ======  ======  =========  ========

The figure fails the faultless design at every count, 0.9 to 1.3% above the read port's share
against a calibrated resolution of 0.08%, and passes the planted prefetch stall, so it cannot
judge any count. Every window starts from the same held state and its judged part begins inside
a start-up in which the reads behind the delivered bytes run 4 to 18 reads ahead, which no
order of phases removes. Sixteen clients are therefore not shown after three attempts. The
``backlog`` run is unchanged and still fails at sixteen clients on its 890 ns window; its row
stays in ``signoff/pending`` with both figures. ``make bench-backlog-phases`` and ``make
test-bench-backlog-phases`` fail and stay as listed misses, outside CI. ``make bench-counts`` gave
35 of 36 runs passing, as in release 1.4.

The testbench changes of this release add the ``backlog_phases`` run and its report (the run
prints its window dump on ``DUMP`` lines, because sign-off's bench may write no file), let that
run start with requests off as ``backlog`` does, and correct the held cut's comment (section 4).
Every existing run keeps its checks, bounds and cases, and sign-off's bench, coverage and mutant
figures are release 1.4's.

4. Held cut's premise
=====================

``make bench-held-cut-probe`` binds ``tb/held_cut_probe.sv`` into a build of its own and reads
the prefetch slot of the held cut's client twice (``runs/held-cut-probe-1.rst``):

========  ======  =========  ============  ===============  =============  ===========
Clients   Client  Cut (ns)   As pkt_rst_n  HELD after the   At the abort   Dropped
                             falls         cut (ns)         in the buffer  after (ns)
========  ======  =========  ============  ===============  =============  ===========
8         6       14968.964  PENDING       +0.286           HELD           +4.786
12        10      18458.929  PENDING       +0.321           HELD           +4.821
16        10      21562.231  PENDING       +0.019           HELD           +5.519
========  ======  =========  ============  ===============  =============  ===========

The packet that ``reset_pkt`` cuts sits in the intended slot when the reset reaches the buffer,
so the line that the 1311 mutant changes is reached at every count. As ``pkt_rst_n`` falls at
the port, though, the slot is still ``PENDING``: the parser runs about nine core cycles behind
the port, and the premise as the testbench stated it ("long after the descriptor became
readable") does not hold. The target fails on that reading and stays as a listed miss. The cut in
the fifteenth beat has three beats of margin: a cut in beat 11 still kills the planted 1311
fault at twelve clients, one in beat 10 does not. ``make test-bench-held-cut-probe`` (in CI)
fails the probe on a cut on client 9, a cut in the third beat, a missing case and a log without
the probe's lines. Sign-off's bench never compiles the probe.

5. Mutants
==========

The third attempt relates the two copies (``runs/mutant-proofs-3.rst``). ``make
relational-proofs`` and ``scripts/relational_proofs.py`` at eight clients, three threads and
1,200 s a job, gave on the release tree:

=========================================  ========  ==========  ========
Job                                        Expected  Verdict     Time (s)
=========================================  ========  ==========  ========
``relation_egress_staging_112``            pass      PASS        29
``relation_false_egress_staging_112``      fail      FAIL        8
``relation_control_egress_staging_112``    fail      FAIL        12
``ports_control_egress_staging_112``       fail      FAIL        196
``relation_packet_buffer_1169``            pass      PASS        383
``relation_control_packet_buffer_1169``    fail      FAIL        59
``ports_control_packet_buffer_1169``       fail      FAIL        382
``relation_false_packet_buffer_1169``      fail      TIMEOUT     1,232
=========================================  ========  ==========  ========

Both relations were proved without a bound, and at twelve clients too (85 s and 793 s). Every
control, each a mutant whose difference reaches a port, was refused under its harness with the
relation and again with the outputs alone. The buffer's false relation was not refused within
the budget, so that harness is shown to refuse its controls but not yet a relation that breaks
only deep in cut-through. Sign-off's mutant check counts both mutants as survivors, since it
takes no proof; its figures are release 1.4's. The three attempts were a sequential equivalence
from all resets at once (no answer), an invariant of the original assumed in the
comparison (comparisons timed out, release 1.4), and the relation (proved). ``make
test-relational-proofs`` saw a proof cut at 20 s reported as NOT PROVED and failing. The relational proofs
landed after the release commit (741763e), and their jobs ran on the release tree's RTL, which is
unchanged.

6. Hand-off views
=================

The view sessions count the port budgets from the registers that sign-off's timer picks,
chosen by ``flow/port_reference.tcl`` on the final DEF and the SPEF view (``runs/view-budgets-1.rst``).
Sign-off picks another register at SS, TT and FF for every clock in both modes, so the
constraints are handed over per mode and corner (``LEVEL_func_SS.sdc`` to ``LEVEL_shift_FF.sdc``),
and the read-back holds every port delay of each to its corner's register. ``constraints/`` is
unchanged. ``make view-correlation`` now times the delivered netlist, SPEF and constraint views;
on the release layouts it gave, over the register pins, in ps:

======  ======  =====  ================  ================  ================  ================
Mode    Corner  Check  1.4, eight        1.5, eight        1.4, twelve       1.5, twelve
======  ======  =====  ================  ================  ================  ================
func    SS      hold   -1.90 to +1.38    -1.90 to +1.42    -0.78 to +1.81    -0.78 to +1.81
func    TT      hold   -0.81 to +1.10    -0.81 to +1.10    -0.40 to +1.29    -0.40 to +1.29
func    FF      hold   -1.19 to +0.93    -1.19 to +0.93    -0.42 to +1.09    -0.42 to +1.09
func    SS      setup  -22.31 to +1.49   -22.31 to +1.50   -18.40 to +1.76   -18.40 to +1.66
func    FF      setup  -10.28 to +0.59   -10.28 to +0.65   -9.08 to +0.82    -9.08 to +0.82
shift   SS      hold   -1.90 to +5.14    -1.90 to +2.02    -1.09 to +2.46    -1.09 to +2.46
shift   TT      hold   not given         -0.98 to +1.66    not given         -0.79 to +2.84
shift   FF      hold   -1.19 to +2.13    -1.19 to +2.13    -0.60 to +1.09    -0.60 to +1.09
======  ======  =====  ================  ================  ================  ================

The +5.14 ps is gone. The scan inputs within 20 ps of their margin in ``shift`` at SS now read
+0.71 to +0.89 ps at eight clients (were +4.05 to +4.23) and +1.03 to +1.11 ps at twelve (were
+1.58 to +1.66). The remaining 0.9 ps on ``g_held[2].held_q[48]`` SI is the clock mux's slew in
the layout tool's timer, which takes the capture clock 0.92 ps early; OpenROAD's timer reads
sign-off's slack on the same views. The largest figure left, +2.02 ps, is on a register path
with 111 ps of slack.

7. Late stage's router check
============================

The stage now names the router's check report and counts the lines that open a violation,
failing on any line of another form (``make test-late-router``, in CI). The planted VSS stripe on
M3 of ``runs/late-view-1.rst`` was laid again by hand, in a scratch copy of
``flow/hold_late_eco.tcl``, on release 1.4's trimmed eight-client layout with a late margin of
9.5 ps:

.. code-block:: text

   late hold: pass 0: worst hold +9.03 ps in func FF (output ports aside), worst setup +33.90 ps,
     1 cells to add, 0 to take back, 0 endpoints under the margin that no cell may pad
   late hold: planted a VSS stripe on M3 at 99.144 82.62
   late hold: FAIL pass 1: 1 router violations and 0 wiring faults, report .../pass0/edits.rpt

   router report .../pass0/edits.rpt.check
   violation type: Short
           srcs: net:VSS inst:u_packet_buffer.g_ram\[1\].u_bank.u_macro
           bbox = (99.1440, 82.6200) - (99.2160, 87.2640) on Layer M3

The make target exited with 2 and the pass's database was not kept.

8. Functional power
===================

``make power-breakdown`` (``runs/power-1.5.rst``) on the release layouts, in ``func`` at TT with
sign-off's workload activity and extraction, gave the same figures as on release 1.4's:

==============================  ==========  ==========
Class, mW                       8 clients   12 clients
==============================  ==========  ==========
Clock network                   6.696       7.932
Register clock pins             14.241      18.378
Register data and outputs       1.615       1.891
Combinational logic             3.447       3.747
Macros (estimate)               31.823      31.823
Total of the session            57.823      63.771
Sign-off's Liberty figure       57.944      63.910
==============================  ==========  ==========

The parts add up to the session's total within 0.002%. The session reads 0.21% and 0.22% below
sign-off's figure, because sign-off's copies of the macro views mark the clock-to-output arcs
combinational; with those copies the eight-client session gave 57.945 mW. The largest
recoverable parts are the macros' clocks (about 21 mW, an estimate from the kit's views), the
clock pins of registers that rarely change and are not gated (up to 12.7 and 17.3 mW), and the
clock tree (6.7 and 7.9 mW).

9. Continuous integration
=========================

``.ci/run`` on a clean clone of 741763e, the release commit with the later scripts, with an empty
home folder, passed its 31 steps with exit 0 in 1,310 s (21.8 minutes): the eight-client stream
took 1,310 s and the twelve-client one 1,210 s. The longest steps were the bench (515 s and
623 s), the early sign-off run and placement. The two steps added, ``test-bench-held-cut-probe``
and ``test-late-router``, took seconds. The machine was not quite idle: the twelve-client
sign-off run with ``--record`` was finishing its last checks on four threads during the first
half of CI, so 1,310 s is an upper bound of CI alone; release 1.4's CI alone took 1,313 s.

10. Open
========

* Sixteen clients are not shown: the ``backlog`` run fails there on its window, and the phased
  figure fails the faultless design and passes the stall at every count (section 3).
* ``make bench-held-cut-probe`` fails: the slot is still ``PENDING`` as ``pkt_rst_n`` falls, and
  holds the cut packet only when the reset reaches the buffer (section 4).
* The packet buffer's relational harness has not been seen to refuse a false relation in 1,200 s,
  and the proofs assume both copies power up at 0 (section 5).
* The crossing margin's hold uncertainty also pads the scan inputs of the crossing flops, about
  14 um2 at eight clients.
* The views' scan-input paths in ``shift`` at SS still read up to 1.1 ps above sign-off, from the
  clock mux's slew in the layout tool's timer (section 6).
* Macro-path figures and the macros' power rest on typical-only views and are estimates.
