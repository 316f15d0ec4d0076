// ----------------------------------------------------------------------------
// lint.vlt  Lint waivers for kit cell models read beside the RTL
// ----------------------------------------------------------------------------
`verilator_config
lint_off -file "*/platforms/asap7/verilog/stdcell/*"

// Scan inputs of the bank, used only once the chains are stitched in layout
lint_off -rule UNUSEDSIGNAL -file "*mac_bank.sv" -match "*'test_mode'*"
lint_off -rule UNUSEDSIGNAL -file "*mac_bank.sv" -match "*'scan_en'*"
lint_off -rule UNUSEDSIGNAL -file "*mac_bank.sv" -match "*'scan_in'*"
