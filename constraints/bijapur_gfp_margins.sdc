# ------------------------------------------------------------------------------
# bijapur_gfp_margins.sdc : hold repair margins by class, layout flow only
# ------------------------------------------------------------------------------
# Units are ps and fF, as the kit's libraries give them.

# The repair aims HOLD_SLACK_MARGIN past the 10 ps hold uncertainty. Classes
# that lose more slack between the repair and sign-off carry the difference as
# hold uncertainty at their capture clock pins, in this file alone, so that
# the repair gives them a larger margin (specification, section 10.2). Domain
# crossings are captured by the synchronizers' first stages and by the APB
# bridge's held request and read data.
set crossing_captures [get_cells {*.stage1$_DFF_P_ u_apb_bridge.reg_write* u_apb_bridge.reg_addr*
                                  u_apb_bridge.reg_wdata* u_apb_bridge.apb_prdata*}]
set macro_captures    [get_cells -filter "ref_name =~ fake*" *]

# Both margins are each configuration's own (levels.mk), since the larger
# outline loses more on them.
foreach name {CROSSING_HOLD_UNCERTAINTY MACRO_HOLD_UNCERTAINTY} {
    if {![info exists ::env($name)]} {
        error "flow constraints: $name is not set"
    }
}
set_clock_uncertainty -hold $::env(CROSSING_HOLD_UNCERTAINTY) \
    [get_pins -of_objects $crossing_captures -filter "name == CLK"]
set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) \
    [get_pins -of_objects $macro_captures -filter "name =~ *clk"]
