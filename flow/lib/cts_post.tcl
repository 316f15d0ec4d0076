# ----------------------------------------------------------------------------
# cts_post.tcl  SRAM clocks, scan chains and timing repair after the tree
# ----------------------------------------------------------------------------

# ============================================================================
# SRAM clock pins
# ============================================================================

# Each SRAM gets a leaf buffer of its own, driven from the net above the
# register leaf nearest to it, and of that leaf's size. The SRAM is then
# clocked with the registers around it. The buffer stands beside that leaf's
# buffer and drives the wire to the SRAM alone: placed at the SRAM's pin, it
# drew up to 58 um of wire onto the branch net, whose far registers then saw
# 99 ps of clock slew against 60.
set block [ord::get_db_block]
proc evpn_tree_leaves {block root_name} {
  # Nets below the root through the tree's buffers, with the buffer that
  # drives each, as {net x y}.
  set root [$block findNet $root_name]
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match CLKBUF* $master]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend leaves [list $out $x $y]
      lappend queue $out
    }
  }
  return $leaves
}

set joined 0
foreach entry $::evpn_sram_clocks {
  lassign $entry name root_name
  set inst [$block findInst $name]
  set box [[$inst findITerm clk] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [evpn_tree_leaves $block $root_name] {
    lassign $leaf net x y
    # Only nets that clock flops are leaves. Clock gates and the tree's
    # delay buffers sit earlier in the tree.
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      continue
    }
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_post: no register leaf under $root_name for $name"
  }
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clkbuf_$joined"]
  set leaf [odb::dbNet_create $block "sram_clknet_$joined"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  lassign [$leaf_buffer getLocation] bx by
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED

  # Repeaters toward the SRAM pin
  # One buffer drove up to 107 um of wire to the pin in run F13, and the
  # SRAMs' clock pins read up to 95.7 ps of slew at the typical corner
  # against 60. The wire is cut into spans of at most
  # EVPN_SRAM_CLOCK_SPAN um (40), each with a repeater of the same master at
  # its far end.
  set span [expr {[info exists ::env(EVPN_SRAM_CLOCK_SPAN)] ? $::env(EVPN_SRAM_CLOCK_SPAN) : 40.0}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pieces [expr {int(ceil($best_distance / ($span * $dbu)))}]
  set repeaters 0
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set fraction [expr {double($piece) / $pieces}]
    set repeater [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clkrep_${joined}_$piece"]
    set next [odb::dbNet_create $block "sram_clknet_${joined}_$piece"]
    $next setSigType CLOCK
    [$repeater findITerm A] connect $leaf
    [$repeater findITerm Y] connect $next
    $repeater setLocation [expr {int($bx + $fraction * ($px - $bx))}] [expr {int($by + $fraction * ($py - $by))}]
    $repeater setPlacementStatus PLACED
    set leaf $next
    incr repeaters
  }
  [$inst findITerm clk] connect $leaf
  incr joined
  puts [format "cts_post: %s clocked by %s from %s, above leaf %s %.1f um away, %d repeaters" $name [$buffer getName] \
    [$parent getName] [$best getName] [expr {$best_distance / double($dbu)}] $repeaters]
}
puts "cts_post: $joined SRAMs on leaf buffers of their own"

# ============================================================================
# Clock gate clones
# ============================================================================

# The tree builder may clone a clock gate to part its loads (instance
# clone_N_..., net clonenet_N_...), and it left the clone of the control
# clock gate without a clock in run T24P. The SDC defines ctl_clk on the
# gate's output and sign-off proves the gates as the RTL has them, so every
# clone is taken out again: its loads, the roots of the subtree that the
# builder hung on it, move to the output of the gate that shares its enable.
proc evpn_undo_gate_clones {block} {
  set undone 0
  foreach inst [$block getInsts] {
    if {![string match clone_* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} { continue }
    set ena [[$inst findITerm ENA] getNet]
    set twin ""
    foreach iterm [$ena getITerms] {
      set other [$iterm getInst]
      if {$other ne $inst && ![string match clone_* [$other getName]] && [string match ICG* [[$other getMaster] getName]]} {
        set twin $other
      }
    }
    if {$twin eq ""} {
      error "cts_post: clock gate clone [$inst getName] has no gate with its enable"
    }
    set from [[$inst findITerm GCLK] getNet]
    set to [[$twin findITerm GCLK] getNet]
    set moved 0
    foreach iterm [$from getITerms] {
      if {[$iterm getInst] eq $inst} { continue }
      $iterm disconnect
      $iterm connect $to
      incr moved
    }
    puts "cts_post: clock gate clone [$inst getName] taken out, $moved loads back on [$to getName] of [$twin getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $from
    incr undone
  }
  return $undone
}
puts "cts_post: [evpn_undo_gate_clones $block] clock gate clones taken out"

# ============================================================================
# Scan chains
# ============================================================================

source $::env(FLOW_LIB)/scan_stitch.tcl
scan_stitch::run $::env(REPORTS_DIR)/scan_chains.txt

# The SRAM leaf buffers and the scan port buffers stand where they were put.
detailed_placement

# ============================================================================
# Timing repair against the built tree
# ============================================================================

# The port budgets count from the registers' mean clock arrival once the
# tree is built, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
# A partition's register tree is balanced against its gated trees by whole
# delay buffers (tree_trim.tcl) where the level asks for it.
if {[info exists ::env(EVPN_TREE_TRIM)] && $::env(EVPN_TREE_TRIM)} {
  source $::env(FLOW_LIB)/tree_trim.tcl
  tree_trim::run
  detailed_placement
  estimate_parasitics -placement
}
if {[info exists ::env(EVPN_LEAF_SLEW)]} {
  source $::env(FLOW_LIB)/leaf_split.tcl
  if {[leaf_split::run $::env(EVPN_LEAF_SLEW)] > 0} {
    detailed_placement
    estimate_parasitics -placement
  }
}
# Where the level asks (EVPN_SDC_AFTER_TRIM), the SDC is read again once the
# tree stands, since tree_trim moves whole gates and register trees and the
# port budgets count from the registers' mean arrival. Read before it, the
# top's AXI budgets of T23P counted from the control registers' arrival
# before their gate moved up the tree by about 1,000 ps: setup -611.2 ps at
# u_regs/axi_awready, and 8,342 hold buffers against the control clock
# gate's enable.
if {[info exists ::env(EVPN_SDC_AFTER_TRIM)] && $::env(EVPN_SDC_AFTER_TRIM)} {
  source $::env(EVPN_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
catch {report_clock_skew -digits 1}
# A run may ask for hold repair alone (EVPN_CTS_REPAIR = hold) where setup
# repair cannot converge in the time of a first pass.
if {[info exists ::env(EVPN_CTS_REPAIR)] && $::env(EVPN_CTS_REPAIR) eq "hold"} {
  repair_timing_helper -hold
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
