# ------------------------------------------------------------------------------
# bijapur_gfp_flow.sdc : both modes at once for the layout flow
# ------------------------------------------------------------------------------
# Units are ps and fF, as the kit's libraries give them.

# The layout flow times both modes in one session, so that the clock trees
# balance scan_clk across the four functional trees and hold repair sees the
# shift paths between them. Sign-off reads the two mode files on their own.
source [file join [file dirname [info script]] bijapur_gfp_func.sdc]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# test_mode and scan_en are left free, so that both clocks pass every clock
# mux and every scan flop has both its D and SI paths timed.
unset_case_analysis [get_ports {test_mode scan_en scan_in[*]}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  10.0  [get_clocks scan_clk]

# The clock muxes pass either scan_clk or the functional clocks, never both.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
    -group [get_clocks {core_clk pkt_clk odu_clk pclk}]

# ------------------------------------------------------------------------------
# Tester ports (scan_clk)
# ------------------------------------------------------------------------------

# The reset ports keep the functional mode's bound alone: with a tester delay
# too, that bound would cover shift paths of 4.0 ns on each side.
set tester_inputs  [get_ports {ing_tvalid ing_tdata[*] ing_tkeep[*] ing_tlast ing_tdest[*]
                                egr_req_valid egr_req_client[*]
                                apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set tester_only    [get_ports {scan_in[*] scan_en}]
set scan_outside   [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max 4000.0 -add_delay $tester_inputs
set_input_delay  {*}$scan_outside -min 40.0   -add_delay $tester_inputs

# The scan ports take no functional delay, so their delays here are set
# without -add_delay. A second read once the trees stand then replaces the
# delay counted from the ideal edge instead of keeping it beside the new one,
# which left scan_in needing 300 ps of hold delay. Each side replaces only
# its own side.
set_input_delay  {*}$scan_outside -max 4000.0 $tester_only
set_input_delay  {*}$scan_outside -min 40.0   $tester_only
set_output_delay {*}$scan_outside -max 4000.0 -add_delay [all_outputs]
set_output_delay {*}$scan_outside -min 0.0    -add_delay [all_outputs]

# A reset port's bound would count an output's tester delay of 4.0 ns into
# its 0.8 ns. Shift mode holds the resets released and times no path from
# them, so the flow leaves them out too.
set_false_path -from [get_ports {core_rst_n pkt_rst_n odu_rst_n presetn}] -to [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# Hold repair margins by class
# ------------------------------------------------------------------------------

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

# ------------------------------------------------------------------------------
# Reset arc margin
# ------------------------------------------------------------------------------

# The reset arcs to the outputs lost 7.4 ps between the global route stage's
# estimate and sign-off on the twelve-client outline, so the repair aims
# 12 ps inside their bound, in this file alone (specification, section 5.4).
set_max_delay 788.0 -ignore_clock_latency -from [get_ports {core_rst_n pkt_rst_n odu_rst_n}] \
    -to [get_ports {ing_tready ing_xoff[*] egr_data_valid}]
