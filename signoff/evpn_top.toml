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
sources.VDD = [["M9", 8.0, 19.0], ["M9", 8.0, 25.0], ["M9", 8.0, 31.0], ["M9", 58.0, 19.0], ["M9", 58.0, 25.0], ["M9", 58.0, 31.0], ["M9", 108.0, 19.0], ["M9", 108.0, 25.0], ["M9", 108.0, 31.0], ["M9", 158.0, 19.0], ["M9", 158.0, 25.0], ["M9", 158.0, 31.0], ["M9", 208.0, 19.0], ["M9", 208.0, 25.0], ["M9", 208.0, 31.0], ["M9", 258.0, 19.0], ["M9", 258.0, 25.0], ["M9", 258.0, 31.0], ["M9", 308.0, 19.0], ["M9", 308.0, 25.0], ["M9", 308.0, 31.0], ["M9", 8.0, 69.0], ["M9", 8.0, 75.0], ["M9", 8.0, 81.0], ["M9", 58.0, 69.0], ["M9", 58.0, 75.0], ["M9", 58.0, 81.0], ["M9", 108.0, 69.0], ["M9", 108.0, 75.0], ["M9", 108.0, 81.0], ["M9", 158.0, 69.0], ["M9", 158.0, 75.0], ["M9", 158.0, 81.0], ["M9", 208.0, 69.0], ["M9", 208.0, 75.0], ["M9", 208.0, 81.0], ["M9", 258.0, 69.0], ["M9", 258.0, 75.0], ["M9", 258.0, 81.0], ["M9", 308.0, 69.0], ["M9", 308.0, 75.0], ["M9", 308.0, 81.0], ["M9", 8.0, 119.0], ["M9", 8.0, 125.0], ["M9", 8.0, 131.0], ["M9", 58.0, 119.0], ["M9", 58.0, 125.0], ["M9", 58.0, 131.0], ["M9", 108.0, 119.0], ["M9", 108.0, 125.0], ["M9", 108.0, 131.0], ["M9", 158.0, 119.0], ["M9", 158.0, 125.0], ["M9", 158.0, 131.0], ["M9", 208.0, 119.0], ["M9", 208.0, 125.0], ["M9", 208.0, 131.0], ["M9", 258.0, 119.0], ["M9", 258.0, 125.0], ["M9", 258.0, 131.0], ["M9", 308.0, 119.0], ["M9", 308.0, 125.0], ["M9", 308.0, 131.0], ["M9", 8.0, 169.0], ["M9", 8.0, 175.0], ["M9", 8.0, 181.0], ["M9", 58.0, 169.0], ["M9", 58.0, 175.0], ["M9", 58.0, 181.0], ["M9", 108.0, 169.0], ["M9", 108.0, 175.0], ["M9", 108.0, 181.0], ["M9", 158.0, 169.0], ["M9", 158.0, 175.0], ["M9", 158.0, 181.0], ["M9", 208.0, 169.0], ["M9", 208.0, 175.0], ["M9", 208.0, 181.0], ["M9", 258.0, 169.0], ["M9", 258.0, 175.0], ["M9", 258.0, 181.0], ["M9", 308.0, 169.0], ["M9", 308.0, 175.0], ["M9", 308.0, 181.0], ["M9", 8.0, 219.0], ["M9", 8.0, 225.0], ["M9", 8.0, 231.0], ["M9", 58.0, 219.0], ["M9", 58.0, 225.0], ["M9", 58.0, 231.0], ["M9", 108.0, 219.0], ["M9", 108.0, 225.0], ["M9", 108.0, 231.0], ["M9", 158.0, 219.0], ["M9", 158.0, 225.0], ["M9", 158.0, 231.0], ["M9", 208.0, 219.0], ["M9", 208.0, 225.0], ["M9", 208.0, 231.0], ["M9", 258.0, 219.0], ["M9", 258.0, 225.0], ["M9", 258.0, 231.0], ["M9", 308.0, 219.0], ["M9", 308.0, 225.0], ["M9", 308.0, 231.0], ["M9", 8.0, 269.0], ["M9", 8.0, 275.0], ["M9", 8.0, 281.0], ["M9", 58.0, 269.0], ["M9", 58.0, 275.0], ["M9", 58.0, 281.0], ["M9", 108.0, 269.0], ["M9", 108.0, 275.0], ["M9", 108.0, 281.0], ["M9", 158.0, 269.0], ["M9", 158.0, 275.0], ["M9", 158.0, 281.0], ["M9", 208.0, 269.0], ["M9", 208.0, 275.0], ["M9", 208.0, 281.0], ["M9", 258.0, 269.0], ["M9", 258.0, 275.0], ["M9", 258.0, 281.0], ["M9", 308.0, 269.0], ["M9", 308.0, 275.0], ["M9", 308.0, 281.0], ["M9", 8.0, 319.0], ["M9", 8.0, 325.0], ["M9", 8.0, 331.0], ["M9", 58.0, 319.0], ["M9", 58.0, 325.0], ["M9", 58.0, 331.0], ["M9", 108.0, 319.0], ["M9", 108.0, 325.0], ["M9", 108.0, 331.0], ["M9", 158.0, 319.0], ["M9", 158.0, 325.0], ["M9", 158.0, 331.0], ["M9", 208.0, 319.0], ["M9", 208.0, 325.0], ["M9", 208.0, 331.0], ["M9", 258.0, 319.0], ["M9", 258.0, 325.0], ["M9", 258.0, 331.0], ["M9", 308.0, 319.0], ["M9", 308.0, 325.0], ["M9", 308.0, 331.0], ["M9", 8.0, 369.0], ["M9", 8.0, 375.0], ["M9", 8.0, 381.0], ["M9", 58.0, 369.0], ["M9", 58.0, 375.0], ["M9", 58.0, 381.0], ["M9", 108.0, 369.0], ["M9", 108.0, 375.0], ["M9", 108.0, 381.0], ["M9", 158.0, 369.0], ["M9", 158.0, 375.0], ["M9", 158.0, 381.0], ["M9", 208.0, 369.0], ["M9", 208.0, 375.0], ["M9", 208.0, 381.0], ["M9", 258.0, 369.0], ["M9", 258.0, 375.0], ["M9", 258.0, 381.0], ["M9", 308.0, 369.0], ["M9", 308.0, 375.0], ["M9", 308.0, 381.0], ["M9", 8.0, 419.0], ["M9", 8.0, 425.0], ["M9", 8.0, 431.0], ["M9", 58.0, 419.0], ["M9", 58.0, 425.0], ["M9", 58.0, 431.0], ["M9", 108.0, 419.0], ["M9", 108.0, 425.0], ["M9", 108.0, 431.0], ["M9", 158.0, 419.0], ["M9", 158.0, 425.0], ["M9", 158.0, 431.0], ["M9", 208.0, 419.0], ["M9", 208.0, 425.0], ["M9", 208.0, 431.0], ["M9", 258.0, 419.0], ["M9", 258.0, 425.0], ["M9", 258.0, 431.0], ["M9", 308.0, 419.0], ["M9", 308.0, 425.0], ["M9", 308.0, 431.0], ["M9", 8.0, 469.0], ["M9", 8.0, 475.0], ["M9", 8.0, 481.0], ["M9", 58.0, 469.0], ["M9", 58.0, 475.0], ["M9", 58.0, 481.0], ["M9", 108.0, 469.0], ["M9", 108.0, 475.0], ["M9", 108.0, 481.0], ["M9", 158.0, 469.0], ["M9", 158.0, 475.0], ["M9", 158.0, 481.0], ["M9", 208.0, 469.0], ["M9", 208.0, 475.0], ["M9", 208.0, 481.0], ["M9", 258.0, 469.0], ["M9", 258.0, 475.0], ["M9", 258.0, 481.0], ["M9", 308.0, 469.0], ["M9", 308.0, 475.0], ["M9", 308.0, 481.0], ["M9", 8.0, 519.0], ["M9", 8.0, 525.0], ["M9", 8.0, 531.0], ["M9", 58.0, 519.0], ["M9", 58.0, 525.0], ["M9", 58.0, 531.0], ["M9", 108.0, 519.0], ["M9", 108.0, 525.0], ["M9", 108.0, 531.0], ["M9", 158.0, 519.0], ["M9", 158.0, 525.0], ["M9", 158.0, 531.0], ["M9", 208.0, 519.0], ["M9", 208.0, 525.0], ["M9", 208.0, 531.0], ["M9", 258.0, 519.0], ["M9", 258.0, 525.0], ["M9", 258.0, 531.0], ["M9", 308.0, 519.0], ["M9", 308.0, 525.0], ["M9", 308.0, 531.0], ["M9", 8.0, 569.0], ["M9", 8.0, 575.0], ["M9", 8.0, 581.0], ["M9", 58.0, 569.0], ["M9", 58.0, 575.0], ["M9", 58.0, 581.0], ["M9", 108.0, 569.0], ["M9", 108.0, 575.0], ["M9", 108.0, 581.0], ["M9", 158.0, 569.0], ["M9", 158.0, 575.0], ["M9", 158.0, 581.0], ["M9", 208.0, 569.0], ["M9", 208.0, 575.0], ["M9", 208.0, 581.0], ["M9", 258.0, 569.0], ["M9", 258.0, 575.0], ["M9", 258.0, 581.0], ["M9", 308.0, 569.0], ["M9", 308.0, 575.0], ["M9", 308.0, 581.0], ["M9", 8.0, 619.0], ["M9", 8.0, 625.0], ["M9", 8.0, 631.0], ["M9", 58.0, 619.0], ["M9", 58.0, 625.0], ["M9", 58.0, 631.0], ["M9", 108.0, 619.0], ["M9", 108.0, 625.0], ["M9", 108.0, 631.0], ["M9", 158.0, 619.0], ["M9", 158.0, 625.0], ["M9", 158.0, 631.0], ["M9", 208.0, 619.0], ["M9", 208.0, 625.0], ["M9", 208.0, 631.0], ["M9", 258.0, 619.0], ["M9", 258.0, 625.0], ["M9", 258.0, 631.0], ["M9", 308.0, 619.0], ["M9", 308.0, 625.0], ["M9", 308.0, 631.0], ["M9", 8.0, 669.0], ["M9", 8.0, 675.0], ["M9", 8.0, 681.0], ["M9", 58.0, 669.0], ["M9", 58.0, 675.0], ["M9", 58.0, 681.0], ["M9", 108.0, 669.0], ["M9", 108.0, 675.0], ["M9", 108.0, 681.0], ["M9", 158.0, 669.0], ["M9", 158.0, 675.0], ["M9", 158.0, 681.0], ["M9", 208.0, 669.0], ["M9", 208.0, 675.0], ["M9", 208.0, 681.0], ["M9", 258.0, 669.0], ["M9", 258.0, 675.0], ["M9", 258.0, 681.0], ["M9", 308.0, 669.0], ["M9", 308.0, 675.0], ["M9", 308.0, 681.0]]
sources.VSS = [["M9", 31.08, 44.0], ["M9", 31.08, 50.0], ["M9", 31.08, 56.0], ["M9", 81.08, 44.0], ["M9", 81.08, 50.0], ["M9", 81.08, 56.0], ["M9", 131.08, 44.0], ["M9", 131.08, 50.0], ["M9", 131.08, 56.0], ["M9", 181.08, 44.0], ["M9", 181.08, 50.0], ["M9", 181.08, 56.0], ["M9", 231.08, 44.0], ["M9", 231.08, 50.0], ["M9", 231.08, 56.0], ["M9", 281.08, 44.0], ["M9", 281.08, 50.0], ["M9", 281.08, 56.0], ["M9", 331.08, 44.0], ["M9", 331.08, 50.0], ["M9", 331.08, 56.0], ["M9", 31.08, 94.0], ["M9", 31.08, 100.0], ["M9", 31.08, 106.0], ["M9", 81.08, 94.0], ["M9", 81.08, 100.0], ["M9", 81.08, 106.0], ["M9", 131.08, 94.0], ["M9", 131.08, 100.0], ["M9", 131.08, 106.0], ["M9", 181.08, 94.0], ["M9", 181.08, 100.0], ["M9", 181.08, 106.0], ["M9", 231.08, 94.0], ["M9", 231.08, 100.0], ["M9", 231.08, 106.0], ["M9", 281.08, 94.0], ["M9", 281.08, 100.0], ["M9", 281.08, 106.0], ["M9", 331.08, 94.0], ["M9", 331.08, 100.0], ["M9", 331.08, 106.0], ["M9", 31.08, 144.0], ["M9", 31.08, 150.0], ["M9", 31.08, 156.0], ["M9", 81.08, 144.0], ["M9", 81.08, 150.0], ["M9", 81.08, 156.0], ["M9", 131.08, 144.0], ["M9", 131.08, 150.0], ["M9", 131.08, 156.0], ["M9", 181.08, 144.0], ["M9", 181.08, 150.0], ["M9", 181.08, 156.0], ["M9", 231.08, 144.0], ["M9", 231.08, 150.0], ["M9", 231.08, 156.0], ["M9", 281.08, 144.0], ["M9", 281.08, 150.0], ["M9", 281.08, 156.0], ["M9", 331.08, 144.0], ["M9", 331.08, 150.0], ["M9", 331.08, 156.0], ["M9", 31.08, 194.0], ["M9", 31.08, 200.0], ["M9", 31.08, 206.0], ["M9", 81.08, 194.0], ["M9", 81.08, 200.0], ["M9", 81.08, 206.0], ["M9", 131.08, 194.0], ["M9", 131.08, 200.0], ["M9", 131.08, 206.0], ["M9", 181.08, 194.0], ["M9", 181.08, 200.0], ["M9", 181.08, 206.0], ["M9", 231.08, 194.0], ["M9", 231.08, 200.0], ["M9", 231.08, 206.0], ["M9", 281.08, 194.0], ["M9", 281.08, 200.0], ["M9", 281.08, 206.0], ["M9", 331.08, 194.0], ["M9", 331.08, 200.0], ["M9", 331.08, 206.0], ["M9", 31.08, 244.0], ["M9", 31.08, 250.0], ["M9", 31.08, 256.0], ["M9", 81.08, 244.0], ["M9", 81.08, 250.0], ["M9", 81.08, 256.0], ["M9", 131.08, 244.0], ["M9", 131.08, 250.0], ["M9", 131.08, 256.0], ["M9", 181.08, 244.0], ["M9", 181.08, 250.0], ["M9", 181.08, 256.0], ["M9", 231.08, 244.0], ["M9", 231.08, 250.0], ["M9", 231.08, 256.0], ["M9", 281.08, 244.0], ["M9", 281.08, 250.0], ["M9", 281.08, 256.0], ["M9", 331.08, 244.0], ["M9", 331.08, 250.0], ["M9", 331.08, 256.0], ["M9", 31.08, 294.0], ["M9", 31.08, 300.0], ["M9", 31.08, 306.0], ["M9", 81.08, 294.0], ["M9", 81.08, 300.0], ["M9", 81.08, 306.0], ["M9", 131.08, 294.0], ["M9", 131.08, 300.0], ["M9", 131.08, 306.0], ["M9", 181.08, 294.0], ["M9", 181.08, 300.0], ["M9", 181.08, 306.0], ["M9", 231.08, 294.0], ["M9", 231.08, 300.0], ["M9", 231.08, 306.0], ["M9", 281.08, 294.0], ["M9", 281.08, 300.0], ["M9", 281.08, 306.0], ["M9", 331.08, 294.0], ["M9", 331.08, 300.0], ["M9", 331.08, 306.0], ["M9", 31.08, 344.0], ["M9", 31.08, 350.0], ["M9", 31.08, 356.0], ["M9", 81.08, 344.0], ["M9", 81.08, 350.0], ["M9", 81.08, 356.0], ["M9", 131.08, 344.0], ["M9", 131.08, 350.0], ["M9", 131.08, 356.0], ["M9", 181.08, 344.0], ["M9", 181.08, 350.0], ["M9", 181.08, 356.0], ["M9", 231.08, 344.0], ["M9", 231.08, 350.0], ["M9", 231.08, 356.0], ["M9", 281.08, 344.0], ["M9", 281.08, 350.0], ["M9", 281.08, 356.0], ["M9", 331.08, 344.0], ["M9", 331.08, 350.0], ["M9", 331.08, 356.0], ["M9", 31.08, 394.0], ["M9", 31.08, 400.0], ["M9", 31.08, 406.0], ["M9", 81.08, 394.0], ["M9", 81.08, 400.0], ["M9", 81.08, 406.0], ["M9", 131.08, 394.0], ["M9", 131.08, 400.0], ["M9", 131.08, 406.0], ["M9", 181.08, 394.0], ["M9", 181.08, 400.0], ["M9", 181.08, 406.0], ["M9", 231.08, 394.0], ["M9", 231.08, 400.0], ["M9", 231.08, 406.0], ["M9", 281.08, 394.0], ["M9", 281.08, 400.0], ["M9", 281.08, 406.0], ["M9", 331.08, 394.0], ["M9", 331.08, 400.0], ["M9", 331.08, 406.0], ["M9", 31.08, 444.0], ["M9", 31.08, 450.0], ["M9", 31.08, 456.0], ["M9", 81.08, 444.0], ["M9", 81.08, 450.0], ["M9", 81.08, 456.0], ["M9", 131.08, 444.0], ["M9", 131.08, 450.0], ["M9", 131.08, 456.0], ["M9", 181.08, 444.0], ["M9", 181.08, 450.0], ["M9", 181.08, 456.0], ["M9", 231.08, 444.0], ["M9", 231.08, 450.0], ["M9", 231.08, 456.0], ["M9", 281.08, 444.0], ["M9", 281.08, 450.0], ["M9", 281.08, 456.0], ["M9", 331.08, 444.0], ["M9", 331.08, 450.0], ["M9", 331.08, 456.0], ["M9", 31.08, 494.0], ["M9", 31.08, 500.0], ["M9", 31.08, 506.0], ["M9", 81.08, 494.0], ["M9", 81.08, 500.0], ["M9", 81.08, 506.0], ["M9", 131.08, 494.0], ["M9", 131.08, 500.0], ["M9", 131.08, 506.0], ["M9", 181.08, 494.0], ["M9", 181.08, 500.0], ["M9", 181.08, 506.0], ["M9", 231.08, 494.0], ["M9", 231.08, 500.0], ["M9", 231.08, 506.0], ["M9", 281.08, 494.0], ["M9", 281.08, 500.0], ["M9", 281.08, 506.0], ["M9", 331.08, 494.0], ["M9", 331.08, 500.0], ["M9", 331.08, 506.0], ["M9", 31.08, 544.0], ["M9", 31.08, 550.0], ["M9", 31.08, 556.0], ["M9", 81.08, 544.0], ["M9", 81.08, 550.0], ["M9", 81.08, 556.0], ["M9", 131.08, 544.0], ["M9", 131.08, 550.0], ["M9", 131.08, 556.0], ["M9", 181.08, 544.0], ["M9", 181.08, 550.0], ["M9", 181.08, 556.0], ["M9", 231.08, 544.0], ["M9", 231.08, 550.0], ["M9", 231.08, 556.0], ["M9", 281.08, 544.0], ["M9", 281.08, 550.0], ["M9", 281.08, 556.0], ["M9", 331.08, 544.0], ["M9", 331.08, 550.0], ["M9", 331.08, 556.0], ["M9", 31.08, 594.0], ["M9", 31.08, 600.0], ["M9", 31.08, 606.0], ["M9", 81.08, 594.0], ["M9", 81.08, 600.0], ["M9", 81.08, 606.0], ["M9", 131.08, 594.0], ["M9", 131.08, 600.0], ["M9", 131.08, 606.0], ["M9", 181.08, 594.0], ["M9", 181.08, 600.0], ["M9", 181.08, 606.0], ["M9", 231.08, 594.0], ["M9", 231.08, 600.0], ["M9", 231.08, 606.0], ["M9", 281.08, 594.0], ["M9", 281.08, 600.0], ["M9", 281.08, 606.0], ["M9", 331.08, 594.0], ["M9", 331.08, 600.0], ["M9", 331.08, 606.0], ["M9", 31.08, 644.0], ["M9", 31.08, 650.0], ["M9", 31.08, 656.0], ["M9", 81.08, 644.0], ["M9", 81.08, 650.0], ["M9", 81.08, 656.0], ["M9", 131.08, 644.0], ["M9", 131.08, 650.0], ["M9", 131.08, 656.0], ["M9", 181.08, 644.0], ["M9", 181.08, 650.0], ["M9", 181.08, 656.0], ["M9", 231.08, 644.0], ["M9", 231.08, 650.0], ["M9", 231.08, 656.0], ["M9", 281.08, 644.0], ["M9", 281.08, 650.0], ["M9", 281.08, 656.0], ["M9", 331.08, 644.0], ["M9", 331.08, 650.0], ["M9", 331.08, 656.0], ["M9", 31.08, 694.0], ["M9", 31.08, 700.0], ["M9", 31.08, 706.0], ["M9", 81.08, 694.0], ["M9", 81.08, 700.0], ["M9", 81.08, 706.0], ["M9", 131.08, 694.0], ["M9", 131.08, 700.0], ["M9", 131.08, 706.0], ["M9", 181.08, 694.0], ["M9", 181.08, 700.0], ["M9", 181.08, 706.0], ["M9", 231.08, 694.0], ["M9", 231.08, 700.0], ["M9", 231.08, 706.0], ["M9", 281.08, 694.0], ["M9", 281.08, 700.0], ["M9", 281.08, 706.0], ["M9", 331.08, 694.0], ["M9", 331.08, 700.0], ["M9", 331.08, 706.0]]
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

# ============================================================================
# Faults
# ============================================================================

[[fault]]
patch = "tests/faults/credit_reset.patch"
fails = "bench"
