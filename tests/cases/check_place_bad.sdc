# ------------------------------------------------------------------------------
# check_place_bad.sdc : constraints the flow check must refuse
# ------------------------------------------------------------------------------
# A clock on a port that does not exist, and no delay on any output.

create_clock -name core_clk -period 1000.0 [get_ports core_clk]
create_clock -name ghost_clk -period 1000.0 [get_ports ghost_clk]
set_input_delay -clock core_clk 100.0 [all_inputs]
