# ------------------------------------------------------------------------------
# bijapur_gfp_shift.sdc : scan shift mode constraints for Bijapur-GFP
# ------------------------------------------------------------------------------
# Units are ps and fF, as the kit's libraries give them.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: every clock mux passes scan_clk, so all flops share one clock.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset released while it shifts, as the scan shift
# bench does. The reset synchronizers' recovery and removal checks against
# scan_clk therefore do not apply in this mode.
set_case_analysis 1 [get_ports {core_rst_n pkt_rst_n odu_rst_n presetn}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  10.0  [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have typical views only, so their delays and checks carry 10%.
# A check is made longer on both sides, as a shorter hold check would help.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late  1.10 $macro_cells
set_timing_derate -cell_check -early 1.10 $macro_cells
set_timing_derate -cell_check -late  1.10 $macro_cells

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------------------
# Tester ports (scan_clk)
# ------------------------------------------------------------------------------

set tester_inputs  [get_ports {ing_tvalid ing_tdata[*] ing_tkeep[*] ing_tlast ing_tdest[*]
                                egr_req_valid egr_req_client[*]
                                apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
                                scan_in[*]}]
set tester_outputs [all_outputs]
set scan_outside   [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max 4000.0 $tester_inputs
set_input_delay  {*}$scan_outside -min 40.0   $tester_inputs
set_output_delay {*}$scan_outside -max 4000.0 $tester_outputs
set_output_delay {*}$scan_outside -min 0.0    $tester_outputs
