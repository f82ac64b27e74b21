# ------------------------------------------------------------------------------
# levels.mk : the configurations of Bijapur-GFP
# ------------------------------------------------------------------------------
# LEVEL chooses the configuration: its sign-off level, design description,
# build folder and frozen outline. Both configurations come from the same RTL,
# flow and floorplan generator; the top cell is bijapur_gfp in each, and only
# the design description's defines set the client count (specification,
# section 9.1).
#
#   bijapur_gfp      eight clients, released
#   bijapur_gfp_c12  twelve clients, the planned count

LEVEL  ?= bijapur_gfp
LEVELS := bijapur_gfp bijapur_gfp_c12

ifeq ($(LEVEL),bijapur_gfp)
DESIGN_JSON   := design.json
LEVEL_BUILD   := build/flow
LEVEL_CASES   := tests/cases
# Frozen with the RTL: width and height of the die, um.
LEVEL_OUTLINE := 215.136 179.280
# Hold repair margins, ps: the shared margin over the 10 ps hold uncertainty,
# which output ports and setup-critical registers keep, and the hold
# uncertainty at the registers', crossings' and macros' capture clock pins in
# the flow (specification, section 10.2). The late repair's margin and setup
# guard follow.
export HOLD_SLACK_MARGIN         := 16
export REGISTER_HOLD_UNCERTAINTY := 4.0
export CROSSING_HOLD_UNCERTAINTY := 12.0
export MACRO_HOLD_UNCERTAINTY    := 11.0
export LATE_HOLD_MARGIN          := 7
export LATE_SETUP_GUARD          := 4
export LATE_HOLD_LIMIT           := 500
else ifeq ($(LEVEL),bijapur_gfp_c12)
DESIGN_JSON   := designs/bijapur_gfp_c12.json
LEVEL_BUILD   := build/c12/flow
LEVEL_CASES   := tests/cases_c12
# Frozen with the RTL: width and height, um.
LEVEL_OUTLINE := 236.196 196.830
# Hold repair margins as above.
export HOLD_SLACK_MARGIN         := 14
export REGISTER_HOLD_UNCERTAINTY := 6.0
export CROSSING_HOLD_UNCERTAINTY := 12.0
export MACRO_HOLD_UNCERTAINTY    := 11.0
export LATE_HOLD_MARGIN          := 7
export LATE_SETUP_GUARD          := 5
export LATE_HOLD_LIMIT           := 500
else
$(error LEVEL is $(LEVEL), not one of $(LEVELS))
endif

# The design description's defines, as NAME=VALUE words, and the client count
# that they give (eight where BIJAPUR_GFP_CLIENTS is not defined).
RTL_DEFINES := $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])).get("defines") or {}; \
                 print(" ".join(f"{k}={v}" for k, v in d.items()))' $(DESIGN_JSON))
NUM_CLIENTS := $(or $(patsubst BIJAPUR_GFP_CLIENTS=%,%,$(filter BIJAPUR_GFP_CLIENTS=%,$(RTL_DEFINES))),8)
