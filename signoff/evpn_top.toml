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
modes  = ["func", "capture"]
reason = "outside reset pins, each taken through its own two-stage synchronizer"

# ---- bump feed points, written by scripts/bumps.py ----
[power]
mode = "func"
sources.VDD = [["M9", 8.0, 19.0], ["M9", 8.0, 25.0], ["M9", 8.0, 31.0], ["M9", 58.0, 19.0], ["M9", 58.0, 25.0], ["M9", 58.0, 31.0], ["M9", 108.0, 19.0], ["M9", 108.0, 25.0], ["M9", 108.0, 31.0], ["M9", 158.0, 19.0], ["M9", 158.0, 25.0], ["M9", 158.0, 31.0], ["M9", 208.0, 19.0], ["M9", 208.0, 25.0], ["M9", 208.0, 31.0], ["M9", 258.0, 19.0], ["M9", 258.0, 25.0], ["M9", 258.0, 31.0], ["M9", 308.0, 19.0], ["M9", 308.0, 25.0], ["M9", 308.0, 31.0], ["M9", 358.0, 19.0], ["M9", 358.0, 25.0], ["M9", 358.0, 31.0], ["M9", 408.0, 19.0], ["M9", 408.0, 25.0], ["M9", 408.0, 31.0], ["M9", 458.0, 19.0], ["M9", 458.0, 25.0], ["M9", 458.0, 31.0], ["M9", 8.0, 69.0], ["M9", 8.0, 75.0], ["M9", 8.0, 81.0], ["M9", 58.0, 69.0], ["M9", 58.0, 75.0], ["M9", 58.0, 81.0], ["M9", 108.0, 69.0], ["M9", 108.0, 75.0], ["M9", 108.0, 81.0], ["M9", 158.0, 69.0], ["M9", 158.0, 75.0], ["M9", 158.0, 81.0], ["M9", 208.0, 69.0], ["M9", 208.0, 75.0], ["M9", 208.0, 81.0], ["M9", 258.0, 69.0], ["M9", 258.0, 75.0], ["M9", 258.0, 81.0], ["M9", 308.0, 69.0], ["M9", 308.0, 75.0], ["M9", 308.0, 81.0], ["M9", 358.0, 69.0], ["M9", 358.0, 75.0], ["M9", 358.0, 81.0], ["M9", 408.0, 69.0], ["M9", 408.0, 75.0], ["M9", 408.0, 81.0], ["M9", 458.0, 69.0], ["M9", 458.0, 75.0], ["M9", 458.0, 81.0], ["M9", 8.0, 119.0], ["M9", 8.0, 125.0], ["M9", 8.0, 131.0], ["M9", 58.0, 119.0], ["M9", 58.0, 125.0], ["M9", 58.0, 131.0], ["M9", 108.0, 119.0], ["M9", 108.0, 125.0], ["M9", 108.0, 131.0], ["M9", 158.0, 119.0], ["M9", 158.0, 125.0], ["M9", 158.0, 131.0], ["M9", 208.0, 119.0], ["M9", 208.0, 125.0], ["M9", 208.0, 131.0], ["M9", 258.0, 119.0], ["M9", 258.0, 125.0], ["M9", 258.0, 131.0], ["M9", 308.0, 119.0], ["M9", 308.0, 125.0], ["M9", 308.0, 131.0], ["M9", 358.0, 119.0], ["M9", 358.0, 125.0], ["M9", 358.0, 131.0], ["M9", 408.0, 119.0], ["M9", 408.0, 125.0], ["M9", 408.0, 131.0], ["M9", 458.0, 119.0], ["M9", 458.0, 125.0], ["M9", 458.0, 131.0], ["M9", 8.0, 169.0], ["M9", 8.0, 175.0], ["M9", 8.0, 181.0], ["M9", 58.0, 169.0], ["M9", 58.0, 175.0], ["M9", 58.0, 181.0], ["M9", 108.0, 169.0], ["M9", 108.0, 175.0], ["M9", 108.0, 181.0], ["M9", 158.0, 169.0], ["M9", 158.0, 175.0], ["M9", 158.0, 181.0], ["M9", 208.0, 169.0], ["M9", 208.0, 175.0], ["M9", 208.0, 181.0], ["M9", 258.0, 169.0], ["M9", 258.0, 175.0], ["M9", 258.0, 181.0], ["M9", 308.0, 169.0], ["M9", 308.0, 175.0], ["M9", 308.0, 181.0], ["M9", 358.0, 169.0], ["M9", 358.0, 175.0], ["M9", 358.0, 181.0], ["M9", 408.0, 169.0], ["M9", 408.0, 175.0], ["M9", 408.0, 181.0], ["M9", 458.0, 169.0], ["M9", 458.0, 175.0], ["M9", 458.0, 181.0], ["M9", 8.0, 219.0], ["M9", 8.0, 225.0], ["M9", 8.0, 231.0], ["M9", 58.0, 219.0], ["M9", 58.0, 225.0], ["M9", 58.0, 231.0], ["M9", 108.0, 219.0], ["M9", 108.0, 225.0], ["M9", 108.0, 231.0], ["M9", 158.0, 219.0], ["M9", 158.0, 225.0], ["M9", 158.0, 231.0], ["M9", 208.0, 219.0], ["M9", 208.0, 225.0], ["M9", 208.0, 231.0], ["M9", 258.0, 219.0], ["M9", 258.0, 225.0], ["M9", 258.0, 231.0], ["M9", 308.0, 219.0], ["M9", 308.0, 225.0], ["M9", 308.0, 231.0], ["M9", 358.0, 219.0], ["M9", 358.0, 225.0], ["M9", 358.0, 231.0], ["M9", 408.0, 219.0], ["M9", 408.0, 225.0], ["M9", 408.0, 231.0], ["M9", 458.0, 219.0], ["M9", 458.0, 225.0], ["M9", 458.0, 231.0], ["M9", 8.0, 269.0], ["M9", 8.0, 275.0], ["M9", 8.0, 281.0], ["M9", 58.0, 269.0], ["M9", 58.0, 275.0], ["M9", 58.0, 281.0], ["M9", 108.0, 269.0], ["M9", 108.0, 275.0], ["M9", 108.0, 281.0], ["M9", 158.0, 269.0], ["M9", 158.0, 275.0], ["M9", 158.0, 281.0], ["M9", 208.0, 269.0], ["M9", 208.0, 275.0], ["M9", 208.0, 281.0], ["M9", 258.0, 269.0], ["M9", 258.0, 275.0], ["M9", 258.0, 281.0], ["M9", 308.0, 269.0], ["M9", 308.0, 275.0], ["M9", 308.0, 281.0], ["M9", 358.0, 269.0], ["M9", 358.0, 275.0], ["M9", 358.0, 281.0], ["M9", 408.0, 269.0], ["M9", 408.0, 275.0], ["M9", 408.0, 281.0], ["M9", 458.0, 269.0], ["M9", 458.0, 275.0], ["M9", 458.0, 281.0]]
sources.VSS = [["M9", 31.08, 44.0], ["M9", 31.08, 50.0], ["M9", 31.08, 56.0], ["M9", 81.08, 44.0], ["M9", 81.08, 50.0], ["M9", 81.08, 56.0], ["M9", 131.08, 44.0], ["M9", 131.08, 50.0], ["M9", 131.08, 56.0], ["M9", 181.08, 44.0], ["M9", 181.08, 50.0], ["M9", 181.08, 56.0], ["M9", 231.08, 44.0], ["M9", 231.08, 50.0], ["M9", 231.08, 56.0], ["M9", 281.08, 44.0], ["M9", 281.08, 50.0], ["M9", 281.08, 56.0], ["M9", 331.08, 44.0], ["M9", 331.08, 50.0], ["M9", 331.08, 56.0], ["M9", 381.08, 44.0], ["M9", 381.08, 50.0], ["M9", 381.08, 56.0], ["M9", 431.08, 44.0], ["M9", 431.08, 50.0], ["M9", 431.08, 56.0], ["M9", 31.08, 94.0], ["M9", 31.08, 100.0], ["M9", 31.08, 106.0], ["M9", 81.08, 94.0], ["M9", 81.08, 100.0], ["M9", 81.08, 106.0], ["M9", 131.08, 94.0], ["M9", 131.08, 100.0], ["M9", 131.08, 106.0], ["M9", 181.08, 94.0], ["M9", 181.08, 100.0], ["M9", 181.08, 106.0], ["M9", 231.08, 94.0], ["M9", 231.08, 100.0], ["M9", 231.08, 106.0], ["M9", 281.08, 94.0], ["M9", 281.08, 100.0], ["M9", 281.08, 106.0], ["M9", 331.08, 94.0], ["M9", 331.08, 100.0], ["M9", 331.08, 106.0], ["M9", 381.08, 94.0], ["M9", 381.08, 100.0], ["M9", 381.08, 106.0], ["M9", 431.08, 94.0], ["M9", 431.08, 100.0], ["M9", 431.08, 106.0], ["M9", 31.08, 144.0], ["M9", 31.08, 150.0], ["M9", 31.08, 156.0], ["M9", 81.08, 144.0], ["M9", 81.08, 150.0], ["M9", 81.08, 156.0], ["M9", 131.08, 144.0], ["M9", 131.08, 150.0], ["M9", 131.08, 156.0], ["M9", 181.08, 144.0], ["M9", 181.08, 150.0], ["M9", 181.08, 156.0], ["M9", 231.08, 144.0], ["M9", 231.08, 150.0], ["M9", 231.08, 156.0], ["M9", 281.08, 144.0], ["M9", 281.08, 150.0], ["M9", 281.08, 156.0], ["M9", 331.08, 144.0], ["M9", 331.08, 150.0], ["M9", 331.08, 156.0], ["M9", 381.08, 144.0], ["M9", 381.08, 150.0], ["M9", 381.08, 156.0], ["M9", 431.08, 144.0], ["M9", 431.08, 150.0], ["M9", 431.08, 156.0], ["M9", 31.08, 194.0], ["M9", 31.08, 200.0], ["M9", 31.08, 206.0], ["M9", 81.08, 194.0], ["M9", 81.08, 200.0], ["M9", 81.08, 206.0], ["M9", 131.08, 194.0], ["M9", 131.08, 200.0], ["M9", 131.08, 206.0], ["M9", 181.08, 194.0], ["M9", 181.08, 200.0], ["M9", 181.08, 206.0], ["M9", 231.08, 194.0], ["M9", 231.08, 200.0], ["M9", 231.08, 206.0], ["M9", 281.08, 194.0], ["M9", 281.08, 200.0], ["M9", 281.08, 206.0], ["M9", 331.08, 194.0], ["M9", 331.08, 200.0], ["M9", 331.08, 206.0], ["M9", 381.08, 194.0], ["M9", 381.08, 200.0], ["M9", 381.08, 206.0], ["M9", 431.08, 194.0], ["M9", 431.08, 200.0], ["M9", 431.08, 206.0], ["M9", 31.08, 244.0], ["M9", 31.08, 250.0], ["M9", 31.08, 256.0], ["M9", 81.08, 244.0], ["M9", 81.08, 250.0], ["M9", 81.08, 256.0], ["M9", 131.08, 244.0], ["M9", 131.08, 250.0], ["M9", 131.08, 256.0], ["M9", 181.08, 244.0], ["M9", 181.08, 250.0], ["M9", 181.08, 256.0], ["M9", 231.08, 244.0], ["M9", 231.08, 250.0], ["M9", 231.08, 256.0], ["M9", 281.08, 244.0], ["M9", 281.08, 250.0], ["M9", 281.08, 256.0], ["M9", 331.08, 244.0], ["M9", 331.08, 250.0], ["M9", 331.08, 256.0], ["M9", 381.08, 244.0], ["M9", 381.08, 250.0], ["M9", 381.08, 256.0], ["M9", 431.08, 244.0], ["M9", 431.08, 250.0], ["M9", 431.08, 256.0], ["M9", 31.08, 294.0], ["M9", 31.08, 300.0], ["M9", 31.08, 306.0], ["M9", 81.08, 294.0], ["M9", 81.08, 300.0], ["M9", 81.08, 306.0], ["M9", 131.08, 294.0], ["M9", 131.08, 300.0], ["M9", 131.08, 306.0], ["M9", 181.08, 294.0], ["M9", 181.08, 300.0], ["M9", 181.08, 306.0], ["M9", 231.08, 294.0], ["M9", 231.08, 300.0], ["M9", 231.08, 306.0], ["M9", 281.08, 294.0], ["M9", 281.08, 300.0], ["M9", 281.08, 306.0], ["M9", 331.08, 294.0], ["M9", 331.08, 300.0], ["M9", 331.08, 306.0], ["M9", 381.08, 294.0], ["M9", 381.08, 300.0], ["M9", 381.08, 306.0], ["M9", 431.08, 294.0], ["M9", 431.08, 300.0], ["M9", 431.08, 306.0]]
# ---- end of bump feed points ----

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[8]", "axi_awaddr[9]", "axi_awaddr[10]", "axi_awaddr[11]", "axi_awaddr[12]", "axi_awaddr[13]", "axi_awaddr[14]", "axi_awaddr[15]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[8]", "axi_araddr[9]", "axi_araddr[10]", "axi_araddr[11]", "axi_araddr[12]", "axi_araddr[13]", "axi_araddr[14]", "axi_araddr[15]"]
reason = "the registers are decoded from address bits 7:2 (interface, section 5)"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp"]
reason = "every access is answered with OKAY, unmapped and read-only offsets too (interface, section 5)"
