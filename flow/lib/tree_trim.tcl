# ----------------------------------------------------------------------------
# tree_trim.tcl  Balance of a partition's register tree against its gated trees
# ----------------------------------------------------------------------------

# The tree builder takes the clock gates for macro sinks: it builds their
# trees first, then the register tree (clk_regs), and puts a chain of delay
# buffers (delaybuf_*) ahead of the register tree for the gated trees'
# insertion delay. On the first routed bank the worst setup path launched
# from the register tree at 403 ps, behind eight delay buffers, and was
# captured on a gated tree at 323 ps; on that bank's placed tree the
# register tree's mean arrival stood 14 ps after the other registers' (one
# buffer is 24 ps). Here the mean clock arrival of the registers under each
# register tree is compared, on the placed tree
# with estimated wires, with that of the same clock's other registers, and
# whole delay buffers are taken out of the chain ahead of the register tree
# until the two means stand within half a buffer's delay. No buffer is
# added: where the register tree is early, the difference is printed only.

namespace eval tree_trim {}

# Late rising arrival at a pin, in the user's time unit, or "" if untimed.
proc tree_trim::arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set best ""
  while {[$paths has_next]} {
    set path [$paths next]
    set time [sta::time_sta_ui [$path arrival]]
    if {$best eq "" || $time > $best} { set best $time }
  }
  $paths finish
  return $best
}

# Register clock pins reached from a net through buffers and inverters.
proc tree_trim::registers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} { continue }
      set name [$master getName]
      if {[string match BUF* $name] || [string match INV* $name] || [string match ICG* $name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found "[$inst getName]/CLK"
      }
    }
  }
  return $found
}

proc tree_trim::run {} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set trimmed 0
  foreach root [$block getInsts] {
    if {![string match clkbuf_regs_* [$root getName]]} { continue }
    # The chain of single-fanout delay buffers ahead of the register tree.
    set chain {}
    set net [[$root findITerm A] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match delaybuf_* [$driver getName]] || [llength [$net getITerms]] != 2} { break }
      set chain [linsert $chain 0 $driver]
      set net [[$driver findITerm A] getNet]
    }
    set clock_net $net
    set under [tree_trim::registers_below [[$root findITerm Y] getNet]]
    # Every register of this clock: those below the chain's input net.
    set all [tree_trim::registers_below $clock_net]
    set others {}
    set mine [dict create]
    foreach name $under { dict set mine $name 1 }
    foreach name $all { if {![dict exists $mine $name]} { lappend others $name } }
    if {[llength $chain] == 0 || [llength $others] == 0 || [llength $under] == 0} {
      puts "tree_trim: [$root getName]: chain [llength $chain], [llength $under] registers below, [llength $others] others; nothing to balance"
      continue
    }
    set sum_mine 0.0; set n_mine 0
    foreach name $under {
      set t [tree_trim::arrival [get_pins $name]]
      if {$t ne ""} { set sum_mine [expr {$sum_mine + $t}]; incr n_mine }
    }
    set sum_other 0.0; set n_other 0
    foreach name $others {
      set t [tree_trim::arrival [get_pins $name]]
      if {$t ne ""} { set sum_other [expr {$sum_other + $t}]; incr n_other }
    }
    if {$n_mine == 0 || $n_other == 0} {
      error "tree_trim: [$root getName]: no timed register arrivals ($n_mine below, $n_other others)"
    }
    set first [tree_trim::arrival [get_pins "[[lindex $chain 0] getName]/A"]]
    set last  [tree_trim::arrival [get_pins "[[lindex $chain end] getName]/Y"]]
    set step [expr {($last - $first) / [llength $chain]}]
    set late [expr {$sum_mine / $n_mine - $sum_other / $n_other}]
    set remove [expr {int(floor($late / $step + 0.5))}]
    if {$remove < 0} { set remove 0 }
    if {$remove > [llength $chain]} { set remove [llength $chain] }
    puts [format "tree_trim: %s: %d delay buffers of %.1f ps; registers below at %.1f ps mean (%d), others at %.1f ps (%d); %.1f ps late, %d buffers out" \
      [$root getName] [llength $chain] [expr {$step * 1e12 / 1e12}] [expr {$sum_mine / $n_mine}] $n_mine \
      [expr {$sum_other / $n_other}] $n_other $late $remove]
    foreach buffer [lrange $chain end-[expr {$remove - 1}] end] {
      if {$remove == 0} { break }
      set in [[$buffer findITerm A] getNet]
      set out [[$buffer findITerm Y] getNet]
      foreach iterm [$out getITerms] {
        if {[$iterm getInst] eq $buffer} { continue }
        $iterm disconnect
        $iterm connect $in
      }
      puts "tree_trim: removed [$buffer getName]"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      incr trimmed
    }
  }
  puts "tree_trim: $trimmed delay buffers removed"
}
