# ------------------------------------------------------------------------------
# bijapur_gfp.toml : sign-off configuration of Bijapur-GFP, eight clients
# ------------------------------------------------------------------------------

include = ["signoff/bijapur_gfp.limits.toml", "signoff/bijapur_gfp_common.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/bijapur_gfp.v"
def   = "build/flow/final/bijapur_gfp.def"
gds   = "build/flow/final/bijapur_gfp.gds"

# ------------------------------------------------------------------------------
# Client count
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["ing_xoff[8]", "ing_xoff[9]", "ing_xoff[10]", "ing_xoff[11]", "ing_xoff[12]", "ing_xoff[13]", "ing_xoff[14]", "ing_xoff[15]"]
reason = "the port has sixteen bits for up to sixteen clients; with eight built, the bits of clients 8 to 15 are held high, as the interface specification states"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# The read port loses one prefetch cycle in 20, about one point of the frame
# share while backlogged, which the backlog run must still see.
[[fault]]
patch = "tests/cases/prefetch_stall.patch"
fails = "bench:run/test=backlog"
