# ------------------------------------------------------------------------------
# Makefile : synthesis, layout and checks for Bijapur-GFP
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# DESIGN is the top cell, the same in every configuration; LEVEL (levels.mk)
# chooses the configuration and names its sign-off level.
DESIGN         := bijapur_gfp
include flow/levels.mk
include flow/late.mk
BUILD          ?= $(LEVEL_BUILD)
RTL            ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC       := constraints/$(DESIGN)_func.sdc
SHIFT_SDC      := constraints/$(DESIGN)_shift.sdc
FLOW_SDC       := constraints/$(DESIGN)_flow.sdc
MARGINS_SDC    := constraints/$(DESIGN)_margins.sdc

# Every constraint file that the layout flow reads
LAYOUT_SDC     := $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_SDC) $(MARGINS_SDC)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_OUT    := build/signoff/$(LEVEL)

include tools/tools.mk
include scripts/checks.mk


.PHONY: final-picture signoff own-scripts views test-views check-spef-view view-correlation port-delays test-port-delays \
        test-layer-rc test-late-router
.PHONY: all synth floorplan place cts global-route route trim late late-passes final ci bench check-flow check-floorplan test-check-floorplan \
        test-check-flow check-chains-final test-check-chains-final equivalence mutant-proofs invariant-proofs relational-proofs \
        test-relational-proofs early picture versions \
        clean FORCE
.DELETE_ON_ERROR:

all: final

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage reruns only when the hash of its inputs changes. Each stamp holds
# the hash of the input files and settings, and is rewritten only when that
# hash differs, so make sees a newer stamp only after a real change. A stage
# that runs removes the next stage's stamp, because the flow deletes the later
# stages' files and make, which looked for them before the run, would still
# take them as present when the stage's output came out unchanged.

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

$(eval $(call content_stamp,synth,$(RTL) tools/synth.tcl $(FUNC_SDC),$(RTL_DEFINES) $(SLOW_LIBERTY) $(SYNTH_DONT_USE)))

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
    flow/pdn.tcl flow/layer_rc.tcl $(LAYOUT_SDC),$(KIT_LEFS) $(FLOW_DONT_USE) $(LEVEL_OUTLINE) \
    $(REGISTER_HOLD_UNCERTAINTY) $(CROSSING_HOLD_UNCERTAINTY) $(MACRO_HOLD_UNCERTAINTY)))

floorplan: $(FLOORPLAN_DEF)

$(FLOORPLAN_DEF): $(STAMPS)/floorplan.sha
	mkdir -p $(BUILD)/floorplan
	python3 flow/floorplan.py --netlist $(NETLIST) --top $(DESIGN) $(addprefix --lef ,$(KIT_LEFS)) \
	    $(if $(LEVEL_OUTLINE),--outline $(LEVEL_OUTLINE)) \
	    --tcl $(BUILD)/floorplan/floorplan.tcl --mk $(BUILD)/floorplan/floorplan.mk
	@case '$(ORFS_RESULTS)' in '$(abspath $(BUILD))'/*) ;; \
	    *) echo "floorplan: $(ORFS_RESULTS) lies outside $(abspath $(BUILD)), not removed"; exit 1 ;; esac
	rm -rf $(ORFS_RESULTS) $(ORFS_LOGS) $(ORFS_REPORTS)
	rm -f $(STAMPS)/place.sha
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

$(eval $(call content_stamp,place,$(FLOORPLAN_DEF) flow/scan_stitch.tcl flow/scan_procs.tcl flow/place_repair.tcl flow/config.mk \
    $(LAYOUT_SDC),$(FLOW_DONT_USE)))

place: $(BUILD)/place/timing.rpt

$(PLACE_DEF) $(PLACE_NETLIST) &: $(STAMPS)/place.sha
	mkdir -p $(BUILD)/place
	rm -f $(ORFS_RESULTS)/3_* $(ORFS_LOGS)/3_* $(ORFS_REPORTS)/3_* $(STAMPS)/cts.sha
	$(call run_flow,place,1_2_yosys.v 1_2_yosys.sdc 2_floorplan.odb 2_floorplan.sdc)
	$(call run_layout,flow/write_views.tcl,$(BUILD)/place/write_views.log,\
	    VIEW_ODB=$(PLACE_ODB) VIEW_DEF=$(PLACE_DEF) VIEW_VERILOG=$(PLACE_NETLIST))

$(eval $(call content_stamp,timing,$(PLACE_DEF) flow/report_timing.tcl flow/layer_rc.tcl $(FUNC_SDC),$(SLOW_LIBERTY)))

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
    flow/scan_restitch.tcl flow/scan_procs.tcl flow/repair_split.tcl flow/port_slacks.tcl $(FLOW_TOOL_HOOKS) \
    $(TIMER_TOOL_HOOKS) $(LAYOUT_SDC),$(FLOW_DONT_USE) $(CTS_TOOL_ARGS) \
    $(HOLD_SLACK_MARGIN) $(REGISTER_HOLD_UNCERTAINTY) $(LATE_SETUP_GUARD) $(LATE_CELL_DELAY)))

cts: $(BUILD)/cts/timing.rpt

$(CTS_ODB): $(STAMPS)/cts.sha
	mkdir -p $(BUILD)/cts
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_LOGS)/4_* $(ORFS_REPORTS)/4_* $(STAMPS)/grt.sha
	$(call run_flow,cts,$(PLACE_FILES))
	python3 scripts/check_port_delays.py $(ORFS_RESULTS)/4_cts.sdc

$(BUILD)/cts/timing.rpt: $(CTS_ODB) flow/report_stage.tcl $(SHIFT_SDC)
	$(call STAGE_REPORT,$@,$(CTS_ODB),placement)
	cat $@

# ------------------------------------------------------------------------------
# Global routing, with repair and antenna repair on its routes
# ------------------------------------------------------------------------------

CTS_FILES := $(PLACE_FILES) 4_cts.odb 4_cts.sdc
GRT_ODB   := $(ORFS_RESULTS)/5_1_grt.odb

$(eval $(call content_stamp,grt,$(CTS_ODB) flow/route.mk flow/grt_prepare.tcl flow/repair_split.tcl flow/port_slacks.tcl \
    $(FLOW_TOOL_HOOKS) $(TIMER_TOOL_HOOKS) $(LAYOUT_SDC),\
    $(FLOW_DONT_USE) $(HOLD_SLACK_MARGIN) $(REGISTER_HOLD_UNCERTAINTY) $(CROSSING_HOLD_UNCERTAINTY) \
    $(MACRO_HOLD_UNCERTAINTY) $(LATE_SETUP_GUARD) $(LATE_CELL_DELAY)))

global-route: $(BUILD)/grt/timing.rpt

$(GRT_ODB): $(STAMPS)/grt.sha
	mkdir -p $(BUILD)/grt
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_LOGS)/5_* $(ORFS_REPORTS)/5_* $(STAMPS)/route.sha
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
	rm -f $(STAMPS)/trim.sha
	$(call run_flow,route,$(GRT_FILES))
	mv $(ORFS_RESULTS)/5_route.odb $@

$(BUILD)/route/timing.rpt: $(ROUTE_ODB) flow/report_stage.tcl $(SHIFT_SDC)
	$(call STAGE_REPORT,$@,$(ROUTE_ODB),extracted)
	cat $@

# ------------------------------------------------------------------------------
# Clock trim: threshold swaps of clock cells on the routed database
# ------------------------------------------------------------------------------

TRIM_ODB := $(BUILD)/trim/trimmed.odb

$(eval $(call content_stamp,trim,$(ROUTE_ODB) flow/clock_trim.tcl flow/clock_procs.tcl flow/layer_rc.tcl $(LAYOUT_SDC),))

trim: $(BUILD)/trim/timing.rpt

$(TRIM_ODB): $(STAMPS)/trim.sha
	mkdir -p $(BUILD)/trim
	rm -f $(STAMPS)/late.sha
	$(call run_layout,flow/clock_trim.tcl,$(BUILD)/trim/clock_trim.log,TRIM_IN=$(ROUTE_ODB) TRIM_OUT=$@ \
	    TRIM_SDC=$(FLOW_SDC) TRIM_REPORT=$(BUILD)/trim/clock_trim.rpt TRIM_SLOW_LIBERTY='$(SLOW_LIBERTY)' \
	    TRIM_FAST_LIBERTY='$(FAST_LIBERTY)' PLATFORM_DIR=$(KIT))
	cat $(BUILD)/trim/clock_trim.rpt

$(BUILD)/trim/timing.rpt: $(TRIM_ODB) flow/report_stage.tcl $(SHIFT_SDC)
	$(call STAGE_REPORT,$@,$(TRIM_ODB),extracted)
	cat $@

# ------------------------------------------------------------------------------
# Late hold repair on the routed layout, after the trim that moves the trees
# ------------------------------------------------------------------------------
# Each pass extracts the layout as sign-off does, times both modes at SS, TT
# and FF with sign-off's constraints, and puts at most one cell in front of
# each endpoint under the margin (specification, section 10.2). The passes'
# databases, extractions and timing stay in $(LATE), from which a stopped run
# goes on; a change of the stage's inputs starts it afresh.

# The extractor is OpenROAD's own, which sign-off runs, with the same rules
# and via resistances, as for the SPEF view. The layout tool's extractor gave
# the nets 1.17 times sign-off's capacitance at the median.
EXTRACTOR   ?= openroad
LATE        := $(BUILD)/late
LATE_ODB    := $(ORFS_RESULTS)/5_route.odb
LATE_INPUTS := flow/hold_late.py flow/hold_late_eco.tcl flow/write_views.tcl flow/view_spef.tcl flow/port_reference.tcl \
               $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules \
               scripts/timing_figures.tcl scripts/targets.py $(TIMER_TOOL_HOOKS) $(FUNC_SDC) $(SHIFT_SDC)

$(eval $(call content_stamp,late,$(TRIM_ODB) $(LATE_INPUTS),$(LATE_HOLD_MARGIN) $(LATE_SETUP_GUARD) \
    $(LATE_CELL_DELAY) $(LATE_HOLD_LIMIT) $(LATE_HOLD_PASSES) $(LATE_HOLD_CELL) $(KIT_LEFS) $(EXTRACTOR) \
    $(REFERENCE_SESSION)))

late: $(LATE_ODB)

$(LATE_ODB): $(STAMPS)/late.sha $(REFERENCE_FILES)
	if ! cmp -s $< $(LATE)/inputs.sha; then rm -rf $(LATE) && mkdir -p $(LATE) && cp $< $(LATE)/inputs.sha; fi
	rm -f $(STAMPS)/final.sha
	$(MAKE) --no-print-directory late-passes

# The passes alone, which go on from the last one kept
late-passes: $(REFERENCE_FILES)
	python3 flow/hold_late.py --input $(TRIM_ODB) --output $(LATE_ODB) --work $(LATE) \
	    --layout '$(LATE_LAYOUT_COMMAND)' --session '$(LATE_TIMER_COMMAND)' \
	    --extractor '$(EXTRACTOR) -no_splash -no_init -threads $(THREADS) -exit' \
	    --reference-session '$(REFERENCE_SESSION)' $(foreach corner,SS TT FF,\
	    --reference-liberty '$(corner)=$(call reference_liberty,$(corner))') \
	    --lefs '$(KIT_LEFS)' --platform $(KIT) --timer-hooks '$(abspath $(TIMER_TOOL_HOOKS))' \
	    --liberty 'SS=$(SLOW_LIBERTY)' --liberty 'TT=$(TYPICAL_LIBERTY)' --liberty 'FF=$(FAST_LIBERTY)' \
	    --sdc func=$(FUNC_SDC) --sdc shift=$(SHIFT_SDC) --margin $(LATE_HOLD_MARGIN) --guard $(LATE_SETUP_GUARD) \
	    --delay $(LATE_CELL_DELAY) --floor $(HOLD_FLOOR) --limit $(LATE_HOLD_LIMIT) --passes $(LATE_HOLD_PASSES) \
	    --cell $(LATE_HOLD_CELL) | tee $(LATE)/late_hold.log
	cat $(LATE)/late_hold.rpt

# The router check of a pass must count the planted short's report, three
# lines, as one violation, and must stop on a line that it cannot read.
LATE_ROUTER_COUNT = python3 -c 'import sys; sys.path.insert(0, "flow"); import hold_late; \
                    print(hold_late.router_violations(sys.argv[1]))'

test-late-router:
	mkdir -p $(CHECKS)/bad
	test "$$($(LATE_ROUTER_COUNT) tests/cases/late_router_short.rpt)" = 1
	! $(LATE_ROUTER_COUNT) tests/cases/late_router_bad.rpt > $(CHECKS)/bad/late_router.log 2>&1
	grep -q 'late_router_bad.rpt line 4: unparsed line of the router check' $(CHECKS)/bad/late_router.log
	echo "the router check counted the short once and stopped on the unread line as it should"

# ------------------------------------------------------------------------------
# Final database, DEF, netlist and GDS for sign-off
# ------------------------------------------------------------------------------

ROUTE_FILES := $(GRT_FILES) 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc
FINAL_ODB   := $(ORFS_RESULTS)/6_final.odb
FINAL_DEF   := $(BUILD)/final/$(DESIGN).def
FINAL_GDS   := $(BUILD)/final/$(DESIGN).gds

$(eval $(call content_stamp,final,$(LATE_ODB) flow/final_prepare.tcl,))

final: $(FINAL_DEF) $(FINAL_GDS)

$(FINAL_DEF) $(FINAL_GDS) &: $(STAMPS)/final.sha
	mkdir -p $(BUILD)/final
	rm -f $(ORFS_RESULTS)/6_* $(ORFS_LOGS)/6_*
	$(call run_flow,finish,$(ROUTE_FILES))
	$(call run_layout,flow/write_views.tcl,$(BUILD)/final/write_views.log,\
	    VIEW_ODB=$(FINAL_ODB) VIEW_DEF=$(FINAL_DEF) VIEW_VERILOG=$(BUILD)/final/$(DESIGN).v)
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL_GDS)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Every view is made from the final DEF and GDS that sign-off reads, in a
# session of its own. The files take the level's name, so that the two
# configurations' views differ; the cell in each is bijapur_gfp.

VIEWS          := $(BUILD)/views
VIEW_LOGS      := $(VIEWS)/logs
VIEW_CORNERS   := SS TT FF
VIEW_GDS       := $(VIEWS)/$(LEVEL).gds
VIEW_LEF       := $(VIEWS)/$(LEVEL).lef
VIEW_NETLIST   := $(VIEWS)/$(LEVEL).v
VIEW_SPEF      := $(VIEWS)/$(LEVEL).spef
VIEW_MODELS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL)_func_$(corner).lib)
VIEW_SS_MODEL  := $(VIEWS)/$(LEVEL)_func_SS.lib
VIEW_TT_MODEL  := $(VIEWS)/$(LEVEL)_func_TT.lib
VIEW_FF_MODEL  := $(VIEWS)/$(LEVEL)_func_FF.lib
VIEW_SESSIONS  := $(foreach mode,func shift,$(addprefix $(mode)_,$(VIEW_CORNERS)))
VIEW_SDCS      := $(foreach session,$(VIEW_SESSIONS),$(VIEWS)/$(LEVEL)_$(session).sdc)
VIEW_SCAN      := $(VIEWS)/$(LEVEL)_scan.txt
VIEW_FILES     := $(VIEW_GDS) $(VIEW_LEF) $(VIEW_MODELS) $(VIEW_NETLIST) $(VIEW_SPEF) $(VIEW_SDCS) $(VIEW_SCAN)

# $(1) session, as MODE_CORNER
session_mode    = $(firstword $(subst _, ,$(1)))
session_corner  = $(lastword $(subst _, ,$(1)))
view_sdc        = $(VIEWS)/$(LEVEL)_$(1).sdc
view_references = $(VIEW_LOGS)/references_$(1).txt

# $(1) script, $(2) log, then KEY=value settings
view_session = $(call run_layout,$(1),$(2),VIEW_LEFS='$(KIT_LEFS)' VIEW_DEF=$(FINAL_DEF) PLATFORM_DIR=$(KIT) $(3))

views: $(VIEWS)/read_back.log
	@stat -c '%12s  %n' $(VIEW_FILES)

$(eval $(call content_stamp,views-gds,$(FINAL_GDS),))

$(VIEW_GDS): $(STAMPS)/views-gds.sha
	mkdir -p $(VIEW_LOGS)
	cp $(FINAL_GDS) $@

$(eval $(call content_stamp,views-lef,$(FINAL_DEF) flow/view_abstract.tcl,$(KIT_LEFS)))

$(VIEW_LEF): $(STAMPS)/views-lef.sha
	mkdir -p $(VIEW_LOGS)
	$(call view_session,flow/view_abstract.tcl,$(VIEW_LOGS)/abstract.log,VIEW_OUT=$@)

$(eval $(call content_stamp,views-netlist,$(FINAL_DEF) flow/view_netlist.tcl,$(KIT_LEFS)))

$(VIEW_NETLIST): $(STAMPS)/views-netlist.sha
	mkdir -p $(VIEW_LOGS)
	$(call view_session,flow/view_netlist.tcl,$(VIEW_LOGS)/netlist.log,VIEW_OUT=$@)

# The SPEF view comes from the extractor of the late hold stage's passes.
$(eval $(call content_stamp,views-spef,$(FINAL_DEF) flow/view_spef.tcl $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules,\
    $(KIT_LEFS) $(EXTRACTOR)))

$(VIEW_SPEF): $(STAMPS)/views-spef.sha
	mkdir -p $(VIEW_LOGS)
	env VIEW_LEFS='$(KIT_LEFS)' VIEW_DEF=$(FINAL_DEF) PLATFORM_DIR=$(KIT) VIEW_OUT=$@ \
	    $(EXTRACTOR) -no_splash -no_init -threads $(THREADS) -exit flow/view_spef.tcl > $(VIEW_LOGS)/spef.log 2>&1 \
	    || { tail -40 $(VIEW_LOGS)/spef.log; exit 1; }
	grep -q '^\*D_NET' $@ || { echo "spef view: $@ holds no net"; exit 1; }

# Port budgets count from the reference registers that sign-off's timer picks
# on the final DEF and the SPEF view, one mode and corner to a session, with
# the clock gates read as sign-off reads them. The pick differs between SS, TT
# and FF, so each corner has constraints of its own.
$(foreach session,$(VIEW_SESSIONS),$(eval $(call content_stamp,views-references-$(session),$(FINAL_DEF) $(VIEW_SPEF) \
    flow/port_reference.tcl $(REFERENCE_FILES) constraints/$(DESIGN)_$(call session_mode,$(session)).sdc,\
    $(KIT_LEFS) $(REFERENCE_SESSION))))

$(VIEW_LOGS)/references_%.txt: $(STAMPS)/views-references-%.sha
	mkdir -p $(VIEW_LOGS)
	env REFERENCE_LIBERTY='$(call reference_liberty,$(call session_corner,$*))' REFERENCE_LEFS='$(KIT_LEFS)' \
	    REFERENCE_DEF=$(FINAL_DEF) REFERENCE_SPEF=$(VIEW_SPEF) REFERENCE_SDC=constraints/$(DESIGN)_$(call session_mode,$*).sdc \
	    REFERENCE_OUT=$@.tmp $(REFERENCE_SESSION) flow/port_reference.tcl > $(VIEW_LOGS)/references_$*.log 2>&1 \
	    || { tail -20 $(VIEW_LOGS)/references_$*.log; exit 1; }
	mv $@.tmp $@

# The timing models are written from the functional constraints without
# set_driving_cell, whose delay would count into every arc of the model. Each
# corner has a session of its own, with that corner's Liberty alone, because a
# session with several corners gives the fast model the slow clock-to-output.
$(foreach corner,$(VIEW_CORNERS),$(eval $(call content_stamp,views-func-$(corner),$(FINAL_DEF) $(VIEW_SPEF) \
    flow/view_timing.tcl $(VIEW_TOOL_HOOKS) $(FUNC_SDC) $(call view_references,func_$(corner)),\
    $(call corner_liberty,$(corner)))))

$(VIEWS)/$(LEVEL)_func_%.lib: $(STAMPS)/views-func-%.sha
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEW_LOGS)/func_model_$*.sdc
	$(call view_session,flow/view_timing.tcl,$(VIEW_LOGS)/model_$*.log,VIEW_LIBERTY='$(call corner_liberty,$*)' \
	    VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(VIEW_LOGS)/func_model_$*.sdc VIEW_MODE=func VIEW_CORNER=$* \
	    VIEW_REFERENCES=$(call view_references,func_$*) VIEW_MODEL_OUT=$@)

# Each mode's constraints at each corner as the timer writes them once the
# trees are built, with the reasons of the source file.
$(foreach session,$(VIEW_SESSIONS),$(eval $(call content_stamp,views-$(session)-sdc,$(FINAL_DEF) $(VIEW_SPEF) \
    flow/view_timing.tcl $(VIEW_TOOL_HOOKS) scripts/sdc_reasons.py constraints/$(DESIGN)_$(call session_mode,$(session)).sdc \
    $(call view_references,$(session)),$(call corner_liberty,$(call session_corner,$(session))))))

$(VIEWS)/$(LEVEL)_%.sdc: $(STAMPS)/views-%-sdc.sha
	$(call view_session,flow/view_timing.tcl,$(VIEW_LOGS)/sdc_$*.log,\
	    VIEW_LIBERTY='$(call corner_liberty,$(call session_corner,$*))' VIEW_SPEF=$(VIEW_SPEF) \
	    VIEW_SDC=constraints/$(DESIGN)_$(call session_mode,$*).sdc VIEW_MODE=$(call session_mode,$*) \
	    VIEW_CORNER=$(call session_corner,$*) VIEW_REFERENCES=$(call view_references,$*) VIEW_SDC_OUT=$(VIEW_LOGS)/$*.sdc)
	python3 scripts/sdc_reasons.py --written $(VIEW_LOGS)/$*.sdc --source constraints/$(DESIGN)_$(call session_mode,$*).sdc \
	    --title "$(LEVEL)_$*.sdc : $(call session_mode,$*) mode of the routed block at $(call session_corner,$*), with propagated clocks" \
	    --out $@

$(eval $(call content_stamp,views-scan,$(VIEW_NETLIST) scripts/scan_shift.py scripts/cell_models.py $(SHIFT_SDC),\
    $(SLOW_LIBERTY)))

$(VIEW_SCAN): $(STAMPS)/views-scan.sha
	python3 scripts/scan_shift.py describe --netlist $(VIEW_NETLIST) --top $(DESIGN) \
	    $(addprefix --liberty ,$(SLOW_LIBERTY)) --sdc $(SHIFT_SDC) --out $@

# ------------------------------------------------------------------------------
# Read-back of the views
# ------------------------------------------------------------------------------

# Outputs that a reset port holds low from its assertion, before any clock
# edge (interface specification, sections 2.1 and 2.2).
RESET_ARCS := pkt_rst_n:ing_tready core_rst_n:ing_tready odu_rst_n:egr_data_valid core_rst_n:egr_data_valid

# $(1) log, $(2) LEF, $(3) timing models
read_abstract = $(call run_layout,flow/read_abstract.tcl,$(1),READ_LEFS='$(KIT_LEFS)' READ_DEF=$(FINAL_DEF) \
                READ_LEF=$(2) READ_MODELS='$(3)' READ_RESET_ARCS='$(RESET_ARCS)')

# $(1) log, $(2) netlist, $(3) SPEF, $(4) session, $(5) SDC
read_design = $(call run_layout,flow/read_design.tcl,$(1),READ_LEFS='$(KIT_LEFS)' \
              READ_LIBERTY='$(call corner_liberty,$(call session_corner,$(4)))' READ_DESIGN=$(DESIGN) READ_NETLIST=$(2) \
              READ_SPEF=$(3) READ_SDC=$(5) READ_EXPECT=$(VIEW_LOGS)/$(4).sdc.expect)

# $(1) log, $(2) SDC, $(3) reference file
read_references = python3 scripts/view_references.py --sdc $(2) --references $(3) > $(1) || { cat $(1); exit 1; }

# $(1) session
define read_session
	$(call read_design,$(VIEW_LOGS)/read_$(1).log,$(VIEW_NETLIST),$(VIEW_SPEF),$(1),$(call view_sdc,$(1)))
	$(call read_references,$(VIEW_LOGS)/read_references_$(1).log,$(call view_sdc,$(1)),$(call view_references,$(1)))

endef

# $(1) log, then CORNER=model pairs
read_models = python3 flow/read_models.py $(addprefix --model ,$(2)) > $(1)

READ_LOGS := $(addprefix $(VIEW_LOGS)/read_,abstract.log models.log $(foreach session,$(VIEW_SESSIONS),\
             $(session).log references_$(session).log) gds.log)

$(VIEWS)/read_back.log: $(VIEW_FILES) flow/read_abstract.tcl flow/read_models.py flow/read_design.tcl flow/read_gds.py \
        scripts/view_references.py $(VIEW_TOOL_HOOKS)
	$(call read_abstract,$(VIEW_LOGS)/read_abstract.log,$(VIEW_LEF),$(VIEW_MODELS))
	$(call read_models,$(VIEW_LOGS)/read_models.log,$(join $(addsuffix =,$(VIEW_CORNERS)),$(VIEW_MODELS))) \
	    || { cat $(VIEW_LOGS)/read_models.log; exit 1; }
	$(foreach session,$(VIEW_SESSIONS),$(call read_session,$(session)))
	python3 flow/read_gds.py --gds $(VIEW_GDS) --top $(DESIGN) > $(VIEW_LOGS)/read_gds.log \
	    || { cat $(VIEW_LOGS)/read_gds.log; exit 1; }
	grep -h '^read back:' $(READ_LOGS) > $@
	cat $@

# The read-back must fail on a view cut short. Each view in turn is cut to
# half its size and read back in place of the good one, and the error must
# name that file. The reasons script must fail on a source without comments.
BAD_VIEWS := $(VIEWS)/bad
BAD_SDC   := $(call view_sdc,func_SS)
BAD_CUTS  := $(VIEW_GDS) $(VIEW_LEF) $(firstword $(VIEW_MODELS)) $(VIEW_NETLIST) $(VIEW_SPEF) $(BAD_SDC)
bad_view   = $(BAD_VIEWS)/$(notdir $(1))

# $(1) view, $(2) log, $(3) command that must fail
define expect_failure
	! ( $(3) ) > /dev/null
	grep -m1 -E '(ERROR|Error|FAIL).*$(notdir $(1))' $(2) | sed 's|^|$(notdir $(1)): |'
endef

test-views: $(VIEWS)/read_back.log
	mkdir -p $(BAD_VIEWS)
	for view in $(BAD_CUTS); do head -c $$(( $$(stat -c %s $$view) / 2 )) $$view > $(BAD_VIEWS)/$$(basename $$view); done
	$(call expect_failure,$(VIEW_LEF),$(BAD_VIEWS)/lef.log,\
	    $(call read_abstract,$(BAD_VIEWS)/lef.log,$(call bad_view,$(VIEW_LEF)),$(VIEW_MODELS)))
	$(call expect_failure,$(firstword $(VIEW_MODELS)),$(BAD_VIEWS)/lib.log,\
	    $(call read_abstract,$(BAD_VIEWS)/lib.log,$(VIEW_LEF),$(call bad_view,$(firstword $(VIEW_MODELS)))))
	$(call expect_failure,$(VIEW_NETLIST),$(BAD_VIEWS)/netlist.log,\
	    $(call read_design,$(BAD_VIEWS)/netlist.log,$(call bad_view,$(VIEW_NETLIST)),$(VIEW_SPEF),func_SS,$(BAD_SDC)))
	$(call expect_failure,$(VIEW_SPEF),$(BAD_VIEWS)/spef.log,\
	    $(call read_design,$(BAD_VIEWS)/spef.log,$(VIEW_NETLIST),$(call bad_view,$(VIEW_SPEF)),func_SS,$(BAD_SDC)))
	$(call expect_failure,$(BAD_SDC),$(BAD_VIEWS)/sdc.log,\
	    $(call read_design,$(BAD_VIEWS)/sdc.log,$(VIEW_NETLIST),$(VIEW_SPEF),func_SS,$(call bad_view,$(BAD_SDC))))
	$(call expect_failure,$(VIEW_GDS),$(BAD_VIEWS)/gds.log,\
	    python3 flow/read_gds.py --gds $(call bad_view,$(VIEW_GDS)) --top $(DESIGN) > $(BAD_VIEWS)/gds.log)
	cp $(VIEW_SS_MODEL) $(call bad_view,$(VIEW_FF_MODEL))
	$(call expect_failure,$(VIEW_FF_MODEL),$(BAD_VIEWS)/models.log,\
	    $(call read_models,$(BAD_VIEWS)/models.log,SS=$(VIEW_SS_MODEL) TT=$(VIEW_TT_MODEL) FF=$(call bad_view,$(VIEW_FF_MODEL))))
	mkdir -p $(BAD_VIEWS)/scaled
	awk '!scaled && /^\*D_NET/ { $$3 = $$3 * 1.17; scaled = 1 } { print }' $(VIEW_SPEF) > $(BAD_VIEWS)/scaled/$(notdir $(VIEW_SPEF))
	$(call expect_failure,$(VIEW_SPEF),$(BAD_VIEWS)/spef_match.log,\
	    python3 scripts/compare_spef.py --view $(BAD_VIEWS)/scaled/$(notdir $(VIEW_SPEF)) --reference $(VIEW_SPEF) \
	    > $(BAD_VIEWS)/spef_match.log)
	sed '/^#/d' $(FUNC_SDC) > $(BAD_VIEWS)/func_source.sdc
	$(call expect_failure,no reason,$(BAD_VIEWS)/reasons.log,\
	    python3 scripts/sdc_reasons.py --written $(VIEW_LOGS)/func_SS.sdc --source $(BAD_VIEWS)/func_source.sdc \
	    --title bad --out $(BAD_VIEWS)/func_reasons.sdc > $(BAD_VIEWS)/reasons.log)
	awk 'NR == 1 { $$3 = "u_planted_register/CLK" } { print }' $(call view_references,func_SS) > $(BAD_VIEWS)/references_func_SS.txt
	$(call expect_failure,$(BAD_SDC),$(BAD_VIEWS)/references.log,\
	    $(call read_references,$(BAD_VIEWS)/references.log,$(BAD_SDC),$(BAD_VIEWS)/references_func_SS.txt))
	for case in unparsed unused; do \
	    ( $(call view_session,flow/view_timing.tcl,$(BAD_VIEWS)/timing_$$case.log,VIEW_LIBERTY='$(SLOW_LIBERTY)' \
	        VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(SHIFT_SDC) VIEW_MODE=shift VIEW_CORNER=SS \
	        VIEW_REFERENCES=tests/cases/port_reference_$$case.txt VIEW_SDC_OUT=$(BAD_VIEWS)/timing_$$case.sdc) ) > /dev/null 2>&1 \
	        && { echo "the view session passed the reference file port_reference_$$case.txt"; exit 1; } || true; \
	done
	grep -m1 'view timing: unparsed line in .*port_reference_unparsed.txt: reference scan_clk' $(BAD_VIEWS)/timing_unparsed.log
	grep -m1 "view timing: the constraints never counted from sign-off's reference register of core_clk" \
	    $(BAD_VIEWS)/timing_unused.log
	echo "the read-back failed on every view cut short, on a slow model in place of the fast one and on constraints" \
	    "whose port budgets count from another register than sign-off's, the SPEF comparison on one net changed," \
	    "the reasons script on a source without comments, and the view session on reference files that it cannot use"

# The SPEF view against the parasitics of every corner of the last sign-off
# run, which must have judged the same final layout.
SIGNOFF_PARASITICS := $(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_OUT)/parasitics/$(corner).spef)

check-spef-view: $(VIEW_SPEF)
	python3 scripts/compare_spef.py --view $(VIEW_SPEF) $(addprefix --reference ,$(SIGNOFF_PARASITICS))

# The slack of every endpoint, timed on the delivered netlist, SPEF and
# constraints of each mode and corner, against sign-off's own of the same
# layout. Another SPEF and hooks can be given to time an earlier extraction
# the same way.
VIEW_CORRELATION_SPEF  ?= $(VIEW_SPEF)
VIEW_CORRELATION_HOOKS ?= $(VIEW_TOOL_HOOKS)
VIEW_CORRELATION_OUT   ?= $(VIEWS)/correlation

# $(1) session
define view_slack
	$(call run_layout,scripts/view_slack.tcl,$(VIEW_CORRELATION_OUT)/$(1).log,\
	    SLACK_TOOL_HOOKS='$(VIEW_CORRELATION_HOOKS)' SLACK_LEFS='$(KIT_LEFS)' \
	    SLACK_LIBERTY='$(call corner_liberty,$(call session_corner,$(1)))' SLACK_DESIGN=$(DESIGN) \
	    SLACK_NETLIST=$(VIEW_NETLIST) SLACK_SPEF=$(VIEW_CORRELATION_SPEF) SLACK_SDC=$(call view_sdc,$(1)) \
	    SLACK_MODE=$(call session_mode,$(1)) SLACK_CORNER=$(call session_corner,$(1)) SLACK_OUT=$(VIEW_CORRELATION_OUT)/$(1).txt)

endef

view-correlation: $(VIEW_NETLIST) $(VIEW_CORRELATION_SPEF) $(VIEW_SDCS) scripts/view_slack.tcl scripts/view_correlation.py
	mkdir -p $(VIEW_CORRELATION_OUT)
	$(foreach session,$(VIEW_SESSIONS),$(call view_slack,$(session)))
	python3 scripts/view_correlation.py --signoff $(SIGNOFF_OUT)/timing --slack $(VIEW_CORRELATION_OUT) \
	    $(addprefix --session ,$(VIEW_SESSIONS)) | tee $(VIEW_CORRELATION_OUT)/correlation.txt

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

# Every port delay that the flow writes after the trees counts from a
# reference pin near its clock's mean arrival.
TREE_SDC := $(addprefix $(ORFS_RESULTS)/,4_cts.sdc 5_1_grt.sdc 5_route.sdc 6_final.sdc)

port-delays: $(FINAL_DEF)
	python3 scripts/check_port_delays.py $(TREE_SDC)

# The layer file must stop a session that has read no Liberty, in which the
# platform's vias would come out at a thousandth of their resistance.
test-layer-rc:
	mkdir -p $(BUILD)
	env PLATFORM_DIR=$(KIT) $(LAYOUT) -exit -no_init flow/layer_rc.tcl > $(BUILD)/layer_rc_bad.log 2>&1 \
	    && { echo "the layer file ran without Liberty"; exit 1; } || true
	grep -q "layer rc: the session's resistance unit is 1.0 ohm, not the kilo-ohm" $(BUILD)/layer_rc_bad.log
	echo "the layer file stopped the session without Liberty as it should"

# The port delay check must fail on delays that count from the ideal edge.
test-port-delays:
	mkdir -p $(BUILD)
	python3 scripts/check_port_delays.py tests/cases/port_delays_bad.sdc > $(BUILD)/port_delays_bad.log 2>&1 \
	    && { echo "the port delay check passed stale delays"; exit 1; } || true
	grep -q 'port delays: FAIL .*scan_in.0. (scan_clk, min) counts from the ideal clock edge' $(BUILD)/port_delays_bad.log
	grep -q 'port delays: FAIL .*unparsed line' $(BUILD)/port_delays_bad.log
	echo "the port delay check failed on the stale delays as it should"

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
	    --config flow/config.mk $(addprefix --lef ,$(KIT_LEFS)) $(if $(LEVEL_OUTLINE),--outline $(LEVEL_OUTLINE)) \
	    --pending signoff/pending

# The floorplan check must fail on a layout that breaks its rules, also with
# the utilization listed open, where the other rules still fail.
test-check-floorplan:
	mkdir -p $(BUILD)
	python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan_bad.def \
	    --placed tests/cases/floorplan_bad.def --config flow/config.mk $(addprefix --lef ,$(KIT_LEFS)) \
	    --outline 198.288 165.240 > $(BUILD)/check_floorplan_bad.log 2>&1 && { echo "check passed a bad floorplan"; exit 1; } || true
	for rule in outline utilization keep-out pins orientation chains; do \
	    grep -q "FAIL $$rule" $(BUILD)/check_floorplan_bad.log || { echo "no $$rule failure seen"; exit 1; }; \
	done
	echo 'target_utilization  listed for the test' > $(BUILD)/check_floorplan_pending
	python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan_bad.def \
	    --placed tests/cases/floorplan_bad.def --config flow/config.mk $(addprefix --lef ,$(KIT_LEFS)) \
	    --outline 198.288 165.240 --pending $(BUILD)/check_floorplan_pending > $(BUILD)/check_floorplan_listed.log 2>&1 \
	    && { echo "check passed a bad floorplan with the utilization listed"; exit 1; } || true
	grep -q "OPEN utilization: .*listed in the pending list as target_utilization" $(BUILD)/check_floorplan_listed.log
	! grep -q "FAIL utilization" $(BUILD)/check_floorplan_listed.log
	for rule in outline keep-out pins orientation chains; do \
	    grep -q "FAIL $$rule" $(BUILD)/check_floorplan_listed.log || { echo "no $$rule failure seen when listed"; exit 1; }; \
	done
	echo "check_floorplan failed on the bad floorplan as it should"

# The chains rule again on the final layout, whose chain nets pass through
# hold-repair buffers and whose flops hang on the built clock trees.
CHAINS_DEF ?= $(FINAL_DEF)

check-chains-final:
	@test -f $(CHAINS_DEF) || { echo "check-chains-final: no final layout $(CHAINS_DEF)"; exit 1; }
	python3 scripts/check_floorplan.py --final $(CHAINS_DEF) $(addprefix --lef ,$(KIT_LEFS))

# The bad final layout changes tree behind hold buffers without a lockup
# latch, clocks a lockup latch from the wrong tree and holds an unbalanced
# chain. Each failure must be listed exactly once, and no other.
CHAINS_BAD_LOG := $(BUILD)/check_chains_final_bad.log

test-check-chains-final:
	mkdir -p $(BUILD)
	python3 scripts/check_floorplan.py --final tests/cases/chains_final_bad.def $(addprefix --lef ,$(KIT_LEFS)) \
	    > $(CHAINS_BAD_LOG) 2>&1 && { echo "check passed bad final chains"; exit 1; } || true
	for failure in 'chain 3 changes clock at flop_3_1 without a lockup latch' \
	        'chain 9 has lockup latch scan_lockup_9_0 on pkt_clk, the flop before it on core_clk' \
	        'chain 5 holds 4 flops against 2 in chain 0'; do \
	    test "$$(grep -cxF "    $$failure" $(CHAINS_BAD_LOG))" = 1 || { echo "failure '$$failure' not seen once"; exit 1; }; \
	done
	grep -q '^FAIL chains: .* and 2 more$$' $(CHAINS_BAD_LOG) || { echo "other chain failures seen"; exit 1; }
	grep -q '^info chains: 10 of 18 hops' $(CHAINS_BAD_LOG) || { echo "shared clock buffers miscounted"; exit 1; }
	echo "the chains check failed on the bad final layout as it should"

# Surviving mutants held to be equivalent, each proved equal to the RTL, and
# the controls that must be refused, at the level's client count. The proofs
# take about an hour, so this target runs by hand outside CI, after a mutants
# check that leaves survivors. PROOFS names some entries.
PROOFS ?=

mutant-proofs:
	$(call run_mutant_proofs,$(BUILD)/mutant_proofs,$(PROOFS))

# The two control mutants that the proofs above leave open. An invariant of
# the original is proved by induction with every reset free, then assumed of
# the original copy in the mutant's comparison; a false invariant and a
# control that differs in the same state must both be refused. Each job is
# held to INVARIANT_BUDGET seconds, and they run one after another.
INVARIANT_PROOFS  ?=
INVARIANT_THREADS ?= 3
INVARIANT_BUDGET  ?= 1800

invariant-proofs:
	python3 scripts/invariant_proofs.py --build $(BUILD)/invariant_proofs --threads $(INVARIANT_THREADS) \
	    --budget $(INVARIANT_BUDGET) --clients $(NUM_CLIENTS) $(INVARIANT_PROOFS)

# Third attempt at the same two mutants: the original and the mutant side by
# side, every register bit claimed equal but those that the harness relates
# as the original's invariant allows, and the outputs equal. A false relation
# and a control whose difference reaches a port must be refused. Only the
# expected verdict within RELATIONAL_BUDGET seconds passes a job.
RELATIONAL_PROOFS  ?=
RELATIONAL_THREADS ?= 3
RELATIONAL_BUDGET  ?= 1200

relational-proofs:
	python3 scripts/relational_proofs.py --build $(BUILD)/relational_proofs --threads $(RELATIONAL_THREADS) \
	    --budget $(RELATIONAL_BUDGET) --clients $(NUM_CLIENTS) $(RELATIONAL_PROOFS)

# A proof cut short by its budget must fail the target, not pass
test-relational-proofs:
	mkdir -p $(BUILD)
	python3 scripts/relational_proofs.py --build $(BUILD)/relational_proofs_test --threads $(RELATIONAL_THREADS) \
	    --budget 20 --clients $(NUM_CLIENTS) relation_packet_buffer_1169 > $(BUILD)/relational_proofs_test.log 2>&1 \
	    && { echo "relational proofs passed a proof cut short"; exit 1; } || true
	grep -q '^  TIMEOUT (expected PASS) in [0-9]* s, NOT PROVED$$' $(BUILD)/relational_proofs_test.log \
	    || { echo "no NOT PROVED line for the cut proof"; exit 1; }
	echo "relational proofs failed on a proof cut short as they should"

# The placed netlist against the RTL as written, with scan held off.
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
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench$(if $(filter-out bijapur_gfp,$(LEVEL)),-$(LEVEL))

CI_STEPS := versions bench bench-directed test-bench-directed bench-clients test-bench-clients test-bench-held-cut \
            test-bench-backlog-probe test-bench-held-cut-probe test-bench-backlog-rate \
            place check-flow test-check-flow equivalence early check-floorplan test-check-floorplan test-port-delays \
            test-check-chains-final test-layer-rc test-port-reference test-triage test-targets test-correlation \
            test-late-router

# The twelve-client configuration through placement, as LEVEL:step.
CI_LEVEL_STEPS := $(addprefix bijapur_gfp_c12:,bench place check-flow equivalence early check-floorplan)

# Two streams run side by side, one for each configuration: CI_STEPS at
# eight clients and CI_LEVEL_STEPS at twelve. Each stream has a fixed thread
# count, passed to every step as THREADS and CHECK_THREADS, and keeps its own
# log in $(CI_LOGS). Its steps run in turn, each printed with its time, and it
# stops at the first that fails. CI fails when either stream fails.
CI_THREADS       ?= 7
CI_LEVEL_THREADS ?= 7
CI_LOGS          ?= build/ci

# Each stream is pinned to cores of its own, because sign-off starts a
# compile of up to four threads whenever one of its cores is free, which can
# take a run past its -j. The streams' thread counts must fit the cores that
# CI may use.
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@cores=($$(python3 -c 'import os; print(*sorted(os.sched_getaffinity(0)))')); \
	eight_threads=$(CI_THREADS); twelve_threads=$(CI_LEVEL_THREADS); \
	if [ $${#cores[@]} -lt $$(( eight_threads + twelve_threads )) ]; then \
	    eight_threads=$$(( $${#cores[@]} / 2 > 0 ? $${#cores[@]} / 2 : 1 )); twelve_threads=$$eight_threads; \
	    test $${#cores[@]} -ge 2 || { echo "ci: the streams need two cores, $${#cores[@]} is given"; exit 1; }; \
	    echo "ci: $${#cores[@]} cores are given, so each stream runs on $$eight_threads"; \
	fi; \
	eight_cores=$$(IFS=,; echo "$${cores[*]:0:$$eight_threads}"); \
	twelve_cores=$$(IFS=,; echo "$${cores[*]:$$eight_threads:$$twelve_threads}"); \
	\
	stream() { \
	    level=$$1; threads=$$2; pinned=$$3; shift 3; \
	    log=$(CI_LOGS)/$$level.log; begin=$$(date +%s); \
	    echo "ci: stream $$level on $$threads threads, cores $$pinned" | tee -a $$log; \
	    for step in "$$@"; do \
	        start=$$(date +%s); target=$$step; step_level=$$level; \
	        case $$step in *:*) step_level=$${step%%:*}; target=$${step#*:} ;; esac; \
	        if ! taskset -c $$pinned $(MAKE) --no-print-directory LEVEL=$$step_level THREADS=$$threads \
	                CHECK_THREADS=$$threads $$target >> $$log 2>&1; then \
	            tail -40 $$log | sed "s|^|$$step: |"; \
	            echo "ci: $$step FAILED after $$(( $$(date +%s) - start )) s" | tee -a $$log; \
	            echo "ci: stream $$level FAILED after $$(( $$(date +%s) - begin )) s" | tee -a $$log; \
	            return 1; \
	        fi; \
	        echo "ci: $$step passed in $$(( $$(date +%s) - start )) s" | tee -a $$log; \
	    done; \
	    echo "ci: stream $$level passed in $$(( $$(date +%s) - begin )) s" | tee -a $$log; \
	}; \
	\
	begin=$$(date +%s); \
	stream bijapur_gfp $$eight_threads $$eight_cores $(CI_STEPS) & eight=$$!; \
	stream bijapur_gfp_c12 $$twelve_threads $$twelve_cores $(CI_LEVEL_STEPS) & twelve=$$!; \
	status=0; \
	wait $$eight || status=1; \
	wait $$twelve || status=1; \
	\
	for level in bijapur_gfp bijapur_gfp_c12; do \
	    echo "------------------------------------------------------------------------------"; \
	    echo "ci: log of the stream $$level, $(CI_LOGS)/$$level.log"; \
	    echo "------------------------------------------------------------------------------"; \
	    cat $(CI_LOGS)/$$level.log; \
	done; \
	echo "------------------------------------------------------------------------------"; \
	grep -h '^ci: ' $(CI_LOGS)/bijapur_gfp.log $(CI_LOGS)/bijapur_gfp_c12.log; \
	passed=$$(cat $(CI_LOGS)/*.log | grep -c '^ci: [^ ]* passed in [0-9]* s$$' || true); \
	failed=$$(cat $(CI_LOGS)/*.log | grep -c '^ci: [^ ]* FAILED after [0-9]* s$$' || true); \
	skipped=$$(( $(words $(CI_STEPS) $(CI_LEVEL_STEPS)) - passed - failed )); \
	if [ $$status = 0 ]; then echo "ci: both streams passed in $$(( $$(date +%s) - begin )) s"; \
	else echo "ci: FAILED after $$(( $$(date +%s) - begin )) s"; fi; \
	echo "ci: $$passed passed, $$failed failed, $$skipped skipped"; \
	exit $$status

# ------------------------------------------------------------------------------
# Test of CI
# ------------------------------------------------------------------------------
# Two short streams of cheap steps on three threads each, run by hand. They
# must pass, and with a failing twelve-client step planted in the middle of
# the second, CI must fail while the eight-client stream passes, and the
# twelve-client stream must stop at the planted step. The eight-client
# stream is the longer, so that it ends after the failed stream.
.PHONY: test-ci ci-planted-failure

CI_TEST        := build/ci_test
CI_TEST_EIGHT  := versions test-port-delays test-check-chains-final test-targets test-correlation
CI_TEST_TWELVE := bijapur_gfp_c12:test-check-floorplan bijapur_gfp_c12:test-triage
CI_TEST_ARGS    = CI_THREADS=3 CI_LEVEL_THREADS=3 CI_STEPS='$(CI_TEST_EIGHT)'

# The floorplan check at the level's outline on the bad layout, which fails.
ci-planted-failure:
	python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan_bad.def \
	    --placed tests/cases/floorplan_bad.def --config flow/config.mk $(addprefix --lef ,$(KIT_LEFS)) \
	    --outline $(LEVEL_OUTLINE)

test-ci:
	rm -rf $(CI_TEST) && mkdir -p $(CI_TEST)
	$(MAKE) --no-print-directory ci $(CI_TEST_ARGS) CI_LEVEL_STEPS='$(CI_TEST_TWELVE)' CI_LOGS=$(CI_TEST)/pass \
	    > $(CI_TEST)/pass.log 2>&1 || { cat $(CI_TEST)/pass.log; echo "CI failed on the short streams"; exit 1; }
	grep -q '^ci: both streams passed in [0-9]* s$$' $(CI_TEST)/pass.log
	grep -q '^ci: 7 passed, 0 failed, 0 skipped$$' $(CI_TEST)/pass.log
	$(MAKE) --no-print-directory ci $(CI_TEST_ARGS) CI_LOGS=$(CI_TEST)/planted \
	    CI_LEVEL_STEPS='$(word 1,$(CI_TEST_TWELVE)) bijapur_gfp_c12:ci-planted-failure $(word 2,$(CI_TEST_TWELVE))' \
	    > $(CI_TEST)/planted.log 2>&1 && { cat $(CI_TEST)/planted.log; echo "CI passed a failing twelve-client step"; exit 1; } || true
	grep -q '^ci: stream bijapur_gfp passed in [0-9]* s$$' $(CI_TEST)/planted.log
	grep -q '^ci: bijapur_gfp_c12:ci-planted-failure FAILED after [0-9]* s$$' $(CI_TEST)/planted.log
	grep -q '^ci: stream bijapur_gfp_c12 FAILED after [0-9]* s$$' $(CI_TEST)/planted.log
	! grep -q '^ci: $(word 2,$(CI_TEST_TWELVE)) passed' $(CI_TEST)/planted.log
	grep -q '^ci: 6 passed, 1 failed, 1 skipped$$' $(CI_TEST)/planted.log
	test $$(grep -n -m1 '^ci: stream bijapur_gfp_c12 FAILED' $(CI_TEST)/planted.log | cut -d: -f1) \
	    -lt $$(grep -n -m1 '^ci: stream bijapur_gfp passed' $(CI_TEST)/planted.log | cut -d: -f1) \
	    || { echo "the eight-client stream ended first"; exit 1; }
	grep '^ci: ' $(CI_TEST)/planted.log | tail -14
	echo "CI failed on the planted twelve-client step as it should"

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------

# The layout to GDS, the sign-off command with every check, then the
# project's own scripts and the hand-off views, whose SPEF must be sign-off's
# extraction. Every step runs whatever the others give, and the target fails
# if any of them fails; each miss stands in signoff/pending.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, the figures that later runs
# are held to.
SIGNOFF_ARGS ?=

signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-scripts || status=1; \
	$(MAKE) --no-print-directory views || { echo "signoff: views FAILED"; status=1; }; \
	$(MAKE) --no-print-directory check-spef-view || { echo "signoff: check-spef-view FAILED"; status=1; }; \
	exit $$status

# The project's own scripts in turn, each logged in $(STEP_LOGS) with a last
# line that gives its make status, and then the targets, which read those
# logs. Every step runs whatever the others give.
SIGNOFF_OWN := port-delays scan-shift four-state power-shift triage bench-directed check-chains-final

own-scripts:
	rm -rf $(STEP_LOGS) && mkdir -p $(STEP_LOGS)
	@status=0; \
	for step in $(SIGNOFF_OWN); do \
	    result=PASS; \
	    $(MAKE) --no-print-directory $$step > $(STEP_LOGS)/$$step.log 2>&1 || result=FAIL; \
	    cat $(STEP_LOGS)/$$step.log; \
	    echo "step $$step: $$result" | tee -a $(STEP_LOGS)/$$step.log; \
	    test $$result = PASS || { echo "signoff: $$step FAILED"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory targets || { echo "signoff: targets FAILED"; status=1; }; \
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
	    $(BUILD)/final $(BUILD)/orfs $(BUILD)/equivalence $(BUILD)/early $(BUILD)/check_*.log $(VIEWS) $(STAMPS)
