# ------------------------------------------------------------------------------
# hold_cell_delays.tcl : own delay of every hold-repair cell
# ------------------------------------------------------------------------------

set mode   $::env(DELAYS_MODE)
set corner $::env(DELAYS_CORNER)

# Design
foreach hook $::env(TIMER_TOOL_HOOKS) {
    source $hook
}

foreach library $::env(DELAYS_LIBERTY) {
    read_liberty $library
}
if {[string match *.odb $::env(DELAYS_DB)]} {
    read_db $::env(DELAYS_DB)
} else {
    foreach lef $::env(DELAYS_LEFS) {
        read_lef $lef
    }
    read_def $::env(DELAYS_DB)
}
read_spef $::env(DELAYS_SPEF)

# Port budgets count from the built trees, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(DELAYS_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Delays
# ------------------------------------------------------------------------------
# The early delay of each arc from an input to the output, rise and fall, in
# ps and before the derates. A cell with several arcs gives the largest. An
# arc whose input a mode holds constant, such as behind scan_in in func,
# reads 0, so each mode is timed in a session of its own.

set cells [get_cells -quiet $::env(DELAYS_CELLS)]
if {![llength $cells]} {
    error "hold cell delays: no cell matches $::env(DELAYS_CELLS)"
}

set out [open $::env(DELAYS_OUT) w]
puts $out "delays $mode $corner $::env(DELAYS_DB) $::env(DELAYS_SPEF)"
foreach cell $cells {
    set name    [get_full_name $cell]
    set inputs  [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set rise ""
    set fall ""
    foreach edge [get_timing_edges -from $inputs -to $outputs] {
        foreach {property kind} {delay_min_rise rise delay_min_fall fall} {
            set value [get_property $edge $property]
            if {$value eq "" || ![string is double $value]} {
                continue
            }
            if {[set $kind] eq "" || $value > [set $kind]} {
                set $kind $value
            }
        }
    }
    if {$rise eq "" || $fall eq ""} {
        error "hold cell delays: $name has no timed arc from an input to its output"
    }
    puts $out [format "cell %s %s %.3f %.3f" $name [get_property $cell ref_name] $rise $fall]
}
puts $out "done"
close $out
puts "hold cell delays: [llength $cells] cells in $mode at $corner"
