# ------------------------------------------------------------------------------
# mutant_synth.tcl : gatesyn synthesis of one mutated module
# ------------------------------------------------------------------------------

set top       $::env(PROOF_TOP)
set sources   $::env(PROOF_SOURCES)
set libraries $::env(PROOF_LIBERTY)
set netlist   $::env(PROOF_NETLIST)
set stages    $::env(PROOF_STAGES)

set_thread_count $::env(PROOF_THREADS)

foreach library $libraries {
    read_liberty $library
}
set_dont_use {SDF* ICG*}

# Registers stay one to one with the source, so that they pair with the reference.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter $::env(PROOF_PARAMETER) {*}$sources
link_design $top

synthesize -effort low -stages $stages
report_results
write_netlist $netlist
