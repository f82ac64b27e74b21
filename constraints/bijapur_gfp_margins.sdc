# ------------------------------------------------------------------------------
# bijapur_gfp_margins.sdc : hold repair margins by class, layout flow only
# ------------------------------------------------------------------------------
# Units are ps and fF, as the kit's libraries give them.

# The repair aims HOLD_SLACK_MARGIN past the 10 ps hold uncertainty, the
# margin that output ports keep, since the late hold repair leaves them alone.
# Every register takes REGISTER_HOLD_UNCERTAINTY at its clock pin instead, a
# smaller margin whose losses the late repair mends on the routed layout.
# Classes that lose more slack between the repair and sign-off carry more
# hold uncertainty at their capture clock pins, in this file alone, so that
# the repair gives them a larger margin (specification, section 10.2). Domain
# crossings are captured by the synchronizers' first stages and by the APB
# bridge's held request and read data.
set crossing_captures [get_cells {*.stage1$_DFF_P_ u_apb_bridge.reg_write* u_apb_bridge.reg_addr*
                                  u_apb_bridge.reg_wdata* u_apb_bridge.apb_prdata*}]
set macro_captures    [get_cells -filter "ref_name =~ fake*" *]

# The margins are each configuration's own (levels.mk), since the larger
# outline loses more on them.
foreach name {REGISTER_HOLD_UNCERTAINTY CROSSING_HOLD_UNCERTAINTY MACRO_HOLD_UNCERTAINTY} {
    if {![info exists ::env($name)]} {
        error "flow constraints: $name is not set"
    }
}
set_clock_uncertainty -hold $::env(REGISTER_HOLD_UNCERTAINTY) \
    [get_pins -of_objects [all_registers] -filter "name == CLK"]

# Registers on setup-critical paths, which the late repair may not pad, keep
# the shared margin. The repair lists their clock pins in the file that
# HOLD_SETUP_CRITICAL names.
if {[info exists ::env(HOLD_SETUP_CRITICAL)] && $::env(HOLD_SETUP_CRITICAL) ne ""} {
    set stream [open $::env(HOLD_SETUP_CRITICAL)]
    set critical_clocks [split [string trim [read $stream]] "\n"]
    close $stream
    if {[llength $critical_clocks]} {
        unset_clock_uncertainty -hold [get_pins $critical_clocks]
    }
}
set_clock_uncertainty -hold $::env(CROSSING_HOLD_UNCERTAINTY) \
    [get_pins -of_objects $crossing_captures -filter "name == CLK"]
set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) \
    [get_pins -of_objects $macro_captures -filter "name =~ *clk"]
