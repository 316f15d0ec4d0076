# ----------------------------------------------------------------------------
# pdn_post.tcl  M4 links through the gaps between stacked SRAMs
# ----------------------------------------------------------------------------

# A partition's SRAMs obstruct M1 to M4 over their whole bodies, and in a
# column that spans the core's height nothing below M5 crosses it. With the
# partition's grid held to M5, the straps over each column and those over
# the logic region would stand apart, and the grid check reads the logic
# region's rails as cut off. A VDD and a VSS link on M4 runs through every
# gap of at least 0.49 um above an SRAM, across the core's width between SRAM
# bodies, and takes a via from each M5 strap of its net that crosses it.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set m4    [$tech findLayer M4]
set core  [$block getCoreArea]
set width [expr {int(round(0.096 * $units))}]
set space [expr {int(round(0.108 * $units))}]
set clear [expr {int(round(0.1 * $units))}]

# SRAM bodies
set rams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} { lappend rams [$inst getBBox] }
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
  if {$above - [$box yMax] >= 2 * $width + $space + 2 * $clear} {
    lappend gaps [list [$box yMax] $above]
  }
}
set gaps [lsort -unique $gaps]

# Links, cut around every SRAM body at their height
set links 0
foreach gap $gaps {
  lassign $gap y0 y1
  set middle [expr {($y0 + $y1) / 2}]
  foreach {name low} [list VSS [expr {$middle - $space / 2 - $width}] VDD [expr {$middle + $space / 2}]] {
    set high [expr {$low + $width}]
    set cuts {}
    foreach other $rams {
      if {[$other yMin] - $clear < $high && $low < [$other yMax] + $clear} {
        lappend cuts [list [expr {[$other xMin] - $clear}] [expr {[$other xMax] + $clear}]]
      }
    }
    set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
    set x [$core xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut start end
      if {$start > $x} {
        odb::dbSBox_create $swire $m4 $x $low $start $high STRIPE
        incr links
      }
      set x [expr {max($x, $end)}]
    }
    if {$x < [$core xMax]} {
      odb::dbSBox_create $swire $m4 $x $low [$core xMax] $high STRIPE
      incr links
    }
  }
}

# Vias of the kind pdngen put between the SRAMs' M4 rails and the M5 straps
set via ""
foreach candidate [$block getVias] {
  if {[[$candidate getBottomLayer] getName] eq "M4" && [[$candidate getTopLayer] getName] eq "M5"} {
    set via $candidate
  }
}
if {$links > 0 && $via eq ""} {
  error "pdn_post: pdngen made no M4 to M5 via"
}
set vias 0
foreach name {VDD VSS} {
  set straps {}
  set spans {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M5"} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      } elseif {$layer eq "M4" && [$box getWireShapeType] eq "STRIPE"} {
        lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $swire]
      }
    }
  }
  foreach span $spans {
    lassign $span lx0 lx1 ly0 ly1 swire
    foreach strap $straps {
      lassign $strap sx0 sx1 sy0 sy1
      if {$sx0 >= $lx0 && $sx1 <= $lx1 && $sy0 <= $ly0 && $sy1 >= $ly1} {
        odb::dbSBox_create $swire $via [expr {($sx0 + $sx1) / 2}] [expr {($ly0 + $ly1) / 2}] STRIPE
        incr vias
      }
    }
  }
}
puts "pdn_post: $links M4 links in [llength $gaps] gaps, $vias vias to M5"
