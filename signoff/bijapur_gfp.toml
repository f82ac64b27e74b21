# ------------------------------------------------------------------------------
# bijapur_gfp.toml : sign-off configuration of the Bijapur-GFP implementation
# ------------------------------------------------------------------------------

include = "signoff/bijapur_gfp.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/bijapur_gfp.v"
def   = "build/flow/final/bijapur_gfp.def"
gds   = "build/flow/final/bijapur_gfp.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bijapur_gfp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bijapur_gfp_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# The kit's register file models have the wrong ports.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the functional flops after the floorplan and the chains are stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "negative-level lockup latches where a scan chain passes from one clock tree to another"
