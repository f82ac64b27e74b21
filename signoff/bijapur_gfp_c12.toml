# ------------------------------------------------------------------------------
# bijapur_gfp_c12.toml : sign-off configuration of Bijapur-GFP, twelve clients
# ------------------------------------------------------------------------------
# The twelve-client configuration: the same RTL, flow and floorplan generator,
# with the client count set by the design description's define. The top cell
# is bijapur_gfp, as in the eight-client configuration.

include = ["signoff/bijapur_gfp_c12.limits.toml", "signoff/bijapur_gfp_common.toml"]
design  = "designs/bijapur_gfp_c12.json"

[files]
synth = "build/c12/flow/synth/bijapur_gfp.v"
def   = "build/c12/flow/final/bijapur_gfp.def"
gds   = "build/c12/flow/final/bijapur_gfp.gds"

# ------------------------------------------------------------------------------
# Client count
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["ing_xoff[12]", "ing_xoff[13]", "ing_xoff[14]", "ing_xoff[15]"]
reason = "the port has sixteen bits for up to sixteen clients; with twelve built, the bits of clients 12 to 15 are held high, as the interface specification states"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Synthesis maps the test-mode bypass of this configuration's ingress port
# reset synchronizer as a mux with its consensus term, which every register
# that reads the ingress port's reset gate (gate_n) then sees.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "pkt_rst_n"]
to     = ["u_ingress_port.tready_q", "u_ingress_port.closed_q", "u_ingress_port.stop_seen_q",
          "u_ingress_port.beat_*"]
modes  = ["func"]
reason = "u_ing_port_rst_sync's output, the ingress port's gate_n, is (test_mode | stage2) & (~test_mode | rst_n) & (rst_n | stage2), the bypass mux with its consensus term; with test_mode held at 0 in func it equals stage2, the released reset, and the raw resets reach the registers that read gate_n only through the consensus term, which decides no value and, being a static mux term, adds no glitch"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# The read port loses one prefetch cycle in 40, about one point of the frame
# share while backlogged, which the backlog run must still see.
[[fault]]
patch = "tests/cases/prefetch_stall.patch"
fails = "bench:run/test=backlog,cases=cases_c12"
