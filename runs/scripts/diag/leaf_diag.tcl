source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
set ::evpn_one_corner 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {![string match BUF* $m]} continue
  set y [$inst findITerm Y]
  set net [$y getNet]
  if {$net eq "NULL"} continue
  set nff 0
  foreach it [$net getITerms] {
    if {[[$it getMTerm] getName] eq "CLK" && [string match SDF* [[[$it getInst] getMaster] getName]]} { incr nff }
  }
  if {$nff == 0} continue
  set pin [get_pins [$inst getName]/Y]
  set arr [get_property $pin arrival_max_rise]
  # chain of non clkbuf cells up to the root
  set chain {}
  set cur $inst
  for {set d 0} {$d < 60} {incr d} {
    set a [$cur findITerm A]
    if {$a eq "NULL"} break
    set n [$a getNet]
    if {$n eq "NULL"} break
    set drv ""
    foreach it [$n getITerms] { if {[$it isOutputSignal]} { set drv [$it getInst] } }
    if {$drv eq ""} break
    set dn [$drv getName]
    if {![string match clkbuf* $dn] && ![string match delaybuf* $dn]} { lappend chain $dn }
    set cur $drv
  }
  lassign [$inst getLocation] x yy
  lappend rows [list $arr [$inst getName] $nff [expr {$x/1000.0}] [expr {$yy/1000.0}] $chain]
}
foreach r [lsort -real -index 0 $rows] { puts "leaf: $r" }
