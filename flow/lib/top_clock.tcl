# ----------------------------------------------------------------------------
# top_clock.tcl  The top's clock procedures: tap chains laid along their
# wires
# ----------------------------------------------------------------------------

# Sourced by flow/lib/top_cts_post.tcl, which gives the reasons, and named
# by EVPN_TOP_CLOCK_TCL in the top's configuration so that it counts in the
# top's clock tree stamp.

source $::env(FLOW_LIB)/tree_trim.tcl

namespace eval top_clock {}

proc top_clock::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Each tap chain (tree_trim_*_tap_0 and the buffers after it) laid evenly
# along the line from its input net's driver to the pin that it clocks.
proc top_clock::spread_taps {} {
  set block [ord::get_db_block]
  set chains 0
  foreach first [$block getInsts] {
    set name [$first getName]
    if {![string match tree_trim_*_tap_0 $name] && ![string match tree_trim_*_tap_0_* $name]} { continue }
    set driver [top_clock::driver_of [[$first findITerm A] getNet]]
    if {$driver eq ""} { continue }
    # Follow the chain to its end: each buffer drives the next alone.
    set chain [list $first]
    set end ""
    while {1} {
      set out [[[lindex $chain end] findITerm Y] getNet]
      set loads {}
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] != 1} { set end ""; break }
      set next [[lindex $loads 0] getInst]
      if {[string match tree_trim_*_tap_* [$next getName]] && [llength $chain] < 64} {
        lappend chain $next
      } else {
        set end [lindex $loads 0]
        break
      }
    }
    if {$end eq ""} { continue }
    lassign [tree_trim::iterm_center $driver] dx dy
    lassign [tree_trim::iterm_center $end] px py
    set pieces [expr {[llength $chain] + 1}]
    set index 0
    foreach buffer $chain {
      incr index
      set fraction [expr {double($index) / $pieces}]
      $buffer setLocation [expr {int($dx + $fraction * ($px - $dx))}] [expr {int($dy + $fraction * ($py - $dy))}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "top_clock: tap chain %s of %d buffers laid along %.1f um" $name [llength $chain] \
      [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}]]
    incr chains
  }
  puts "top_clock: $chains tap chains laid along their wires"
  return $chains
}
