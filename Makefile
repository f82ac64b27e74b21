# ------------------------------------------------------------------------------
# Makefile : synthesis, floorplan, placement and checks for Bijapur-GFP
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

DESIGN         := bijapur_gfp
BUILD          := build/flow
RTL            ?= $(sort $(wildcard rtl/*.sv))
NUM_CLIENTS    ?= 12
RTL_PARAMETERS ?= NUM_CLIENTS=$(NUM_CLIENTS)
FUNC_SDC       := constraints/$(DESIGN)_func.sdc
SHIFT_SDC      := constraints/$(DESIGN)_shift.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

include tools/tools.mk

.PHONY: all synth floorplan place ci-flow check-flow check-floorplan test-check-floorplan \
        test-check-flow eqcheck early picture versions clean FORCE
.DELETE_ON_ERROR:

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage reruns only when the hash of its inputs changes. Each stamp holds
# the hash of the input files and settings, and is rewritten only when that
# hash differs, so make sees a newer stamp only after a real change.

STAMPS := $(BUILD)/stamps

# $(1) stamp name, $(2) input files, $(3) settings
define content_stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

NETLIST := $(BUILD)/synth/$(DESIGN).v

$(eval $(call content_stamp,synth,$(RTL) tools/synth.tcl $(FUNC_SDC),$(RTL_PARAMETERS) $(SLOW_LIBERTY) $(SYNTH_DONT_USE)))

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sha
	@test -n "$(RTL)" || { echo "synth: no RTL in rtl/"; exit 1; }
	$(call run_synthesis,$@,$(BUILD)/synth/stages,$(BUILD)/synth/synth.log)

# ------------------------------------------------------------------------------
# Floorplan: die, macros, keep-out, pins, scan swap, taps and power grid
# ------------------------------------------------------------------------------

FLOORPLAN_ODB := $(ORFS_RESULTS)/2_floorplan.odb
FLOORPLAN_DEF := $(BUILD)/floorplan/$(DESIGN).def

$(eval $(call content_stamp,floorplan,$(NETLIST) flow/floorplan.py flow/config.mk flow/scan_swap.tcl \
    flow/pdn.tcl $(FUNC_SDC),$(KIT_LEFS) $(FLOW_DONT_USE)))

floorplan: $(FLOORPLAN_DEF)

$(FLOORPLAN_DEF): $(STAMPS)/floorplan.sha
	mkdir -p $(BUILD)/floorplan
	python3 flow/floorplan.py --netlist $(NETLIST) --top $(DESIGN) $(addprefix --lef ,$(KIT_LEFS)) \
	    --tcl $(BUILD)/floorplan/floorplan.tcl --mk $(BUILD)/floorplan/floorplan.mk
	rm -rf $(ORFS_RESULTS) $(ORFS_LOGS) $(ORFS_REPORTS)
	mkdir -p $(ORFS_RESULTS)
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(call run_flow,floorplan,1_2_yosys.v 1_2_yosys.sdc)
	$(call run_layout,flow/write_views.tcl,$(BUILD)/floorplan/write_views.log,\
	    VIEW_ODB=$(FLOORPLAN_ODB) VIEW_DEF=$@ VIEW_VERILOG=)

# ------------------------------------------------------------------------------
# Placement: global placement, scan stitching, repair and legalization
# ------------------------------------------------------------------------------

PLACE_ODB     := $(ORFS_RESULTS)/3_place.odb
PLACE_DEF     := $(BUILD)/place/$(DESIGN).def
PLACE_NETLIST := $(BUILD)/place/$(DESIGN).v

$(eval $(call content_stamp,place,$(FLOORPLAN_DEF) flow/scan_stitch.tcl flow/place_repair.tcl flow/config.mk \
    $(FUNC_SDC),$(FLOW_DONT_USE)))

place: $(BUILD)/place/timing.rpt

$(PLACE_DEF) $(PLACE_NETLIST) &: $(STAMPS)/place.sha
	mkdir -p $(BUILD)/place
	rm -f $(ORFS_RESULTS)/3_* $(ORFS_LOGS)/3_* $(ORFS_REPORTS)/3_*
	$(call run_flow,place,1_2_yosys.v 1_2_yosys.sdc 2_floorplan.odb 2_floorplan.sdc)
	$(call run_layout,flow/write_views.tcl,$(BUILD)/place/write_views.log,\
	    VIEW_ODB=$(PLACE_ODB) VIEW_DEF=$(PLACE_DEF) VIEW_VERILOG=$(PLACE_NETLIST))

$(eval $(call content_stamp,timing,$(PLACE_DEF) flow/report_timing.tcl $(FUNC_SDC),$(SLOW_LIBERTY)))

$(BUILD)/place/timing.rpt: $(STAMPS)/timing.sha
	$(call run_layout,flow/report_timing.tcl,$(BUILD)/place/report_timing.log,\
	    REPORT_ODB=$(PLACE_ODB) REPORT_SDC=$(FUNC_SDC) REPORT_LIBERTY='$(SLOW_LIBERTY)' \
	    REPORT_OUT=$@ PLATFORM_DIR=$(KIT))
	cat $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The flow through placement, failing on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
ci-flow: place check-flow check-floorplan

# The script prints a line per rule; the reader's and the grid checker's own
# warnings on the same run fail the check too.
FLOW_WARNINGS := STA-0351|STA-0366|STA-0367|STA-0368|STA-0471|PSM-0038|PSM-9098

check-flow: $(BUILD)/place/timing.rpt
	$(call run_layout,flow/check_place.tcl,$(BUILD)/place/check_place.log,\
	    REPORT_ODB=$(PLACE_ODB) REPORT_SDC=$(FUNC_SDC) REPORT_LIBERTY='$(SLOW_LIBERTY)' PLATFORM_DIR=$(KIT))
	grep '^check' $(BUILD)/place/check_place.log | grep -v '^check pass macro'
	! grep -E '$(FLOW_WARNINGS)' $(BUILD)/place/check_place.log

# The flow check must fail on constraints that match nothing and leave
# endpoints unconstrained.
test-check-flow: $(BUILD)/place/timing.rpt
	env REPORT_ODB=$(PLACE_ODB) REPORT_SDC=tests/cases/check_place_bad.sdc REPORT_LIBERTY='$(SLOW_LIBERTY)' \
	    PLATFORM_DIR=$(KIT) $(LAYOUT) -exit -no_init -threads $(THREADS) flow/check_place.tcl \
	    > $(BUILD)/check_place_bad.log 2>&1 && { echo "check passed bad constraints"; exit 1; } || true
	grep -q 'check FAIL constraints: [1-9][0-9]* SDC objects' $(BUILD)/check_place_bad.log
	grep -q 'check FAIL constraints: [1-9][0-9]* unconstrained endpoints' $(BUILD)/check_place_bad.log
	echo "check_place failed on the bad constraints as it should"

check-floorplan: $(PLACE_DEF)
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(PLACE_DEF) \
	    --config flow/config.mk $(addprefix --lef ,$(KIT_LEFS))

# The floorplan check must fail on a layout that breaks its rules.
test-check-floorplan:
	mkdir -p $(BUILD)
	python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan_bad.def \
	    --placed tests/cases/floorplan_bad.def --config flow/config.mk $(addprefix --lef ,$(KIT_LEFS)) \
	    > $(BUILD)/check_floorplan_bad.log 2>&1 && { echo "check passed a bad floorplan"; exit 1; } || true
	for rule in utilization keep-out pins orientation chains; do \
	    grep -q "FAIL $$rule" $(BUILD)/check_floorplan_bad.log || { echo "no $$rule failure seen"; exit 1; }; \
	done
	echo "check_floorplan failed on the bad floorplan as it should"

eqcheck: $(PLACE_NETLIST)
	mkdir -p $(BUILD)/eqcheck
	$(call run_equivalence,$(realpath $(BUILD))/eqcheck,$(PLACE_NETLIST),$(BUILD)/synth/stages)

early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/early --early $(PLACE_DEF)

# ------------------------------------------------------------------------------
# Pictures and housekeeping
# ------------------------------------------------------------------------------

# The picture leaves out the supply and signal wiring, which would hide the
# cells.
picture: $(PLACE_DEF)
	awk '/^(SPECIALNETS|NETS) /{skip=1} !skip{print} /^END (SPECIALNETS|NETS)/{skip=0}' $(PLACE_DEF) \
	    > $(BUILD)/place/picture.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/picture.def PICTURE_PNG=$(BUILD)/place/$(DESIGN).png \
	    PICTURE_LEFS='$(KIT_LEFS)' openroad -no_init -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

versions:
	$(tool_versions)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/orfs $(BUILD)/eqcheck $(STAMPS)
