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

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Port budgets count from the built trees, as sign-off reads them.

set ::clock_tree_built 1

# The constraints' helper picks each budget's reference register by a rule of
# this timer's own, up to 3 ps from the register that sign-off's timer picks.
# The budgets count instead from sign-off's register of this mode and corner,
# as flow/port_reference.tcl reads it from the same DEF and SPEF. The helper
# defines its procedure each time it is sourced, so the pick is put in after
# every source.
set ::view_references {}
set ::view_counted {}
set stream [open $::env(VIEW_REFERENCES)]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^reference (\S+) (\S+)$} $line -> clock pin]} {
        dict set ::view_references $clock $pin
    } elseif {[string trim $line] ne ""} {
        error "view timing: unparsed line in $::env(VIEW_REFERENCES): $line"
    }
}
close $stream
if {![dict size $::view_references]} {
    error "view timing: $::env(VIEW_REFERENCES) names no reference register"
}

proc signoff_mean_arrival {clock} {
    if {![dict exists $::view_references $clock]} {
        error "view timing: sign-off picked no reference register for $clock"
    }
    set pin [dict get $::view_references $clock]
    if {$clock ni $::view_counted} {
        lappend ::view_counted $clock
        set own [::layout_mean_arrival $clock]
        set index [lsearch -exact $own -reference_pin]
        set own_pin [expr {$index < 0 ? "none" : [get_full_name [lindex $own $index+1]]}]
        puts "view timing: $clock budgets count from $pin, sign-off's pick, where this timer picks $own_pin"
    }
    return [list -clock $clock -reference_pin [get_pins $pin]]
}

rename source ::view_source
proc source {args} {
    set result [uplevel 1 [list ::view_source {*}$args]]
    set pick {signoff_mean_arrival $clock}
    if {[info procs ::at_mean_arrival] ne "" && [info body ::at_mean_arrival] ne $pick} {
        catch {rename ::layout_mean_arrival {}}
        rename ::at_mean_arrival ::layout_mean_arrival
        proc ::at_mean_arrival {clock} $pick
    }
    return $result
}

read_sdc $::env(VIEW_SDC)

rename source {}
rename ::view_source source
foreach clock [dict keys $::view_references] {
    if {$clock ni $::view_counted} {
        error "view timing: the constraints never counted from sign-off's reference register of $clock"
    }
}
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
