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
# Port budgets
# ============================================================================

# Every partition port meets a top-level register across about 120 um of
# link wire, which takes about 0.2 ns of the period at the slow corner. The
# reorder-buffer head comes from farther, across the spine, and has the
# widest budget, so the entries for the other inputs narrow it.
[[timing.port]]
name      = "*"
input_ns  = [0.10, 0.19]
output_ns = [0.0, 0.17]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name     = "hd_*"
input_ns = [0.10, 0.25]

[[timing.port]]
name     = "in_*"
input_ns = [0.02, 0.19]

[[timing.port]]
name     = "cfg_*"
input_ns = [0.02, 0.19]

[[timing.port]]
name     = "rst_n"
input_ns = [0.02, 0.19]

[[timing.port]]
name     = "test_mode"
input_ns = [0.02, 0.19]

[[timing.port]]
name     = "scan_in*"
input_ns = [0.02, 0.19]

[[timing.port]]
name     = "scan_en"
input_ns = [0.02, 0.19]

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
