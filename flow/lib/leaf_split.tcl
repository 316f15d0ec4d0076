# ----------------------------------------------------------------------------
# leaf_split.tcl  Clock nets split where their pins' slew is high
# ----------------------------------------------------------------------------

# After the tree is built and trimmed, on placement parasitics at the slow
# corner. A clock net whose clock pins see more than BOUND ps of slew gets a
# second buffer of its driver's size, hung on the driver's own input net so
# that the pins it takes keep their arrival, and placed among the slow pins;
# the pins nearer to them than to the driver move to it. Nets driven by
# anything but a buffer are reported and left.
#
# Top run T10 after its tree had 151 clock pins over 60 ps at the slow
# corner: three clock gates of u_result at 135.9 ps behind one buffer that
# the resizer had put on their 120 um clock net, and the gated trees of the
# reorder buffer's entries, 15 or 16 registers spread over 75 um on one leaf.

namespace eval leaf_split {
  variable count 0
}

proc leaf_split::center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_split::slow_pins {bound} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF" || $slew <= $bound} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict lappend nets [$net getName] $iterm
  }
  return $nets
}

proc leaf_split::run {bound} {
  variable count
  set block [ord::get_db_block]
  set nets [leaf_split::slow_pins $bound]
  puts "leaf_split: [dict size $nets] clock nets with pins over $bound ps"
  set split 0
  dict for {net_name slow} $nets {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts "leaf_split: $net_name is driven by no buffer, left"
      continue
    }

    # Centre of the slow pins
    lassign [leaf_split::center [$driver findITerm Y]] dx dy
    set sx 0
    set sy 0
    foreach iterm $slow {
      lassign [leaf_split::center $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $slow]}]
    set cy [expr {$sy / [llength $slow]}]

    # Clock pins nearer to that centre than to the driver
    set moved {}
    set total 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        incr others
        continue
      }
      incr total
      lassign [leaf_split::center $iterm] x y
      if {abs($x - $cx) + abs($y - $cy) < abs($x - $dx) + abs($y - $dy)} {
        lappend moved $iterm
      }
    }
    # With every load a clock pin nearer to that centre, the driver stands
    # apart from all of them: the half of the pins farther from it along the
    # wider side of their box moves. Where the net has other loads (the
    # tree's buffers), the driver keeps those and every clock pin moves.
    if {[llength $moved] == $total && $total > 1 && $others == 0} {
      set pins {}
      foreach iterm $moved {
        lassign [leaf_split::center $iterm] x y
        lappend pins [list $iterm $x $y]
      }
      set xs [lmap pin $pins {lindex $pin 1}]
      set ys [lmap pin $pins {lindex $pin 2}]
      set wide [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
      set driver_at [expr {$wide == 1 ? $dx : $dy}]
      set pins [lsort -real -index $wide $pins]
      set half [expr {$total / 2}]
      set near [lrange $pins 0 [expr {$half - 1}]]
      set far [lrange $pins $half end]
      set low_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap pin $near {lindex $pin $wide}]]] / [llength $near]}]
      set high_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap pin $far {lindex $pin $wide}]]] / [llength $far]}]
      if {abs($low_mean - $driver_at) > abs($high_mean - $driver_at)} {
        set far $near
      }
      set moved [lmap pin $far {lindex $pin 0}]
      set sx 0
      set sy 0
      foreach pin $far {
        set sx [expr {$sx + [lindex $pin 1]}]
        set sy [expr {$sy + [lindex $pin 2]}]
      }
      set cx [expr {$sx / [llength $far]}]
      set cy [expr {$sy / [llength $far]}]
    }
    if {[llength $moved] == 0 || ([llength $moved] == $total && $others == 0)} {
      puts "leaf_split: $net_name has no pins to part, left"
      continue
    }

    # New buffer on the driver's input net
    set buffer [odb::dbInst_create $block [$driver getMaster] "leaf_split_buf_$count"]
    set leaf [odb::dbNet_create $block "leaf_split_net_$count"]
    incr count
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation [expr {round($cx)}] [expr {round($cy)}]
    $buffer setPlacementStatus PLACED
    puts [format "leaf_split: %s: %d of %d clock pins moved to %s" $net_name [llength $moved] $total [$buffer getName]]
    incr split
  }
  puts "leaf_split: $split nets split"
  return $split
}
