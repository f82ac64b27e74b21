# ------------------------------------------------------------------------------
# checks.mk : scan shift, power, four-state, targets and triage
# ------------------------------------------------------------------------------

include tools/checks_tools.mk

CHECKS       ?= $(BUILD)/checks

MACRO_MODELS := $(sort $(wildcard tb/macros/*.v))
CELL_MODELS  := $(sort $(wildcard tb/cells/*.v))
CHECK_SDC     = constraints/$(DESIGN)_$(1).sdc

.PHONY: hold-area scan-shift power-shift test-power-shift power-breakdown test-power-breakdown four-state four-state-rtl four-state-random four-state-netlist \
        four-state-final targets triage correlation test-scan-shift test-four-state test-targets test-triage \
        test-correlation bench-directed test-bench-directed bench-clients test-bench-clients \
        bench-counts test-bench-counts bench-backlog-probe test-bench-backlog-probe test-bench-backlog-rate \
        test-bench-held-cut test-port-reference bench-backlog-phases-calibration bench-backlog-phases \
        test-bench-backlog-phases bench-held-cut-probe test-bench-held-cut-probe

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
# The chains are traced through the netlist, the cells get models from the
# slow corner's Liberty, and a zero flush, a one flush and a random stretch
# are shifted through every chain.

SCAN_NETLIST ?= $(BUILD)/final/$(DESIGN).v

# $(1) netlist, $(2) work folder
define scan_prepare
	mkdir -p $(2)
	python3 scripts/scan_shift.py prepare --netlist $(1) --top $(DESIGN) $(addprefix --liberty ,$(SLOW_LIBERTY)) \
	    $(addprefix --skip ,$(MACROS)) --work $(2)
	$(call run_scan_simulation,$(2),$(1),$(MACRO_MODELS))
endef

scan-shift:
	$(call scan_prepare,$(SCAN_NETLIST),$(CHECKS)/scan_shift)
	python3 scripts/scan_shift.py check --work $(CHECKS)/scan_shift --response $(CHECKS)/scan_shift/response.hex

# The bad netlist has a cut chain, an unbalanced one, a flop that never
# shifts, two crossed chains and a flop on no chain. Its chain 0 is sound.
test-scan-shift:
	$(call scan_prepare,tests/cases/scan_shift_bad/bijapur_gfp.v,$(CHECKS)/bad/scan_shift)
	python3 scripts/scan_shift.py check --work $(CHECKS)/bad/scan_shift --response $(CHECKS)/bad/scan_shift/response.hex \
	    > $(CHECKS)/bad/scan_shift.log 2>&1 && { echo "scan shift passed a bad netlist"; exit 1; } || true
	for failure in 'chain 3: broken' 'chain 7: f7b has its scan enable' 'chain 7: [0-9]* wrong bits' \
	        'chain 9: ends on scan_out.10.' 'chains are unbalanced' '[0-9]* scan flops on no chain'; do \
	    grep -q "scan shift: FAIL $$failure" $(CHECKS)/bad/scan_shift.log || { echo "no failure '$$failure' seen"; exit 1; }; \
	done
	grep -q '^ *0 .* pass$$' $(CHECKS)/bad/scan_shift.log || { echo "the sound chain 0 did not pass"; exit 1; }
	echo "scan shift failed on the bad netlist as it should"

# ------------------------------------------------------------------------------
# Shift mode power
# ------------------------------------------------------------------------------
# The scan shift run on the final netlist writes the activity of every net,
# and the timer takes it onto the final layout with extracted parasitics, at
# TT and with the shift mode's constraints. The run must pass the scan shift
# check, and at least 95% of the cells' pins must take their activity from it,
# the share that sign-off asks of the functional workload.

POWER_NETLIST    ?= $(SCAN_NETLIST)
POWER_DB         ?= $(TARGET_DB)
POWER_SPEF       ?= $(TARGET_SPEF)
POWER_SCOPE      := scan_shift_tb/dut
POWER_MIN_SHARE  := 95
POWER_FUNCTIONAL ?= $(SIGNOFF_OUT)/report.json
POWER_WORK       := $(CHECKS)/power_shift

# $(1) activity file, $(2) session output
define shift_power_session
	$(call run_shift_power,$(2:.txt=.log),POWER_MODE=shift POWER_CORNER=TT POWER_LIBERTY='$(TYPICAL_LIBERTY)' \
	    POWER_DB=$(POWER_DB) POWER_LEFS='$(KIT_LEFS)' POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(call CHECK_SDC,shift) \
	    POWER_SCOPE=$(POWER_SCOPE) POWER_ACTIVITY=$(1) POWER_OUT=$(2))
endef

# $(1) session output, $(2) activity file, then further options
shift_power_judge = python3 scripts/shift_power.py --session $(1) --activity $(2) --scope $(POWER_SCOPE) \
                    --sdc $(call CHECK_SDC,shift) --min-share $(POWER_MIN_SHARE) $(3)

power-shift:
	rm -rf $(POWER_WORK) && mkdir -p $(POWER_WORK)
	python3 scripts/scan_shift.py prepare --netlist $(POWER_NETLIST) --top $(DESIGN) \
	    $(addprefix --liberty ,$(SLOW_LIBERTY)) $(addprefix --skip ,$(MACROS)) --work $(POWER_WORK)
	$(call run_scan_activity,$(POWER_WORK),$(POWER_NETLIST),$(MACRO_MODELS) scripts/scan_activity.sv)
	python3 scripts/scan_shift.py check --work $(POWER_WORK) --response $(POWER_WORK)/response.hex \
	    > $(POWER_WORK)/shift_check.log 2>&1 || { cat $(POWER_WORK)/shift_check.log; exit 1; }
	tail -1 $(POWER_WORK)/shift_check.log
	$(call shift_power_session,$(POWER_WORK)/activity.saif,$(POWER_WORK)/session.txt)
	$(call shift_power_judge,$(POWER_WORK)/session.txt,$(POWER_WORK)/activity.saif,\
	    $(addprefix --functional ,$(wildcard $(POWER_FUNCTIONAL))) --out $(CHECKS)/power_shift.txt)

BAD_POWER := tests/cases/power_shift_bad

# An activity file of the ports and the clock muxes alone must fail on its
# share of pins, one whose scan_clk runs at half the rate on its period, a
# session output cut short as unfinished, and a missing activity file in the
# session itself.
test-power-shift:
	rm -rf $(CHECKS)/bad/power_shift && mkdir -p $(CHECKS)/bad/power_shift
	$(call shift_power_session,$(BAD_POWER)/ports.saif,$(CHECKS)/bad/power_shift/session.txt)
	$(call shift_power_judge,$(CHECKS)/bad/power_shift/session.txt,$(BAD_POWER)/ports.saif) \
	    > $(CHECKS)/bad/power_shift/ports.log 2>&1 && { echo "shift power passed the ports' activity"; exit 1; } || true
	grep -q 'shift power: FAIL the activity annotates [0-9]* of [0-9]* pins' $(CHECKS)/bad/power_shift/ports.log
	! grep -q 'shift power: FAIL scan_clk runs' $(CHECKS)/bad/power_shift/ports.log
	$(call shift_power_judge,$(CHECKS)/bad/power_shift/session.txt,$(BAD_POWER)/slow_clock.saif) \
	    > $(CHECKS)/bad/power_shift/slow.log 2>&1 && { echo "shift power passed a slow scan_clk"; exit 1; } || true
	grep -q 'shift power: FAIL scan_clk runs at 20.000 ns' $(CHECKS)/bad/power_shift/slow.log
	head -n -3 $(CHECKS)/bad/power_shift/session.txt > $(CHECKS)/bad/power_shift/cut.txt
	$(call shift_power_judge,$(CHECKS)/bad/power_shift/cut.txt,$(BAD_POWER)/ports.saif) \
	    > $(CHECKS)/bad/power_shift/cut.log 2>&1 && { echo "shift power passed a cut session"; exit 1; } || true
	grep -q 'shift power: FAIL .*ends early' $(CHECKS)/bad/power_shift/cut.log
	( $(call shift_power_session,$(CHECKS)/bad/power_shift/absent.saif,$(CHECKS)/bad/power_shift/absent.txt) ) \
	    > /dev/null 2>&1 && { echo "the power session ran without its activity file"; exit 1; } || true
	grep -q 'cannot read POWER_ACTIVITY' $(CHECKS)/bad/power_shift/absent.log
	test ! -e $(CHECKS)/bad/power_shift/absent.txt
	echo "shift power failed on the bad activity and session files as it should"

# ------------------------------------------------------------------------------
# Functional power breakdown
# ------------------------------------------------------------------------------
# The final layout with sign-off's TT extraction and the workload's activity,
# under the functional constraints at TT. The tables split the Liberty power
# by clock domain, unit and class, and the target fails where the parts miss
# the total by more than 0.5% or an input or section is missing.

BREAKDOWN_DEF       ?= $(FINAL_DEF)
BREAKDOWN_SPEF      ?= $(SIGNOFF_OUT)/parasitics/TT.spef
BREAKDOWN_ACTIVITY  ?= $(SIGNOFF_OUT)/activity/activity.tcl
BREAKDOWN_REFERENCE ?= $(SIGNOFF_OUT)/report.json
BREAKDOWN_GATES     := ICG*
BREAKDOWN_WORK      := $(CHECKS)/power_breakdown
BREAKDOWN_SESSION    = openroad -no_splash -no_init -threads $(CHECK_THREADS) -exit

# $(1) activity file, $(2) session output
define breakdown_session
	env BREAKDOWN_LIBERTY='$(TYPICAL_LIBERTY)' BREAKDOWN_LEFS='$(KIT_LEFS)' BREAKDOWN_DEF=$(BREAKDOWN_DEF) \
	    BREAKDOWN_SPEF=$(BREAKDOWN_SPEF) BREAKDOWN_SDC=$(FUNC_SDC) BREAKDOWN_ACTIVITY=$(1) \
	    BREAKDOWN_CLOCK_GATES='$(BREAKDOWN_GATES)' BREAKDOWN_OUT=$(2) \
	    $(BREAKDOWN_SESSION) scripts/power_breakdown.tcl > $(2:.txt=.log) 2>&1 || { tail -20 $(2:.txt=.log); exit 1; }
endef

# $(1) session output, $(2) tables, then further options
breakdown_judge = python3 scripts/power_breakdown.py --session $(1) --out $(2) $(3)

power-breakdown:
	rm -rf $(BREAKDOWN_WORK) && mkdir -p $(BREAKDOWN_WORK)
	for input in $(BREAKDOWN_DEF) $(BREAKDOWN_SPEF) $(BREAKDOWN_ACTIVITY) $(BREAKDOWN_REFERENCE); do \
	    test -r $$input || { echo "power breakdown: FAIL cannot read $$input"; exit 1; }; \
	done
	$(call breakdown_session,$(BREAKDOWN_ACTIVITY),$(BREAKDOWN_WORK)/session.txt)
	$(call breakdown_judge,$(BREAKDOWN_WORK)/session.txt,$(CHECKS)/power_breakdown.txt,\
	    --reference $(BREAKDOWN_REFERENCE) --instances $(BREAKDOWN_WORK)/instances.tsv)

# Bad inputs are made from the last good session: one cut short, one without
# its quiet clock pass, one whose report total is 1% high, one with a garbled
# figure and one whose pins take no activity from the workload. The session
# must also stop on a missing activity file.
BREAKDOWN_BAD := $(CHECKS)/bad/power_breakdown

# $(1) bad session, $(2) failure that must be seen
define breakdown_bad
	$(call breakdown_judge,$(1),$(1:.txt=.tables)) > $(1:.txt=.out) 2>&1 \
	    && { echo "power breakdown passed $(notdir $(1))"; exit 1; } || true
	grep -q 'power breakdown: FAIL $(2)' $(1:.txt=.out) || { echo "no failure '$(2)' seen for $(notdir $(1))"; exit 1; }
endef

test-power-breakdown:
	test -r $(BREAKDOWN_WORK)/session.txt || { echo "test power breakdown: no good session, make power-breakdown first"; exit 1; }
	rm -rf $(BREAKDOWN_BAD) && mkdir -p $(BREAKDOWN_BAD)
	head -n -40 $(BREAKDOWN_WORK)/session.txt > $(BREAKDOWN_BAD)/cut.txt
	$(call breakdown_bad,$(BREAKDOWN_BAD)/cut.txt,.*ends early)
	sed '/^section quiet_clock/,/^end quiet_clock/d' $(BREAKDOWN_WORK)/session.txt > $(BREAKDOWN_BAD)/no_quiet.txt
	$(call breakdown_bad,$(BREAKDOWN_BAD)/no_quiet.txt,.*no quiet_clock section)
	awk '/^section power/ { power = 1 } power && $$1 == "Total" { $$5 = $$5 * 1.01 } 1' \
	    $(BREAKDOWN_WORK)/session.txt > $(BREAKDOWN_BAD)/high_total.txt
	$(call breakdown_bad,$(BREAKDOWN_BAD)/high_total.txt,the class parts miss the total of [0-9.]* mW by 0.9)
	awk -F '\t' -v OFS='\t' '$$1 == "inst" && $$4 == "register" && !done { $$5 = "0.0l3"; done = 1 } 1' \
	    $(BREAKDOWN_WORK)/session.txt > $(BREAKDOWN_BAD)/garbled.txt
	$(call breakdown_bad,$(BREAKDOWN_BAD)/garbled.txt,.*"0.0l3" is no number)
	awk -F '\t' -v OFS='\t' '$$1 == "pin" { $$9 = "propagated" } 1' \
	    $(BREAKDOWN_WORK)/session.txt > $(BREAKDOWN_BAD)/unannotated.txt
	$(call breakdown_bad,$(BREAKDOWN_BAD)/unannotated.txt,the activity annotates 0 of [0-9]* pins)
	( $(call breakdown_session,$(BREAKDOWN_BAD)/absent.tcl,$(BREAKDOWN_BAD)/absent.txt) ) \
	    > /dev/null 2>&1 && { echo "the power session ran without its activity file"; exit 1; } || true
	grep -q 'cannot read BREAKDOWN_ACTIVITY' $(BREAKDOWN_BAD)/absent.log
	test ! -e $(BREAKDOWN_BAD)/absent.txt
	echo "power breakdown failed on the bad sessions and the missing activity file as it should"

# ------------------------------------------------------------------------------
# Four-state reset bench
# ------------------------------------------------------------------------------
# On the RTL with the testbench's kit cell models, and on a netlist with
# models from the Liberty, placed and final.

FOUR_STATE_NETLIST ?= $(BUILD)/place/$(DESIGN).v
FOUR_STATE_FINAL   ?= $(BUILD)/final/$(DESIGN).v

four-state: four-state-rtl four-state-random four-state-netlist four-state-final

# Eight power-up states of the reset groups; seeds 1, 7 and 8 held the APB
# group in its drop state before the request was cleared there.
four-state-random:
	mkdir -p $(CHECKS)/four_state
	for seed in 1 2 3 4 5 6 7 8; do \
	    python3 scripts/four_state.py --label "RTL, reset groups from seed $$seed" \
	        --log $(CHECKS)/four_state/random_$$seed.log -- \
	        $(call four_state_random_command,$(RTL) $(CELL_MODELS) $(MACRO_MODELS) tb/four_state_tb.sv,$$seed) \
	        || exit 1; \
	done

four-state-rtl:
	mkdir -p $(CHECKS)/four_state
	python3 scripts/four_state.py --label RTL --log $(CHECKS)/four_state/rtl.log -- \
	    $(call four_state_command,$(RTL) $(CELL_MODELS) $(MACRO_MODELS) tb/four_state_tb.sv,$(RTL_DEFINES),NUM_CLIENTS=$(NUM_CLIENTS))

# $(1) netlist, $(2) name of its work files
define four_state_netlist
	mkdir -p $(CHECKS)/four_state
	python3 scripts/cell_models.py --netlist $(1) --top $(DESIGN) \
	    $(addprefix --liberty ,$(SLOW_LIBERTY)) $(addprefix --skip ,$(MACROS)) --out $(CHECKS)/four_state/$(2)_models.v
	python3 scripts/four_state.py --label "netlist $(1)" --log $(CHECKS)/four_state/$(2).log -- \
	    $(call four_state_command,$(CHECKS)/four_state/$(2)_models.v $(1) $(MACRO_MODELS) \
	    tb/four_state_tb.sv,GATE_LEVEL)
endef

four-state-netlist:
	$(call four_state_netlist,$(FOUR_STATE_NETLIST),placed)

four-state-final:
	$(call four_state_netlist,$(FOUR_STATE_FINAL),final)

# The bad top keeps its ready output unknown after every reset.
test-four-state:
	mkdir -p $(CHECKS)/bad
	python3 scripts/four_state.py --label "bad top" --log $(CHECKS)/bad/four_state_sim.log -- \
	    $(call four_state_command,tests/cases/four_state_bad/bijapur_gfp.sv tb/four_state_tb.sv,,) \
	    > $(CHECKS)/bad/four_state.log 2>&1 && { echo "the four-state bench passed a bad top"; exit 1; } || true
	grep -q 'four state: unknown ing_tready' $(CHECKS)/bad/four_state.log
	grep -q 'four state: FAIL bad top' $(CHECKS)/bad/four_state.log
	echo "the four-state bench failed on the bad top as it should"

# ------------------------------------------------------------------------------
# Timer figures of the layout
# ------------------------------------------------------------------------------
# One session a mode and corner, each with that corner's Liberty and the
# parasitics of the SPEF view, which is sign-off's own extraction. Every
# session also lists the endpoints of the hold repair cells, which the
# repairs name hold<n>.

TARGET_DB         ?= $(ORFS_RESULTS)/6_final.odb
TARGET_SPEF       ?= $(BUILD)/views/$(LEVEL).spef
TARGET_FLOORPLAN  ?= $(ORFS_RESULTS)/2_floorplan.odb
TARGET_UNREPAIRED ?= $(ORFS_RESULTS)/4_cts_unrepaired.odb
TARGET_ROUTE_UNREPAIRED ?= $(ORFS_RESULTS)/5_1_grt_unrepaired.odb
TARGET_SETUP      ?= $(ORFS_RESULTS)/4_cts_setup.odb
TARGET_ROUTE_SETUP ?= $(ORFS_RESULTS)/5_1_grt_setup.odb
HOLD_CELLS        := hold*
CLOCK_TREES       := core_clk pkt_clk odu_clk pclk

# The shift power times the SPEF view, which make builds first.
power-shift: $(POWER_SPEF)

TYPICAL_LIBERTY  ?= $(foreach vt,LVT SLVT RVT,$(addprefix $(KIT_LIB)/asap7sc7p5t_,$(call LIB_GROUPS,$(vt),TT))) \
                    $(foreach macro,$(MACROS),$(KIT_LIB)/$(macro).lib)
corner_liberty    = $(if $(filter SS,$(1)),$(SLOW_LIBERTY),$(if $(filter FF,$(1)),$(FAST_LIBERTY),$(TYPICAL_LIBERTY)))

# Port budgets count from the register that sign-off's timer picks, in a
# session of OpenROAD's timer with the clock gates read as sign-off reads
# them: each gate's clock arc to GCLK without its enable condition, under
# which a gate whose scan enable is held high would pass no edge. The copies
# are made at run time in the build folder.
REFERENCE_LIB     := $(BUILD)/liberty
reference_liberty  = $(foreach lib,$(call corner_liberty,$(1)),$(if $(findstring _SEQ_,$(lib)),$(REFERENCE_LIB)/$(notdir $(lib)),$(lib)))
REFERENCE_SESSION  = openroad -no_splash -no_init -threads 2 -exit

$(REFERENCE_LIB)/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	awk '/^ *cell *\(ICG/ { gate = 1 } gate && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { sub(/when.*/, ""); gate = 0 } 1' \
	    $< > $@.tmp && mv $@.tmp $@

REFERENCE_FILES := $(filter $(REFERENCE_LIB)/%,$(sort $(foreach corner,SS TT FF,$(call reference_liberty,$(corner)))))

# The reference session must stop on constraints that count no port budget
# from a register. The timer sessions must stop on a reference file with a
# line that they cannot read, and on one that names a clock from which the
# constraints count no budget (shift mode has no core_clk ports).
BAD_REFERENCE := $(CHECKS)/bad/port_reference

test-port-reference: $(PLACE_DEF) $(REFERENCE_FILES)
	rm -rf $(BAD_REFERENCE) && mkdir -p $(BAD_REFERENCE)
	env REFERENCE_LIBERTY='$(call reference_liberty,SS)' REFERENCE_LEFS='$(KIT_LEFS)' REFERENCE_DEF=$(PLACE_DEF) \
	    REFERENCE_SPEF= REFERENCE_SDC=tests/cases/port_reference_bad.sdc REFERENCE_OUT=$(BAD_REFERENCE)/none.txt \
	    $(REFERENCE_SESSION) flow/port_reference.tcl > $(BAD_REFERENCE)/none.log 2>&1 \
	    && { tail $(BAD_REFERENCE)/none.log; echo "the reference session passed constraints without budgets"; exit 1; } || true
	grep -q 'port reference: the constraints chose no reference register' $(BAD_REFERENCE)/none.log
	for case in unparsed unused; do \
	    ( $(call run_timing_figures,$(BAD_REFERENCE)/$$case.log,FIGURES_MODE=shift FIGURES_CORNER=SS \
	        FIGURES_LIBERTY='$(SLOW_LIBERTY)' FIGURES_DB=$(PLACE_ODB) FIGURES_LEFS='$(KIT_LEFS)' \
	        FIGURES_SPEF= FIGURES_PARASITICS=placement FIGURES_SDC=$(call CHECK_SDC,shift) FIGURES_TREES= FIGURES_HOLD_CELLS= \
	        FIGURES_ENDPOINTS=all FIGURES_OUT=$(BAD_REFERENCE)/$$case.txt PLATFORM_DIR=$(KIT) \
	        FIGURES_REFERENCES=tests/cases/port_reference_$$case.txt) ) > /dev/null 2>&1 \
	        && { echo "the timer session passed the reference file port_reference_$$case.txt"; exit 1; } || true; \
	done
	grep -q 'timing figures: unparsed line in .*port_reference_unparsed.txt: reference scan_clk' $(BAD_REFERENCE)/unparsed.log
	grep -q "timing figures: the constraints never counted from sign-off's reference register of core_clk" \
	    $(BAD_REFERENCE)/unused.log
	echo "the reference session and the timer sessions stopped on the bad inputs as they should"

FIGURES          := $(CHECKS)/figures
FIGURES_SCRIPT   := scripts/timing_figures.tcl $(TIMER_TOOL_HOOKS)
FIGURE_SESSIONS  := func_SS func_TT func_FF shift_SS shift_FF
FIGURE_FILES     := $(foreach session,$(FIGURE_SESSIONS),$(FIGURES)/$(session).txt)

# $(1) mode, $(2) corner, $(3) figures file
define timing_figures
	mkdir -p $(dir $(3))
	$(call run_timing_figures,$(3:.txt=.log),FIGURES_MODE=$(1) FIGURES_CORNER=$(2) \
	    FIGURES_LIBERTY='$(call corner_liberty,$(2))' FIGURES_DB=$(TARGET_DB) FIGURES_LEFS='$(KIT_LEFS)' \
	    FIGURES_SPEF=$(TARGET_SPEF) FIGURES_SDC=$(call CHECK_SDC,$(1)) FIGURES_TREES='$(CLOCK_TREES)' \
	    FIGURES_HOLD_CELLS='$(HOLD_CELLS)' FIGURES_OUT=$(3) PLATFORM_DIR=$(KIT))
endef

# The endpoints of a final figures file on a database of an earlier stage,
# with the wires estimated as that stage saw them. $(1) database,
# $(2) parasitics, $(3) mode, $(4) corner, $(5) final figures, $(6) figures
# file, $(7) nonempty for the cells of each worst path
define timing_figures_stage
	mkdir -p $(dir $(6))
	$(call run_timing_figures,$(6:.txt=.log),FIGURES_MODE=$(3) FIGURES_CORNER=$(4) \
	    FIGURES_LIBERTY='$(call corner_liberty,$(4))' FIGURES_DB=$(1) FIGURES_LEFS='$(KIT_LEFS)' \
	    FIGURES_SPEF= FIGURES_PARASITICS=$(2) FIGURES_SDC=$(call CHECK_SDC,$(3)) FIGURES_TREES= \
	    FIGURES_HOLD_CELLS= FIGURES_ENDPOINTS=$(5) FIGURES_PATHS=$(7) FIGURES_OUT=$(6) PLATFORM_DIR=$(KIT))
endef

$(FIGURES)/func_%.txt: $(TARGET_DB) $(TARGET_SPEF) $(FIGURES_SCRIPT) $(call CHECK_SDC,func)
	$(call timing_figures,func,$*,$@)

$(FIGURES)/shift_%.txt: $(TARGET_DB) $(TARGET_SPEF) $(FIGURES_SCRIPT) $(call CHECK_SDC,shift)
	$(call timing_figures,shift,$*,$@)

# The tree stage's database before its repair, with placement parasitics as
# the repair saw them.
$(FIGURES)/unrepaired_func_%.txt: $(TARGET_UNREPAIRED) $(FIGURES)/func_FF.txt $(FIGURES_SCRIPT) \
        $(call CHECK_SDC,func)
	$(call timing_figures_stage,$(TARGET_UNREPAIRED),placement,func,$*,$(FIGURES)/func_FF.txt,$@,1)

$(FIGURES)/unrepaired_shift_%.txt: $(TARGET_UNREPAIRED) $(FIGURES)/func_FF.txt $(FIGURES_SCRIPT) \
        $(call CHECK_SDC,shift)
	$(call timing_figures_stage,$(TARGET_UNREPAIRED),placement,shift,$*,$(FIGURES)/func_FF.txt,$@,1)

# The tree stage's database between its setup and its hold repair, the view
# that its hold repair decided on.
$(FIGURES)/setup_func_%.txt: $(TARGET_SETUP) $(FIGURES)/func_FF.txt $(FIGURES_SCRIPT) $(call CHECK_SDC,func)
	$(call timing_figures_stage,$(TARGET_SETUP),placement,func,$*,$(FIGURES)/func_FF.txt,$@,1)

$(FIGURES)/setup_shift_%.txt: $(TARGET_SETUP) $(FIGURES)/func_FF.txt $(FIGURES_SCRIPT) $(call CHECK_SDC,shift)
	$(call timing_figures_stage,$(TARGET_SETUP),placement,shift,$*,$(FIGURES)/func_FF.txt,$@,1)

# The global route stage's database before its repair, on its routes.
$(FIGURES)/route_unrepaired_func_%.txt: $(TARGET_ROUTE_UNREPAIRED) $(FIGURES)/func_FF.txt $(FIGURES_SCRIPT) \
        $(call CHECK_SDC,func)
	$(call timing_figures_stage,$(TARGET_ROUTE_UNREPAIRED),global_routing,func,$*,$(FIGURES)/func_FF.txt,$@,1)

$(FIGURES)/route_unrepaired_shift_%.txt: $(TARGET_ROUTE_UNREPAIRED) $(FIGURES)/func_FF.txt $(FIGURES_SCRIPT) \
        $(call CHECK_SDC,shift)
	$(call timing_figures_stage,$(TARGET_ROUTE_UNREPAIRED),global_routing,shift,$*,$(FIGURES)/func_FF.txt,$@,1)

# The global route stage's database between its setup and its hold repair.
$(FIGURES)/route_setup_func_%.txt: $(TARGET_ROUTE_SETUP) $(FIGURES)/func_FF.txt $(FIGURES_SCRIPT) \
        $(call CHECK_SDC,func)
	$(call timing_figures_stage,$(TARGET_ROUTE_SETUP),global_routing,func,$*,$(FIGURES)/func_FF.txt,$@,1)

$(FIGURES)/route_setup_shift_%.txt: $(TARGET_ROUTE_SETUP) $(FIGURES)/func_FF.txt $(FIGURES_SCRIPT) \
        $(call CHECK_SDC,shift)
	$(call timing_figures_stage,$(TARGET_ROUTE_SETUP),global_routing,shift,$*,$(FIGURES)/func_FF.txt,$@,1)

$(FIGURES)/floorplan.txt: $(TARGET_FLOORPLAN) $(FIGURES_SCRIPT)
	mkdir -p $(@D)
	$(call run_timing_figures,$(@:.txt=.log),FIGURES_MODE=none FIGURES_CORNER=- FIGURES_LIBERTY= \
	    FIGURES_DB=$(TARGET_FLOORPLAN) FIGURES_LEFS='$(KIT_LEFS)' FIGURES_OUT=$@)

# ------------------------------------------------------------------------------
# Targets and hold triage
# ------------------------------------------------------------------------------

# Hold, the bench's figures, coverage, mutants, IR drop and the port budgets
# are judged on sign-off's report, and the scan, reset, triage, port delay and
# refill loop targets on the logs that own-scripts keeps of those steps. The
# targets therefore follow a sign-off run and the own scripts of the same
# layout, and a figure or log that is missing fails its target.
TARGET_SIGNOFF ?= $(SIGNOFF_OUT)/report.json
STEP_LOGS      ?= $(CHECKS)/steps

targets: $(FIGURE_FILES) $(FIGURES)/floorplan.txt
	python3 scripts/targets.py --level $(LEVEL) --floorplan $(FIGURES)/floorplan.txt \
	    $(addprefix --figures ,$(FIGURE_FILES)) --hold-cells '$(HOLD_CELLS)' --signoff $(TARGET_SIGNOFF) \
	    --signoff-config $(SIGNOFF_CONFIG) --shift-power $(CHECKS)/power_shift.txt --steps $(STEP_LOGS) \
	    --outline $(LEVEL_OUTLINE) --pending signoff/pending --out $(CHECKS)/targets.txt

# The triage covers both modes at SS, TT and FF, before and after repair.
# TRIAGE_RUN names the run in the table that a run record includes.
TRIAGE_SESSIONS := func_SS func_TT func_FF shift_SS shift_TT shift_FF
TRIAGE_RUN      ?= $(shell git rev-parse --short HEAD)

# The port class is repaired to the flow's own hold margin.
PORT_MARGIN := $(HOLD_SLACK_MARGIN)

# A port cell is judged against the view of the repair that placed it, its
# stage's database between the setup and the hold repair, and a cell of the
# late stage against that stage's timing before its pass.
triage: $(foreach session,$(TRIAGE_SESSIONS),$(FIGURES)/$(session).txt $(FIGURES)/unrepaired_$(session).txt \
        $(FIGURES)/route_unrepaired_$(session).txt $(FIGURES)/setup_$(session).txt $(FIGURES)/route_setup_$(session).txt)
	python3 scripts/hold_triage.py $(foreach session,$(TRIAGE_SESSIONS),--after $(FIGURES)/$(session).txt \
	    --before $(FIGURES)/unrepaired_$(session).txt --before-route $(FIGURES)/route_unrepaired_$(session).txt \
	    --decided $(FIGURES)/setup_$(session).txt --decided-route $(FIGURES)/route_setup_$(session).txt) \
	    $(addprefix --late-view ,$(sort $(wildcard $(LATE)/pass*/timing/func_*.txt $(LATE)/pass*/timing/shift_*.txt))) --late-margin $(LATE_HOLD_MARGIN) \
	    --run '$(TRIAGE_RUN)' --port-margin $(PORT_MARGIN) --out $(CHECKS)/hold_triage.txt --rst $(CHECKS)/hold_triage.rst

BAD_FIGURES := tests/cases/timing_figures_bad
BAD_OUTLINE := 198.288 165.240

# $(1) sign-off report, $(2) step logs, $(3) shift power, $(4) level, then the
# figures files
bad_targets = python3 scripts/targets.py --level $(4) --floorplan $(BAD_FIGURES)/floorplan.txt \
              $(or $(5),$(foreach session,$(FIGURE_SESSIONS),--figures $(BAD_FIGURES)/$(session).txt)) \
              --hold-cells '$(HOLD_CELLS)' --signoff $(1) --signoff-config $(BAD_FIGURES)/signoff.toml \
              --shift-power $(3) --steps $(2) --outline $(BAD_OUTLINE)

BAD_TARGETS := 'hold-repair cells,' "hold-repair cells, project's target" 'SLVT cells' 'utilization before placement' \
               'skew core_clk SS' 'insertion core_clk SS' 'tree spread SS' 'hold slack func FF, sign-off' \
               "worst hold slack, sign-off, project's floor" 'setup slack func' 'die area, sign-off' 'die aspect' \
               'keep-out inside the core' 'static IR drop VSS' 'power of fakeram_256x128 in the IR drop, mW: sign-off.s' \
               'power of fakeregfile_64x64 in the IR drop, mW 2.00 against 3.0' 'egress throughput' \
               'short packets against the ingress formula' 'backlogged frame share' \
               'egress latency 4 cycles, RTL runs passed 1 against 2 (not passed: run/test=backlog)' \
               'egress latency 4 cycles, final netlist runs passed 1 against 2' 'refill loop at the worst phase' \
               'line coverage, % 88.00 against 90' 'branch coverage' 'mutants caught, all' \
               'mutants caught, control logic' "port budgets in the constraints, sign-off's items passed 3 against 4" \
               'output setup slack func' 'output hold slack shift' 'port register skew' 'port delays after the trees' \
               'scan shift through every chain, chains 15 against 16' 'chains rule on the final layout failed' \
               'four-state reset, runs without an unknown control output 10 against 11' \
               'hold triage of the final layout (1 cells, 1 endpoints) FAIL'

# Every target of the bad figures, sign-off report, configuration and step
# logs is missed. Then a figures file cut short must fail, and so must a
# missing sign-off report, a failed shift power run, a report of another
# configuration, and a report and step logs that lack their figures, each
# of whose targets must fail rather than pass.
test-targets:
	rm -rf $(CHECKS)/bad/targets && mkdir -p $(CHECKS)/bad/targets
	$(call bad_targets,$(BAD_FIGURES)/signoff_report.json,$(BAD_FIGURES)/steps,$(BAD_FIGURES)/power_shift.txt,bijapur_gfp) \
	    > $(CHECKS)/bad/targets.log 2>&1 && { echo "targets passed bad figures"; exit 1; } || true
	for target in $(BAD_TARGETS); do \
	    grep -q "targets: FAIL $$target" $(CHECKS)/bad/targets.log || { echo "no failure of '$$target' seen"; exit 1; }; \
	done
	head -n -1 $(BAD_FIGURES)/func_TT.txt > $(CHECKS)/bad/targets/func_TT_cut.txt
	$(call bad_targets,$(BAD_FIGURES)/signoff_report.json,$(BAD_FIGURES)/steps,$(BAD_FIGURES)/power_shift.txt,bijapur_gfp,\
	    $(foreach session,$(filter-out func_TT,$(FIGURE_SESSIONS)),--figures $(BAD_FIGURES)/$(session).txt) \
	    --figures $(CHECKS)/bad/targets/func_TT_cut.txt) \
	    > $(CHECKS)/bad/targets_cut.log 2>&1 && { echo "targets passed a cut figures file"; exit 1; } || true
	grep -q 'targets: FAIL .*ends early' $(CHECKS)/bad/targets_cut.log
	$(call bad_targets,$(CHECKS)/bad/absent_report.json,$(BAD_FIGURES)/steps,$(BAD_FIGURES)/power_shift.txt,bijapur_gfp) \
	    > $(CHECKS)/bad/targets_absent.log 2>&1 && { echo "targets passed without sign-off's figures"; exit 1; } || true
	grep -q 'targets: FAIL cannot read sign-off figures' $(CHECKS)/bad/targets_absent.log
	grep 'shift power' $(BAD_FIGURES)/power_shift.txt | sed 's/PASS/FAIL/' > $(CHECKS)/bad/targets/power_shift_failed.txt
	$(call bad_targets,$(BAD_FIGURES)/signoff_report.json,$(BAD_FIGURES)/steps,$(CHECKS)/bad/targets/power_shift_failed.txt,bijapur_gfp) \
	    > $(CHECKS)/bad/targets_power.log 2>&1 && { echo "targets passed a failed shift power run"; exit 1; } || true
	grep -q 'targets: FAIL power shift TT.*the shift power run failed' $(CHECKS)/bad/targets_power.log
	$(call bad_targets,$(BAD_FIGURES)/signoff_report.json,$(BAD_FIGURES)/steps,$(BAD_FIGURES)/power_shift.txt,bijapur_gfp_c12) \
	    > $(CHECKS)/bad/targets_level.log 2>&1 && { echo "targets passed another configuration's report"; exit 1; } || true
	grep -q "targets: FAIL .* is sign-off's report of bijapur_gfp, not of bijapur_gfp_c12" $(CHECKS)/bad/targets_level.log
	echo '{"name": "bijapur_gfp", "figures": {}, "checks": {"lock": {"status": "fail", "items": []}}}' \
	    > $(CHECKS)/bad/targets/report_empty.json
	mkdir -p $(CHECKS)/bad/targets/steps
	head -n -1 $(BAD_FIGURES)/steps/triage.log > $(CHECKS)/bad/targets/steps/triage.log
	$(call bad_targets,$(CHECKS)/bad/targets/report_empty.json,$(CHECKS)/bad/targets/steps,$(BAD_FIGURES)/power_shift.txt,bijapur_gfp) \
	    > $(CHECKS)/bad/targets_empty.log 2>&1 && { echo "targets passed without figures"; exit 1; } || true
	for failure in 'hold slack func SS, sign-off, ps: no figure hold_slack_func_SS_ns' 'die area, sign-off, um2 .*: no figure die_area_um2' \
	        'static IR drop VDD, sign-off, %: no item drop/VDD' "power of fakeregfile_128x64 in the IR drop, mW: sign-off's lock check is fail" \
	        'power func TT, sign-off workload, mW .*: no figure power_mw' 'egress throughput, sustained workload, Gb/s: no figure' \
	        'egress latency 4 cycles, RTL runs passed: no runs in the bench check' 'line coverage, %: no figure lines_percent' \
	        "port budgets in the constraints, sign-off's items passed: no input_delay" \
	        'refill loop at the worst phase, no underrun, ns: no log of the step bench-directed' \
	        'four-state reset, runs without an unknown control output: no log of the step four-state' \
	        'hold triage of the final layout: the log of the step triage has no end line'; do \
	    grep -q "targets: FAIL $$failure" $(CHECKS)/bad/targets_empty.log || { echo "no failure '$$failure' seen"; exit 1; }; \
	done
	! grep -Eq ' pass$$' <(grep -Ev '^(hold-repair cells|SLVT|skew|insertion|tree spread|utilization|  |target )' $(CHECKS)/bad/targets_empty.log) \
	    || { echo "a target without its figure passed"; exit 1; }
	echo 'target_utilization  listed for the test' > $(CHECKS)/bad/targets/pending
	$(call bad_targets,$(BAD_FIGURES)/signoff_report.json,$(BAD_FIGURES)/steps,$(BAD_FIGURES)/power_shift.txt,bijapur_gfp) \
	    --pending $(CHECKS)/bad/targets/pending > $(CHECKS)/bad/targets_listed.log 2>&1 \
	    && { echo "targets passed bad figures with the utilization listed"; exit 1; } || true
	grep -q 'targets: OPEN utilization before placement, %, listed in the pending list as target_utilization' \
	    $(CHECKS)/bad/targets_listed.log
	! grep -q 'targets: FAIL utilization before placement' $(CHECKS)/bad/targets_listed.log
	grep -q 'targets: FAIL setup slack func' $(CHECKS)/bad/targets_listed.log
	grep -q 'targets: FAIL, .* 1 open, ' $(CHECKS)/bad/targets_listed.log
	echo "targets failed on the bad figures as it should"

BAD_TRIAGE := tests/cases/hold_triage_bad
TRIAGE_BAD_VIEWS = $(foreach mode,func shift,--after $(BAD_TRIAGE)/after_$(mode)_FF.txt \
                   --before $(BAD_TRIAGE)/before_$(mode)_FF.txt --before-route $(BAD_TRIAGE)/before_$(mode)_FF.txt \
                   --decided $(BAD_TRIAGE)/decided_$(mode)_FF.txt --decided-route $(BAD_TRIAGE)/$(1)_$(mode)_FF.txt)

# $(1) case, $(2) arguments, $(3) failure that the case must show
define triage_bad
	python3 scripts/hold_triage.py $(2) --run bad --port-margin 8 > $(CHECKS)/bad/hold_triage_$(1).log 2>&1 \
	    && { echo "the triage passed the case $(1)"; exit 1; } || true
	grep -q 'hold triage: FAIL $(3)' $(CHECKS)/bad/hold_triage_$(1).log || { echo "no failure '$(3)' seen in $(1)"; exit 1; }
endef

# The bad figures miss hold on a scan hop in func, have one endpoint that is
# both a port and a macro pin and one whose path starts on no tree, and give a
# hold cell in the global route stage's hold step to a port endpoint that the
# view of that step put 20 ps above its margin. The next cases give the cell
# to the global route stage's setup step, whose view after it, less the
# cell's 5 ps, leaves the endpoint 7 ps above its margin, and to no kept step, and then leave out one mode of one view, or the
# cells of the worst paths. A late cell then pads an endpoint that the late
# stage's timing before its pass put above the late margin. In the last case
# the setup step of the global
# route stage moved the port endpoint under its margin, and the triage must
# name the cells that it changed on the path.
test-triage:
	mkdir -p $(CHECKS)/bad
	python3 scripts/hold_triage.py $(call TRIAGE_BAD_VIEWS,route_decided) --run bad --port-margin 8 \
	    --rst $(CHECKS)/bad/hold_triage.rst > $(CHECKS)/bad/hold_triage.log 2>&1 \
	    && { echo "the triage passed bad figures"; exit 1; } || true
	for failure in 'scan hop misses hold in func at FF by 5.0 ps' 'u_ram/addr_in.0. from ing_tdata.0. matches 2 classes' \
	        'r2/D from x9/CLK matches no class' \
	        'port endpoint r3/SI takes hold-repair cell hold6 in the global route stage.s hold step although that step.s view gave it +20.0 ps, above its margin of 8.0 ps'; do \
	    grep -q "hold triage: FAIL $$failure" $(CHECKS)/bad/hold_triage.log || { echo "no failure '$$failure' seen"; exit 1; }; \
	done
	$(call triage_bad,short,$(subst --before $(BAD_TRIAGE)/before_shift_FF.txt,,$(call TRIAGE_BAD_VIEWS,route_decided)),no figures before repair of shift at FF)
	$(call triage_bad,route,$(subst --before-route $(BAD_TRIAGE)/before_shift_FF.txt,,$(call TRIAGE_BAD_VIEWS,route_decided)),no figures before the global route repair of shift at FF)
	$(call triage_bad,decided,$(subst --decided $(BAD_TRIAGE)/decided_shift_FF.txt,,$(call TRIAGE_BAD_VIEWS,route_decided)),no figures between the tree stage.s setup and hold repair of shift at FF)
	$(call triage_bad,decided_route,$(subst --decided-route $(BAD_TRIAGE)/route_decided_shift_FF.txt,,$(call TRIAGE_BAD_VIEWS,route_decided)),no figures between the global route stage.s setup and hold repair of shift at FF)
	$(call triage_bad,setup_step,$(call TRIAGE_BAD_VIEWS,route_setupstep),port endpoint r3/SI takes hold-repair cell hold6 in the global route stage.s setup step although that step.s view without the cell gave it +15.0 ps)
	$(call triage_bad,earlier,$(subst --before $(BAD_TRIAGE)/before_,--before $(BAD_TRIAGE)/before_held_,$(call TRIAGE_BAD_VIEWS,route_decided)),port endpoint r3/SI takes hold-repair cell hold6, which the tree stage.s database before its repair already holds)
	$(call triage_bad,paths,$(subst --decided $(BAD_TRIAGE)/decided_func_FF.txt,--decided $(BAD_TRIAGE)/before_func_FF.txt,$(call TRIAGE_BAD_VIEWS,route_decided)),.*before_func_FF.txt: no paths section)
	$(call triage_bad,late,$(subst after_,after_late_,$(call TRIAGE_BAD_VIEWS,route_decided)) --late-margin 7 \
	    $(foreach mode,func shift,--late-view $(BAD_TRIAGE)/late/pass0/timing/$(mode)_FF.txt),late cell hold_late1_7 of pass 1 pads p0/D, which the late stage.s timing before that pass gave +20.0 ps in func at FF, at or above its margin of 7.0 ps)
	python3 scripts/hold_triage.py $(call TRIAGE_BAD_VIEWS,route_moved) --run bad --port-margin 8 \
	    > $(CHECKS)/bad/hold_triage_moved.log 2>&1 || true
	! grep -q 'hold triage: FAIL port endpoint' $(CHECKS)/bad/hold_triage_moved.log
	grep -q 'port cell: ``r3/SI`` takes ``hold6`` in the global route stage.s hold step; that step.s view gave it +5.0 ps in shift at FF, after +20.0 ps before the setup step; the setup step changed ``split1`` (BUFx2_ASAP7_75t_R, new), ``p0`` (SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L) on its worst path' \
	    $(CHECKS)/bad/hold_triage_moved.log
	echo "the hold triage failed on the bad figures as it should"

# ------------------------------------------------------------------------------
# Hold-repair area by sign-off slack
# ------------------------------------------------------------------------------
# Every hold cell's own delay on the final layout, timed on the SPEF view in
# each mode and corner, and the area by class, stage and sign-off slack, with
# the cells that a repair at HOLD_AREA_MARGIN on the routed layout could take
# back. It reads the figures of make triage and the last sign-off run.

HOLD_AREA        ?= $(CHECKS)/hold_area
HOLD_AREA_MARGIN ?= $(LATE_HOLD_MARGIN)
HOLD_AREA_DELAYS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(HOLD_AREA)/delays_$(mode)_$(corner).txt))

$(HOLD_AREA)/delays_%.txt: $(TARGET_DB) $(TARGET_SPEF) scripts/hold_cell_delays.tcl
	mkdir -p $(@D)
	$(call run_hold_cell_delays,$(@:.txt=.log),TIMER_TOOL_HOOKS='$(abspath $(TIMER_TOOL_HOOKS))' \
	    DELAYS_MODE=$(firstword $(subst _, ,$*)) DELAYS_CORNER=$(lastword $(subst _, ,$*)) \
	    DELAYS_LIBERTY='$(call corner_liberty,$(lastword $(subst _, ,$*)))' DELAYS_DB=$(TARGET_DB) \
	    DELAYS_LEFS='$(KIT_LEFS)' DELAYS_SPEF=$(TARGET_SPEF) DELAYS_SDC=$(call CHECK_SDC,$(firstword $(subst _, ,$*))) \
	    DELAYS_CELLS='$(HOLD_CELLS)' DELAYS_OUT=$@)

hold-area: $(HOLD_AREA_DELAYS)
	python3 scripts/hold_area.py --figures-dir $(FIGURES) --signoff-timing $(SIGNOFF_OUT)/timing \
	    $(addprefix --spef-delays ,$(HOLD_AREA_DELAYS)) --margin $(HOLD_AREA_MARGIN) \
	    --out $(HOLD_AREA)/hold_area.txt --rst $(HOLD_AREA)/hold_area.rst

# ------------------------------------------------------------------------------
# Hold correlation
# ------------------------------------------------------------------------------
# Every endpoint with a hold path, timed in the two repair views of the flow,
# each mode by its own constraints: the tree stage's database on placement
# estimates and the global route stage's on its routes. The same endpoints are
# timed on the final layout with the SPEF view, as the late stage times it,
# and read from sign-off's timing. The loss of an endpoint is its slack in a
# view less its slack at sign-off. The endpoints that either view leaves
# within 20 ps of their class's margin are counted, and the loss of those that
# the global route view leaves so near sets the class's margin; the final
# figures' loss at every pin within 20 ps of the late margin sets that one
# (specification, section 10.2).
# CORRELATION_RUN names the run in the table that a run record includes.
# Another run's databases are given by the variables below, never by
# ORFS_RESULTS: the floorplan stage removes that folder before it runs, and a
# stale stamp starts it.

CORRELATION_TREE_DB    ?= $(ORFS_RESULTS)/4_cts.odb
CORRELATION_ROUTE_DB   ?= $(ORFS_RESULTS)/5_1_grt.odb
CORRELATION_FINAL_DB   ?= $(TARGET_DB)
CORRELATION_FINAL_SPEF ?= $(TARGET_SPEF)
CORRELATION_FINAL_DEF  ?= $(FINAL_DEF)
CORRELATION            ?= $(CHECKS)/correlation
CORRELATION_FINAL      ?= $(CORRELATION)
CORRELATION_RUN        ?= $(TRIAGE_RUN)
CORRELATION_RST        ?= $(CORRELATION)/hold_correlation.rst
CORRELATION_SIGNOFF    ?= $(SIGNOFF_OUT)/timing
CORRELATION_CORNERS    := SS TT FF
CORRELATION_SESSIONS   := $(foreach mode,func shift,$(foreach corner,$(CORRELATION_CORNERS),$(mode)_$(corner)))
CORRELATION_FILES      := $(foreach session,$(CORRELATION_SESSIONS),$(CORRELATION_FINAL)/final_$(session).txt \
                          $(CORRELATION)/tree_$(session).txt $(CORRELATION)/route_$(session).txt)

# Each class's margin over sign-off's 10 ps hold uncertainty, as the early
# repairs aim at it: the shared margin for the ports, moved at the registers',
# crossings' and macros' capture clock pins by their hold uncertainty in the
# flow's constraints. The late margin sets the rule of the others.
flow_margin             = $(shell awk 'BEGIN { printf "%g", $(PORT_MARGIN) + $(1) - 10 }')
CORRELATION_MARGINS    := --margin 'within a domain=$(call flow_margin,$(REGISTER_HOLD_UNCERTAINTY))' \
                          --margin 'scan hop=$(call flow_margin,$(REGISTER_HOLD_UNCERTAINTY))' \
                          --margin 'port=$(PORT_MARGIN)' \
                          --margin 'domain crossing=$(call flow_margin,$(CROSSING_HOLD_UNCERTAINTY))' \
                          --margin 'macro pin=$(call flow_margin,$(MACRO_HOLD_UNCERTAINTY))'

# $(1) database, $(2) parasitics, $(3) mode, $(4) corner, $(5) figures file
define correlation_view
	mkdir -p $(dir $(5))
	$(call run_timing_figures,$(5:.txt=.log),FIGURES_MODE=$(3) FIGURES_CORNER=$(4) \
	    FIGURES_LIBERTY='$(call corner_liberty,$(4))' FIGURES_DB=$(1) FIGURES_LEFS='$(KIT_LEFS)' \
	    FIGURES_SPEF= FIGURES_PARASITICS=$(2) FIGURES_SDC=$(call CHECK_SDC,$(3)) FIGURES_TREES= \
	    FIGURES_HOLD_CELLS= FIGURES_ENDPOINTS=all FIGURES_OUT=$(5) PLATFORM_DIR=$(KIT))
endef

# The final figures carry the trees and the hold-repair cells too, for the
# classes and the count of repaired endpoints. $(1) mode, $(2) corner, $(3)
# figures file
define correlation_final
	mkdir -p $(dir $(3))
	$(call run_timing_figures,$(3:.txt=.log),FIGURES_MODE=$(1) FIGURES_CORNER=$(2) \
	    FIGURES_LIBERTY='$(call corner_liberty,$(2))' FIGURES_DB=$(CORRELATION_FINAL_DB) FIGURES_LEFS='$(KIT_LEFS)' \
	    FIGURES_SPEF=$(CORRELATION_FINAL_SPEF) FIGURES_SDC=$(call CHECK_SDC,$(1)) FIGURES_TREES='$(CLOCK_TREES)' \
	    FIGURES_HOLD_CELLS='$(HOLD_CELLS)' FIGURES_ENDPOINTS=all FIGURES_OUT=$(3) PLATFORM_DIR=$(KIT) \
	    FIGURES_REFERENCES=$(CORRELATION_FINAL)/references_$(1)_$(2).txt)
endef

# The final figures' port budgets count from the registers that sign-off's
# timer picks on the same layout, as in the late stage.
.PRECIOUS: $(CORRELATION_FINAL)/references_%.txt
$(CORRELATION_FINAL)/references_%.txt: $(CORRELATION_FINAL_DEF) $(CORRELATION_FINAL_SPEF) flow/port_reference.tcl \
        $(REFERENCE_FILES) $(FUNC_SDC) $(SHIFT_SDC)
	mkdir -p $(@D)
	env REFERENCE_LIBERTY='$(call reference_liberty,$(lastword $(subst _, ,$*)))' REFERENCE_LEFS='$(KIT_LEFS)' \
	    REFERENCE_DEF=$(CORRELATION_FINAL_DEF) REFERENCE_SPEF=$(CORRELATION_FINAL_SPEF) \
	    REFERENCE_SDC=$(call CHECK_SDC,$(firstword $(subst _, ,$*))) REFERENCE_OUT=$@.tmp \
	    $(REFERENCE_SESSION) flow/port_reference.tcl > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
	mv $@.tmp $@

$(CORRELATION_FINAL)/final_func_%.txt: $(CORRELATION_FINAL_DB) $(CORRELATION_FINAL_SPEF) $(FIGURES_SCRIPT) \
        $(call CHECK_SDC,func) $(CORRELATION_FINAL)/references_func_%.txt
	$(call correlation_final,func,$*,$@)

$(CORRELATION_FINAL)/final_shift_%.txt: $(CORRELATION_FINAL_DB) $(CORRELATION_FINAL_SPEF) $(FIGURES_SCRIPT) \
        $(call CHECK_SDC,shift) $(CORRELATION_FINAL)/references_shift_%.txt
	$(call correlation_final,shift,$*,$@)

$(CORRELATION)/tree_func_%.txt: $(CORRELATION_TREE_DB) $(FIGURES_SCRIPT) $(call CHECK_SDC,func)
	$(call correlation_view,$(CORRELATION_TREE_DB),placement,func,$*,$@)

$(CORRELATION)/tree_shift_%.txt: $(CORRELATION_TREE_DB) $(FIGURES_SCRIPT) $(call CHECK_SDC,shift)
	$(call correlation_view,$(CORRELATION_TREE_DB),placement,shift,$*,$@)

$(CORRELATION)/route_func_%.txt: $(CORRELATION_ROUTE_DB) $(FIGURES_SCRIPT) $(call CHECK_SDC,func)
	$(call correlation_view,$(CORRELATION_ROUTE_DB),global_routing,func,$*,$@)

$(CORRELATION)/route_shift_%.txt: $(CORRELATION_ROUTE_DB) $(FIGURES_SCRIPT) $(call CHECK_SDC,shift)
	$(call correlation_view,$(CORRELATION_ROUTE_DB),global_routing,shift,$*,$@)

correlation: $(CORRELATION_FILES)
	python3 scripts/hold_correlation.py $(foreach session,$(CORRELATION_SESSIONS),\
	    --final $(CORRELATION_FINAL)/final_$(session).txt --tree $(CORRELATION)/tree_$(session).txt \
	    --route $(CORRELATION)/route_$(session).txt) --corners $(CORRELATION_CORNERS) $(CORRELATION_MARGINS) \
	    --late-margin $(LATE_HOLD_MARGIN) \
	    --signoff-timing $(CORRELATION_SIGNOFF) --run '$(CORRELATION_RUN)' --out $(CORRELATION)/hold_correlation.txt \
	    --rst $(CORRELATION_RST)

BAD_CORRELATION      := tests/cases/hold_correlation_bad
BAD_MARGINS          := --margin 'within a domain=9' --margin 'scan hop=9' --margin 'domain crossing=5' \
                        --margin 'macro pin=2'
CORRELATION_SOUND    := $(foreach mode,func shift,--final $(BAD_CORRELATION)/final_$(mode)_FF.txt \
                        --tree $(BAD_CORRELATION)/tree_$(mode)_FF.txt --route $(BAD_CORRELATION)/route_$(mode)_FF.txt) \
                        --signoff-timing $(BAD_CORRELATION)/signoff --corners FF $(BAD_MARGINS) --margin port=9
CORRELATION_SHORT    := $(subst route_func_FF.txt,route_func_FF_short.txt,$(CORRELATION_SOUND))
CORRELATION_GARBLED  := $(subst tree_shift_FF.txt,tree_shift_FF_garbled.txt,$(CORRELATION_SOUND))
CORRELATION_ABSENT   := $(subst --route $(BAD_CORRELATION)/route_shift_FF.txt,,$(CORRELATION_SOUND))
CORRELATION_SAME     := $(subst route_,tree_,$(CORRELATION_SOUND))
CORRELATION_UNTIMED  := $(patsubst $(BAD_CORRELATION)/final_%_FF.txt,$(BAD_CORRELATION)/final_%_FF_untimed.txt,\
                        $(CORRELATION_SOUND))
CORRELATION_UNSIGNED := $(subst /signoff,/signoff_short,$(CORRELATION_SOUND))
CORRELATION_MISREAD  := $(subst /signoff,/signoff_garbled,$(CORRELATION_SOUND))
CORRELATION_NOSIGN   := $(subst /signoff,/signoff_absent,$(CORRELATION_SOUND))
CORRELATION_EXTRA    := $(subst route_shift_FF.txt,route_shift_FF_extra.txt,$(CORRELATION_SOUND))
CORRELATION_NOTT     := $(subst --corners FF,--corners TT FF,$(CORRELATION_SOUND))
CORRELATION_NOMARGIN := $(subst --margin port=9,,$(CORRELATION_SOUND))

# $(1) case, $(2) figures, $(3) failure that the case must show
define correlation_bad
	python3 scripts/hold_correlation.py --run bad $(2) > $(CHECKS)/bad/correlation_$(1).log 2>&1 \
	    && { echo "the correlation passed the case $(1)"; exit 1; } || true
	grep -q 'hold correlation: FAIL $(3)' $(CHECKS)/bad/correlation_$(1).log \
	    || { echo "no failure '$(3)' seen in the case $(1)"; exit 1; }
endef

# The sound figures must pass with the losses and counts that they were
# written with: the macro pin is near its margin in the tree view alone, so
# its loss sets no margin, the crossing in func is beyond the window in both
# views, and two classes' margins fall short of the rule. Each bad case then changes one thing: the
# route figures of func lack an endpoint and leave untimed one that the final
# figures time, a tree file has a slack that is no number, the route figures
# of shift are left out, the route figures are the tree figures again, every
# final endpoint is untimed, sign-off's timing lacks an endpoint or holds a
# slack that is no number, sign-off's timing is missing, the route figures of
# shift list an endpoint that no final figures do, TT is asked for without
# its figures, or the port class has no margin. With a late margin of 2 ps the
# sound figures must give the scan hop's rule from its loss at FF and the late
# stage's rule from the final figures' largest loss, and a late margin whose
# window holds no endpoint must fail.
test-correlation:
	mkdir -p $(CHECKS)/bad
	python3 scripts/hold_correlation.py --run sound $(CORRELATION_SOUND) > $(CHECKS)/bad/correlation_sound.log 2>&1 \
	    || { cat $(CHECKS)/bad/correlation_sound.log; exit 1; }
	grep -Eq '^macro pin +2 +func +FF +1 +1 +0 +1 +1$$' $(CHECKS)/bad/correlation_sound.log
	grep -Eq '^domain crossing +5 +func +FF +1 +0 +0 +0 +0$$' $(CHECKS)/bad/correlation_sound.log
	grep -Eq '^route +macro pin +func +FF +1 +\+12\.0 ' $(CHECKS)/bad/correlation_sound.log
	grep -Eq '^tree +scan hop +shift +FF +1 +\+9\.0 ' $(CHECKS)/bad/correlation_sound.log
	grep -Eq '^final +macro pin +func +FF +1 +\+1\.0 ' $(CHECKS)/bad/correlation_sound.log
	grep -Eq '^macro pin +2 +1 +1 +\+14\.0 +\+4\.0 +\+12\.0 +0 +n/a +n/a +n/a +n/a$$' $(CHECKS)/bad/correlation_sound.log
	grep -Eq '^scan hop +9 +1 +1 +\+11\.0 +\+9\.0 +\+6\.0 +1 +\+6\.0 +shift FF +11 +no$$' $(CHECKS)/bad/correlation_sound.log
	grep -q 'hold correlation: PASS, 4 endpoints .* margins under the rule: domain crossing, scan hop$$' \
	    $(CHECKS)/bad/correlation_sound.log
	$(call correlation_bad,short,$(CORRELATION_SHORT),the route figures and the final figures of func at FF disagree on whether 1 macro pin)
	grep -q 'FAIL the route figures and the final figures of func at FF disagree on whether 1 within a domain' \
	    $(CHECKS)/bad/correlation_short.log
	$(call correlation_bad,garbled,$(CORRELATION_GARBLED),.*tree_shift_FF_garbled.txt line [0-9]*: "2l.000" is no number)
	$(call correlation_bad,absent,$(CORRELATION_ABSENT),no route figures of shift at FF)
	$(call correlation_bad,same,$(CORRELATION_SAME),two sets of figures are timed on one database)
	$(call correlation_bad,untimed,$(CORRELATION_UNTIMED),no endpoint falls in a class)
	$(call correlation_bad,unsigned,$(CORRELATION_UNSIGNED),sign-off.s timing of func at FF lacks 1 endpoints)
	$(call correlation_bad,misread,$(CORRELATION_MISREAD),.*signoff_garbled/shift/FF/sta.tsv line [0-9]*: "0.0l3000" is no number)
	$(call correlation_bad,nosign,$(CORRELATION_NOSIGN),cannot read sign-off.s timing of func at FF)
	$(call correlation_bad,extra,$(CORRELATION_EXTRA),the route figures of shift at FF list 1 endpoints that no final figures do)
	$(call correlation_bad,nott,$(CORRELATION_NOTT),no final figures of func at TT)
	$(call correlation_bad,nomargin,$(CORRELATION_NOMARGIN),no margin of the class port)
	python3 scripts/hold_correlation.py --run sound $(CORRELATION_SOUND) --late-margin 2 \
	    > $(CHECKS)/bad/correlation_late.log 2>&1 || { cat $(CHECKS)/bad/correlation_late.log; exit 1; }
	grep -Eq '^scan hop +9 .* +shift FF +\+6\.0 +8 +yes$$' $(CHECKS)/bad/correlation_late.log
	grep -Eq '^ +4 +6 +\+1\.0 +\+1\.0 +\+1\.0 +\+1\.0 +shift FF +u_ram/addr_in\[0\] +6 +2 +no$$' \
	    $(CHECKS)/bad/correlation_late.log
	grep -q 'margins under the rule: late stage$$' $(CHECKS)/bad/correlation_late.log
	$(call correlation_bad,nolate,$(CORRELATION_SOUND) --late-margin -100,no register or macro pin of the final figures lies within 20 ps of the late margin of -100 ps)
	echo "the hold correlation failed on the bad figures as it should"

# ------------------------------------------------------------------------------
# Directed testbench runs
# ------------------------------------------------------------------------------
# Runs that sign-off's bench cannot hold, since it takes twelve runs at most,
# on the testbench with the staging monitor bound in: a RATE above what its
# staging region serves, raised in mid-traffic, the refill loop measured leg
# by leg, the rate of one and of two live clients on short packets, a paced
# client beside a newcomer to the pick, the first packet after each reset,
# the rate of one client at each fixed length from 64 bytes down to 1 and of
# two at 16 bytes, and drops of 16 and 1-byte packets with one client's
# region filled before requests start and with every client fed in bursts.
# The bench is built with the level's defines and reads the level's cases. A
# failed run whose key (bench_directed_NAME) stands in signoff/pending is
# reported open; a run that cannot run fails whatever the list says.

BENCH_SOURCES         := $(RTL) $(CELL_MODELS) $(MACRO_MODELS) tb/bijapur_gfp_tb.sv tb/staging_monitor.sv
DIRECTED              := $(CHECKS)/bench_directed
DIRECTED_RUNS         := rate_region refill_loop solo_rate pair_rate newcomer first_packet \
                         solo_64 solo_48 solo_32 solo_16 solo_1 pair_16 fill_16 fill_1 burst_16
DIRECTED_rate_region  := +test=rate_region +case=workload +cases=$(LEVEL_CASES)
DIRECTED_refill_loop  := +test=refill_loop +case=refill +cases=$(LEVEL_CASES)
DIRECTED_solo_rate    := +test=solo_rate +cases=$(LEVEL_CASES)
DIRECTED_pair_rate    := +test=pair_rate +cases=$(LEVEL_CASES)
DIRECTED_newcomer     := +test=newcomer +cases=$(LEVEL_CASES)
DIRECTED_first_packet := +test=first_packet +cases=$(LEVEL_CASES)
DIRECTED_solo_64      := +test=solo_64 +cases=$(LEVEL_CASES)
DIRECTED_solo_48      := +test=solo_48 +cases=$(LEVEL_CASES)
DIRECTED_solo_32      := +test=solo_32 +cases=$(LEVEL_CASES)
DIRECTED_solo_16      := +test=solo_16 +cases=$(LEVEL_CASES)
DIRECTED_solo_1       := +test=solo_1 +cases=$(LEVEL_CASES)
DIRECTED_pair_16      := +test=pair_16 +cases=$(LEVEL_CASES)
DIRECTED_fill_16      := +test=fill_16 +cases=$(LEVEL_CASES)
DIRECTED_fill_1       := +test=fill_1 +cases=$(LEVEL_CASES)
DIRECTED_burst_16     := +test=burst_16 +cases=$(LEVEL_CASES)

BENCH_PENDING ?= signoff/pending

# $(1) build folder, $(2) run name, $(3) plusargs, $(4) pending key, or
# empty for a run that no listed row leaves open
bench_judged = python3 scripts/bench_run.py --name $(2) --log $(1)/$(2).log --pending '$(BENCH_PENDING)' \
               --key '$(4)' -- $(call bench_command,$(1),$(3))

bench-directed:
	$(call build_bench,$(DIRECTED),$(BENCH_SOURCES),$(RTL_DEFINES))
	@status=0; \
	$(foreach run,$(DIRECTED_RUNS),$(call bench_judged,$(DIRECTED),$(run),$(DIRECTED_$(run)),bench_directed_$(run)) \
	    || status=1;) \
	exit $$status

# The refill loop run must fail on a copy of the RTL whose staging write
# offset wraps one word past the client's region, and a run listed in
# signoff/pending must still fail when it cannot run (here, without its case).
BAD_DIRECTED := $(CHECKS)/bad/bench_directed

test-bench-directed:
	rm -rf $(BAD_DIRECTED) && mkdir -p $(BAD_DIRECTED)/rtl $(BAD_DIRECTED)/cases
	cp $(RTL) $(BAD_DIRECTED)/rtl/
	sed -i 's/assign wrap = write_offset\[c\] == core_last\[c\];/assign wrap = write_offset[c] == core_last[c] + 6'"'"'d1;/' \
	    $(BAD_DIRECTED)/rtl/egress_staging.sv
	! cmp -s rtl/egress_staging.sv $(BAD_DIRECTED)/rtl/egress_staging.sv
	$(call build_bench,$(BAD_DIRECTED)/build,$(addprefix $(BAD_DIRECTED)/,$(RTL)) $(filter-out $(RTL),$(BENCH_SOURCES)),$(RTL_DEFINES))
	$(call bench_judged,$(BAD_DIRECTED)/build,refill_loop,$(DIRECTED_refill_loop),bench_directed_refill_loop) \
	    > $(BAD_DIRECTED)/verdict.log 2>&1 && { cat $(BAD_DIRECTED)/verdict.log; echo "the refill loop run passed a planted fault"; exit 1; } || true
	cat $(BAD_DIRECTED)/verdict.log
	grep -q 'bench: FAIL refill_loop' $(BAD_DIRECTED)/verdict.log
	grep -q 'staging word written at .*outside its region' $(BAD_DIRECTED)/build/refill_loop.log
	$(call bench_judged,$(BAD_DIRECTED)/build,rate_region,+test=rate_region +case=absent +cases=$(LEVEL_CASES),bench_directed_rate_region) \
	    > $(BAD_DIRECTED)/absent.log 2>&1 && { cat $(BAD_DIRECTED)/absent.log; echo "a listed run passed without its case"; exit 1; } || true
	cat $(BAD_DIRECTED)/absent.log
	grep -q 'bench: FAIL rate_region: the run stopped before its traffic started' $(BAD_DIRECTED)/absent.log
	echo "the directed runs failed on the planted fault as they should"

# ------------------------------------------------------------------------------
# Client range
# ------------------------------------------------------------------------------
# The block accepts 8 to 16 clients. Sign-off's bench runs at 8 on
# tests/cases, and that of the twelve-client configuration at 12 on
# tests/cases_c12. Here the testbench is built through the project define at
# other counts, with cases written for each count into the build folder: at
# 16 all twelve of sign-off's runs and the directed burst_16 run, at 12 the
# sustained workload, the pkt_clk and odu_clk resets alone in mid-traffic and
# the hitless resize. CI signs off the eight-client level alone, so the runs
# at 12 stay here although the twelve-client sign-off bench holds them too.

# Sign-off's twelve runs as the eight-client design description lists them,
# one word a run with its plusargs joined by '|'
SIGNOFF_RUNS   := $(shell python3 -c 'import json; print(" ".join("|".join(run.split()) \
                    for run in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_RUNS     := $(patsubst +test=%,%,$(foreach run,$(SIGNOFF_RUNS),$(firstword $(subst |, ,$(run)))))
bench_plusargs  = $(subst |, ,$(filter +test=$(1) +test=$(1)|%,$(SIGNOFF_RUNS)))
bench_case      = $(or $(patsubst +case=%,%,$(filter +case=%,$(call bench_plusargs,$(1)))),$(1))

# A run at another count takes sign-off's plusargs, or a directed run's
# without its case folder
count_plusargs  = $(or $(call bench_plusargs,$(1)),$(filter-out +cases=%,$(DIRECTED_$(1))))

CLIENT_COUNTS  := 12 16
CLIENT_RUNS_12 := workload reset_pkt reset_odu resize
CLIENT_RUNS_16 := $(BENCH_RUNS) burst_16
CLIENTS_DIR    := $(CHECKS)/clients

bench-clients: $(addprefix bench-clients-,$(CLIENT_COUNTS))

# $(1) client count, $(2) folder, $(3) sources, $(4) runs, $(5) case folder,
# or empty to write the runs' cases for the count into $(2)/cases, $(6)
# prefix of the runs' keys in the pending list, or empty to leave no run open
define bench_at_count
	rm -rf $(2) && mkdir -p $(2)
	@test -n '$(strip $(4))' || { echo "bench: FAIL no runs at $(1) clients"; exit 1; }
	$(if $(5),,python3 model/make_cases.py --clients $(1) --out $(2)/cases \
	    $(sort $(foreach run,$(4),$(call bench_case,$(run)))) > $(2)/cases.log)
	$(call build_bench,$(2)/build,$(3),BIJAPUR_GFP_CLIENTS=$(1))
	@status=0; \
	$(foreach run,$(4),$(if $(call count_plusargs,$(run)),$(call bench_judged,$(2)/build,$(run)_n$(1),\
	    $(call count_plusargs,$(run)) +cases=$(or $(5),$(2)/cases),$(if $(6),$(6)_$(run))),\
	    { echo "bench: FAIL $(run)_n$(1): neither one of sign-off's runs nor a directed run"; false; }) || status=1;) \
	exit $$status
endef

bench-clients-%:
	$(call bench_at_count,$*,$(CLIENTS_DIR)/n$*,$(BENCH_SOURCES),$(CLIENT_RUNS_$*),,bench_clients_n$*)

# The workload at 12 clients must fail on a copy of the RTL whose pick never
# serves a client above 7, which no run at 8 clients can see.
BAD_CLIENTS := $(CHECKS)/bad/bench_clients

test-bench-clients:
	rm -rf $(BAD_CLIENTS) && mkdir -p $(BAD_CLIENTS)/rtl $(BAD_CLIENTS)/run
	cp $(RTL) $(BAD_CLIENTS)/rtl/
	sed -i 's/leaf\[c\] = deficit_q\[c\] & {16{allow\[c\]}};/leaf[c] = deficit_q[c] \& {16{allow[c] \&\& c < 8}};/' \
	    $(BAD_CLIENTS)/rtl/idle_ctrl.sv
	! cmp -s rtl/idle_ctrl.sv $(BAD_CLIENTS)/rtl/idle_ctrl.sv
	python3 model/make_cases.py --clients 12 --out $(BAD_CLIENTS)/cases workload > $(BAD_CLIENTS)/cases.log
	$(call build_bench,$(BAD_CLIENTS)/build,$(addprefix $(BAD_CLIENTS)/,$(RTL)) $(filter-out $(RTL),$(BENCH_SOURCES)),BIJAPUR_GFP_CLIENTS=12)
	$(call bench_judged,$(BAD_CLIENTS)/build,workload_n12,$(call bench_plusargs,workload) \
	    +cases=$(BAD_CLIENTS)/cases,bench_clients_n12_workload) > $(BAD_CLIENTS)/verdict.log 2>&1 \
	    && { cat $(BAD_CLIENTS)/verdict.log; echo "the 12-client workload passed a pick that skips clients 8 to 11"; exit 1; } || true
	cat $(BAD_CLIENTS)/verdict.log
	grep -q 'bench: FAIL workload_n12' $(BAD_CLIENTS)/verdict.log
	grep -q 'BENCH FAIL.*frames per client: .* 8:0/20' $(BAD_CLIENTS)/build/workload_n12.log
	echo "the client-range runs failed on the planted fault as they should"

# The reset_pkt run at 12 clients must fail on a copy of the RTL in which
# bit 1 of client 10's slot state is inverted where the slot's drop reads it
# (packet_buffer.sv line 1356, where sign-off's twelve-client draw put a
# mutant): a held descriptor with its skip flag is never dropped. The run
# must name the stalled client.
BAD_HELD_CUT := $(CHECKS)/bad/bench_held_cut

test-bench-held-cut:
	rm -rf $(BAD_HELD_CUT) && mkdir -p $(BAD_HELD_CUT)/rtl
	cp $(RTL) $(BAD_HELD_CUT)/rtl/
	sed -i 's/assign slot_drop   = desc_skip || ((slot_desc_q\[c\] == HELD) \&\& slot_skip_q\[c\]);/assign slot_drop   = desc_skip || (((slot_desc_q[c] ^ {c == 10, 1'"'"'b0}) == HELD) \&\& slot_skip_q[c]);/' \
	    $(BAD_HELD_CUT)/rtl/packet_buffer.sv
	! cmp -s rtl/packet_buffer.sv $(BAD_HELD_CUT)/rtl/packet_buffer.sv
	$(call build_bench,$(BAD_HELD_CUT)/build,$(addprefix $(BAD_HELD_CUT)/,$(RTL)) $(filter-out $(RTL),$(BENCH_SOURCES)),BIJAPUR_GFP_CLIENTS=12)
	$(call bench_judged,$(BAD_HELD_CUT)/build,reset_pkt_n12,$(call bench_plusargs,reset_pkt) +cases=$(COUNT_CASES_12),) \
	    > $(BAD_HELD_CUT)/verdict.log 2>&1 \
	    && { cat $(BAD_HELD_CUT)/verdict.log; echo "the reset_pkt run passed a client 10 that keeps a cut descriptor"; exit 1; } || true
	cat $(BAD_HELD_CUT)/verdict.log
	grep -q 'bench: FAIL reset_pkt_n12' $(BAD_HELD_CUT)/verdict.log
	grep -q 'BENCH FAIL.*held descriptor cut: client 10 delivered no frame' $(BAD_HELD_CUT)/build/reset_pkt_n12.log
	echo "the reset_pkt run failed on the planted fault as it should"

# ------------------------------------------------------------------------------
# Sign-off's runs at 8, 12 and 16 clients
# ------------------------------------------------------------------------------
# All twelve runs at each count, run by hand after an RTL change: at 8 on
# tests/cases, at 12 on tests/cases_c12 and at 16 on cases written into the
# build folder. Every count runs, and the target fails if any run fails or
# cannot run, whatever the pending list holds.

COUNTS         := 8 12 16
COUNT_CASES_8  := tests/cases
COUNT_CASES_12 := tests/cases_c12
COUNTS_DIR     := $(CHECKS)/counts

bench-counts:
	@status=0; \
	for count in $(COUNTS); do \
	    $(MAKE) --no-print-directory bench-counts-$$count || { echo "bench-counts: FAIL at $$count clients"; status=1; }; \
	done; \
	exit $$status

bench-counts-%:
	$(call bench_at_count,$*,$(COUNTS_DIR)/n$*,$(BENCH_SOURCES),$(BENCH_RUNS),$(COUNT_CASES_$*),)

# On the planted fault of test-bench-clients, the workload at 12 clients must
# fail bench-counts although a pending list holds its client-range key, and a
# run at 12 clients without its case folder must fail it too.
BAD_COUNTS := $(CHECKS)/bad/bench_counts

test-bench-counts:
	rm -rf $(BAD_COUNTS) && mkdir -p $(BAD_COUNTS)/rtl
	cp $(RTL) $(BAD_COUNTS)/rtl/
	sed -i 's/leaf\[c\] = deficit_q\[c\] & {16{allow\[c\]}};/leaf[c] = deficit_q[c] \& {16{allow[c] \&\& c < 8}};/' \
	    $(BAD_COUNTS)/rtl/idle_ctrl.sv
	! cmp -s rtl/idle_ctrl.sv $(BAD_COUNTS)/rtl/idle_ctrl.sv
	echo "bench_clients_n12_workload  planted fault" > $(BAD_COUNTS)/pending
	$(MAKE) --no-print-directory bench-counts COUNTS=12 BENCH_RUNS=workload RTL='$(addprefix $(BAD_COUNTS)/rtl/,$(notdir $(RTL)))' \
	    BENCH_PENDING=$(BAD_COUNTS)/pending COUNTS_DIR=$(BAD_COUNTS)/fault > $(BAD_COUNTS)/fault.log 2>&1 \
	    && { cat $(BAD_COUNTS)/fault.log; echo "bench-counts passed a pick that skips clients 8 to 11"; exit 1; } || true
	grep -q 'bench: FAIL workload_n12' $(BAD_COUNTS)/fault.log
	grep -q 'bench-counts: FAIL at 12 clients' $(BAD_COUNTS)/fault.log
	$(MAKE) --no-print-directory bench-counts COUNTS=12 BENCH_RUNS=resize COUNT_CASES_12=$(BAD_COUNTS)/absent \
	    COUNTS_DIR=$(BAD_COUNTS)/absent_cases > $(BAD_COUNTS)/absent.log 2>&1 \
	    && { cat $(BAD_COUNTS)/absent.log; echo "bench-counts passed a run without its case"; exit 1; } || true
	grep -q 'bench: FAIL resize_n12: the run stopped before its traffic started' $(BAD_COUNTS)/absent.log
	echo "bench-counts failed on the planted fault and the missing case as it should"

# ------------------------------------------------------------------------------
# Backlog diagnostic
# ------------------------------------------------------------------------------
# The backlog run at 8, 12 and 16 clients with a probe bound in. The probe
# reads each client's staging fill and the buffer's read-ahead state as
# requests begin, follows those words and frames through the window, and
# gives the share with and without them beside the words and frames that the
# bench itself left out. It also finds the window word by which every
# client's read-ahead has run out, which the bench's later part must not
# precede, fits its own count of the frame bytes over that later part, and
# gives how far the slope strays over stretches of one and more repeats of
# the packet lengths. The run's own verdict is judged by sign-off and
# bench-counts; here the probe must report and agree with the bench.

PROBE_DIR     ?= $(CHECKS)/backlog_probe
PROBE_SOURCES := $(BENCH_SOURCES) tb/backlog_probe.sv

# $(1) client count, $(2) folder
define backlog_probe_run
	rm -rf $(2) && mkdir -p $(2)
	$(if $(COUNT_CASES_$(1)),,python3 model/make_cases.py --clients $(1) --out $(2)/cases backlog > $(2)/cases.log)
	$(call build_bench,$(2)/build,$(PROBE_SOURCES),BIJAPUR_GFP_CLIENTS=$(1))
	timeout 300 $(call bench_command,$(2)/build,+test=backlog +cases=$(or $(COUNT_CASES_$(1)),$(2)/cases) \
	    +backlog_dump=$(2)/window.dump) > $(2)/backlog.log 2>&1 || true

endef

bench-backlog-probe:
	$(foreach count,$(COUNTS),$(call backlog_probe_run,$(count),$(PROBE_DIR)/n$(count)))
	python3 scripts/backlog_probe.py $(foreach count,$(COUNTS),--log $(PROBE_DIR)/n$(count)/backlog.log) \
	    --out $(PROBE_DIR)/table.txt

# The diagnostic must fail on a run without its case, which never reaches
# the window, on a log with a share that is no number, on one whose bench
# left out fewer words than staging held, on one whose bench rate is a point
# above the probe's fit, and on one whose later part starts at word 0.
BAD_PROBE := $(CHECKS)/bad/backlog_probe

test-bench-backlog-probe:
	rm -rf $(BAD_PROBE) && mkdir -p $(BAD_PROBE)
	$(MAKE) --no-print-directory bench-backlog-probe COUNTS=8 COUNT_CASES_8=$(BAD_PROBE)/absent \
	    PROBE_DIR=$(BAD_PROBE)/absent_run > $(BAD_PROBE)/absent.log 2>&1 \
	    && { cat $(BAD_PROBE)/absent.log; echo "the backlog probe passed a run without its case"; exit 1; } || true
	grep -q 'backlog probe: FAIL .* so the probe never reported' $(BAD_PROBE)/absent.log
	$(MAKE) --no-print-directory bench-backlog-probe COUNTS=8 PROBE_DIR=$(BAD_PROBE)/sound > $(BAD_PROBE)/sound.log 2>&1 \
	    || { cat $(BAD_PROBE)/sound.log; exit 1; }
	sed 's/^FIGURE probe_share_pct \([0-9]*\)\./FIGURE probe_share_pct \1,/' $(BAD_PROBE)/sound/n8/backlog.log \
	    > $(BAD_PROBE)/garbled.log
	! cmp -s $(BAD_PROBE)/sound/n8/backlog.log $(BAD_PROBE)/garbled.log
	python3 scripts/backlog_probe.py --log $(BAD_PROBE)/garbled.log > $(BAD_PROBE)/garbled_verdict.log 2>&1 \
	    && { cat $(BAD_PROBE)/garbled_verdict.log; echo "the backlog probe passed a garbled share"; exit 1; } || true
	grep -q 'backlog probe: FAIL .*garbled.log line [0-9]*: "[0-9]*,[0-9]*" is no number' $(BAD_PROBE)/garbled_verdict.log
	sed 's/^FIGURE probe_bench_held_words \([0-9]*\)[0-9]$$/FIGURE probe_bench_held_words \10/' \
	    $(BAD_PROBE)/sound/n8/backlog.log > $(BAD_PROBE)/fewer.log
	! cmp -s $(BAD_PROBE)/sound/n8/backlog.log $(BAD_PROBE)/fewer.log
	python3 scripts/backlog_probe.py --log $(BAD_PROBE)/fewer.log > $(BAD_PROBE)/fewer_verdict.log 2>&1 \
	    && { cat $(BAD_PROBE)/fewer_verdict.log; echo "the backlog probe passed a bench that left out too few words"; exit 1; } || true
	grep -q 'backlog probe: FAIL .*: the bench left out [0-9]* held words, staging held [0-9]* in the window' \
	    $(BAD_PROBE)/fewer_verdict.log
	awk '/^FIGURE backlog_rate_pct / { $$3 = sprintf("%.2f", $$3 + 1) } { print }' $(BAD_PROBE)/sound/n8/backlog.log \
	    > $(BAD_PROBE)/rate.log
	! cmp -s $(BAD_PROBE)/sound/n8/backlog.log $(BAD_PROBE)/rate.log
	python3 scripts/backlog_probe.py --log $(BAD_PROBE)/rate.log > $(BAD_PROBE)/rate_verdict.log 2>&1 \
	    && { cat $(BAD_PROBE)/rate_verdict.log; echo "the backlog probe passed a rate that its fit does not give"; exit 1; } || true
	grep -q "backlog probe: FAIL .*: the bench gives a rate of [0-9.]*%, the probe's fit [0-9.]*%" $(BAD_PROBE)/rate_verdict.log
	awk '/^FIGURE backlog_later_word / { $$3 = 0 } { print }' $(BAD_PROBE)/sound/n8/backlog.log > $(BAD_PROBE)/early.log
	! cmp -s $(BAD_PROBE)/sound/n8/backlog.log $(BAD_PROBE)/early.log
	python3 scripts/backlog_probe.py --log $(BAD_PROBE)/early.log > $(BAD_PROBE)/early_verdict.log 2>&1 \
	    && { cat $(BAD_PROBE)/early_verdict.log; echo "the backlog probe passed a later part that starts before the read-ahead ran out"; exit 1; } || true
	grep -q "backlog probe: FAIL .*: the bench's later part starts at word 0, before every client's read-ahead ran out" \
	    $(BAD_PROBE)/early_verdict.log
	echo "the backlog probe failed on the missing case, the garbled share, the short count, the raised rate and the early later part as it should"

# The backlog run must fail at 8, 12 and 16 clients on a copy of the RTL whose
# read port skips its prefetch read in one core cycle of every 20, with the
# rate over the later part below its bound at 8 and 12. At 16 clients the
# clean run is also too short to judge, and no client sends an idle frame
# after its first frame, so the later part never starts. The upper check
# must fire at 8 clients on a copy of the testbench whose upper check lies
# 0.6% below the read port's share instead of above it.
BAD_RATE       := $(CHECKS)/bad/backlog_rate
BAD_RATE_BELOW := 8 12

# $(1) client count, $(2) folder, $(3) sources
define backlog_rate_run
	rm -rf $(2) && mkdir -p $(2)
	$(if $(COUNT_CASES_$(1)),,python3 model/make_cases.py --clients $(1) --out $(2)/cases backlog > $(2)/cases.log)
	$(call build_bench,$(2)/build,$(3),BIJAPUR_GFP_CLIENTS=$(1))
	timeout 300 $(call bench_command,$(2)/build,+test=backlog +cases=$(or $(COUNT_CASES_$(1)),$(2)/cases)) \
	    > $(2)/backlog.log 2>&1 || true
	grep -q '^BENCH FAIL' $(2)/backlog.log || { cat $(2)/backlog.log; echo "the backlog run passed at $(1) clients"; exit 1; }

endef

test-bench-backlog-rate:
	rm -rf $(BAD_RATE) && mkdir -p $(BAD_RATE)/rtl $(BAD_RATE)/tb
	cp $(RTL) $(BAD_RATE)/rtl/
	patch -s -d $(BAD_RATE) -p1 < tests/cases/prefetch_stall.patch
	! cmp -s rtl/packet_buffer.sv $(BAD_RATE)/rtl/packet_buffer.sv
	$(foreach count,$(COUNTS),$(call backlog_rate_run,$(count),$(BAD_RATE)/stall_n$(count),\
	    $(addprefix $(BAD_RATE)/,$(RTL)) $(filter-out $(RTL),$(BENCH_SOURCES))))
	for count in $(BAD_RATE_BELOW); do \
	    grep -H 'FIGURE backlog_rate' $(BAD_RATE)/stall_n$$count/backlog.log; \
	    grep -q 'BENCH FAIL.*frame bytes come at [0-9.]*% of the words delivered while packets wait, below' \
	        $(BAD_RATE)/stall_n$$count/backlog.log || { echo "the rate at $$count clients passed the stalled prefetch"; exit 1; }; \
	done
	sed 's/BACKLOG_RESOLUTION   = 0.006;/BACKLOG_RESOLUTION   = -0.006;/' tb/bijapur_gfp_tb.sv > $(BAD_RATE)/tb/bijapur_gfp_tb.sv
	! cmp -s tb/bijapur_gfp_tb.sv $(BAD_RATE)/tb/bijapur_gfp_tb.sv
	$(call backlog_rate_run,8,$(BAD_RATE)/margin_n8,$(subst tb/bijapur_gfp_tb.sv,$(BAD_RATE)/tb/bijapur_gfp_tb.sv,$(BENCH_SOURCES)))
	grep -q 'BENCH FAIL.*frame bytes come at [0-9.]*% of the words delivered while packets wait, above the read port' \
	    $(BAD_RATE)/margin_n8/backlog.log || { echo "the upper check did not fire without its margin"; exit 1; }
	echo "the backlog run failed on the stalled prefetch at $(COUNTS) clients, its rate at $(BAD_RATE_BELOW), and without its margin as it should"


# ------------------------------------------------------------------------------
# Phased backlog calibration
# ------------------------------------------------------------------------------
# The probe's window dumps of the backlog run at 8 and 12 clients are cut into
# pieces of seven frames of every client at each frame index, and sets of 32
# consecutive pieces, four at each phase of the length pattern, are fitted as
# the backlog_phases run fits its windows. The largest stray of the common
# slope is the figure's resolution.

bench-backlog-phases-calibration:
	$(MAKE) --no-print-directory bench-backlog-probe COUNTS='8 12'
	python3 scripts/backlog_phases.py calibrate --dump $(PROBE_DIR)/n8/window.dump --dump $(PROBE_DIR)/n12/window.dump \
	    --out $(PROBE_DIR)/calibration.txt

# ------------------------------------------------------------------------------
# Backlog at every phase
# ------------------------------------------------------------------------------
# The backlog_phases run repeats the backlogged window, entering it at every
# phase of the eight-packet length pattern, and fits one slope over the
# windows. Sign-off's bench may write no file, so the run prints its window
# dump on lines of its log that open with DUMP. It runs at 8, 12 and 16 clients on the faultless RTL and on the
# prefetch stall, on cases written into the build folder. The table script
# checks each figure against its window dump, and each count against the
# resolution of the calibration and the stall's gap.

PHASES_DIR      ?= $(CHECKS)/backlog_phases
PHASES_STALL    := $(PHASES_DIR)/stall
PHASES_LOGS      = $(foreach count,$(COUNTS),--clean $(PHASES_DIR)/clean_n$(count)/backlog_phases.log \
                     --stall $(PHASES_DIR)/stall_n$(count)/backlog_phases.log)

# $(1) client count, $(2) folder, $(3) sources
define backlog_phases_run
	rm -rf $(2) && mkdir -p $(2)
	python3 model/make_cases.py --clients $(1) --out $(2)/cases backlog_phases > $(2)/cases.log
	$(call build_bench,$(2)/build,$(3),BIJAPUR_GFP_CLIENTS=$(1))
	timeout 600 $(call bench_command,$(2)/build,+test=backlog_phases +cases=$(2)/cases +backlog_dump) \
	    > $(2)/backlog_phases.log 2>&1 || true
	sed -n 's/^DUMP //p' $(2)/backlog_phases.log > $(2)/windows.dump

endef

$(PHASES_STALL)/rtl/packet_buffer.sv: tests/cases/prefetch_stall.patch $(RTL)
	rm -rf $(PHASES_STALL) && mkdir -p $(PHASES_STALL)/rtl
	cp $(RTL) $(PHASES_STALL)/rtl/
	patch -s -d $(PHASES_STALL) -p1 < tests/cases/prefetch_stall.patch
	! cmp -s rtl/packet_buffer.sv $@

bench-backlog-phases-clean-%:
	$(call backlog_phases_run,$*,$(PHASES_DIR)/clean_n$*,$(BENCH_SOURCES))

bench-backlog-phases-stall-%: $(PHASES_STALL)/rtl/packet_buffer.sv
	$(call backlog_phases_run,$*,$(PHASES_DIR)/stall_n$*,$(addprefix $(PHASES_STALL)/,$(RTL)) $(filter-out $(RTL),$(BENCH_SOURCES)))

bench-backlog-phases: $(foreach count,$(COUNTS),bench-backlog-phases-clean-$(count) bench-backlog-phases-stall-$(count))
	python3 scripts/backlog_phases.py table $(foreach count,$(COUNTS),--clean $(PHASES_DIR)/clean_n$(count) \
	    --stall $(PHASES_DIR)/stall_n$(count)) --out $(PHASES_DIR)/table.txt

# The figure must fall below its bound on the prefetch stall at 8, 12 and 16
# clients. The table must fail on a log whose rate is raised above its dump's
# fit, on a dump with a garbled word and on a run without its dump, and the
# calibration on a dump whose 64-byte frame has moved.
BAD_PHASES := $(CHECKS)/bad/backlog_phases

test-bench-backlog-phases:
	rm -rf $(BAD_PHASES) && mkdir -p $(BAD_PHASES)/raised $(BAD_PHASES)/garbled $(BAD_PHASES)/absent
	$(MAKE) --no-print-directory bench-backlog-phases-clean-8 PHASES_DIR=$(BAD_PHASES)
	cp $(BAD_PHASES)/clean_n8/windows.dump $(BAD_PHASES)/raised/
	awk '/^FIGURE backlog_phases_rate_pct / { $$3 = sprintf("%.3f", $$3 + 0.1) } { print }' \
	    $(BAD_PHASES)/clean_n8/backlog_phases.log > $(BAD_PHASES)/raised/backlog_phases.log
	python3 scripts/backlog_phases.py table --clean $(BAD_PHASES)/raised --stall $(BAD_PHASES)/clean_n8 \
	    > $(BAD_PHASES)/raised.log 2>&1 && { cat $(BAD_PHASES)/raised.log; echo "the table passed a raised rate"; exit 1; } || true
	grep -q 'backlog phases: FAIL .*raised: the bench gives backlog_phases_rate_pct [0-9.]*, its dump [0-9.]*' $(BAD_PHASES)/raised.log
	cp $(BAD_PHASES)/clean_n8/backlog_phases.log $(BAD_PHASES)/garbled/
	sed '0,/^word 5 /s/^word 5 \([0-9]*\) /word 5 \1,/' $(BAD_PHASES)/clean_n8/windows.dump > $(BAD_PHASES)/garbled/windows.dump
	! cmp -s $(BAD_PHASES)/clean_n8/windows.dump $(BAD_PHASES)/garbled/windows.dump
	python3 scripts/backlog_phases.py table --clean $(BAD_PHASES)/garbled --stall $(BAD_PHASES)/clean_n8 \
	    > $(BAD_PHASES)/garbled.log 2>&1 && { cat $(BAD_PHASES)/garbled.log; echo "the table passed a garbled dump"; exit 1; } || true
	grep -q 'backlog phases: FAIL .*windows.dump line [0-9]*: "word 5 .*" is not a dump line' $(BAD_PHASES)/garbled.log
	cp $(BAD_PHASES)/clean_n8/backlog_phases.log $(BAD_PHASES)/absent/
	python3 scripts/backlog_phases.py table --clean $(BAD_PHASES)/absent --stall $(BAD_PHASES)/clean_n8 \
	    > $(BAD_PHASES)/absent.log 2>&1 && { cat $(BAD_PHASES)/absent.log; echo "the table passed a run without its dump"; exit 1; } || true
	grep -q 'backlog phases: FAIL cannot read .*absent/windows.dump' $(BAD_PHASES)/absent.log
	$(MAKE) --no-print-directory bench-backlog-probe COUNTS=8 PROBE_DIR=$(BAD_PHASES)/probe > $(BAD_PHASES)/probe.log 2>&1 \
	    || { cat $(BAD_PHASES)/probe.log; exit 1; }
	sed 's/^frame 3 15 72 /frame 3 15 73 /; s/^frame 3 16 73 /frame 3 16 72 /' $(BAD_PHASES)/probe/n8/window.dump \
	    > $(BAD_PHASES)/moved.dump
	! cmp -s $(BAD_PHASES)/probe/n8/window.dump $(BAD_PHASES)/moved.dump
	python3 scripts/backlog_phases.py calibrate --dump $(BAD_PHASES)/moved.dump > $(BAD_PHASES)/moved.log 2>&1 \
	    && { cat $(BAD_PHASES)/moved.log; echo "the calibration passed a moved 64-byte frame"; exit 1; } || true
	grep -q 'backlog phases: FAIL .*moved.dump: frame 15 of 73 bytes breaks the length pattern' $(BAD_PHASES)/moved.log
	@status=0; \
	for count in $(COUNTS); do \
	    $(MAKE) --no-print-directory bench-backlog-phases-stall-$$count PHASES_DIR=$(BAD_PHASES) > $(BAD_PHASES)/stall_$$count.log 2>&1 \
	        || { cat $(BAD_PHASES)/stall_$$count.log; status=1; continue; }; \
	    grep -H 'FIGURE backlog_phases_\(rate\|limit\|bound\)' $(BAD_PHASES)/stall_n$$count/backlog_phases.log; \
	    grep -q 'BENCH FAIL.*frame bytes come at [0-9.]*% of the words delivered over the phased windows, below' \
	        $(BAD_PHASES)/stall_n$$count/backlog_phases.log || { echo "the phased figure at $$count clients passed the stalled prefetch"; status=1; }; \
	done; \
	exit $$status
	echo "the phased figure failed the stalled prefetch at $(COUNTS) clients, and its scripts their bad inputs, as they should"

# ------------------------------------------------------------------------------
# Held-cut diagnostic
# ------------------------------------------------------------------------------
# The reset_pkt run at 8, 12 and 16 clients with a probe bound in that reads
# the prefetch slot of the held cut's client twice: as pkt_rst_n falls, and
# when the reset reaches the parser and its abort marks the slot. At both the
# slot must be HELD with the cut packet's descriptor, and it must then be
# dropped by the HELD and skip term of packet_buffer.sv line 1356. The run's
# own verdict is judged by sign-off and bench-counts. Here the probe must
# report and confirm at every count.

HELD_PROBE_DIR     ?= $(CHECKS)/held_cut_probe
HELD_PROBE_SOURCES := $(BENCH_SOURCES) tb/held_cut_probe.sv

# $(1) client count, $(2) folder, $(3) sources, $(4) case folder, or empty to
# write the count's cases into $(2)/cases
define held_cut_probe_run
	rm -rf $(2) && mkdir -p $(2)
	$(if $(4),,python3 model/make_cases.py --clients $(1) --out $(2)/cases $(call bench_case,reset_pkt) > $(2)/cases.log)
	$(call build_bench,$(2)/build,$(3),BIJAPUR_GFP_CLIENTS=$(1))
	timeout 300 $(call bench_command,$(2)/build,$(call bench_plusargs,reset_pkt) +cases=$(or $(4),$(2)/cases)) \
	    > $(2)/reset_pkt.log 2>&1 || true

endef

bench-held-cut-probe:
	$(foreach count,$(COUNTS),$(call held_cut_probe_run,$(count),$(HELD_PROBE_DIR)/n$(count),$(HELD_PROBE_SOURCES),$(COUNT_CASES_$(count))))
	python3 scripts/held_cut_probe.py $(foreach count,$(COUNTS),--run $(count) $(HELD_PROBE_DIR)/n$(count)/reset_pkt.log) \
	    --out $(HELD_PROBE_DIR)/table.txt

# The probe must fail at 12 clients on copies of the testbench that make the
# held cut on client 9 and in the packet's third beat, both of which the
# bench itself passes. The verdict must also fail on a run without its case,
# which ends before the cut, and on a log without the probe's lines.
BAD_HELD_PROBE := $(CHECKS)/bad/held_cut_probe

# $(1) name of the planted fault, $(2) text that its verdict must hold
define held_cut_probe_bad
	python3 scripts/held_cut_probe.py --run 12 $(BAD_HELD_PROBE)/$(1)/reset_pkt.log > $(BAD_HELD_PROBE)/$(1)_verdict.log 2>&1 \
	    && { cat $(BAD_HELD_PROBE)/$(1)_verdict.log; echo "the held-cut probe passed the $(1) fault"; exit 1; } || true
	cat $(BAD_HELD_PROBE)/$(1)_verdict.log
	grep -q 'held cut probe: FAIL .*$(2)' $(BAD_HELD_PROBE)/$(1)_verdict.log

endef

test-bench-held-cut-probe:
	rm -rf $(BAD_HELD_PROBE) && mkdir -p $(BAD_HELD_PROBE)/tb/client $(BAD_HELD_PROBE)/tb/moment

	sed 's/return num_clients > 10 ? 10 : num_clients - 2;/return num_clients > 10 ? 9 : num_clients - 3;/' \
	    tb/bijapur_gfp_tb.sv > $(BAD_HELD_PROBE)/tb/client/bijapur_gfp_tb.sv
	! cmp -s tb/bijapur_gfp_tb.sv $(BAD_HELD_PROBE)/tb/client/bijapur_gfp_tb.sv
	$(call held_cut_probe_run,12,$(BAD_HELD_PROBE)/client,\
	    $(subst tb/bijapur_gfp_tb.sv,$(BAD_HELD_PROBE)/tb/client/bijapur_gfp_tb.sv,$(HELD_PROBE_SOURCES)),$(COUNT_CASES_12))
	grep -q '^BENCH PASS' $(BAD_HELD_PROBE)/client/reset_pkt.log
	$(call held_cut_probe_bad,client,FAIL port: the cut was made on client 9)

	sed 's/while (!(drive_packet == cut && drive_beat == 14 && !extra_active)/while (!(drive_packet == cut \&\& drive_beat == (only >= 0 ? 2 : 14) \&\& !extra_active)/' \
	    tb/bijapur_gfp_tb.sv > $(BAD_HELD_PROBE)/tb/moment/bijapur_gfp_tb.sv
	! cmp -s tb/bijapur_gfp_tb.sv $(BAD_HELD_PROBE)/tb/moment/bijapur_gfp_tb.sv
	$(call held_cut_probe_run,12,$(BAD_HELD_PROBE)/moment,\
	    $(subst tb/bijapur_gfp_tb.sv,$(BAD_HELD_PROBE)/tb/moment/bijapur_gfp_tb.sv,$(HELD_PROBE_SOURCES)),$(COUNT_CASES_12))
	grep -q '^BENCH PASS' $(BAD_HELD_PROBE)/moment/reset_pkt.log
	$(call held_cut_probe_bad,moment,FAIL buffer: no abort of a client 10 packet within)

	mkdir -p $(BAD_HELD_PROBE)/absent
	timeout 300 $(call bench_command,$(BAD_HELD_PROBE)/moment/build,$(call bench_plusargs,reset_pkt) \
	    +cases=$(BAD_HELD_PROBE)/no_cases) > $(BAD_HELD_PROBE)/absent/reset_pkt.log 2>&1 || true
	$(call held_cut_probe_bad,absent,FAIL port: the run ended without a held cut)

	mkdir -p $(BAD_HELD_PROBE)/silent
	grep -v '^PROBE held cut\|^FIGURE held_probe_' $(BAD_HELD_PROBE)/client/reset_pkt.log > $(BAD_HELD_PROBE)/silent/reset_pkt.log
	grep -q '^BENCH PASS' $(BAD_HELD_PROBE)/silent/reset_pkt.log
	$(call held_cut_probe_bad,silent,so the probe never reported)
	echo "the held-cut probe failed on the cut on client 9, the cut in the third beat, the missing case and the missing report as it should"
