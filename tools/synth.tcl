# ------------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of Bijapur-GFP
# ------------------------------------------------------------------------------

# Inputs come from the environment, set by tools.mk.
set top        $::env(SYNTH_TOP)
set sources    $::env(SYNTH_SOURCES)
set libraries  $::env(SYNTH_LIBERTY)
set sdc        $::env(SYNTH_SDC)
set netlist    $::env(SYNTH_NETLIST)
set stages     $::env(SYNTH_STAGES)
set defines    [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}]

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first file sets the units (ps, fF), so the macros' views come last.
foreach library $libraries {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers keep their source names and are never merged or dropped as constant,
# so that sign-off's register comparison and the scan swap see every flop. A
# register never holds its complement, which equivalence needs.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $top]
foreach define $defines {
    lappend rtl_options -define $define
}
read_rtl {*}$rtl_options {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -effort high -stages $stages

report_results
report_cell_usage
report_worst_slack -max
report_checks -path_count 5 -group_path_count 3

write_netlist $netlist
