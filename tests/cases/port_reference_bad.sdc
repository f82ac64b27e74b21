# ------------------------------------------------------------------------------
# port_reference_bad.sdc : constraints without port budgets
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 1000.0 [get_ports core_clk]
