# ------------------------------------------------------------------------------
# port_slacks.tcl : hold slack of every output port in one mode and corner
# ------------------------------------------------------------------------------

# Times a repairing stage's database between its setup and its hold step in a
# session of its own, one mode at one corner with that mode's sign-off
# constraints, with the wires estimated as the stage estimates them. This is
# the view that the hold triage judges port cells against; a session that
# built the clock trees prices their wires a little differently, up to 1.4 ps
# at a port (run c12-route-6).
#
#   PORT_SLACKS_DB           database between the two steps
#   PORT_SLACKS_LIBS         Liberty files of the corner
#   PORT_SLACKS_SDC          sign-off constraints of the mode
#   PORT_SLACKS_PARASITICS   placement or global_routing
#   PORT_SLACKS_OUT          written as lines "port NAME SLACK", slack in ps
#   LAYER_PARASITICS_FILE    the layers' resistance and capacitance
#   TIMER_TOOL_HOOKS         the timer's settings, as the triage's sessions source them

foreach name {PORT_SLACKS_DB PORT_SLACKS_LIBS PORT_SLACKS_SDC PORT_SLACKS_PARASITICS PORT_SLACKS_OUT
              LAYER_PARASITICS_FILE TIMER_TOOL_HOOKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "port slacks: $name is not set"
    }
}

# The timer as the triage's sessions set it
foreach hook $::env(TIMER_TOOL_HOOKS) {
    source $hook
}
foreach file $::env(PORT_SLACKS_LIBS) {
    read_liberty $file
}
read_db $::env(PORT_SLACKS_DB)
source $::env(LAYER_PARASITICS_FILE)
switch -- $::env(PORT_SLACKS_PARASITICS) {
    placement {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    default {
        error "port slacks: no parasitics named $::env(PORT_SLACKS_PARASITICS)"
    }
}
set ::clock_tree_built 1
read_sdc $::env(PORT_SLACKS_SDC)
set_propagated_clock [all_clocks]

set lines {}
foreach end [find_timing_paths -path_delay min -to [all_outputs] -endpoint_path_count 1 -group_path_count 1000000] {
    lappend lines [format "port %s %.4f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}
set out [open $::env(PORT_SLACKS_OUT).tmp w]
puts $out [join [lsort $lines] "\n"]
puts $out "done"
close $out
file rename -force $::env(PORT_SLACKS_OUT).tmp $::env(PORT_SLACKS_OUT)
