# ----------------------------------------------------------------------------
# tree_trim.tcl  Balance of gated trees, register trees and partitions
# ----------------------------------------------------------------------------

# The tree builder takes clock gates and partitions for macro sinks, builds
# the gated trees first and puts chains of delay buffers (delaybuf_*) ahead
# of the register tree (clkbuf_regs_*) and of some gates for the insertion
# delay it estimates. Its estimates miss. On the first routed bank the worst
# setup path launched from the register tree at 403 ps, behind eight delay
# buffers, and was captured on a gated tree at 323 ps. At the top, the
# control clock gate stood behind so many that the control domain's
# registers were clocked at 1,350 ps and the core domain's at 730 ps.
#
# Here every register tree, clock gate and partition is compared, on the
# placed tree with estimated wires, with a target arrival. At a level with
# partitions it is the earliest at which every partition and every register
# tree root can be clocked, each with the delay buffers right ahead of its
# clock pin taken out; elsewhere it is the median clock arrival of all
# registers of its clock. A partition
# counts at its clock pin's arrival plus
# the mean of the minimum and maximum clock tree path of its slow model. A
# late element loses whole delay buffers from the chain right ahead of it,
# and an early partition or gate gains buffers ahead of its clock pin, until it
# stands within half a buffer's delay of the target. Elements are taken from
# the root down, so that a gate behind another is judged after it moved.
#
# Against the median of all registers instead (up to run T21P), the top's
# register tree, some 9,000 registers behind 27 delay buffers that the tree
# builder put in for the partitions' insertion delay, set the median; the
# partitions then gained four to eight buffers each to meet it, and the
# registers were clocked at a median of 1,054 ps at SS, with the register
# side and the partition side apart from the clock port's fifth buffer.

namespace eval tree_trim {
  variable buffer_master BUFx16f_ASAP7_75t_L
  variable serial 0
}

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

proc tree_trim::is_gate {master} {
  return [string match ICG* [$master getName]]
}

# Register clock pins and partitions reached from a net through buffers,
# inverters and clock gates, as {registers blocks cells}, where cells are
# the buffers, inverters and gates passed.
proc tree_trim::sinks_below {net} {
  set registers {}
  set blocks {}
  set inner {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        if {![string match fakeram* $name]} { lappend blocks $inst }
      } elseif {[string match BUF* $name] || [string match INV* $name] || [tree_trim::is_gate $master]} {
        lappend inner $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers "[$inst getName]/CLK"
      }
    }
  }
  return [list $registers $blocks $inner]
}

# Mean of min and max clock tree path of each partition master's slow model.
proc tree_trim::block_latency {} {
  set latency [dict create]
  if {![info exists ::env(ADDITIONAL_LIBS)]} { return $latency }
  foreach file $::env(ADDITIONAL_LIBS) {
    if {![regexp {/([A-Za-z0-9_]+)_slow\.lib$} $file -> master]} { continue }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)}
      if {![regexp [string map [list TYPE $type] $pattern] $text -> value]} {
        error "tree_trim: no $type in $file"
      }
      lappend values $value
    }
    dict set latency $master [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  return $latency
}

proc tree_trim::mean {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [expr {$sum / [llength $values]}]
}

proc tree_trim::median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Arrival of an element's registers: a partition's pin plus its latency, or
# the mean over the registers below a gate or a register tree root.
proc tree_trim::element_arrival {inst latency} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [get_pins "[$inst getName]/clk"]
    return [expr {[tree_trim::arrival $pin] + [dict get $latency [$master getName]]}]
  }
  set out [expr {[tree_trim::is_gate $master] ? "GCLK" : "Y"}]
  lassign [tree_trim::sinks_below [[$inst findITerm $out] getNet]] registers blocks
  set times {}
  foreach name $registers {
    set time [tree_trim::arrival [get_pins $name]]
    if {$time ne ""} { lappend times $time }
  }
  foreach block $blocks {
    lappend times [tree_trim::element_arrival $block $latency]
  }
  if {[llength $times] == 0} { return "" }
  return [tree_trim::mean $times]
}

# Whether a cell's clock comes through a clock gate: its input net is
# followed up through buffers and inverters. The control clock's register
# tree stands behind the control clock gate, which the tree builder put
# behind 35 delay buffers in T23P (its registers at 2,039.6 ps against
# 1,078.0 ps for the core clock's register tree). It moves with its gate,
# so it sets no target.
proc tree_trim::behind_gate {inst} {
  set net [[$inst findITerm A] getNet]
  for {set step 0} {$step < 256 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [$driver getMaster]
    if {[tree_trim::is_gate $master]} { return 1 }
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} { return 1 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The net at the head of a pin's clock domain: its net followed up through
# buffers and inverters to a net that a clock gate, another cell or the
# clock port drives. A pin moved up the tree taps only nets below that
# head, so that it stays behind the gates it stood behind. Moved from the
# clock port instead, as up to the first T23P, the control registers' leaves
# were put on nets of the core register tree, ahead of the control clock
# gate, and so clocked on every core edge (T21P's clkbuf_3_7_0_ctl_clk_regs,
# T23P's clkbuf_3_5__f_ctl_clk_regs): setup -694.6 ps at axi_bvalid.
proc tree_trim::domain_head {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 256} {incr step} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return $net }
    set name [[$driver getMaster] getName]
    if {![string match BUF* $name] && ![string match INV* $name]} { return $net }
    set above [[$driver findITerm A] getNet]
    if {$above eq "NULL"} { return $net }
    set net $above
  }
  return $net
}

# The chain of single-fanout delay buffers right ahead of an input pin.
proc tree_trim::chain_ahead {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || [llength [$net getITerms]] != 2} { break }
    if {![string match delaybuf_* [$driver getName]] && ![string match tree_trim_* [$driver getName]]} { break }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc tree_trim::remove_buffer {buffer} {
  set in [[$buffer findITerm A] getNet]
  set out [[$buffer findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $buffer} { continue }
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
}

proc tree_trim::add_buffer {iterm index} {
  variable buffer_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set name "tree_trim_[$inst getName]_$index"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  # A pin trimmed again in a later pass gets a name of its own.
  variable serial
  while {[$block findInst $name] ne "NULL"} {
    incr serial
    set name "tree_trim_[$inst getName]_${index}_$serial"
    regsub -all {[^A-Za-z0-9_]} $name _ name
  }
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $iterm connect $out
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
}

# Tree nets of a clock port, down through buffers and inverters but not
# through gates, each with the late arrival at its driver, as {net time}.
proc tree_trim::tree_nets {port_net} {
  # The head's own time: 0 at the clock port, else its driver's output.
  set head_time 0.0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set time [tree_trim::arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      if {$time ne ""} { set head_time $time }
    }
  }
  set found [list [list $port_net $head_time]]
  set queue [list $port_net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![string match BUF* $name] && ![string match INV* $name]} { continue }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} { continue }
      set time [tree_trim::arrival [get_pins "[$inst getName]/Y"]]
      if {$time eq ""} { continue }
      lappend found [list $out $time]
      lappend queue $out
    }
  }
  return $found
}

# Nets below a cell's output through buffers and inverters, the cell's own
# output net included: a pin moved up the tree must not tap its own subtree.
proc tree_trim::nets_below {inst} {
  set found [dict create]
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
  }
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$current getName]]} { continue }
    dict set found [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set name [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $name] && ![string match INV* $name]} { continue }
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out ne "NULL"} { lappend queue $out }
    }
  }
  return $found
}

# Moves an element's clock pin up the tree and makes up the rest with delay
# buffers. Of the tree nets that arrive by the time its pin should, and no
# more than four buffers' delay before it, the one whose driver stands
# nearest to the pin is taken, so that the move draws no long wire onto a
# trunk; where none arrives in that window, the latest. Returns the number of
# buffers put in, or -1 where no net arrives in time.
proc tree_trim::retap {iterm target step port_net} {
  set own [tree_trim::nets_below [$iterm getInst]]
  dict set own [[$iterm getNet] getName] 1
  lassign [tree_trim::iterm_center $iterm] px py
  set near ""
  set near_distance 0
  set latest ""
  set latest_time 0.0
  set times [dict create]
  foreach entry [tree_trim::tree_nets $port_net] {
    lassign $entry net time
    if {[dict exists $own [$net getName]] || $time > $target} { continue }
    dict set times [$net getName] $time
    if {$latest eq "" || $time > $latest_time} {
      set latest $net
      set latest_time $time
    }
    if {$time < $target - 4 * $step} { continue }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { continue }
    lassign [tree_trim::iterm_center $driver] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$near eq "" || $distance < $near_distance} {
      set near $net
      set near_distance $distance
    }
  }
  set best [expr {$near ne "" ? $near : $latest}]
  if {$best eq ""} { return -1 }
  set best_time [dict get $times [$best getName]]
  $iterm disconnect
  $iterm connect $best
  set count [expr {int(floor(($target - $best_time) / $step + 0.5))}]
  for {set index 0} {$index < $count} {incr index} {
    tree_trim::add_buffer $iterm "tap_$index"
  }
  puts [format "tree_trim: %s moved to %s (%.1f ps) with %d delay buffers, for %.1f ps" \
    [[$iterm getInst] getName] [$best getName] $best_time $count $target]
  return $count
}

proc tree_trim::iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register leaves: buffers below a register tree root whose output clocks
# registers, each with the cell that moves for it, as {leaf mover}. The
# mover is the topmost of the buffers that stand between the leaf and the
# tree builder's own buffers (the resizer's wire and slew buffers on a long
# branch), or the leaf itself.
proc tree_trim::register_leaves {root} {
  set leaves {}
  set queue [list [[$root findITerm Y] getNet]]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} { continue }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} { continue }
      lappend queue $out
      set registers 0
      foreach load [$out getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} { incr registers }
      }
      if {$registers == 0} { continue }
      set mover $inst
      set cell $inst
      while {1} {
        set driver ""
        foreach other [[[$cell findITerm A] getNet] getITerms] {
          if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { break }
        if {[regexp {^(clkbuf|delaybuf|tree_trim)_} [$driver getName]]} { break }
        set mover $driver
        set cell $driver
      }
      lappend leaves [list $inst $mover]
    }
  }
  return $leaves
}

# Mean late arrival of the registers a leaf clocks.
proc tree_trim::leaf_arrival {leaf} {
  set times {}
  foreach load [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} {
      set time [tree_trim::arrival [get_pins "[[$load getInst] getName]/CLK"]]
      if {$time ne ""} { lappend times $time }
    }
  }
  if {[llength $times] == 0} { return "" }
  return [tree_trim::mean $times]
}

# Register leaves against the clock's median, once the elements stand: a
# group of leaves behind one mover that is late by more than one and a half
# buffers moves up the tree (retap); an early leaf gains delay buffers ahead
# of its input. Run T8 of the top had the register leaves from 719 to 889 ps
# at the slow corner around a median of 793 ps: the west strip's leaves stood
# behind two resizer buffers on a 200 um branch, and its registers missed
# hold from the control domain by up to 98 ps at the fast corner.
proc tree_trim::balance_leaves {median step port_net} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_regs_* [$inst getName]]} { lappend roots $inst }
  }
  set added 0
  set moved 0
  foreach root $roots {
    set groups [dict create]
    set early {}
    foreach entry [tree_trim::register_leaves $root] {
      lassign $entry leaf mover
      set arrival [tree_trim::leaf_arrival $leaf]
      if {$arrival eq ""} { continue }
      set late [expr {$arrival - $median}]
      if {$late > 0} {
        dict lappend groups [$mover getName] $late
      } elseif {-$late >= $step / 2} {
        lappend early [list $leaf $late]
      }
    }
    dict for {name lates} $groups {
      set late [tree_trim::mean $lates]
      if {$late < 1.5 * $step} { continue }
      set mover [$block findInst $name]
      set iterm [$mover findITerm A]
      set target [expr {[tree_trim::arrival [get_pins "$name/A"]] - $late}]
      set count [tree_trim::retap $iterm $target $step [tree_trim::domain_head $iterm]]
      if {$count < 0} {
        puts [format "tree_trim: leaves behind %s %.1f ps late, and no tree net arrives by %.1f ps" $name $late $target]
        continue
      }
      puts [format "tree_trim: leaves: %d behind %s %.1f ps late, moved up" [llength $lates] $name $late]
      incr added $count
      incr moved
    }
    foreach entry $early {
      lassign $entry leaf late
      set moves [expr {int(floor(-$late / $step + 0.5))}]
      for {set index 0} {$index < $moves} {incr index} {
        tree_trim::add_buffer [$leaf findITerm A] "leaf_$index"
      }
      incr added $moves
      puts [format "tree_trim: leaves: %s %.1f ps early: %d delay buffers ahead of it" [$leaf getName] [expr {-$late}] $moves]
    }
  }
  # A pin moved up a second time leaves the delay buffers that stood ahead
  # of it driving nothing; they go.
  set dropped 1
  set removed 0
  while {$dropped} {
    set dropped 0
    foreach inst [$block getInsts] {
      if {![string match tree_trim_* [$inst getName]]} { continue }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [llength [$out getITerms]] > 1} { continue }
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} { odb::dbNet_destroy $out }
      set dropped 1
      incr removed
    }
  }
  puts [format "tree_trim: leaves: %d groups moved up, %d delay buffers added, %d left without a load removed" \
    $moved $added $removed]
  return [expr {$moved + $added}]
}

proc tree_trim::run {} {
  set block [ord::get_db_block]
  set latency [tree_trim::block_latency]
  sta::worst_slack_cmd max

  # Median arrival over each clock port's registers and partitions.
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend ports $net }
  }
  set clock_median ""
  foreach net $ports {
    lassign [tree_trim::sinks_below $net] registers blocks
    set times {}
    foreach name $registers {
      set time [tree_trim::arrival [get_pins $name]]
      if {$time ne ""} { lappend times $time }
    }
    foreach inst $blocks { lappend times [tree_trim::element_arrival $inst $latency] }
    if {[llength $times] == 0} { continue }
    set median [tree_trim::median $times]
    puts [format "tree_trim: clock %s: %d registers and %d partitions, median arrival %.1f ps" \
      [$net getName] [llength $registers] [llength $blocks] $median]
    if {$clock_median ne ""} {
      error "tree_trim: more than one clock port reaches registers"
    }
    set clock_median $median
    set clock_port $net
  }
  if {$clock_median eq ""} {
    error "tree_trim: no clock port reaches a register"
  }

  # One buffer's delay, from the tree's own delay buffers.
  set step 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} { continue }
    set a [tree_trim::arrival [get_pins "[$inst getName]/A"]]
    set y [tree_trim::arrival [get_pins "[$inst getName]/Y"]]
    if {$a ne "" && $y ne ""} { set step [expr {$step + $y - $a}]; incr count }
  }
  if {$count == 0} {
    puts "tree_trim: no delay buffers in the tree; nothing to balance"
    return
  }
  set step [expr {$step / $count}]

  # Target, at a level with partitions: the latest of the earliest arrivals
  # of the partitions and the register tree roots, each without the delay
  # buffers ahead of its pin. A level without partitions keeps the median.
  set target ""
  set partitions 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} { incr partitions }
  }
  foreach inst [expr {$partitions > 0 ? [$block getInsts] : {}}] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      set iterm [$inst findITerm clk]
    } elseif {[string match clkbuf_regs_* [$inst getName]] && ![tree_trim::behind_gate $inst]} {
      set iterm [$inst findITerm A]
    } else {
      continue
    }
    set arrival [tree_trim::element_arrival $inst $latency]
    if {$arrival eq ""} { continue }
    set earliest [expr {$arrival - [llength [tree_trim::chain_ahead $iterm]] * $step}]
    puts [format "tree_trim: %s: %.1f ps, %.1f ps without the delay buffers ahead of it" [$inst getName] $arrival $earliest]
    if {$target eq "" || $earliest > $target} { set target $earliest }
  }
  if {$target eq ""} { set target $clock_median }
  puts [format "tree_trim: target arrival %.1f ps (median %.1f ps)" $target $clock_median]
  # A target half a core period or more from the median is a misread
  # element, and the stage stops rather than put in hundreds of buffers.
  if {abs($target - $clock_median) > 450.0} {
    error [format "tree_trim: target %.1f ps is %.1f ps from the median" $target [expr {$target - $clock_median}]]
  }
  set clock_median $target

  # Root down: by the arrival at each element's clock input.
  set elements {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      lappend elements [list $inst [$inst findITerm clk]]
    } elseif {[tree_trim::is_gate $master]} {
      lappend elements [list $inst [$inst findITerm CLK]]
    } elseif {[string match clkbuf_regs_* [$inst getName]]} {
      lappend elements [list $inst [$inst findITerm A]]
    }
  }
  set ranked {}
  foreach element $elements {
    lassign $element inst iterm
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set time [tree_trim::arrival $pin]
    if {$time eq ""} { continue }
    lappend ranked [list $time $inst $iterm]
  }
  # Each pass moves the elements that no element moved in the same pass
  # stands above, and the timing is updated once a pass.
  set removed 0
  set added 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set skip [dict create]
    set changed 0
    foreach entry [lsort -real -index 0 $ranked] {
      lassign $entry time inst iterm
      if {[dict exists $skip [$inst getName]]} { continue }
      set arrival [tree_trim::element_arrival $inst $latency]
      if {$arrival eq ""} { continue }
      set late [expr {$arrival - $clock_median}]
      set moves [expr {int(floor(abs($late) / $step + 0.5))}]
      if {$moves == 0} { continue }
      set master [$inst getMaster]
      set moved 0
      if {$late > 0} {
        set chain [tree_trim::chain_ahead $iterm]
        set moved [expr {min($moves, [llength $chain])}]
        if {$moves - $moved > 2 && ![$master isBlock]} {
          # Three buffers or more too late for its own chain: it taps the
          # tree higher up. A smaller miss stays, rather than load a trunk.
          set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
          set target [expr {[tree_trim::arrival $pin] - $late}]
          foreach buffer $chain {
            tree_trim::remove_buffer $buffer
            incr removed
          }
          set count [tree_trim::retap $iterm $target $step [tree_trim::domain_head $iterm]]
          if {$count < 0} {
            puts [format "tree_trim: pass %d: %s %.1f ps late, and no tree net arrives by %.1f ps" \
              $pass [$inst getName] $late $target]
          } else {
            incr added $count
          }
          set moved [expr {max($moves, 1)}]
        } else {
          foreach buffer [lrange $chain 0 [expr {$moved - 1}]] {
            tree_trim::remove_buffer $buffer
            incr removed
          }
        }
        puts [format "tree_trim: pass %d: %s %.1f ps late: %d of %d delay buffers ahead of it out" \
          $pass [$inst getName] $late [expr {min($moved, [llength $chain])}] [llength $chain]]
      } elseif {[$master isBlock] || [tree_trim::is_gate $master]} {
        for {set index 0} {$index < $moves} {incr index} {
          tree_trim::add_buffer $iterm "${pass}_$index"
          incr added
        }
        set moved $moves
        puts [format "tree_trim: pass %d: %s %.1f ps early: %d delay buffers ahead of its clock pin" \
          $pass [$inst getName] [expr {-$late}] $moves]
      }
      if {$moved > 0} {
        incr changed
        if {![$master isBlock]} {
          set out [expr {[tree_trim::is_gate $master] ? "GCLK" : "Y"}]
          lassign [tree_trim::sinks_below [[$inst findITerm $out] getNet]] registers blocks inner
          foreach below [concat $blocks $inner] { dict set skip [$below getName] 1 }
        }
      }
    }
    if {$changed == 0} { break }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
  puts [format "tree_trim: one delay buffer %.1f ps; %d removed, %d added" $step $removed $added]

  # Then the register leaves, twice, against the same median.
  if {[info exists ::env(EVPN_TREE_LEAVES)] && $::env(EVPN_TREE_LEAVES)} {
    for {set pass 1} {$pass <= 2} {incr pass} {
      if {[tree_trim::balance_leaves $clock_median $step $clock_port] == 0} { break }
      estimate_parasitics -placement
      sta::worst_slack_cmd max
    }
  }
}
