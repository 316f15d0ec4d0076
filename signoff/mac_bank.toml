# ----------------------------------------------------------------------------
# mac_bank.toml  Sign-off configuration of the mac_bank partition
# ----------------------------------------------------------------------------
include = "signoff/mac_bank.limits.toml"
design  = "designs/mac_bank.json"
patience = 2

[files]
synth = "build/mac_bank/synth.v"
odb   = "build/mac_bank/final.odb"
gds   = "build/mac_bank/final.gds"

[[macro]]
name = "fakeram_256x128"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mac_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mac_bank.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/mac_bank.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the chain outputs low"
