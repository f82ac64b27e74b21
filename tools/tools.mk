# ------------------------------------------------------------------------------
# tools.mk : synthesis, layout and equivalence tool invocations
# ------------------------------------------------------------------------------
# The top Makefile includes this file and calls its recipes by name. Nothing
# outside tools/ names gatesyn, laypnr or eqcheck.

SYNTHESIS  ?= gatesyn
LAYOUT     ?= /usr/local/bin/laypnr
EQUIVALENT ?= eqcheck
THREADS    ?= 8

FLOW_HOME  ?= /opt/orfs/flow
KIT        := $(FLOW_HOME)/platforms/asap7
KIT_LIB    := $(KIT)/lib/NLDM
KIT_LEF    := $(KIT)/lef

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

MACROS       := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
LIB_GROUPS    = SEQ_$(1)_$(2)_nldm_220123.lib AO_$(1)_$(2)_nldm_211120.lib.gz OA_$(1)_$(2)_nldm_211120.lib.gz \
                INVBUF_$(1)_$(2)_nldm_220122.lib.gz SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
SLOW_LIBERTY := $(foreach vt,LVT SLVT RVT,$(addprefix $(KIT_LIB)/asap7sc7p5t_,$(call LIB_GROUPS,$(vt),SS))) \
                $(foreach macro,$(MACROS),$(KIT_LIB)/$(macro).lib)
FAST_LIBERTY := $(foreach vt,LVT SLVT RVT,$(addprefix $(KIT_LIB)/asap7sc7p5t_,$(call LIB_GROUPS,$(vt),FF))) \
                $(foreach macro,$(MACROS),$(KIT_LIB)/$(macro).lib)
KIT_LEFS     := $(KIT_LEF)/asap7_tech_1x_201209.lef \
                $(foreach vt,L SL R,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,$(MACROS),$(KIT_LEF)/$(macro).lef)

# Flops map only to LVT cells with a scan twin (DFFHQNx1 to x3), and
# latches are left to the scan stitching. The platform's own list comes first.
DONT_USE_KIT   := *x1p*_ASAP7* *xp*_ASAP7*
DONT_USE_FLOPS := DFFHQx4* DFFLQx4* DHLx* DLLx* *DFF*_ASAP7_75t_SL *DFF*_ASAP7_75t_R \
                  *SDF*_ASAP7_75t_SL *SDF*_ASAP7_75t_R
SYNTH_DONT_USE := $(DONT_USE_KIT) $(DONT_USE_FLOPS) SDF* ICG*
FLOW_DONT_USE  := $(DONT_USE_KIT) $(DONT_USE_FLOPS) ICG*

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# $(1) netlist, $(2) stages folder, $(3) log

define run_synthesis
	mkdir -p $(dir $(1))
	rm -rf $(2)
	@echo "synthesis of $(DESIGN) into $(1), log $(3)"
	@SYNTH_TOP='$(DESIGN)' SYNTH_SOURCES='$(RTL)' SYNTH_DEFINES='$(RTL_DEFINES)' \
	SYNTH_LIBERTY='$(SLOW_LIBERTY)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_SDC='$(FUNC_SDC)' \
	SYNTH_NETLIST='$(1)' SYNTH_STAGES='$(2)' SYNTH_THREADS='$(THREADS)' \
	$(SYNTHESIS) tools/synth.tcl > $(3) 2>&1 || { tail -30 $(3); exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(3)
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The flow's own make runs the stages, with the router's binary in place of
# openroad. $(1) flow target, then files that count as up to date.

ORFS_WORK    = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS_LOGS    = $(ORFS_WORK)/logs/asap7/$(DESIGN)/base
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/$(DESIGN)/base

define run_flow
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath flow/config.mk) PROJECT_ROOT=$(CURDIR) WORK_HOME=$(ORFS_WORK) FLOW_HOME=$(FLOW_HOME) \
	    SYNTH_DIR=$(abspath $(BUILD))/synth FLOORPLAN_DIR=$(abspath $(BUILD))/floorplan \
	    OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)' \
	    $(foreach file,$(2),-o $(ORFS_RESULTS)/$(file)) $(1)
endef

# Hooks that the flow's repair stages source, with the layout tool's own
# repair options.
export FLOW_TOOL_HOOKS := $(abspath tools/repair_hold.tcl tools/timer_model.tcl)

# Hooks that the hand-off views' and the project's timer sessions source, with
# the layout tool's own timing options.
export VIEW_TOOL_HOOKS  := $(abspath tools/timer_model.tcl)
export TIMER_TOOL_HOOKS := $(abspath tools/timer_model.tcl)

# The tree builder would copy the clock muxes onto their branches; each
# functional clock keeps one tree from its own mux.
CTS_TOOL_ARGS := -no_gate_clones

# The late hold stage's sessions: its edits on all threads, and its timer
# sessions, six side by side, on two threads each.
LATE_LAYOUT_COMMAND = $(LAYOUT) -exit -no_init -threads $(THREADS)
LATE_TIMER_COMMAND  = $(LAYOUT) -exit -no_init -threads 2

# A layout script on a saved stage: $(1) script, $(2) log, then KEY=value
# settings for the script's environment.
define run_layout
	env $(3) $(LAYOUT) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The reference is the RTL as written, the candidate the flow's last netlist
# with its scan outputs cut off; scan_en is held low. eqcheck refuses paths
# through symbolic links, so $(1), the work folder, is a real path. $(2) the
# candidate netlist, $(3) the synthesis stages.

EQUIVALENCE_CLOCKS := core_clk pkt_clk odu_clk pclk scan_clk
EQUIVALENCE_RESETS := core_rst_n pkt_rst_n odu_rst_n presetn
EQUIVALENCE_BUDGET := 1800

define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTHESIS) ref --top $(DESIGN) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --lib ,$(SLOW_LIBERTY)) \
	    --remove-port scan_out --threads $(THREADS) --findings $(1)/in/findings.txt -o $(1)/in/reference.v \
	    $(RTL) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	python3 tools/strip_scan_outputs.py $(2) $(1)/in/candidate.v
	cp -r $(3) $(1)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/candidate.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBERTY),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(EQUIVALENCE_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "reset: {$$(printf '%s: 0, ' $(EQUIVALENCE_RESETS) | sed 's/, $$//')}"; \
	  echo "reset_cycles: 16"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
	cd $(1) && $(EQUIVALENT) --config job.yaml
endef

comma := ,

# ------------------------------------------------------------------------------
# Mutant proofs
# ------------------------------------------------------------------------------
# Each surviving mutant that is held to be equivalent is rebuilt from the RTL
# by its stated edit and proved equal to it, at the level's client count.
# $(1) work folder, $(2) proof entries, or empty for all.

define run_mutant_proofs
	python3 tools/mutant_proof.py --build $(1) --threads $(THREADS) --clients $(NUM_CLIENTS) $(2)
endef

# ------------------------------------------------------------------------------
# Versions
# ------------------------------------------------------------------------------

define tool_versions
	$(SYNTHESIS) --version | head -1
	$(LAYOUT) -version | head -1
	$(EQUIVALENT) --version | head -1
endef
