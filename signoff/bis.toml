# =============================================================================
# bis.toml    Sign-off configuration of the bis block
# =============================================================================

include = "signoff/bis.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/bis.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bis_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bis_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The kit ships no model that fits these views, so our own stand in.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
