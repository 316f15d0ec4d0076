# ----------------------------------------------------------------------------
# leaf_part.tcl  Where to part a clock leaf whose far pins see too much slew
# ----------------------------------------------------------------------------

# Sourced by flow/lib/eco_route.tcl and flow/lib/eco_hold.tcl, which make
# the cells. leaf_part::plan takes a leaf net and the clock pins on it over
# the slew bound (database terminals). The pins over the bound fall into
# groups, a pin joining a group when it lies within REACH um of one of its
# pins: on resolve F7 one leaf had eleven such pins in two places, and the
# one buffer that the routed ECO then put at their common centre took five
# pins between them; sign-off still read 60.375 ps at TT on three of the
# rest, and a port skew 0.19 ps over its bound on two others. Each group
# gets a buffer, and every register clock pin of the net goes to the
# nearest of the driver and the groups' centres. The tree's own buffers
# stay where they hang.
#
# Each new buffer stands beside the driver, on the driver's input net, so
# that its pins keep their clock arrival: it is a second leaf driver in
# parallel, and only its output wire runs out to its group. Placed at the
# group's centre instead (run F8), the buffer's input wire ran 34 to 54 um
# out from the net above the leaf: on mac_bank its BUFx16f read 99.1 ps
# from that net to its output at SS, its four registers launched about 50
# ps late, and setup fell from +0.4 ps to -49.5 ps (into u_decide's clock
# gate enable); resolve's routed ECO read -22.8 ps where F7's had read +2.0.
#
# Returns {driver groups}: the leaf's driving cell, or "" where it is no
# buffer, and a list of {x y pins}, one for each new buffer, the point (in
# database units) being the driver's own location for the detailed placer
# to legalize beside it, with no empty group.

namespace eval leaf_part {
  variable moved_nets {}
}

proc leaf_part::center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_part::plan {net slow reach_um} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return [list "" {}]
  }
  lassign [leaf_part::center [$driver findITerm Y]] dx dy
  set reach [expr {$reach_um * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set groups {}
  foreach iterm $slow {
    lassign [leaf_part::center $iterm] x y
    set joined {}
    set kept {}
    foreach group $groups {
      set near 0
      foreach other $group {
        lassign [leaf_part::center $other] ox oy
        if {abs($x - $ox) + abs($y - $oy) <= $reach} { set near 1; break }
      }
      if {$near} { set joined [concat $joined $group] } else { lappend kept $group }
    }
    lappend joined $iterm
    set groups [concat $kept [list $joined]]
  }
  set centres {}
  foreach group $groups {
    set sx 0
    set sy 0
    foreach iterm $group {
      lassign [leaf_part::center $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
  }
  set moved [lrepeat [llength $centres] {}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} { continue }
    lassign [leaf_part::center $iterm] x y
    set best -1
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    for {set i 0} {$i < [llength $centres]} {incr i} {
      lassign [lindex $centres $i] cx cy
      set d [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$d < $distance} { set best $i; set distance $d }
    }
    if {$best >= 0} { lset moved $best [concat [lindex $moved $best] [list $iterm]] }
  }
  lassign [$driver getLocation] px py
  set result {}
  for {set i 0} {$i < [llength $centres]} {incr i} {
    if {[llength [lindex $moved $i]] == 0} { continue }
    lappend result [list $px $py [lindex $moved $i]]
  }
  return [list $driver $result]
}

# ============================================================================
# A nearer leaf of the same tree
# ============================================================================

# A register whose leaf driver stands far off keeps a long wire whether or
# not the leaf is parted: on resolve F9 and F10 the rs_data[35..39] port
# registers stood 50 to 60 um from their leaf driver, both routed ECOs parted
# that leaf beside its driver, and sign-off still read 80.9 ps of clock slew
# at TT against 60 on four of them, the wire's own. Such a pin moves to the
# leaf of the same tree whose driver stands nearest to it, where that
# driver is at most half as far as its own and within REACH um.
#
# Two leaves are of the same tree where their drivers, followed up through
# buffers only, reach the same root: the first net on the way that neither
# the tree builder (clknet_*) nor an ECO (eco_*) named, such as a clock
# gate's output or the register tree's own root. Followed up to the clock
# port instead, rs_data[39] of F10 would have left the register tree for a
# leaf of the gated trunk. A leaf is a net driven by a buffer with at least
# one register clock pin among its loads.

proc leaf_part::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc leaf_part::is_buffer {inst} {
  return [expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}]
}

proc leaf_part::source_net {net} {
  variable sources
  set name [$net getName]
  if {[info exists sources($name)]} { return $sources($name) }
  set here $net
  for {set step 0} {$step < 64} {incr step} {
    if {![string match clknet_* [$here getName]] && ![string match eco_* [$here getName]]} { break }
    set driver [leaf_part::driver_of $here]
    if {![leaf_part::is_buffer $driver]} { break }
    set above [[$driver findITerm A] getNet]
    if {$above eq "NULL"} { break }
    set here $above
  }
  set sources($name) [$here getName]
  return $sources($name)
}

proc leaf_part::leaves {} {
  variable leaf_list
  if {[info exists leaf_list]} { return $leaf_list }
  set leaf_list {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set driver [leaf_part::driver_of $net]
    if {![leaf_part::is_buffer $driver]} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaf_list $net
        break
      }
    }
  }
  return $leaf_list
}

# Moves each pin of a list whose own leaf driver is far to a nearer leaf of
# the same tree, and returns the pins left where they were. The leaves'
# list is taken once, before any move, so a pin moves only to a leaf that
# the tree builder made.
proc leaf_part::reattach {pins reach_um prefix} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {$reach_um * $units}]
  set left {}
  foreach iterm $pins {
    set net [$iterm getNet]
    set driver [leaf_part::driver_of $net]
    if {![leaf_part::is_buffer $driver]} { lappend left $iterm; continue }
    lassign [leaf_part::center $iterm] x y
    lassign [leaf_part::center [$driver findITerm Y]] dx dy
    set own [expr {abs($x - $dx) + abs($y - $dy)}]
    set source [leaf_part::source_net $net]
    set best ""
    set best_distance 0
    foreach leaf [leaf_part::leaves] {
      if {$leaf eq $net} { continue }
      if {[leaf_part::source_net $leaf] ne $source} { continue }
      lassign [leaf_part::center [[leaf_part::driver_of $leaf] findITerm Y]] lx ly
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    if {$best eq "" || $best_distance > $reach || 2 * $best_distance > $own} {
      lappend left $iterm
      continue
    }
    $iterm disconnect
    $iterm connect $best
    puts [format "%s: clock pin %s/%s moved from %s (driver %.1f um away) to %s (driver %.1f um away)" $prefix \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [expr {double($own) / $units}] \
      [$best getName] [expr {double($best_distance) / $units}]]
    lappend leaf_part::moved_nets $net $best
  }
  return $left
}
