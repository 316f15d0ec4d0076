# ----------------------------------------------------------------------------
# abstract_lef.tcl  Supply taps and obstructions in a partition's LEF
# ----------------------------------------------------------------------------

# The abstract LEF gives each supply strap of a partition as one rectangle,
# 254 um long. The top's static IR analysis (OpenROAD's PSM, as sign-off runs
# it) draws an instance's current at one node in the middle of each of its
# pin rectangles, so every partition's whole current entered the top's grid
# in a band across the partition's mid-height. Run T8's sign-off read 11.32 %
# of drop on VDD and 13.08 % on VSS there, at the partitions' pins, and
# 2.8 % at the standard cells beside them. A partition draws its current
# along each strap, from every row that the strap crosses.
#
# abstract_lef::add_supply_taps writes, inside each supply pin of a LEF, a short
# rectangle every STEP um along each of its rectangles on the pin's layer
# (LENGTH um long, the strap's width), so that the analysis draws the
# current along the whole strap. Each tap lies inside its strap: the pin's
# metal is the same, and the top's grid makes the same vias onto it (pdngen
# on T9's floorplan: 1,298 M5 to M6 vias a net over resolve either way).
# On T8's top database with taps in both partitions' pins, the same analysis
# read 1.68 % on VDD and 1.93 % on VSS (runs/fifth_pass.rst).

namespace eval abstract_lef {}

proc abstract_lef::add_supply_taps {path step length} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  set supply ""
  set taps 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
      set supply ""
      set current_pin $pin
    } elseif {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
      set supply $current_pin
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $supply eq $name} {
      set supply ""
    } elseif {$supply ne "" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      # Taps run along the rectangle's long side.
      set vertical [expr {($y2 - $y1) >= ($x2 - $x1)}]
      set low  [expr {$vertical ? $y1 : $x1}]
      set high [expr {$vertical ? $y2 : $x2}]
      for {set at [expr {$low + $step / 2.0 - $length / 2.0}]} {$at + $length <= $high} {set at [expr {$at + $step}]} {
        set end [expr {$at + $length}]
        if {$vertical} {
          lappend out [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x1 $at $x2 $end]
        } else {
          lappend out [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $at $y1 $end $y2]
        }
        incr taps
      }
    }
  }
  if {$taps == 0} {
    error "abstract_lef: no supply pin rectangle found in $path"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  return $taps
}

# The abstract's obstructions are the bounding box of the shapes on each
# layer, so they move by a few tens of nm with every layout of the
# partition (F5 and F5E of mac_bank: x from 0.421 to 0.427 um), and the
# top's sign-off then reads its LEF as different from the one that the
# top's layout was made with. Each obstruction becomes the partition's
# whole outline on its layer; the top routes over the partitions above M5
# only, and the rows stop 5.4 um short of them.
proc abstract_lef::fill_obstructions {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set size {}
  set out {}
  set in_obs 0
  set filled 0
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      set size [list $width $height]
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
      if {$size eq {}} {
        error "abstract_lef: obstruction ahead of the macro's SIZE in $path"
      }
      set line [format "%sRECT  0 0 %s %s ;" $indent {*}$size]
      incr filled
    }
    lappend out $line
  }
  if {$filled == 0} {
    error "abstract_lef: no obstruction found in $path"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  return $filled
}

