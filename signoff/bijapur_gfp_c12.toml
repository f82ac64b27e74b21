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
# Faults
# ------------------------------------------------------------------------------

# The read port loses one prefetch cycle in 20, about one point of the frame
# share while backlogged, which the backlog run must still see.
[[fault]]
patch = "tests/cases/prefetch_stall.patch"
fails = "bench:run/test=backlog,cases=cases_c12"
