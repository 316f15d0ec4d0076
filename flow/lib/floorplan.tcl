# ----------------------------------------------------------------------------
# floorplan.tcl  Shared procs for SRAM columns and edge pins
# ----------------------------------------------------------------------------

# ============================================================================
# Queries
# ============================================================================

proc core_box {} {
  set box  [[ord::get_db_block] getCoreArea]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
               [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}

proc die_box {} {
  set box  [[ord::get_db_block] getDieArea]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
               [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}

# Instances of one master, in dictionary order of their names.
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$cell getWidth] / double($unit)}] [expr {[$cell getHeight] / double($unit)}]]
}

# Bus bits from msb down to lsb.
proc bus {name msb lsb} {
  set bits {}
  for {set i $msb} {$i >= $lsb} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# ============================================================================
# SRAM columns
# ============================================================================

# Stacks SRAMs upward from y, all in one orientation, with a row-aligned gap
# between them. Only R0 and MY are used, because the M4 pins sit on one edge.
proc place_sram_column {names x y orient {spacing 0.54}} {
  if {$orient ni {R0 MY}} {
    error "SRAM orientation $orient: only R0 and MY keep the M4 supply rails across the M5 straps"
  }
  foreach name $names {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    lassign [master_size [$master getName]] width height
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set y [expr {$y + $height + $spacing}]
  }
  return $y
}

# ============================================================================
# Pins
# ============================================================================

# Places pins in the given order along one edge of the die, between the
# fractions from and to of its length (west and east edges run north to
# south, north and south edges west to east), on the tracks of the layers
# given in turn.
proc place_edge_pins {side names layers {from 0.0} {to 1.0}} {
  lassign [die_box] xl yl xh yh
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set tech [ord::get_db_tech]
  set vertical [expr {$side in {north south}}]
  set length [expr {$vertical ? $xh - $xl : $yh - $yl}]
  set start  [expr {$from * $length}]
  set step   [expr {($to - $from) * $length / $count}]

  set unit  [$tech getDbUnitsPerMicron]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid  [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
    if {$vertical} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set origin [expr {[lindex $tracks 0] / double($unit)}]
    set pitch  [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($unit)}]
    set offset [expr {$start + ($index + 0.5) * $step}]
    set width  [expr {[[$tech findLayer $layer] getWidth] / double($unit)}]

    if {$vertical} {
      set x [expr {$origin + round(($xl + $offset - $origin) / $pitch) * $pitch}]
      set location [list $x [expr {$side eq "north" ? $yh : $yl}]]
      set size [list $width 0.5]
    } else {
      set y [expr {$origin + round(($yh - $offset - $origin) / $pitch) * $pitch}]
      set location [list [expr {$side eq "west" ? $xl : $xh}] $y]
      set size [list 0.5 $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
