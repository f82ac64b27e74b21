# ------------------------------------------------------------------------------
# view_timing.tcl : timing model or constraints of one mode and corner
# ------------------------------------------------------------------------------

# The layout tool's own timer settings come from its make include, so that
# the sessions time as sign-off does.
foreach hook $::env(VIEW_TOOL_HOOKS) {
    source $hook
}

foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
foreach library $::env(VIEW_LIBERTY) {
    read_liberty $library
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# Port budgets count from the built trees, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set design [[ord::get_db_block] getName]
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The gaps that check_setup finds and the worst slacks go beside the file, so
# that its read-back can show that it constrains the netlist alike.
if {[info exists ::env(VIEW_SDC_OUT)]} {
    write_sdc $::env(VIEW_SDC_OUT)
    with_output_to_variable gaps {check_setup -verbose}
    set stream [open $::env(VIEW_SDC_OUT).expect w]
    puts $stream [format "worst setup %.2f, hold %.2f" [worst_slack -max] [worst_slack -min]]
    puts $stream [string trim $gaps]
    close $stream
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

if {[info exists ::env(VIEW_MODEL_OUT)]} {
    set model $::env(VIEW_MODEL_OUT)
    write_timing_model -library_name ${design}_${mode}_${corner} -cell_name $design $model

    set note "$design in $mode at $corner, from the routed layout with the parasitics of sign-off's extraction.\
        The macros have typical Liberty views only, so the figures of this model are estimates."
    set stream [open $model]
    set text [read $stream]
    close $stream
    if {![regsub {\n  comment : "[^"]*";} $text "\n  comment : \"$note\";" text]} {
        error "timing model: no comment attribute in $model"
    }
    set stream [open $model w]
    puts -nonewline $stream "/* $note */\n$text"
    close $stream
}
