# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by clock leaf and location
# ----------------------------------------------------------------------------

# Runs once the clock tree is built, ahead of timing repair. Every SDFH joins
# one of the level's chains, from scan_in[k] to scan_out[k] for each k that
# the level's ports give. Flops are grouped by the clock net that drives
# them, so that neighbours in a chain share a leaf and a shift path sees
# almost no skew. The groups fall into one strip for each chain, west to
# east, and each strip is walked down its west half and up its east half, so
# that a chain starts and ends next to its scan ports on the north edge. The
# order is then cut into chains of equal length. A reset synchronizer's first stage heads a chain, with the scan
# input port as its scan data, so that no chain ends on it.
#
# Every flop is clocked on the rising edge from the clock port through
# buffers and clock gates only, so no chain changes clock edge and none needs
# a lockup latch. check_clock stops the run if that is ever untrue.
#
# SDFHx has only QN, so each stage inverts. The chain report lists the flops
# of each chain in shift order; the scan simulation reads its lengths.

namespace eval scan_stitch {}

proc scan_stitch::location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain index k of each pair of scan ports scan_in[k] and scan_out[k] whose
# output is still tied low by synthesis; ports already stitched to a
# partition are left alone.
proc scan_stitch::free_chains {block} {
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> k]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      lappend chains $k
    }
  }
  return [lsort -integer $chains]
}

# A flop's clock comes from the clock port through buffers and clock gates
# only, so that every flop of the level shares one root and one edge.
proc scan_stitch::check_clock {block inst} {
  set net [[$inst findITerm CLK] getNet]
  set path {}
  for {set depth 0} {$depth < 256} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    lappend path [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    lappend path $master
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan_stitch: [$inst getName] is not clocked from the clk port through buffers and clock gates only: $path"
}

# Where a port buffer goes: the core point nearest the port's pin.
proc scan_stitch::beside_port {block bterm} {
  set pin  [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

# A buffer joining net_in to net_out, placed for legalization.
proc scan_stitch::add_buffer {block name net_in net_out location} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_stitch::run {report} {
  set block [ord::get_db_block]

  set chains [free_chains $block]
  if {[llength $chains] == 0} {
    error "scan_stitch: no scan_out port tied low, nothing to stitch"
  }

  # Flops, with the synchronizers' first stages apart.
  set heads {}
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master]} {
      if {[string match DFF* $master] || [string match DLL* $master] || [string match DHL* $master]} {
        error "scan_stitch: [$inst getName] ($master) is a register without scan"
      }
      continue
    }
    check_clock $block $inst
    if {[regexp {reset_sync[^/.]*[/.]stage1_n} [$inst getName]]} {
      lappend heads $inst
    } else {
      lappend flops $inst
    }
  }
  if {[llength $heads] > [llength $chains]} {
    error "scan_stitch: [llength $heads] synchronizer first stages for [llength $chains] chains"
  }

  # Groups by clock net, each placed at its centroid.
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  # Each group at its centroid, with its size.
  set centroids {}
  dict for {clock members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [location $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set size [llength $members]
    lappend centroids [list $clock [expr {$sum_x / $size}] [expr {$sum_y / $size}] $size]
  }

  # One strip of groups for each chain, west to east by centroid, of about
  # equal flop counts. Each strip is walked as a U, down its west half and
  # up its east half, so that every chain starts and ends at the north
  # edge, next to its scan ports. Cut in bands from the north edge down,
  # the southern chain ended up to 250 um from its scan_out pin, and the
  # top read 787 ps from a bank's clock to its scan_out.
  set count [llength $chains]
  set strips {}
  set strip {}
  set filled 0
  set flop_count [llength $flops]
  foreach group [lsort -integer -index 1 $centroids] {
    lappend strip $group
    incr filled [lindex $group 3]
    if {[llength $strips] < $count - 1 && $filled >= $flop_count * ([llength $strips] + 1) / $count} {
      lappend strips $strip
      set strip {}
    }
  }
  if {[llength $strip]} {
    lappend strips $strip
  }
  set ordered {}
  foreach strip $strips {
    set size 0
    foreach group $strip { incr size [lindex $group 3] }
    set west {}
    set east {}
    set taken 0
    foreach group $strip {
      if {$taken < $size / 2} { lappend west $group } else { lappend east $group }
      incr taken [lindex $group 3]
    }
    foreach group [lsort -integer -decreasing -index 2 $west] {
      set members {}
      foreach inst [dict get $groups [lindex $group 0]] {
        lappend members [list [lindex [location $inst] 1] $inst]
      }
      foreach entry [lsort -integer -decreasing -index 0 $members] { lappend ordered [lindex $entry 1] }
    }
    foreach group [lsort -integer -increasing -index 2 $east] {
      set members {}
      foreach inst [dict get $groups [lindex $group 0]] {
        lappend members [list [lindex [location $inst] 1] $inst]
      }
      foreach entry [lsort -integer -increasing -index 0 $members] { lappend ordered [lindex $entry 1] }
    }
  }

  # Equal lengths, the heads counted in.
  set total [expr {[llength $ordered] + [llength $heads]}]
  set count [llength $chains]
  set handle [open $report w]
  set start 0
  set stitched 0
  for {set c 0} {$c < $count} {incr c} {
    set k [lindex $chains $c]
    set length [expr {($total * ($c + 1)) / $count - ($total * $c) / $count}]
    set members {}
    if {$c < [llength $heads]} {
      lappend members [lindex $heads $c]
    }
    set take [expr {$length - [llength $members]}]
    lappend members {*}[lrange $ordered $start [expr {$start + $take - 1}]]
    incr start $take

    # Scan input: a port buffer beside the first flop's scan data.
    set in_bterm [$block findBTerm "scan_in\[$k\]"]
    set in_net [$in_bterm getNet]
    set first_net [odb::dbNet_create $block "scan_chain_${k}_in"]
    set first [lindex $members 0]
    add_buffer $block "scan_in_buf_$k" $in_net $first_net [beside_port $block $in_bterm]
    set previous_net $first_net

    puts $handle "chain $k length [llength $members] from scan_in\[$k\] to scan_out\[$k\]"
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_chain_${k}_[$inst getId]_qn"]
        [$inst findITerm QN] connect $previous_net
      }
      puts $handle "  [$inst getName]"
      incr stitched
    }

    # Scan output: the tie goes, and a port buffer drives the port from
    # the last flop.
    set out_bterm [$block findBTerm "scan_out\[$k\]"]
    set out_net [$out_bterm getNet]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      odb::dbInst_destroy $tie
    }
    set last [lindex $members end]
    add_buffer $block "scan_out_buf_$k" $previous_net $out_net [beside_port $block $out_bterm]
  }
  close $handle
  if {$start != [llength $ordered]} {
    error "scan_stitch: $start of [llength $ordered] flops placed in chains"
  }
  puts "scan_stitch: [llength $flops] flops and [llength $heads] synchronizer heads in $count chains ($chains)"
}
