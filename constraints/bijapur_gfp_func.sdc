# ------------------------------------------------------------------------------
# bijapur_gfp_func.sdc : functional mode constraints for Bijapur-GFP
# ------------------------------------------------------------------------------
# Units are ps and fF, as the kit's libraries give them.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: every clock mux passes its functional clock and every scan
# flop loads its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 1000.0 [get_ports core_clk]
create_clock -name pkt_clk  -period 1111.1 [get_ports pkt_clk]
create_clock -name odu_clk  -period 1221.4 [get_ports odu_clk]
create_clock -name pclk     -period 10000.0 [get_ports pclk]

set_clock_uncertainty -setup 30.0  [get_clocks core_clk]
set_clock_uncertainty -setup 33.4  [get_clocks pkt_clk]
set_clock_uncertainty -setup 36.7  [get_clocks odu_clk]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold  10.0  [get_clocks {core_clk pkt_clk odu_clk pclk}]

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
# Ingress (pkt_clk)
# ------------------------------------------------------------------------------

set ingress_inputs  [get_ports {ing_tvalid ing_tdata[*] ing_tkeep[*] ing_tlast ing_tdest[*]}]
set ingress_outputs [get_ports {ing_tready ing_xoff[*]}]
set pkt_outside     [at_mean_arrival pkt_clk]

set_input_delay  {*}$pkt_outside -max 500.0 $ingress_inputs
set_input_delay  {*}$pkt_outside -min 40.0  $ingress_inputs
set_output_delay {*}$pkt_outside -max 450.0 $ingress_outputs
set_output_delay {*}$pkt_outside -min 0.0   $ingress_outputs

# ------------------------------------------------------------------------------
# Egress (odu_clk)
# ------------------------------------------------------------------------------

set egress_inputs  [get_ports {egr_req_valid egr_req_client[*]}]
set egress_outputs [get_ports {egr_data[*] egr_data_valid}]
set odu_outside    [at_mean_arrival odu_clk]

set_input_delay  {*}$odu_outside -max 550.0 $egress_inputs
set_input_delay  {*}$odu_outside -min 40.0  $egress_inputs
set_output_delay {*}$odu_outside -max 600.0 $egress_outputs
set_output_delay {*}$odu_outside -min 0.0   $egress_outputs

# ------------------------------------------------------------------------------
# APB3 (pclk)
# ------------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set apb_outside [at_mean_arrival pclk]

set_input_delay  {*}$apb_outside -max 4000.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 40.0   $apb_inputs
set_output_delay {*}$apb_outside -max 4000.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0    $apb_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Functional mode holds the scan inputs low, which removes the timing checks
# on the first scan input of each chain.
set_case_analysis 0 [get_ports {scan_in[*]}]

set scan_outputs [get_ports {scan_out[*]}]

set_output_delay {*}$apb_outside -max 4000.0 $scan_outputs
set_output_delay {*}$apb_outside -min 0.0    $scan_outputs

# The scan outputs only mirror the last flop of each chain in functional mode,
# and nothing reads them there. The tester times them in shift mode. A chain
# that ends on a pclk flop keeps its path timed against the pclk budget, so no
# exception lies inside one clock.
set_false_path -from [get_clocks {core_clk pkt_clk odu_clk}] -to $scan_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through reset
# synchronizers in every domain that takes it. Its paths into the
# synchronizers, and through gates into ing_tready, ing_xoff and
# egr_data_valid, are bounded like a crossing and have no hold check.
set_max_delay 800.0 -ignore_clock_latency -from [get_ports {core_rst_n pkt_rst_n odu_rst_n presetn}]
# The reset ports belong to no clock, so their hold is not timed.
set_false_path -hold -from [get_ports {core_rst_n pkt_rst_n odu_rst_n presetn}]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# Every crossing between the asynchronous clocks is a Gray count, a handshake
# level or a FIFO word whose select follows a synchronized count. The bound of
# 800 ps is the shortest launching period less 80 ps of skew and 120 ps for
# variation and the synchronizer's sampling window, so that two changes of one
# Gray count can never land in the same sampling window.

# pkt_clk to core_clk: ingress FIFO write count into core synchronizers, the
# error bits read behind it, and the ingress reset group's handshake.
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks pkt_clk] -to [get_clocks core_clk]
# pkt_clk and core_clk are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks pkt_clk] -to [get_clocks core_clk]

# core_clk to pkt_clk: ingress FIFO read count, the XOFF levels and the
# ingress reset group's handshake.
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pkt_clk]
# core_clk and pkt_clk are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pkt_clk]

# core_clk to odu_clk: staging write counts, the region handshake and the
# egress reset group's handshake.
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks odu_clk]
# core_clk and odu_clk are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks odu_clk]

# odu_clk to core_clk: staging read counts, the underrun count, the region
# acknowledge and the egress reset group's handshake.
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks odu_clk] -to [get_clocks core_clk]
# odu_clk and core_clk are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks odu_clk] -to [get_clocks core_clk]

# pclk to core_clk: APB request toggle, the held address and data, and the
# APB reset group's handshake.
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# pclk and core_clk are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# core_clk to pclk: APB acknowledge toggle, the held read data, and the APB
# reset group's handshake.
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# core_clk and pclk are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
