.. -----------------------------------------------------------------------------
.. power-1.5.rst : where the functional power of the release layouts goes
.. -----------------------------------------------------------------------------

=========================================
Release 1.5: functional power by part
=========================================

Sign-off gives release 1.4 a Liberty power of 57.94 mW at eight clients and 63.91 mW at twelve,
in ``func`` at TT with the workload's activity, and adds the 38 mW of macro power stated in the
specification, section 3, for 95.94 and 101.91 mW. More than half of the Liberty figure is the
macros' own, from their typical-only views. This record splits both figures by clock domain, by
unit and by class, on the release 1.4 layouts, which release 1.5 keeps. No design change was made.

1. Run
======

The inputs are those of the release 1.4 sign-off runs, copied into the build folder:

=====================  ==========================================  ==========================================
Input                  Eight clients (``bijapur_gfp``)             Twelve clients (``bijapur_gfp_c12``)
=====================  ==========================================  ==========================================
Layout                 ``build/flow/final/bijapur_gfp.def``        ``build/c12/flow/final/bijapur_gfp.def``
Extraction             sign-off's ``parasitics/TT.spef``           the same, of ``bijapur_gfp_c12``
Activity               sign-off's ``activity/activity.tcl``        the same, of ``bijapur_gfp_c12``
Constraints            ``constraints/bijapur_gfp_func.sdc``        the same
Liberty                the kit's TT views and its macro views      the same
Reference              sign-off's ``report.json``                  the same, of ``bijapur_gfp_c12``
=====================  ==========================================  ==========================================

The final DEF files are the ones that sign-off read (byte for byte). The sessions ran at commit
0067a0b, one thread each, pinned to one core each:

.. code-block:: text

   make power-breakdown CHECK_THREADS=1
   make power-breakdown LEVEL=bijapur_gfp_c12 CHECK_THREADS=1

``scripts/power_breakdown.tcl`` is a session of OpenROAD's timer. It reads the layout, the
extraction and the constraints, sources the activity file, and writes every leaf instance's
internal, switching and leakage power with the direction, net, clocks and activity of each of its
pins, then the timer's own ``report_power``, and then two more passes over the registers (section
3). The eight-client session took 8 min and the twelve-client one 12 min. The tables below come
from ``scripts/power_breakdown.py`` at commit 36ad6bf, run again on those two sessions:

.. code-block:: text

   python3 scripts/power_breakdown.py --session build/flow/checks/power_breakdown/session.txt \
       --out build/flow/checks/power_breakdown.txt --reference build/signoff/bijapur_gfp/report.json \
       --instances build/flow/checks/power_breakdown/instances.tsv

Both passed:

.. code-block:: text

   power breakdown: PASS, 57.823 mW in func at TT, class parts 57.822 mW (0.002% apart), 99.22% of pins from the activity, layout build/flow/final/bijapur_gfp.def
   power breakdown: PASS, 63.771 mW in func at TT, class parts 63.772 mW (0.001% apart), 99.41% of pins from the activity, layout build/c12/flow/final/bijapur_gfp.def

The release run of release 1.5 (``runs/release-1.5.rst``) was followed by the same target at
commit 741763e on its own sign-off outputs, with ``BREAKDOWN_DEF``, ``BREAKDOWN_SPEF``,
``BREAKDOWN_ACTIVITY`` and ``BREAKDOWN_REFERENCE`` set to the release build's files. Both passed
with the same totals, 57.823 and 63.771 mW, and the same class parts.

The pins that take no activity from the workload (2,134 and 2,072) are the scan enable tree and
the other pins that the constraints hold constant, which the timer sets to no toggles, and the 12
clock port pins, which take their activity from the clock. The workload gives both sets the same
figures.

2. Total against sign-off
=========================

The sessions give 0.122 mW (0.21%) and 0.142 mW (0.22%) less than sign-off. Sign-off reads its
own copies of the macro views, in which the clock-to-output arcs are combinational. A session on
the eight-client layout with those three copies in place of the kit's views, stopped after the
power report, gave 57.945 mW against sign-off's 57.944 mW. With the kit's views the timer
charges no switching power to the macros' read data (0 against 0.089 mW), and the cells behind
them see other slews (0.033 mW). A session with sign-off's port constraints in place of the
functional ones gave 57.822 mW, the same as above, so the constraints do not move the total. The
copies were not tried at twelve clients. The kit's views are kept, because under the functional
clocks the copies carry ``core_clk`` through the macros to their read data, which would put those
nets into the clock network.

The table below sets the tool's groups beside sign-off's at eight clients.

===============  ============  ============  ===========
Group (mW)       Sign-off      This session  With copies
===============  ============  ============  ===========
Sequential       15.856        15.856        15.856
Combinational    3.480         3.447         3.354
Clock            6.696         6.696         6.822
Macro            31.912        31.823        31.912
Total            57.944        57.823        57.945
===============  ============  ============  ===========

3. Method
=========

**Class.** A macro is an instance whose Liberty cell is a memory. A clock gate is an instance of
``ICG*``. Any other cell with an output on which the timer sees a clock is in the clock network,
which is thus the tree buffers, the clock gates, the clock muxes and the macro clock buffers. A
register is a cell with a register clock pin in its Liberty view. Every other cell with signal
pins is combinational logic, and the fill, tap and decap cells are physical cells.

**Register clock pins.** The timer gives no power per pin. Each register is therefore taken twice
more: once with its clock pins at no toggles, and once with its clock back and every other signal
pin at no toggles, each with its duty kept. The second pass gives what the clock pins draw on every
edge, the first what the data and scan inputs draw, and the rest of the internal power belongs to
the output, whose clock-to-output energy follows both the clock and the output's own toggles. The
clock-pin part is exact within the timer's model. The output part is charged to register data and
outputs, and no part may fall below zero by more than 0.1% of the register's internal power.
Switching power is charged to each net's driver, so the clock nets' own switching, the register
clock pins' load included, stays with the tree.

**Domain.** A register takes the clocks at its clock pins, a clock network cell the clocks at its
output, and a macro the clocks at all its inputs. A combinational cell takes the clocks of every
register, macro and clock cell input that its output reaches through combinational logic. An
instance with more than one clock gets its own row, such as ``core_clk+pkt_clk`` for the ingress
macros and the logic that feeds both sides.

**Unit.** A name with a hierarchy belongs to its top-level instance (``u_packet_buffer``, and so
on). The synthesized cells without one (names such as ``_058883_``) and the cells that the layout
flow added take the unit that their outputs reach through other such cells. Where they reach more
than one unit they are counted as shared by units, and where they reach only ports as top, ports
only.

**Gating.** A register is behind a clock gate when its clock pin is reached from the gate's output
through clock network cells. The enable duty is the gate's ``ENA`` duty in the activity file.

4. Results
==========

4.1 Classes
-----------

The table below gives the classes of both layouts, in mW, with internal, switching and leakage
power.

=============================  ========  ========  ========  ========  ========  ========  ========  ========
Class                          8 int.    8 sw.     8 leak.   8 all     12 int.   12 sw.    12 leak.  12 all
=============================  ========  ========  ========  ========  ========  ========  ========  ========
Clock network                  2.283     4.411     0.002     6.696     2.416     5.514     0.003     7.932
Register clock pins            14.241    0         0         14.241    18.378    0         0         18.378
Register data and outputs      1.147     0.460     0.009     1.615     1.352     0.489     0.049     1.891
Combinational logic            1.090     2.317     0.040     3.447     1.180     2.520     0.047     3.747
Physical cells                 0         0         0         0         0         0         0         0
Macros (estimate)              30.791    0         1.031     31.823    30.792    0         1.031     31.823
Total                          49.553    7.187     1.082     57.822    54.118    8.523     1.130     63.772
=============================  ========  ========  ========  ========  ========  ========  ========  ========

The standard cells draw 26.00 mW at eight clients and 31.95 mW at twelve. Of the registers'
internal power, the clock pins take 92.6% at eight clients (14.241 of 15.388 mW) and 93.2% at
twelve. The data and scan inputs take 0.383 and 0.549 mW, and the outputs 0.764 and 0.803 mW.

4.2 Clock domains
-----------------

The table below gives the domains that draw more than 0.01 mW, in mW.

=====================  ========  ========  ========  ========
Domain                 8 cells   8 mW      12 cells  12 mW
=====================  ========  ========  ========  ========
``core_clk``           57,135    34.968    72,414    40.360
``core_clk+pkt_clk``   548       10.571    553       10.574
``core_clk+odu_clk``   703       10.113    913       10.133
``odu_clk``            2,164     1.108     3,116     1.532
``pkt_clk``            1,868     0.994     1,894     1.091
no clock               89,103    0.045     108,799   0.059
``pclk``               307       0.023     297       0.023
=====================  ========  ========  ========  ========

The two mixed rows are almost wholly the two-clock macros, 10.48 mW for the ingress pair and
10.05 mW for the egress pair. The other mixed sets draw less than 0.001 mW together.

4.3 Units
---------

The table below gives each unit's power and, for its standard cells, the share of each class,
in mW at eight clients, with the total at twelve beside it.

====================  ======  ======  =========  ========  ======  =========  ========
Unit                  All     Macros  Clock      Register  Data    Logic      All at 12
                                      network    clock
====================  ======  ======  =========  ========  ======  =========  ========
``u_packet_buffer``   21.851  11.293  2.296      6.270     0.500   1.492      23.872
``u_egress_staging``  11.637  10.047  0.282      1.122     0.063   0.123      12.233
``u_ingress_fifo``    11.504  10.482  0.204      0.699     0.055   0.064      11.545
``u_gfp_encap``       5.657   0       0.849      2.683     0.814   1.311      6.625
shared by units       2.664   0       2.419      0         0       0.244      3.479
``u_regfile``         2.227   0       0.359      1.859     0.001   0.007      3.136
``u_idle_ctrl``       0.897   0       0.034      0.763     0.039   0.062      1.299
``u_ingress_port``    0.605   0       0.104      0.347     0.091   0.064      0.635
``u_egress_port``     0.495   0       0.089      0.321     0.052   0.034      0.650
``u_apb_bridge``      0.113   0       0.004      0.106     0.001   0.002      0.114
the rest              0.170   0       0.055      0.070     0.000   0.045      0.185
====================  ======  ======  =========  ========  ======  =========  ========

The shared row is mostly the upper levels of the trees, whose buffers drive more than one unit.

4.4 Clock gating
----------------

The block has 16 clock gates at eight clients and 24 at twelve, all in ``u_gfp_encap``: one per
client for its first-word registers and one for its held word, 128 or 129 registers each. The
table below gives the registers behind them and the enables' duty.

======================================  ============  ============
Figure                                  8 clients     12 clients
======================================  ============  ============
Registers                               14,482        18,559
Registers behind a clock gate           2,049         3,072
Share behind a gate                     14.15%        16.55%
``g_first`` enable duty                 0.0020        0.0010
``g_held`` enable duty                  0.048         0.032
Clock pins behind the gates (mW)        0.057         0.060
Clock pins of the other registers (mW)  14.184        18.318
======================================  ============  ============

Every gated register is in ``core_clk``. No register of ``odu_clk``, ``pkt_clk`` or ``pclk`` is
behind a gate.

The table below sorts the registers by how often their outputs change per clock cycle in the
workload, with their clock-pin power.

==================  ===========  ===========  ============  ===========
Changes per cycle   8 registers  8 clock mW   12 registers  12 clock mW
==================  ===========  ===========  ============  ===========
under 0.001         6,259        7.309        8,762         10.577
0.001 to 0.01       1,653        1.837        1,939         2.208
0.01 to 0.1         1,769        1.976        1,993         2.300
0.1 and more        4,801        3.119        5,865         3.293
==================  ===========  ===========  ============  ===========

4.5 Macros
----------

The kit's macro views charge 1.345 pJ on every edge of each clock pin, whether or not the port is
enabled, so the macros' Liberty power is almost wholly clock-pin power: 30.76 of their 30.79 mW of
internal power. The table below gives each macro's clock pins, the duty of its enables in the
workload and its Liberty power (an estimate) at eight clients. The twelve-client figures are the
same to 0.001 mW.

========================  ===========================================  ==================================  =======
Macros                    Clock pins                                   Enable duty                         mW each
========================  ===========================================  ==================================  =======
4 ``fakeram_256x128``     ``clk`` on ``core_clk``                      ``ce_in`` 0.181 to 0.183            2.823
2 ``fakeregfile_128x64``  ``wclk`` ``pkt_clk``, ``rclk`` ``core_clk``  ``wen_in`` 0.398, ``ren_in`` 0.358  5.241
2 ``fakeregfile_64x64``   ``wclk`` ``core_clk``, ``rclk`` ``odu_clk``  ``wen_in`` 0.384, ``ren_in`` 0.466  5.023
========================  ===========================================  ==================================  =======

4.6 Largest standard cells
--------------------------

The twenty largest standard-cell contributors are tree buffers at both counts, from 20.7 to
30.0 uW at eight clients and from 20.1 to 32.1 uW at twelve, mostly ``BUFx24`` and ``BUFx16f``
leaf and branch buffers of ``core_clk``, with upper buffers of ``pkt_clk`` and ``odu_clk`` and
one macro clock buffer. The five largest at eight clients are listed below, in uW, and
``power_breakdown.txt`` in each build folder holds all twenty.

===========================  ========  ========  =========  ========  =====
Instance                     Cell      Internal  Switching  Leakage   Total
===========================  ========  ========  =========  ========  =====
``clkbuf_leaf_1__015234_``   BUFx24    11.31     18.67      0.007     29.98
``clkbuf_leaf_0__015234_``   BUFx16f   7.66      21.36      0.005     29.02
``clkbuf_3_0_0__015234_``    BUFx16f   7.59      21.07      0.005     28.66
``clkbuf_0__015236_``        BUFx24    10.55     14.59      0.007     25.15
``clkbuf_5_13__f__015234_``  BUFx16f   7.58      16.79      0.005     24.38
===========================  ========  ========  =========  ========  =====

5. Checks
=========

The parts add up to the timer's total within 0.002% at both counts, against a bound of 0.5%.
``make test-power-breakdown`` failed as it should at both counts on sessions made from the good
one: cut short (ends early), without its quiet clock pass, with a report total 1% high (0.992%
apart), with a garbled figure, and with no pin annotated from the workload. It also failed on a
missing activity file, before the session read anything.

Not measured. The activity comes from a run without cell delays, so glitches are not counted. The
macros' figures rest on typical-only views and are estimates, as is the 38 mW that sign-off adds.
The clock-pin split rests on the timer's Liberty model of each pin and was not held to a
simulation. The twelve-client difference to sign-off was not traced with the macro view copies.
The specification sets no power target.

6. Largest recoverable parts
============================

The three largest parts that could be recovered are listed below, with what each would take. None
was tried.

1. **Macro clocks, up to about 21 mW of the Liberty figure (an estimate).** The views charge
   30.76 mW to the macros' clock pins at either count. A clock gate on each macro clock pin, enabled
   by that port's enable, would leave that energy only on enabled cycles: with the duties above,
   8.8 mW of the banks' 10.8 mW, 6.4 of the ingress pair's 10.2 and 5.7 of the egress pair's 9.8
   would go. It would take a gate in each memory wrapper and timing of the gated macro clocks, and
   it would change no figure that sign-off adds. A real memory's view, which charges mostly per
   access, may show much of this share was never there.

2. **Clock gating of registers that rarely change, up to 12.7 mW at eight clients and 17.3 mW at
   twelve.** 7,912 registers outside the gates (10,701 at twelve clients) change on fewer than 1
   in 100 cycles. Their clock pins draw 9.15 mW (12.79 mW) and their share of the tree buffers that
   drive them 3.53 mW (4.55 mW). Most are in ``u_packet_buffer`` (3,678 registers, 5.98 mW with
   their buffer share) and ``u_regfile`` (1,527, 2.55 mW), which hold per-client pointers, counts
   and configuration. It would take clock gates on the registers' enables (synthesis can infer them
   from the enable flops, or the RTL can use the gate wrapper as ``u_gfp_encap`` does), trees built
   behind the new gates, and scan shift and hold checked again. The enables' duty would cut the
   saving below this bound.

3. **The clock tree, 6.70 mW at eight clients and 7.93 mW at twelve.** Two thirds of it (4.41 and
   5.51 mW) is switching of the tree's nets, the register clock pins' load included, and every one
   of the twenty largest standard cells is a tree buffer. Gating at the leaf level, as in the
   second part, takes much of it away, and the rest would need fewer registers or smaller clock
   pins. The registers' count is the larger lever: 13,177 of the 14,482 registers (16,994 of 18,559
   at twelve) run on ``core_clk`` at 1 GHz.
