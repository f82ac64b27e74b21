# ------------------------------------------------------------------------------
# bijapur_gfp_c12.limits.toml : specification limits for Bijapur-GFP, built
# with twelve clients, the planned count
# ------------------------------------------------------------------------------
# The limits of the eight-client configuration; each configuration's outline
# follows the same sizing rule at its RTL freeze.

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128    = 6.0
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeregfile_64x64  = 3.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "pkt_clk"
modes          = ["func"]
period_ns      = 1.1111
uncertainty_ns = [0.010, 0.0334]

[[timing.clock]]
name           = "odu_clk"
modes          = ["func"]
period_ns      = 1.2214
uncertainty_ns = [0.010, 0.0367]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name      = "ing_*"
modes     = ["func"]
input_ns  = [0.040, 0.500]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "egr_*"
modes     = ["func"]
input_ns  = [0.040, 0.550]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.040, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.040, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_egress_gbps"
min    = 103.7

# The outline joins these limits at the next RTL freeze, sized by the floorplan rule
# for the 54% starting utilization of the requirements.
