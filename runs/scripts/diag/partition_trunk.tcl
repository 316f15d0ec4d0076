# The partitions taken off the tree builder's tree and hung on a trunk of
# repeaters of their own from the clock port: down the west strip to the
# spine's middle, east along it, and from a hub above each column of clock
# pins to a buffer in front of each pin. A trial on preview P49's tree
# database before the post-tree steps, not in the flow. Arguments: span in
# um, master. Needs flow/lib/tree_trim.tcl first.

namespace eval partition_trunk {
  variable serial 0
}

proc partition_trunk::buffer {net x y master} {
  variable serial
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set name "part_trunk_[incr serial]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $out
}

proc partition_trunk::line {net x0 y0 x1 y1 span master} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {max(1, int(ceil($length / $span)))}]
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set fraction [expr {double($piece) / $pieces}]
    set net [partition_trunk::buffer $net [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] $master]
  }
  return $net
}

proc partition_trunk::run {span master} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set box [$port getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set top [expr {[[$block getCoreArea] yMax] / double($dbu) - 2.0}]
  set pins {}
  set south 0.0
  set north ""
  foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {![$m isBlock] || [string match fakeram* [$m getName]]} { continue }
    set iterm [$inst findITerm clk]
    lassign [tree_trim::iterm_center $iterm] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set ibox [$inst getBBox]
    set low [expr {[$ibox yMin] / double($dbu)}]
    set high [expr {[$ibox yMax] / double($dbu)}]
    set up [expr {abs($y - $high) < abs($y - $low)}]
    if {$up} { set south [expr {max($south, $high)}] } else { set north [expr {$north eq "" ? $low : min($north, $low)}] }
    lappend pins [list $inst $iterm $x $y $up]
  }
  set spine [expr {($south + $north) / 2.0}]
  foreach entry $pins { [lindex $entry 1] disconnect }
  set removed 0
  set dropped 1
  while {$dropped} {
    set dropped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match BUF* $name] && ![string match INV* $name]} { continue }
      set in [[$inst findITerm A] getNet]
      if {$in eq "NULL" || [$in getSigType] ne "CLOCK"} { continue }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} { continue }
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} { odb::dbNet_destroy $out }
      set dropped 1
      incr removed
    }
  }
  set net [partition_trunk::buffer $port_net $px $top $master]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "part_trunk_1"} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set net [partition_trunk::line $net $px $top $px $spine $span $master]
  set columns [dict create]
  foreach entry $pins { dict lappend columns [format %.0f [lindex $entry 2]] $entry }
  set x0 $px
  foreach key [lsort -real [dict keys $columns]] {
    set x [lindex [dict get $columns $key] 0 2]
    set hub [partition_trunk::line $net $x0 $spine $x $spine $span $master]
    foreach entry [dict get $columns $key] {
      lassign $entry inst iterm pin_x pin_y up
      set end_y [expr {$up ? $pin_y + 3.0 : $pin_y - 3.0}]
      $iterm connect [partition_trunk::line $hub $x $spine $pin_x $end_y $span $master]
    }
    set net $hub
    set x0 $x
  }
  variable serial
  puts [format "partition_trunk: %d buffers of %s, span %.0f um, spine at y %.1f um; %d tree buffers without a load taken out" $serial $master $span $spine $removed]
}
