# ----------------------------------------------------------------------------
# grt_pre.tcl  Routing layers and the clock rule, ahead of global routing
# ----------------------------------------------------------------------------

# Signals use every layer the level allows. Clock nets run on M4 and M5
# only, the layers whose resistance the clock wire estimate (setup.tcl)
# takes. The platform's capacity adjustment stays.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-M5

# Clock wires take twice the width and twice the spacing on M4 and M5, for
# less resistance and less coupling. The tree was built without a rule, so
# that timing repair after it sees no partial rule (ODB-0445).
if {[[ord::get_db_block] findNonDefaultRule CLK_2W2S] eq "NULL"} {
  create_ndr -name CLK_2W2S -spacing {M4:M5 2*} -width {M4:M5 2*}
}
# A level with many small gated trees (EVPN_CLOCK_NDR = trunk) keeps the
# rule to the nets that drive no register, since the top's 1,900 clock nets
# under it filled the band's horizontal tracks.
set rule [[ord::get_db_block] findNonDefaultRule CLK_2W2S]
set trunk_only [expr {[info exists ::env(EVPN_CLOCK_NDR)] && $::env(EVPN_CLOCK_NDR) eq "trunk"}]
set clock_nets 0
set leaf_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {$trunk_only && $leaf} {
    incr leaf_nets
    continue
  }
  $net setNonDefaultRule $rule
  incr clock_nets
}
puts "grt_pre: $clock_nets clock nets under CLK_2W2S on M4 and M5, $leaf_nets register leaves without it"

# Tie cells, one for each load, where the level asks (EVPN_TIE_PART = 1)
# The placer's buffer removal joins the loads of a buffered constant onto
# one tie: in run F13 one tie cell of mac_bank drove 68 pins over the
# block, which the routed ECO then had to part. The loads get ties of their
# own here, before any wire is laid. resolve leaves its ties as they are:
# in run F14R its 65 ties became 152, and the legalisation that placed them
# left a scan-enable pin in u_df without an access point (DRT-1231), with 7
# routing violations around it to the end, where F12 without the parting
# routed clean.
if {![info exists ::env(EVPN_TIE_PART)] || $::env(EVPN_TIE_PART) ne "1"} {
  puts "grt_pre: ties left as placed"
  return
}
set tie_masters {}
foreach tie [get_cells -hierarchical -quiet -filter "ref_name=~TIE*"] {
  dict incr tie_masters [get_property $tie ref_name]
}
set ties_before 0
dict for {tie_master count} $tie_masters {
  incr ties_before $count
  set tie_port [expr {[string match TIEHI* $tie_master] ? "H" : "L"}]
  set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_master] 0] library]]
  repair_tie_fanout -separation 0 $tie_library/$tie_master/$tie_port
}
set ties_after [llength [get_cells -hierarchical -quiet -filter "ref_name=~TIE*"]]
puts "grt_pre: $ties_before tie cells, $ties_after after each load took its own"
if {$ties_after != $ties_before} {
  detailed_placement
}
