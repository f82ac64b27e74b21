# ------------------------------------------------------------------------------
# Makefile : synthesis, layout and checks for Bijapur-GFP
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

DESIGN         := bijapur_gfp
BUILD          ?= build/flow
RTL            ?= $(sort $(wildcard rtl/*.sv))
NUM_CLIENTS    ?= 8
RTL_PARAMETERS ?= NUM_CLIENTS=$(NUM_CLIENTS)
FUNC_SDC       := constraints/$(DESIGN)_func.sdc
SHIFT_SDC      := constraints/$(DESIGN)_shift.sdc
FLOW_SDC       := constraints/$(DESIGN)_flow.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

include tools/tools.mk
include scripts/checks.mk


.PHONY: final-picture signoff
.PHONY: all synth floorplan place cts global-route route trim final ci bench check-flow check-floorplan test-check-floorplan \
        test-check-flow equivalence mutant-proofs early picture versions clean FORCE
.DELETE_ON_ERROR:

all: final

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
    flow/pdn.tcl $(FUNC_SDC) $(FLOW_SDC),$(KIT_LEFS) $(FLOW_DONT_USE)))

floorplan: $(FLOORPLAN_DEF)

$(FLOORPLAN_DEF): $(STAMPS)/floorplan.sha
	mkdir -p $(BUILD)/floorplan
	python3 flow/floorplan.py --netlist $(NETLIST) --top $(DESIGN) $(addprefix --lef ,$(KIT_LEFS)) \
	    --tcl $(BUILD)/floorplan/floorplan.tcl --mk $(BUILD)/floorplan/floorplan.mk
	rm -rf $(ORFS_RESULTS) $(ORFS_LOGS) $(ORFS_REPORTS)
	mkdir -p $(ORFS_RESULTS)
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(FLOW_SDC))' > $(ORFS_RESULTS)/1_2_yosys.sdc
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
    $(FUNC_SDC) $(FLOW_SDC),$(FLOW_DONT_USE)))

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
# Clock trees: macro clock pins, common insertion delay, repair
# ------------------------------------------------------------------------------

PLACE_FILES  := 1_2_yosys.v 1_2_yosys.sdc 2_floorplan.odb 2_floorplan.sdc 3_place.odb 3_place.sdc
CTS_ODB      := $(ORFS_RESULTS)/4_cts.odb

# Each mode is timed in a session of its own, as sign-off times it.
# $(1) report, $(2) database, $(3) parasitics
define STAGE_REPORT
	$(foreach mode,func shift,$(call run_layout,flow/report_stage.tcl,$(1).$(mode).log,REPORT_ODB=$(2) \
	    REPORT_OUT=$(1).$(mode) REPORT_MODE=$(mode) REPORT_SDC=constraints/$(DESIGN)_$(mode).sdc \
	    REPORT_PARASITICS=$(3) REPORT_SLOW_LIBERTY='$(SLOW_LIBERTY)' REPORT_FAST_LIBERTY='$(FAST_LIBERTY)' \
	    PLATFORM_DIR=$(KIT))
	)
	cat $(1).func $(1).shift > $(1)
endef

$(eval $(call content_stamp,cts,$(PLACE_DEF) flow/clock.mk flow/cts_prepare.tcl flow/cts_finish.tcl flow/clock_procs.tcl \
    $(FUNC_SDC) $(FLOW_SDC),$(FLOW_DONT_USE) $(CTS_TOOL_ARGS)))

cts: $(BUILD)/cts/timing.rpt

$(CTS_ODB): $(STAMPS)/cts.sha
	mkdir -p $(BUILD)/cts
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_LOGS)/4_* $(ORFS_REPORTS)/4_*
	$(call run_flow,cts,$(PLACE_FILES))

$(BUILD)/cts/timing.rpt: $(CTS_ODB) flow/report_stage.tcl $(SHIFT_SDC)
	$(call STAGE_REPORT,$@,$(CTS_ODB),placement)
	cat $@

# ------------------------------------------------------------------------------
# Global routing, with repair and antenna repair on its routes
# ------------------------------------------------------------------------------

CTS_FILES := $(PLACE_FILES) 4_cts.odb 4_cts.sdc
GRT_ODB   := $(ORFS_RESULTS)/5_1_grt.odb

$(eval $(call content_stamp,grt,$(CTS_ODB) flow/route.mk flow/grt_prepare.tcl,$(FLOW_DONT_USE)))

global-route: $(BUILD)/grt/timing.rpt

$(GRT_ODB): $(STAMPS)/grt.sha
	mkdir -p $(BUILD)/grt
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_LOGS)/5_* $(ORFS_REPORTS)/5_*
	$(call run_flow,grt,$(CTS_FILES))

$(BUILD)/grt/timing.rpt: $(GRT_ODB) flow/report_stage.tcl $(SHIFT_SDC)
	$(call STAGE_REPORT,$@,$(GRT_ODB),global_routing)
	cat $@

# ------------------------------------------------------------------------------
# Detailed routing, antenna repair and fill
# ------------------------------------------------------------------------------

GRT_FILES := $(CTS_FILES) 5_1_grt.odb 5_1_grt.sdc
ROUTE_ODB := $(BUILD)/route/routed.odb

$(eval $(call content_stamp,route,$(GRT_ODB),$(FLOW_DONT_USE)))

route: $(BUILD)/route/timing.rpt

# The router's database is kept in the build folder; the trim below writes
# the one that the flow finishes from.
$(ROUTE_ODB): $(STAMPS)/route.sha
	mkdir -p $(BUILD)/route
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.* $(ORFS_LOGS)/5_2_* $(ORFS_LOGS)/5_3_*
	$(call run_flow,route,$(GRT_FILES))
	mv $(ORFS_RESULTS)/5_route.odb $@

$(BUILD)/route/timing.rpt: $(ROUTE_ODB) flow/report_stage.tcl $(SHIFT_SDC)
	$(call STAGE_REPORT,$@,$(ROUTE_ODB),extracted)
	cat $@

# ------------------------------------------------------------------------------
# Clock trim: threshold swaps of clock cells on the routed database
# ------------------------------------------------------------------------------

TRIM_ODB := $(ORFS_RESULTS)/5_route.odb

$(eval $(call content_stamp,trim,$(ROUTE_ODB) flow/clock_trim.tcl flow/clock_procs.tcl $(FUNC_SDC) $(FLOW_SDC),))

trim: $(BUILD)/trim/timing.rpt

$(TRIM_ODB): $(STAMPS)/trim.sha
	mkdir -p $(BUILD)/trim
	$(call run_layout,flow/clock_trim.tcl,$(BUILD)/trim/clock_trim.log,TRIM_IN=$(ROUTE_ODB) TRIM_OUT=$@ \
	    TRIM_SDC=$(FLOW_SDC) TRIM_REPORT=$(BUILD)/trim/clock_trim.rpt TRIM_SLOW_LIBERTY='$(SLOW_LIBERTY)' \
	    TRIM_FAST_LIBERTY='$(FAST_LIBERTY)' PLATFORM_DIR=$(KIT))
	cat $(BUILD)/trim/clock_trim.rpt

$(BUILD)/trim/timing.rpt: $(TRIM_ODB) flow/report_stage.tcl $(SHIFT_SDC)
	$(call STAGE_REPORT,$@,$(TRIM_ODB),extracted)
	cat $@

# ------------------------------------------------------------------------------
# Final database, DEF, netlist and GDS for sign-off
# ------------------------------------------------------------------------------

ROUTE_FILES := $(GRT_FILES) 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc
FINAL_ODB   := $(ORFS_RESULTS)/6_final.odb
FINAL_DEF   := $(BUILD)/final/$(DESIGN).def
FINAL_GDS   := $(BUILD)/final/$(DESIGN).gds

$(eval $(call content_stamp,final,$(TRIM_ODB) flow/final_prepare.tcl,))

final: $(FINAL_DEF) $(FINAL_GDS)

$(FINAL_DEF) $(FINAL_GDS) &: $(STAMPS)/final.sha
	mkdir -p $(BUILD)/final
	rm -f $(ORFS_RESULTS)/6_* $(ORFS_LOGS)/6_*
	$(call run_flow,finish,$(ROUTE_FILES))
	$(call run_layout,flow/write_views.tcl,$(BUILD)/final/write_views.log,\
	    VIEW_ODB=$(FINAL_ODB) VIEW_DEF=$(FINAL_DEF) VIEW_VERILOG=$(BUILD)/final/$(DESIGN).v)
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL_GDS)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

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

# The placed netlist against the RTL as written, with scan held off.
# Surviving mutants held to be equivalent, each proved equal to the RTL.
mutant-proofs:
	$(call run_mutant_proofs,build/mutant_proofs)

equivalence: $(PLACE_NETLIST)
	mkdir -p $(BUILD)/equivalence
	$(call run_equivalence,$(realpath $(BUILD))/equivalence,$(PLACE_NETLIST),$(BUILD)/synth/stages)

early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/early --early $(PLACE_DEF)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Sign-off's function checks on the RTL, line and branch coverage included.
# Open items listed in signoff/pending leave the verdict open, which passes;
# any other failure stops CI.
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

CI_STEPS := versions bench place check-flow test-check-flow equivalence early check-floorplan \
            test-check-floorplan

# Each step runs in turn and CI stops at the first that fails. The time of
# each step is printed with its result.
ci:
	@for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step || { echo "ci: $$step FAILED after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	    echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	done

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------

# The layout to GDS, the sign-off command with every check, then the
# project's own scripts. Every step runs whatever the others give, and the
# target fails if any of them fails; each miss stands in signoff/pending.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, the figures that later runs
# are held to.
SIGNOFF_OWN  := scan-shift four-state targets triage
SIGNOFF_ARGS ?=

signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_OWN); do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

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

# The routed layout without wiring and fill, small enough for the README.
final-picture: $(BUILD)/final/$(DESIGN).def
	awk '/^(SPECIALNETS|NETS) /{skip=1} !skip{print} /^END (SPECIALNETS|NETS)/{skip=0}' $< \
	    | grep -v FILLER > $(BUILD)/final/picture.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final/picture.def PICTURE_PNG=$(BUILD)/final/$(DESIGN).png \
	    PICTURE_RESOLUTION=0.23 PICTURE_LEFS='$(KIT_LEFS)' openroad -no_init -exit flow/picture.tcl \
	    > $(BUILD)/final/picture.log 2>&1

versions:
	$(tool_versions)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/grt $(BUILD)/route \
	    $(BUILD)/final $(BUILD)/orfs $(BUILD)/equivalence $(BUILD)/early $(BUILD)/check_*.log $(STAMPS)
