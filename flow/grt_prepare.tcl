# ------------------------------------------------------------------------------
# grt_prepare.tcl : routing capacity per layer for global routing
# ------------------------------------------------------------------------------

# The platform keeps a quarter of every layer back, and the global router
# then overflows at the macro pin columns although the tracks there are free.
# The detailed router closes these layers at the lower reserves below.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# The layout tool's own repair settings come from its make include.
foreach hook $::env(FLOW_TOOL_HOOKS) {
    source $hook
}

# The routes as they stand before this stage's repair are kept too, and
# again between its setup and hold repair, which times the global routes.
set ::repair_setup_db    5_1_grt_setup.odb
set ::repair_parasitics global_routing
source [file join [file dirname [info script]] repair_split.tcl]
if {[info commands ::grt_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::grt_repair_timing_helper
    proc ::repair_timing_helper {args} {
        write_db $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb
        ::grt_repair_timing_helper {*}$args
    }
}
