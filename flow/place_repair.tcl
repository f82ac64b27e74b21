# ------------------------------------------------------------------------------
# place_repair.tcl : setup repair after the placement's design repair
# ------------------------------------------------------------------------------
# Runs in the flow's resize step, after repair_design and before detailed
# placement, which legalizes what the repair moved or added. Hold waits for
# the clock trees: the setup repair would otherwise pad hold on ideal clocks,
# so its hold margin lies far below any slack.

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -hold_margin -1000
source [file join [file dirname [info script]] port_buffers.tcl]
estimate_parasitics -placement
report_worst_slack -max
report_tns
