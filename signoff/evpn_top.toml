# ----------------------------------------------------------------------------
# evpn_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/evpn_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/evpn_top/synth.v"
odb   = "build/evpn_top/final.odb"
gds   = "build/evpn_top/final.gds"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "mac_bank"
lef  = "build/mac_bank/views/mac_bank.lef"
gds  = "build/mac_bank/final.gds"
lib  = { slow = "build/mac_bank/views/mac_bank_slow.lib", fast = "build/mac_bank/views/mac_bank_fast.lib", typical = "build/mac_bank/views/mac_bank_typical.lib" }

[[macro]]
name = "resolve"
lef  = "build/resolve/views/resolve.lef"
gds  = "build/resolve/final.gds"
lib  = { slow = "build/resolve/views/resolve_slow.lib", fast = "build/resolve/views/resolve_fast.lib", typical = "build/resolve/views/resolve_typical.lib" }

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/evpn_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/evpn_top.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/evpn_top.sdc"]

# ============================================================================
# Scan and resets
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the chain outputs low"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["func"]
reason = "outside reset pins, each taken through its own two-stage synchronizer"
