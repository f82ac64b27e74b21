# ------------------------------------------------------------------------------
# view_slack.tcl : slack of every endpoint on the views' parasitics
# ------------------------------------------------------------------------------

foreach hook $::env(SLACK_TOOL_HOOKS) {
    source $hook
}

foreach lef $::env(SLACK_LEFS) {
    read_lef $lef
}
foreach library $::env(SLACK_LIBERTY) {
    read_liberty $library
}
read_def $::env(SLACK_DEF)
read_spef $::env(SLACK_SPEF)

# Port budgets count from the built trees, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# Worst setup and hold slack of each endpoint, in ps
set stream [open $::env(SLACK_OUT) w]
puts $stream "slack $::env(SLACK_MODE) $::env(SLACK_CORNER) [file tail $::env(SLACK_SPEF)]"
foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
    foreach end $ends {
        puts $stream "$delay [get_full_name [get_property $end endpoint]] [get_property $end slack]"
    }
}
close $stream
