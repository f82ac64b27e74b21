# ------------------------------------------------------------------------------
# clock.mk : clock tree and repair settings for Bijapur-GFP
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# LVT buffers only. The rule of double width and spacing on M5 to M7 is given
# after the tree, in cts_finish.tcl.
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

export CTS_ARGS               = -buf_list {$(CTS_BUFFERS)} -root_buf BUFx24_ASAP7_75t_L -apply_ndr none \
                                $(CTS_TOOL_ARGS)
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ------------------------------------------------------------------------------
# Repair margins (ps)
# ------------------------------------------------------------------------------

export SETUP_SLACK_MARGIN = 0

# The hold margin is each configuration's own, from levels.mk.
ifndef HOLD_SLACK_MARGIN
$(error HOLD_SLACK_MARGIN is not set: levels.mk gives each configuration's)
endif
