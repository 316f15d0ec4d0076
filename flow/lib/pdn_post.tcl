# ----------------------------------------------------------------------------
# pdn_post.tcl  M4 links through the gaps between stacked SRAMs
# ----------------------------------------------------------------------------

# A partition's SRAMs obstruct M1 to M4 over their whole bodies, and in a
# column that spans the core's height nothing below M5 crosses it. With the
# partition's grid held to M5, the straps over each column and those over
# the logic region would stand apart, and the grid check reads the logic
# region's rails as cut off. A VDD and a VSS link on M4 runs through every
# gap above an SRAM wide enough for both, across the core's width between
# SRAM bodies, and takes a via from each M5 strap of its net that crosses it.
#
# Over the logic region the followpin rails of the two nets alternate every
# row, and each rail rises to every M5 strap of its net through a via stack
# with an M4 pad. A link keeps the M4 spacing from every such pad of either
# net: on F4 a link at the height of a rail of the other net shorted VDD to
# VSS (mac_bank, 20.628, 169.830 um), and a link over a pad of its own net
# made a bent M4 shape and two V4 arrays 26 nm apart. Links are 72 nm wide
# (an odd multiple of M4's 24 nm), their edges on the 24 nm grid, and each
# takes the lowest such height in its gap that keeps 48 nm from the SRAMs and
# 30 nm from every M4 shape of either net and from the other link. The stage
# stops if a gap has no height for a link, or if any link comes closer to
# an M4 shape than that.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set m4    [$tech findLayer M4]
set core  [$block getCoreArea]
set width [expr {int(round(0.072 * $units))}]
set grid  [expr {int(round(0.024 * $units))}]
set clear [expr {int(round(0.048 * $units))}]
set metal [expr {int(round(0.030 * $units))}]

# SRAM bodies, and the heights of each one's M4 signal pins on its west and
# east edges, as {yMin yMax}.
set rams {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} { continue }
  set body [$inst getBBox]
  lappend rams $body
  set pins_west($body) {}
  set pins_east($body) {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    set box [$iterm getBBox]
    if {[$box xMax] == [$body xMax]} { lappend pins_east($body) [list [$box yMin] [$box yMax]] }
    if {[$box xMin] == [$body xMin]} { lappend pins_west($body) [list [$box yMin] [$box yMax]] }
  }
}

# A link that passes an SRAM's pin edge at the height of its pins (within
# 0.2 um) ends 1 um short of that edge, so that the pins keep their way out
# on M4. On F5 resolve, links 48 nm from such edges left 13 routing
# violations with the pin nets.
set pin_reach [expr {int(round(0.2 * $units))}]
set pin_pull  [expr {int(round(1.0 * $units))}]
proc pdn_post_pins_near {pins low high reach} {
  foreach pin $pins {
    lassign $pin p0 p1
    if {$p1 >= $low - $reach && $p0 <= $high + $reach} { return 1 }
  }
  return 0
}

# Gaps above each SRAM, to the next one in its column or to the core's edge
set gaps {}
foreach box $rams {
  set above [$core yMax]
  foreach other $rams {
    if {$other ne $box && [$other xMin] < [$box xMax] && [$box xMin] < [$other xMax]
        && [$other yMin] >= [$box yMax]} {
      set above [expr {min($above, [$other yMin])}]
    }
  }
  if {$above - [$box yMax] >= 2 * $width + $metal + 2 * $clear} {
    lappend gaps [list [$box yMax] $above]
  }
}
set gaps [lsort -unique $gaps]

# Vias of the kind pdngen put between the SRAMs' M4 rails and the M5 straps
set via ""
foreach candidate [$block getVias] {
  if {[[$candidate getBottomLayer] getName] eq "M4" && [[$candidate getTopLayer] getName] eq "M5"} {
    set via $candidate
  }
}
if {[llength $gaps] > 0 && $via eq ""} {
  error "pdn_post: pdngen made no M4 to M5 via"
}

# Each net's M5 straps, and every M4 shape of the grid: wires on M4 and the
# M4 boxes of vias, placed at each via's origin.
proc pdn_post_via_m4 {box} {
  set shapes {}
  set via [$box getBlockVia]
  if {$via eq "NULL"} { set via [$box getTechVia] }
  lassign [$box getViaXY] x y
  foreach part [$via getBoxes] {
    set layer [$part getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne "M4"} { continue }
    lappend shapes [list [expr {$x + [$part xMin]}] [expr {$x + [$part xMax]}] \
                         [expr {$y + [$part yMin]}] [expr {$y + [$part yMax]}]]
  }
  return $shapes
}
set shapes {}
foreach name {VDD VSS} {
  set net_straps($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend shapes {*}[pdn_post_via_m4 $box]
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M5"} {
        lappend net_straps($name) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      } elseif {$layer eq "M4"} {
        lappend shapes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}

# Shapes over an SRAM body (within the clearance) do not decide a link's
# height: a link at their height is cut around that body anyway.
set outside {}
foreach shape $shapes {
  lassign $shape sx0 sx1 sy0 sy1
  set over 0
  foreach box $rams {
    if {$sx0 >= [$box xMin] - $clear && $sx1 <= [$box xMax] + $clear
        && $sy0 >= [$box yMin] - $clear && $sy1 <= [$box yMax] + $clear} {
      set over 1
      break
    }
  }
  if {!$over} { lappend outside $shape }
}

# Lowest low edge on the grid in [y0, y1] outside every blocked [start, end).
proc pdn_post_lowest {y0 y1 grid blocked} {
  set low [expr {(($y0 + $grid - 1) / $grid) * $grid}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach interval $blocked {
      lassign $interval b0 b1
      if {$low >= $b0 && $low < $b1} {
        set low [expr {(($b1 + $grid - 1) / $grid) * $grid}]
        set moved 1
      }
    }
  }
  if {$low > $y1} { return "" }
  return $low
}

# Heights of a gap's two links, VSS first and then VDD, else the other way.
proc pdn_post_heights {y0 y1 shapes width grid clear metal} {
  set blocked {}
  foreach shape $shapes {
    lassign $shape sx0 sx1 sy0 sy1
    if {$sy1 + $metal <= $y0 || $sy0 - $metal >= $y1} { continue }
    lappend blocked [list [expr {$sy0 - $metal - $width + 1}] [expr {$sy1 + $metal}]]
  }
  foreach order {{VSS VDD} {VDD VSS}} {
    set result {}
    set taken $blocked
    foreach name $order {
      set low [pdn_post_lowest [expr {$y0 + $clear}] [expr {$y1 - $clear - $width}] $grid $taken]
      if {$low eq ""} { set result ""; break }
      lappend result $name $low
      lappend taken [list [expr {$low - $metal - $width + 1}] [expr {$low + $width + $metal}]]
    }
    if {$result ne ""} { return $result }
  }
  return ""
}

# Links, cut around every SRAM body at their height. A piece that no M5
# strap of its net crosses is left out.
set links 0
set vias 0
set left 0
set made {}
foreach gap $gaps {
  lassign $gap y0 y1
  set placed [pdn_post_heights $y0 $y1 $outside $width $grid $clear $metal]
  if {$placed eq ""} {
    error "pdn_post: no height for both links in the gap from [expr {double($y0) / $units}] to [expr {double($y1) / $units}] um"
  }
  foreach {name low} $placed {
    set high [expr {$low + $width}]
    set cuts {}
    foreach box $rams {
      if {[$box yMin] - $clear < $high && $low < [$box yMax] + $clear} {
        set start [expr {[$box xMin] - $clear}]
        set end [expr {[$box xMax] + $clear}]
        if {[pdn_post_pins_near $pins_west($box) $low $high $pin_reach]} {
          set start [expr {(([$box xMin] - $pin_pull) / $grid) * $grid}]
        }
        if {[pdn_post_pins_near $pins_east($box) $low $high $pin_reach]} {
          set end [expr {(([$box xMax] + $pin_pull + $grid - 1) / $grid) * $grid}]
        }
        lappend cuts [list $start $end]
      }
    }
    set pieces {}
    set x [$core xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut start end
      if {$start > $x} { lappend pieces [list $x $start] }
      set x [expr {max($x, $end)}]
    }
    if {$x < [$core xMax]} { lappend pieces [list $x [$core xMax]] }
    set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
    foreach piece $pieces {
      lassign $piece px0 px1
      set taps {}
      foreach strap $net_straps($name) {
        lassign $strap sx0 sx1 sy0 sy1
        if {$sx0 >= $px0 && $sx1 <= $px1 && $sy0 <= $low && $sy1 >= $high} {
          lappend taps [expr {($sx0 + $sx1) / 2}]
        }
      }
      if {[llength $taps] == 0} {
        incr left
        continue
      }
      odb::dbSBox_create $swire $m4 $px0 $low $px1 $high STRIPE
      lappend made [list $name $px0 $px1 $low $high]
      incr links
      foreach tap $taps {
        odb::dbSBox_create $swire $via $tap [expr {($low + $high) / 2}] STRIPE
        incr vias
      }
    }
  }
}

# No link may come within the spacing of any other M4 shape of the grid.
foreach link $made {
  lassign $link name x0 x1 y0 y1
  foreach shape $shapes {
    lassign $shape sx0 sx1 sy0 sy1
    if {$sx0 - $metal < $x1 && $x0 < $sx1 + $metal && $sy0 - $metal < $y1 && $y0 < $sy1 + $metal} {
      error "pdn_post: $name link at [expr {double($x0) / $units}] [expr {double($y0) / $units}] within [expr {double($metal) / $units}] um of an M4 shape at [expr {double($sx0) / $units}] [expr {double($sy0) / $units}]"
    }
  }
}

puts "pdn_post: $links M4 links in [llength $gaps] gaps, $vias vias to M5, $left pieces without a strap left out"
