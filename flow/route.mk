# ------------------------------------------------------------------------------
# route.mk : routing and finishing settings for Bijapur-GFP
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL         = $(PROJECT_ROOT)/flow/grt_prepare.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_prepare.tcl
