# ------------------------------------------------------------------------------
# view_slack.tcl : slack of every endpoint on the delivered views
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
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_DESIGN)
read_spef $::env(SLACK_SPEF)

# The written constraints stand alone, with propagated clocks and each port
# budget's reference register named.
read_sdc $::env(SLACK_SDC)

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
