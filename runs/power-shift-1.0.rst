.. -----------------------------------------------------------------------------
.. power-shift-1.0.rst : shift mode power on release 1.0's layout
.. -----------------------------------------------------------------------------

==============================
Run power-shift-1.0
==============================

``make power-shift`` at commit 2e5f225 on the final netlist, DEF and hand-off SPEF of release 1.0
(e711dc3). The scan shift run through all 16 chains, 3,760 cycles of ``scan_clk`` at 10 ns, passed
its check and wrote the activity of every net. The timer took that activity onto the layout at TT
with the shift constraints and gave 8.71 mW, with 99.99% of the cells' pins annotated from the run.
The whole target took 43 s, of which the simulation took 26 s and the timer session 5 s.

.. code-block:: text

   scan shift: PASS, 16 chains of 903 to 904 flops, 14461 of 14461 scan flops, 4 lockup latches, 3760 shift cycles
   source of activity         pins    share
   clock                        24    0.01%
   saif                     288107   99.99%
   Total                6.0696     1.5460     1.0980     8.7136
   shift power: PASS, 8.714 mW in shift at TT (internal 6.070, switching 1.546, leakage 1.098), 99.99% of pins from the activity

The 24 pins left are on the ``scan_clk`` tree itself, whose activity the timer takes from the
clock's period in the constraints. That period is the run's, so the figure does not change.

Cause. The first dump reached 25,310 of the 68,097 cells and annotated only 33.20% of the pins. The
simulator leaves out every net and instance whose name starts with an underscore, which holds for
most of the netlist's nets and cells. The timer propagated activity to the remaining pins from
their inputs, and overstated the combinational power by half.

Fix. The activity build now keeps those names (``tools/checks_tools.mk``), and the judge fails a
run that annotates less than 95% of the pins, the share that sign-off asks of the functional
workload. It also fails where ``scan_clk`` in the activity file runs more than 1% off the
constraints' period.

The table below gives the figures of the two dumps.

==============================  ==========  ===============
Figure                          First dump  power-shift-1.0
==============================  ==========  ===============
Pins annotated from the run     33.20%      99.99%
Combinational power (mW)        1.594       1.064
Total power at TT (mW)          9.243       8.714
==============================  ==========  ===============

A session on the flow's final database and its own SPEF, and one in OpenROAD on the DEF, gave the
same total to four digits (8.7136 and 8.7135 mW). ``make test-power-shift`` failed as it should on
an activity file of the ports and clock muxes alone (16 of 288,131 pins), on a ``scan_clk`` of
20 ns, on a session output cut short and on a missing activity file.

Not measured. The figure is the mean over the whole run, flushes included, and the random stretch
alone, which draws more, was not measured. Glitches are not counted, since the run has no delays.
The macros' 4.26 mW rests on their typical-only views and is an estimate. The specification sets
no target for power in either mode, and sign-off does not judge the shift mode's power.
