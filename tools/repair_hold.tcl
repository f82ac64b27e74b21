# ------------------------------------------------------------------------------
# repair_hold.tcl : hold repair of the layout tool to the margins alone
# ------------------------------------------------------------------------------

# laypnr's repair_timing keeps slack in hand at ends that already meet the
# hold margin, most at ends behind long wires. The flow's margins are set per
# class from the slack that each class loses on the way to sign-off, so the
# repair pads only the ends that miss them (-hold_missed_only).
if {[info commands ::flow_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::flow_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::flow_repair_timing_helper {*}$args -hold_missed_only
    }
}
