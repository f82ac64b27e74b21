# ------------------------------------------------------------------------------
# place_repair.tcl : setup repair after the placement's design repair
# ------------------------------------------------------------------------------
# Runs in the flow's resize step, after repair_design and before detailed
# placement, which legalizes what the repair moved or added. Hold waits for
# the clock trees.

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
source [file join [file dirname [info script]] port_buffers.tcl]
estimate_parasitics -placement
report_worst_slack -max
report_tns
