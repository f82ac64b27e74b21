# ------------------------------------------------------------------------------
# config.mk : OpenROAD flow settings for Bijapur-GFP
# ------------------------------------------------------------------------------

PROJECT_ROOT  ?= $(CURDIR)
SYNTH_DIR     ?= $(PROJECT_ROOT)/build/flow/synth
FLOORPLAN_DIR ?= $(PROJECT_ROOT)/build/flow/floorplan

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------

export DESIGN_NAME     = bijapur_gfp
export DESIGN_NICKNAME = bijapur_gfp
export PLATFORM        = asap7

# LVT first: it gives the flops, tie cells and clock buffers.
export ASAP7_USE_VT = LVT SLVT RVT

# The flow times both modes at once (bijapur_gfp_flow.sdc); sign-off reads
# each mode's own file, and so does the flow's hold repair, with the class
# margins.
export SDC_FILE            = $(PROJECT_ROOT)/constraints/bijapur_gfp_flow.sdc
export FLOW_SDC_FILE       = $(SDC_FILE)
export FUNC_SDC_FILE       = $(PROJECT_ROOT)/constraints/bijapur_gfp_func.sdc
export SHIFT_SDC_FILE      = $(PROJECT_ROOT)/constraints/bijapur_gfp_shift.sdc
export MARGINS_SDC_FILE    = $(PROJECT_ROOT)/constraints/bijapur_gfp_margins.sdc
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/bijapur_gfp.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

MACRO_NAMES = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The register files ship no layout.
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Wire and via resistance, checked against the session's unit.
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/layer_rc.tcl

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

include $(FLOORPLAN_DIR)/floorplan.mk

export FOOTPRINT_TCL      = $(FLOORPLAN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export PDN_TCL            = $(PROJECT_ROOT)/flow/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL       = $(PROJECT_ROOT)/flow/place_repair.tcl
export SKIP_REPORT_METRICS   = 1

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------

include $(PROJECT_ROOT)/flow/clock.mk
include $(PROJECT_ROOT)/flow/route.mk
