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

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["ing_xoff[8]", "ing_xoff[9]", "ing_xoff[10]", "ing_xoff[11]", "ing_xoff[12]", "ing_xoff[13]", "ing_xoff[14]", "ing_xoff[15]"]
reason = "the port has sixteen bits for up to sixteen clients; with eight built, the bits of clients 8 to 15 are held high, as the interface specification states"

[[allow]]
what   = "unread_input"
names  = ["apb_penable", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the bridge takes an access in its setup phase and holds pready low until the answer, so the access phase's penable adds nothing; no register has a writable bit above 26"
