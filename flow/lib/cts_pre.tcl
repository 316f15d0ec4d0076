# ----------------------------------------------------------------------------
# cts_pre.tcl  SRAM clock pins held off the clock tree
# ----------------------------------------------------------------------------

# ORFS sources this inside a procedure, so what cts_post.tcl reads is global.
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# apart from the registers. Their clock pins leave the clock net here and
# join the register tree's nearest leaf once it is built (cts_post.tcl).
set ::evpn_sram_clocks {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts_pre: [$inst getName] has no clock"
  }
  lappend ::evpn_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts_pre: [llength $::evpn_sram_clocks] SRAM clock pins held off the tree"
