# ----------------------------------------------------------------------------
# synth.tcl  Stock synthesis with clock gates inserted
# ----------------------------------------------------------------------------

yosys -import

# The stock script has no hook between adder and flop mapping, so the gates go
# in through a wrapper of dfflibmap. The test enable is tied low here and
# joined to test_mode at the floorplan, with the scan flops.
rename dfflibmap dfflibmap_cells
proc dfflibmap {args} {
  clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE
  dfflibmap_cells {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
