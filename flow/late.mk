# ------------------------------------------------------------------------------
# late.mk : late hold repair settings for Bijapur-GFP
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Cells and passes
# ------------------------------------------------------------------------------
# A new cell is taken to add LATE_CELL_DELAY ps to a setup path at SS when a
# pass decides on it. The timing after the pass takes it back where the path
# falls under the guard.

export LATE_HOLD_CELL   := BUFx2_ASAP7_75t_R
export LATE_CELL_DELAY  := 25
export LATE_HOLD_PASSES := 6

# ------------------------------------------------------------------------------
# Margins (ps)
# ------------------------------------------------------------------------------
# The margin, guard and cell limit are each configuration's own (levels.mk).
# HOLD_FLOOR is the project's worst hold slack at sign-off: an endpoint that
# no cell may pad fails the stage under it.

export HOLD_FLOOR := 4.2

ifndef LATE_HOLD_MARGIN
$(error LATE_HOLD_MARGIN is not set: levels.mk gives each configuration's)
endif
