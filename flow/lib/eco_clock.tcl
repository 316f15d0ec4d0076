# ----------------------------------------------------------------------------
# eco_clock.tcl  Routed ECO of the top: clock trunk, clock leaves, slow loads
# ----------------------------------------------------------------------------

# First step of the top's routed ECO, on its filled database (6_1_fill.odb)
# and that database's own parasitics (SPEF_IN, the final report's SPEF of the
# same run). Three kinds of edit:
#
# - Trunk split (EVPN_ECO_TRUNK_DRIVERS, clock buffers by name). On run T10
#   the register tree's buffer wire12058 drove 16 leaf buffers of the intake
#   registers over a net of 152 um (86.1 um on M5, 62.2 um on M4, rule
#   CLK_2W2S); its wire took 104.3 ps at the fast corner with 314.5 ps of
#   slew at the far leaf, against 10 to 30 ps for every other stage. Those
#   leaves clocked their port registers 47 ps after the mean at the fast
#   corner (sign-off: port skew 68.6 ps against 46.65) and made the hold
#   miss of -60.9 ps from the control clock's install queue. Each named
#   driver's loads are grouped by place, at most EVPN_ECO_TRUNK_GROUP (4) a
#   group, and each group gets a buffer of the tree's master at its centre,
#   driven from the named driver, behind EVPN_ECO_TRUNK_DELAY buffers in
#   series beside it (0 by default).
# - Clock leaves. A leaf net with a register clock pin over
#   EVPN_ECO_CLOCK_SLEW ps of slew at the slow corner (sign-off bounds 60 ps
#   at the typical corner) is split: the pins nearer to the slow pins than
#   to the driver get a buffer of the driver's master at their centre,
#   beside the driver on its input net, so that they keep their arrival.
# - Slow loads. A signal net with a standard-cell load over
#   EVPN_ECO_SIGNAL_SLEW ps at the slow corner (the SDC's bound is 320 ps;
#   T10's worst was 396.3 ps at u_dispatch/place8144/A, on a net of two
#   loads driven by a BUFx2, which design repair on the routed parasitics
#   left alone) gets a strong driver: a buffer driver is swapped for
#   BUFx12f of its threshold voltage, and any other driver gets a BUFx12f
#   beside it that takes all its loads. Partition pins are left out: they
#   are held to their views' own bounds.
#
# Only new and swapped cells are placed; every other cell stays where it is. The nets
# whose pins changed lose their wires, and their names go to ODB_OUT.touched
# (new nets marked '+'), from which the later steps read the routed
# parasitics of every other net (flow/lib/spef_drop.py). Routing comes in
# the hold ECO's edit step (flow/lib/eco_hold.tcl), after the hold buffers.
# Input ODB_IN, SPEF_IN (optional); output ODB_OUT and ODB_OUT.touched. The report goes
# to the log, with the port registers' clock arrivals before and after at
# the loaded corners (placement estimates for the changed nets).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
# The routed parasitics come from the same database's final report
# (SPEF_IN). Extraction in this session would drop the router's patches
# from the wires that are written out: the make chain's first run of this
# step extracted here, and the hold ECO's detailed route on its database
# then read 1.1 million violations at 30 % of its first pass (T12S, given
# T10's final SPEF, read 302 there).
if {![info exists ::env(SPEF_IN)] || $::env(SPEF_IN) eq ""} {
  error "eco_clock: no SPEF_IN (the final report's SPEF of ODB_IN)"
}
set eco_clock_spef $::env(SPEF_IN)
read_spef $eco_clock_spef

namespace eval eco_clock {
  variable trunk_drivers [expr {[info exists ::env(EVPN_ECO_TRUNK_DRIVERS)] ? $::env(EVPN_ECO_TRUNK_DRIVERS) : ""}]
  variable trunk_group   [expr {[info exists ::env(EVPN_ECO_TRUNK_GROUP)] ? $::env(EVPN_ECO_TRUNK_GROUP) : 4}]
  variable trunk_delay   [expr {[info exists ::env(EVPN_ECO_TRUNK_DELAY)] ? $::env(EVPN_ECO_TRUNK_DELAY) : 0}]
  variable clock_slew    [expr {[info exists ::env(EVPN_ECO_CLOCK_SLEW)] ? $::env(EVPN_ECO_CLOCK_SLEW) : 60.0}]
  variable signal_slew   [expr {[info exists ::env(EVPN_ECO_SIGNAL_SLEW)] ? $::env(EVPN_ECO_SIGNAL_SLEW) : 290.0}]
  variable new_insts {}
  variable touched [dict create]
  variable created [dict create]
  variable count 0
}

proc eco_clock::center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_clock::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

proc eco_clock::new_inst {master_name prefix x y} {
  variable new_insts
  variable count
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco_clock: no master $master_name" }
  set inst [odb::dbInst_create [ord::get_db_block] $master "eco_${prefix}_$count"]
  incr count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  return $inst
}

# Moves load pins to a new net driven by a new cell's output.
proc eco_clock::split {loads inst out_pin prefix signal_type} {
  variable count
  variable touched
  variable created
  set net [odb::dbNet_create [ord::get_db_block] "eco_${prefix}_net_$count"]
  incr count
  $net setSigType $signal_type
  foreach iterm $loads {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm $out_pin] connect $net
  dict set created [$net getName] 1
  return $net
}

# Groups of load pins by place: k-means from evenly spaced seeds along x,
# ten rounds, k = ceil(pins / size).
proc eco_clock::groups {iterms size} {
  set n [llength $iterms]
  set k [expr {max(1, ($n + $size - 1) / $size)}]
  set points {}
  foreach iterm $iterms { lappend points [concat [eco_clock::center $iterm] [list $iterm]] }
  set points [lsort -integer -index 0 $points]
  set seeds {}
  for {set i 0} {$i < $k} {incr i} {
    set p [lindex $points [expr {int(($i + 0.5) * $n / $k)}]]
    lappend seeds [lrange $p 0 1]
  }
  for {set round 0} {$round < 10} {incr round} {
    set members [lrepeat $k {}]
    foreach p $points {
      lassign $p x y
      set best 0
      set dist ""
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $seeds $i] sx sy
        set d [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$dist eq "" || $d < $dist} { set dist $d; set best $i }
      }
      lset members $best [concat [lindex $members $best] [list $p]]
    }
    set seeds {}
    for {set i 0} {$i < $k} {incr i} {
      set group [lindex $members $i]
      if {[llength $group] == 0} { lappend seeds {0 0}; continue }
      set sx 0; set sy 0
      foreach p $group { set sx [expr {$sx + [lindex $p 0]}]; set sy [expr {$sy + [lindex $p 1]}] }
      lappend seeds [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  set out {}
  for {set i 0} {$i < $k} {incr i} {
    set group [lindex $members $i]
    if {[llength $group] == 0} { continue }
    set pins {}
    foreach p $group { lappend pins [lindex $p 2] }
    lappend out [list [lindex $seeds $i] $pins]
  }
  return $out
}

# Clock arrival at the port registers of core_clk (registers with a path
# from or to a port of the intake, result or notification interfaces), as
# min, mean and max in ps, with the number more than 46.65 ps (the
# specification's 5 % of the period) from the mean.
proc eco_clock::port_registers {} {
  set regs [dict create]
  foreach pattern {desc_* res_* ntf_*} {
    foreach port [get_ports $pattern] {
      if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
      } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
      }
      foreach pin $pins {
        if {[get_property $pin is_port]} { continue }
        set clk [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
        if {$clk ne ""} { dict set regs [get_full_name $clk] $clk }
      }
    }
  }
  return [dict values $regs]
}

proc eco_clock::spread {label pins} {
  set values {}
  foreach pin $pins {
    set a [get_property $pin arrival_max_rise]
    if {$a ne ""} { lappend values $a }
  }
  if {[llength $values] == 0} { error "eco_clock: no port register arrivals" }
  set sum 0.0
  foreach v $values { set sum [expr {$sum + $v}] }
  set mean [expr {$sum / [llength $values]}]
  set over 0
  foreach v $values { if {abs($v - $mean) > 46.65} { incr over } }
  set values [lsort -real $values]
  puts [format "eco_clock: %s: %d port registers, clock arrival %.1f / %.1f / %.1f ps (min, mean, max), %d more than 46.65 ps from the mean" \
    $label [llength $values] [lindex $values 0] $mean [lindex $values end] $over]
}

proc eco_clock::summary {label} {
  puts [format "eco_clock: %s: setup WNS %.1f ps, hold WNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

set block [ord::get_db_block]
set port_pins [eco_clock::port_registers]
eco_clock::summary "before"
eco_clock::spread "before" $port_pins

# ============================================================================
# Findings on the routed parasitics
# ============================================================================

# Clock pins over the bound, by leaf net (the slow corner's slew, the worst).
set slow_leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF" || $slew <= $eco_clock::clock_slew} { continue }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} { error "eco_clock: no database pin for [get_full_name $pin]" }
  dict lappend slow_leaves [[$iterm getNet] getName] $iterm
  puts [format "eco_clock: clock pin %s slew %.1f ps" [get_full_name $pin] $slew]
}
if {[dict size $slow_leaves] > 10} {
  error "eco_clock: [dict size $slow_leaves] clock leaves over $eco_clock::clock_slew ps; the tree needs building again"
}

# Signal loads over the bound, by net.
set slow_nets [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} { continue }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF" || $slew <= $eco_clock::signal_slew} { continue }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} { continue }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  if {[[$iterm getMTerm] getName] eq "CLK"} { continue }
  # Pins of the partitions are held to their own views' bounds, which
  # sign-off's electrical check reads; T10's slews there are in the record.
  if {[[[$iterm getInst] getMaster] isBlock]} { continue }
  dict set slow_nets [$net getName] 1
  puts [format "eco_clock: load %s slew %.1f ps on %s" [get_full_name $pin] $slew [$net getName]]
}

# ============================================================================
# Edits
# ============================================================================

remove_fillers

# Trunk split. The drivers are named on one layout, whose print
# (flow/lib/layout_print.tcl) EVPN_ECO_TRUNK_PRINT gives: on any other
# layout the same name may stand on another cell, so the split is left out.
set trunks 0
if {[llength $eco_clock::trunk_drivers]} {
  source $::env(FLOW_LIB)/layout_print.tcl
  if {![info exists ::env(EVPN_ECO_TRUNK_PRINT)] || $::env(EVPN_ECO_TRUNK_PRINT) eq ""} {
    error "eco_clock: EVPN_ECO_TRUNK_DRIVERS without EVPN_ECO_TRUNK_PRINT"
  }
  set print [layout_print::of_block $block]
  if {$print ne $::env(EVPN_ECO_TRUNK_PRINT)} {
    puts "eco_clock: WARNING: trunk drivers named on layout $::env(EVPN_ECO_TRUNK_PRINT), this one is $print: trunk split left out; this layout needs its own survey (runs/scripts/diag/trunk_survey.tcl)"
    set eco_clock::trunk_drivers {}
  } else {
    puts "eco_clock: trunk drivers named on this layout ($print)"
  }
}
foreach name $eco_clock::trunk_drivers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # The list names buffers of one routed tree (T10's); a tree built again
    # names its buffers anew and needs its own survey
    # (runs/scripts/diag/trunk_survey.tcl).
    puts "eco_clock: WARNING: trunk driver $name not in this database, not split"
    continue
  }
  set out [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  set master [[$inst getMaster] getName]
  # The tree's own master for the new buffers (the named driver may be a
  # repair buffer of another flavour).
  set tree_master BUFx16f_ASAP7_75t_L
  # EVPN_ECO_TRUNK_DELAY buffers in series after the driver, beside it, so
  # that cell delay stands in for the wire delay taken out: the arrival then
  # keeps its value at the slow corner and comes earlier at the fast one,
  # where cells gain more than wires.
  set source $out
  lassign [eco_clock::center [$inst findITerm Y]] dx dy
  for {set i 0} {$i < $eco_clock::trunk_delay} {incr i} {
    set buffer [eco_clock::new_inst $tree_master trunk_delay $dx $dy]
    [$buffer findITerm A] connect $source
    set source [odb::dbNet_create $block "eco_trunk_delay_net_$eco_clock::count"]
    incr eco_clock::count
    $source setSigType CLOCK
    [$buffer findITerm Y] connect $source
    dict set eco_clock::created [$source getName] 1
    incr trunks
  }
  foreach group [eco_clock::groups $loads $eco_clock::trunk_group] {
    lassign $group seed pins
    lassign $seed x y
    set buffer [eco_clock::new_inst $tree_master trunk $x $y]
    [$buffer findITerm A] connect $source
    eco_clock::split $pins $buffer Y trunk CLOCK
    incr trunks
  }
  dict set eco_clock::touched [$out getName] 1
  puts [format "eco_clock: trunk %s (%s): %d loads under %d new buffers" $name $master [llength $loads] \
    [llength [eco_clock::groups $loads $eco_clock::trunk_group]]]
}

# Clock leaves.
set leaves 0
dict for {net_name slow} $slow_leaves {
  set net [$block findNet $net_name]
  set driver_pin [eco_clock::driver $net]
  if {$driver_pin eq "" || ![string match BUF* [[[$driver_pin getInst] getMaster] getName]]} {
    puts "eco_clock: clock net $net_name: driver is no buffer, left"
    continue
  }
  set driver [$driver_pin getInst]
  lassign [eco_clock::center $driver_pin] dx dy
  set sx 0; set sy 0
  foreach iterm $slow {
    lassign [eco_clock::center $iterm] x y
    set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $slow]}]
  set cy [expr {$sy / [llength $slow]}]
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK"} { continue }
    lassign [eco_clock::center $iterm] x y
    if {abs($x - $cx) + abs($y - $cy) < abs($x - $dx) + abs($y - $dy)} { lappend moved $iterm }
  }
  set buffer [eco_clock::new_inst [[$driver getMaster] getName] leaf $cx $cy]
  set in_net [[$driver findITerm A] getNet]
  [$buffer findITerm A] connect $in_net
  dict set eco_clock::touched [$in_net getName] 1
  eco_clock::split $moved $buffer Y leaf CLOCK
  puts [format "eco_clock: clock net %s: %d of its pins moved to %s" $net_name [llength $moved] [$buffer getName]]
  incr leaves
}

# Slow loads: the driver is swapped for the strongest buffer of its
# threshold voltage, or, where it is no buffer, a strong buffer beside it
# takes its loads.
set loads_split 0
dict for {net_name _} $slow_nets {
  set net [$block findNet $net_name]
  set driver_pin [eco_clock::driver $net]
  if {$driver_pin eq ""} {
    puts "eco_clock: net $net_name: no driving cell, left"
    continue
  }
  set driver [$driver_pin getInst]
  set name [[$driver getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    puts "eco_clock: net $net_name: driver $name, left"
    continue
  }
  set strong "BUFx12f_ASAP7_75t_$vt"
  if {[string match BUF* $name]} {
    set master [[ord::get_db] findMaster $strong]
    if {$master eq "NULL"} { error "eco_clock: no master $strong" }
    $driver swapMaster $master
    lappend eco_clock::new_insts $driver
    foreach iterm [$driver getITerms] {
      set n [$iterm getNet]
      if {$n ne "NULL" && ![$n isSpecial]} { dict set eco_clock::touched [$n getName] 1 }
    }
    puts "eco_clock: net $net_name: driver [$driver getName] $name swapped for $strong"
  } else {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    lassign [eco_clock::center $driver_pin] x y
    set buffer [eco_clock::new_inst $strong load $x $y]
    [$buffer findITerm A] connect $net
    eco_clock::split $loads $buffer Y load SIGNAL
    dict set eco_clock::touched $net_name 1
    puts "eco_clock: net $net_name: driver [$driver getName] $name, its [llength $loads] loads under a new $strong"
  }
  incr loads_split
}

puts "eco_clock: $trunks trunk buffers, $leaves clock leaves split, $loads_split nets of slow loads mended"

# Only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_clock::new_insts $inst] >= 0} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# Wires of the changed nets go; their names are listed for the next steps.
set handle [open "$::env(ODB_OUT).touched" w]
foreach name [dict keys $eco_clock::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_clock: net $name is gone" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $handle $name
}
foreach name [dict keys $eco_clock::created] {
  puts $handle "+$name"
}
close $handle
write_db $::env(ODB_OUT)
puts "eco_clock: [dict size $eco_clock::touched] nets changed, [dict size $eco_clock::created] new, [llength $eco_clock::new_insts] new cells, written"

# The arrivals after the edits: every net estimated from placement, then the
# routed parasitics of the unchanged nets read over them.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set kept "$::env(ODB_OUT).kept.spef"
exec python3 [file join $::env(FLOW_LIB) spef_drop.py] $eco_clock_spef $kept "$::env(ODB_OUT).touched"
read_spef $kept
file delete $kept
eco_clock::summary "after (changed nets estimated)"
eco_clock::spread "after (changed nets estimated)" [eco_clock::port_registers]
