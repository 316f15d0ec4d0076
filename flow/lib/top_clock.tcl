# ----------------------------------------------------------------------------
# top_clock.tcl  The top's clock procedures: tap chains laid along their
# wires, port registers' leaves against each clock's mean arrival
# ----------------------------------------------------------------------------

# Sourced by flow/lib/top_cts_post.tcl, which gives the reasons, and named
# by EVPN_TOP_CLOCK_TCL in the top's configuration so that it counts in the
# top's clock tree stamp.

source $::env(FLOW_LIB)/tree_trim.tcl

namespace eval top_clock {
  variable repeaters 0
}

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

# Clock arrival at a pin as sign-off's port skew reads it, at the slow
# corner: midway between the early and the late rising arrival, each with
# its derate (clock_arrival::at_vertex of the sign-off's sdc.tcl), in ps.
proc top_clock::mid_arrival {pin {clock core_clk}} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock slow]} { return "" }
  return [sta::time_sta_ui [dict get $found $clock slow]]
}

# Registers on a path from or to one of the ports, by instance name.
proc top_clock::port_registers {ports} {
  set found [dict create]
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} { continue }
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {[get_pins -quiet $inst/CLK] ne ""} { dict set found $inst 1 }
    }
  }
  return [dict keys $found]
}

# Port registers' leaves against the clock's mean register arrival at the
# slow corner, which sign-off's port skew bound counts from: a leaf whose
# port registers stand more than one delay buffer late on average taps the
# tree higher up (tree_trim::retap), and one that stands more than half a
# buffer early gains delay buffers ahead of its input. A late leaf behind
# a clock gate moves with its gate, unless the gate makes the clock.
# tree_trim balances the leaves against its own target, the partitions'
# arrival, by their late arrival; on P49's trimmed tree core_clk's port
# registers stood from 100.7 ps before the mean to 22.4 ps after it, read
# midway. Returns the number of leaves and gates changed.
proc top_clock::port_leaves {clock ports step} {
  set block [ord::get_db_block]
  set mean [mean_clock_arrival $clock slow]
  set leaves [dict create]
  set other 0
  foreach name [top_clock::port_registers $ports] {
    set pin [get_pins $name/CLK]
    set time [top_clock::mid_arrival $pin $clock]
    if {$time eq ""} { continue }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [top_clock::driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      incr other
      continue
    }
    dict lappend leaves [[$driver getInst] getName] $time
  }
  set changed 0
  set added 0
  # A late leaf behind a clock gate moves with its gate: the gate's tree
  # has no net that arrives earlier, and tree_trim balanced the gate on the
  # mean of all its registers. The gate's port registers set its offset.
  set gates [dict create]
  dict for {name times} $leaves {
    set off [expr {[tree_trim::mean $times] - $mean}]
    set gate [top_clock::gate_above [[$block findInst $name] findITerm A]]
    if {$off > $step && $gate ne ""} {
      dict lappend gates [$gate getName] {*}$times
      dict unset leaves $name
    }
  }
  dict for {name times} $gates {
    set off [expr {[tree_trim::mean $times] - $mean}]
    if {$off <= $step} { continue }
    # The gate that makes the clock moves every register of it, and the
    # mean with them.
    set source 0
    foreach pin [get_property [get_clocks $clock] sources] {
      if {[get_full_name $pin] eq "$name/GCLK"} { set source 1 }
    }
    if {$source} {
      puts [format "top_clock: %s: gate %s with %d port registers %.1f ps late makes the clock, left" $clock $name [llength $times] $off]
      continue
    }
    set iterm [[$block findInst $name] findITerm CLK]
    set target [expr {[tree_trim::arrival [get_pins "$name/CLK"]] - $off}]
    set count [tree_trim::retap $iterm $target $step [tree_trim::domain_head $iterm]]
    if {$count < 0} {
      puts [format "top_clock: %s: gate %s %.1f ps late, and no tree net arrives by %.1f ps" $clock $name $off $target]
      continue
    }
    puts [format "top_clock: %s: gate %s with %d port registers %.1f ps late, moved up" $clock $name [llength $times] $off]
    incr added $count
    incr changed
  }
  dict for {name times} $leaves {
    set off [expr {[tree_trim::mean $times] - $mean}]
    set leaf [$block findInst $name]
    set iterm [$leaf findITerm A]
    if {$off > $step} {
      set target [expr {[tree_trim::arrival [get_pins "$name/A"]] - $off}]
      set count [tree_trim::retap $iterm $target $step [tree_trim::domain_head $iterm]]
      if {$count < 0} {
        puts [format "top_clock: %s: leaf %s %.1f ps late, and no tree net arrives by %.1f ps" $clock $name $off $target]
        continue
      }
      incr added $count
      incr changed
    } elseif {-$off > $step / 2} {
      set moves [expr {int(floor(-$off / $step + 0.5))}]
      for {set index 0} {$index < $moves} {incr index} {
        tree_trim::add_buffer $iterm "port_$index"
      }
      incr added $moves
      incr changed
    }
  }
  puts [format "top_clock: %s: mean %.1f ps; %d port register leaves, %d changed, %d delay buffers; %d port registers on no buffer leaf" \
    $clock $mean [dict size $leaves] $changed $added $other]
  return $changed
}

# The clock gate whose output heads the domain of a pin, or "" where the
# domain's head is the clock port's.
proc top_clock::gate_above {iterm} {
  set head [tree_trim::domain_head $iterm]
  set driver [top_clock::driver_of $head]
  if {$driver eq ""} { return "" }
  set inst [$driver getInst]
  if {[tree_trim::is_gate [$inst getMaster]]} { return $inst }
  return ""
}

# One delay buffer's delay, from the tree's delay buffers.
proc top_clock::step {} {
  set step 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf_* [$inst getName]] && ![string match tree_trim_* [$inst getName]]} { continue }
    set a [tree_trim::arrival [get_pins "[$inst getName]/A"]]
    set y [tree_trim::arrival [get_pins "[$inst getName]/Y"]]
    if {$a ne "" && $y ne ""} { set step [expr {$step + $y - $a}]; incr count }
  }
  if {$count == 0} { error "top_clock: no delay buffer in the tree" }
  return [expr {$step / $count}]
}

# Both clocks' port leaves, up to four times, each time with the tap
# chains laid along their wires and the timing brought up to date.
proc top_clock::balance_ports {} {
  set groups [list core_clk [get_ports {desc_* res_* ntf_*}] \
                   ctl_clk [get_ports {axi_*}]]
  set total 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set step [top_clock::step]
    set changed 0
    foreach {clock ports} $groups {
      incr changed [top_clock::port_leaves $clock $ports $step]
    }
    incr total $changed
    if {$changed == 0} { break }
    top_clock::spread_taps
    detailed_placement
  }
  estimate_parasitics -placement
  return $total
}

# A repeater halfway along each long clock wire: for every pin of a clock
# net, register clock pins aside (leaf_split.tcl's), whose slew at the slow
# corner is over bound ps, a buffer of the tree's master stands midway
# between the net's driver and the pin and takes that pin. On P49B's tree
# the control clock gate, held under ctl_clk_en at the north edge, hung on
# the tree builder's delay chain 290 um away at the trunk, and its clock
# pin read 356.3 ps of slew at SS against 320. Returns the number of
# repeaters.
proc top_clock::repeat_long_wires {bound} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver [top_clock::driver_of $net]
    if {$driver eq ""} { continue }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set mterm [[$iterm getMTerm] getName]
      if {$mterm eq "CLK" && ![tree_trim::is_gate [$inst getMaster]]} { continue }
      set pin [get_pins "[$inst getName]/$mterm"]
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew eq "INF" || $slew <= $bound} { continue }
      lappend far [list $iterm $driver $slew]
    }
  }
  variable repeaters
  set count 0
  foreach entry $far {
    lassign $entry iterm driver slew
    lassign [tree_trim::iterm_center $driver] dx dy
    lassign [tree_trim::iterm_center $iterm] px py
    set net [$iterm getNet]
    # Names run on across calls: a second call that started again at 1
    # found the name taken and stopped run T28's tree step (dbInst_create
    # returned NULL).
    set name "top_clock_repeater_[incr repeaters]"
    incr count
    set buffer [odb::dbInst_create $block $master $name]
    if {$buffer eq "NULL"} { error "top_clock: $name could not be created" }
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $iterm connect $out
    $buffer setLocation [expr {int(($dx + $px) / 2)}] [expr {int(($dy + $py) / 2)}]
    $buffer setPlacementStatus PLACED
    puts [format "top_clock: %s/%s at %.1f ps: repeater %s halfway along %.1f um" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew $name \
      [expr {(abs($px - $dx) + abs($py - $dy)) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
  }
  return $count
}
