# ----------------------------------------------------------------------------
# resolve.toml  Sign-off configuration of the resolve partition
# ----------------------------------------------------------------------------
include = "signoff/resolve.limits.toml"
design  = "designs/resolve.json"
patience = 2

[files]
synth = "build/resolve/synth.v"
odb   = "build/resolve/final.odb"
gds   = "build/resolve/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/resolve.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/resolve.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/resolve.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the chain outputs low"
