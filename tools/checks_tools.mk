# ------------------------------------------------------------------------------
# checks_tools.mk : simulator and timer commands for the checks
# ------------------------------------------------------------------------------
# scripts/checks.mk includes this file and calls its recipes by name. Nothing
# outside tools/ names poppy or laypnr.

SIMULATOR     ?= poppy
LAYOUT        ?= /usr/local/bin/laypnr
CHECK_THREADS ?= 4

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
# A two-state build of the shift bench with the netlist, then one run of it.
# The check that follows reads the response file, so a build or run that
# fails leaves no response and fails there. $(1) work folder holding
# models.v, stimulus.hex and cycles, $(2) netlist, $(3) macro models and
# other sources, $(4) build options, $(5) plusargs of the run.

define run_scan_simulation
	rm -rf $(1)/build $(1)/response.hex $(1)/activity.saif
	$(SIMULATOR) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb $(4) \
	    -j $(CHECK_THREADS) --Mdir $(1)/build -o scan_shift $(1)/models.v $(2) $(3) tb/scan_shift_tb.sv \
	    > $(1)/build.log 2>&1 || tail -20 $(1)/build.log
	test ! -x $(1)/build/scan_shift || timeout 600 $(1)/build/scan_shift +stimulus=$(1)/stimulus.hex \
	    +response=$(1)/response.hex +cycles=$$(cat $(1)/cycles) $(5) > $(1)/simulation.log 2>&1 \
	    || tail -20 $(1)/simulation.log
endef

# The same run with every net's activity written as SAIF to
# $(1)/activity.saif by a module bound in with the other sources. The netlist
# names most of its nets and cells from an underscore, which the dump leaves
# out unless --trace-underscore is given: without it only 25,310 of the
# 68,097 cells of release 1.0 reached the file. $(1) to $(3) as above.

run_scan_activity = $(call run_scan_simulation,$(1),$(2),$(3),--trace-saif --trace-underscore,\
                    +activity=$(1)/activity.saif)

# ------------------------------------------------------------------------------
# Four-state reset bench
# ------------------------------------------------------------------------------
# The simulator runs in four states from an unknown start. $(1) sources,
# $(2) macros to define, $(3) parameters of the bench.

four_state_command = $(SIMULATOR) sim --top four_state_tb --seed 1 $(addprefix +define+,$(2)) \
                     $(addprefix -G ,$(3)) $(1)

# The same bench with the reset groups started from random two-state
# values, since an unknown that the RTL resolves in one branch can hide a
# power-up state that never unwinds. $(1) sources, $(2) seed.
four_state_random_command = $(SIMULATOR) sim --top four_state_tb --seed 1 --two-state=random:$(2) \
                            --two-state-module reset_group $(1)

# ------------------------------------------------------------------------------
# Testbench builds
# ------------------------------------------------------------------------------
# A two-state build of the top-level testbench, as sign-off builds it, for
# the runs that sign-off's twelve do not hold. $(1) build folder, $(2)
# sources, $(3) macros to define. bench_command gives the run of a build with
# its plusargs.

define build_bench
	rm -rf $(1) && mkdir -p $(1)
	$(SIMULATOR) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module bijapur_gfp_tb \
	    -j $(CHECK_THREADS) --Mdir $(1) -o bench $(addprefix +define+,$(3)) $(2) > $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; exit 1; }
endef

bench_command = $(1)/bench $(2)

# ------------------------------------------------------------------------------
# Timer sessions
# ------------------------------------------------------------------------------
# One session of scripts/timing_figures.tcl: $(1) log, then KEY=value
# settings for the script's environment.

define run_timing_figures
	env $(2) $(LAYOUT) -exit -no_init -threads $(CHECK_THREADS) scripts/timing_figures.tcl > $(1) 2>&1 \
	    || { tail -20 $(1); exit 1; }
endef

# One session of scripts/shift_power.tcl, with the same arguments.

define run_shift_power
	env $(2) $(LAYOUT) -exit -no_init -threads $(CHECK_THREADS) scripts/shift_power.tcl > $(1) 2>&1 \
	    || { tail -20 $(1); exit 1; }
endef

# One session of scripts/hold_cell_delays.tcl, with the same arguments.

define run_hold_cell_delays
	env $(2) $(LAYOUT) -exit -no_init -threads $(CHECK_THREADS) scripts/hold_cell_delays.tcl > $(1) 2>&1 \
	    || { tail -20 $(1); exit 1; }
endef
