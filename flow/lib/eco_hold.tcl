# ----------------------------------------------------------------------------
# eco_hold.tcl  Hold ECO on the routed database: buffers, routed incrementally
# ----------------------------------------------------------------------------

# Runs last in the final stage of the levels that name it (EVPN_ECO_HOLD_TCL),
# after the timing ECO's swaps, on the filled database. Where a routed ECO
# comes before it, that splits clock leaves and routes every net again, and
# what that moves is repaired by swaps alone, which cannot add delay where a
# path has no cell to slow: F6 mac_bank's whole sign-off run read -11.9 ps of
# hold at FF on a scan link (u_write_buffer/pending_data[107] QN straight
# into pending_data[113] SI, behind a leaf split by the routed ECO). Here
# each endpoint whose hold slack at a loaded corner is under
# EVPN_ECO_HOLD_TARGET ps (6: the flow read F6's miss 2.3 ps better than
# sign-off did) gets BUFx2 cells ahead of its pin, one more each round while
# it stays under, at most EVPN_ECO_HOLD_CHAIN of them, where its setup slack
# is at least EVPN_ECO_HOLD_SETUP ps (100). Only the new cells are placed,
# and only the nets whose pins changed are routed again, globally and in
# detail, over the routing that stands. With EVPN_ECO_HOLD_REPAIR (a margin
# in percent), a design repair on the routed parasitics comes first, and
# with EVPN_ECO_HOLD_SETUP_REPAIR (a margin in ps) a setup repair after it.
#
# Two steps, each in a session of its own, since extraction drops the
# router's patches from the database that it reads:
#   EVPN_ECO_HOLD_STEP=find  extracts, lists the endpoints in ODB_OUT.holds
#                            and writes the parasitics to ODB_OUT.spef;
#   EVPN_ECO_HOLD_STEP=edit  reads ODB_IN and those parasitics, inserts the
#                            buffers, routes, writes ODB_OUT.
# The report goes to the log, with the endpoints still under the target
# after the last round. The stage stops if setup gets worse or if the list
# names a pin that the database lacks.
#
# After the top's clock ECO (flow/lib/eco_clock.tcl), whose changed nets have
# no routes yet, the steps read parasitics mixed: every net estimated from
# placement, then the routed parasitics (EVPN_ECO_HOLD_SPEF) of the nets not
# listed in EVPN_ECO_HOLD_TOUCHED read over them. There two other steps come
# instead of find:
#   EVPN_ECO_HOLD_STEP=slack writes the setup slack of every cell input pin
#                            at the loaded corner (the slow one) to
#                            EVPN_ECO_HOLD_SLACKS;
#   EVPN_ECO_HOLD_STEP=count inserts the buffers of the counts file
#                            (EVPN_ECO_HOLD_COUNTS) that an earlier count
#                            wrote, takes one off an endpoint whose setup
#                            slack at the loaded corner falls under
#                            EVPN_ECO_HOLD_SETUP_FLOOR ps (5) for each 25 ps
#                            it lacks, then adds buffers in rounds as edit
#                            does, and writes the counts file again. Each
#                            buffer stands at the pin of the miss's path
#                            nearest the endpoint with EVPN_ECO_HOLD_SITE_SETUP
#                            ps of setup slack (that of EVPN_ECO_HOLD_SETUP
#                            by default), read from the slacks file where
#                            one is given, less 25 ps a buffer placed there;
#   edit with EVPN_ECO_HOLD_COUNTS inserts the counted buffers, no rounds.
# With EVPN_ECO_HOLD_ONE_CORNER the SDC is read as for one corner
# (::evpn_one_corner), with the hold checks between core_clk and ctl_clk,
# which the top's flow mode leaves out with two corners loaded; the session
# must then load one corner alone.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
if {[info exists ::env(EVPN_ECO_HOLD_ONE_CORNER)] && $::env(EVPN_ECO_HOLD_ONE_CORNER) ne ""} {
  if {[llength $::env(CORNERS)] != 1} {
    error "eco_hold: EVPN_ECO_HOLD_ONE_CORNER with CORNERS '$::env(CORNERS)': load one corner alone"
  }
  set ::evpn_one_corner 1
}
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]

namespace eval eco_hold {
  variable target [expr {[info exists ::env(EVPN_ECO_HOLD_TARGET)] ? $::env(EVPN_ECO_HOLD_TARGET) : 6.0}]
  variable setup  [expr {[info exists ::env(EVPN_ECO_HOLD_SETUP)] ? $::env(EVPN_ECO_HOLD_SETUP) : 100.0}]
  variable chain  [expr {[info exists ::env(EVPN_ECO_HOLD_CHAIN)] ? $::env(EVPN_ECO_HOLD_CHAIN) : 4}]
  variable buffer BUFx2_ASAP7_75t_R
  variable list_file "$::env(ODB_OUT).holds"
  variable spef_file "$::env(ODB_OUT).spef"
  variable count 0
  variable counts_file [expr {[info exists ::env(EVPN_ECO_HOLD_COUNTS)] ? $::env(EVPN_ECO_HOLD_COUNTS) : ""}]
  variable setup_floor [expr {[info exists ::env(EVPN_ECO_HOLD_SETUP_FLOOR)] ? $::env(EVPN_ECO_HOLD_SETUP_FLOOR) : 5.0}]
  variable site_setup  [expr {[info exists ::env(EVPN_ECO_HOLD_SITE_SETUP)] ? $::env(EVPN_ECO_HOLD_SITE_SETUP) : $setup}]
  # The count step buffers a miss whose best site keeps this much setup
  # slack at the slow corner once the buffer stands (EVPN_ECO_HOLD_ACCEPT,
  # that of EVPN_ECO_HOLD_SETUP by default). Sites are still chosen at
  # EVPN_ECO_HOLD_SITE_SETUP first; a lower bar here reaches only the
  # misses with no such site. T13's first counts left six endpoints at FF
  # (u_notify/array_count[2] at -1.9 ps) whose best sites kept 27 to 80 ps.
  variable accept [expr {[info exists ::env(EVPN_ECO_HOLD_ACCEPT)] ? $::env(EVPN_ECO_HOLD_ACCEPT) : $setup}]
  variable slacks_file [expr {[info exists ::env(EVPN_ECO_HOLD_SLACKS)] ? $::env(EVPN_ECO_HOLD_SLACKS) : ""}]
  # Setup slack of each cell input pin at the slow corner, read from the
  # slacks file where there is one, by "instance pin".
  variable slacks [dict create]
  # Buffers placed so far at each pin in this session, by "instance pin".
  variable placed [dict create]
  # Setup that one BUFx2 costs at the slow corner, in ps.
  variable buffer_cost 25.0
  # Nets made by the clock delays, clock nets once routed.
  variable clock_nets {}
  variable new_insts {}
  variable touched [dict create]
  # Clock pins over the slew bound after the routed ECO's route (find step),
  # parted in the edit step (flow/lib/leaf_part.tcl).
  variable clock_slew [expr {[info exists ::env(EVPN_ECO_CLOCK_SLEW)] ? $::env(EVPN_ECO_CLOCK_SLEW) : 60.0}]
  variable clock_group [expr {[info exists ::env(EVPN_ECO_CLOCK_GROUP)] ? $::env(EVPN_ECO_CLOCK_GROUP) : 15.0}]
  variable clocks_file "$::env(ODB_OUT).clocks"
}
source $::env(FLOW_LIB)/leaf_part.tcl

# New cells and nets are numbered on from the highest number that an
# earlier round left in the database: T13, a second round on T12S's
# buffers, stopped when eco_hold_0 already stood.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^eco_(?:hold|clock_delay|clock_part)_([0-9]+)$} [$inst getName] -> n] && $n >= $eco_hold::count} {
    set eco_hold::count [expr {$n + 1}]
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^eco_(?:hold|clock_delay|clock_part)_net_([0-9]+)$} [$net getName] -> n] && $n >= $eco_hold::count} {
    set eco_hold::count [expr {$n + 1}]
  }
}
puts "eco_hold: new cells and nets numbered from $eco_hold::count"

# Parasitics after the clock ECO: every net estimated from placement, then
# the routed parasitics of the unchanged nets read over them.
proc eco_hold::mixed_parasitics {} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  set kept "$::env(ODB_OUT).kept.spef"
  exec python3 [file join $::env(FLOW_LIB) spef_drop.py] $::env(EVPN_ECO_HOLD_SPEF) $kept $::env(EVPN_ECO_HOLD_TOUCHED)
  read_spef $kept
  file delete $kept
}

# Counts file: one line an endpoint, instance, pin and buffers.
proc eco_hold::read_counts {} {
  variable counts_file
  set counts [dict create]
  if {$counts_file eq "" || ![file exists $counts_file]} { return $counts }
  set handle [open $counts_file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} { continue }
    lassign $line inst pin n
    dict set counts [list $inst $pin] $n
  }
  close $handle
  return $counts
}

proc eco_hold::write_counts {counts} {
  variable counts_file
  set handle [open $counts_file w]
  dict for {key n} $counts {
    if {$n > 0} { puts $handle [concat $key $n] }
  }
  close $handle
}

proc eco_hold::iterm_of {key} {
  lassign $key inst_name mterm_name
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "eco_hold: no instance $inst_name" }
  set iterm [$inst findITerm $mterm_name]
  if {$iterm eq "NULL"} { error "eco_hold: no pin $mterm_name on $inst_name" }
  return $iterm
}

# Edits named by the level ahead of the hold buffers, applied in the slack,
# count and edit steps alike, so that the setup slacks and hold counts are
# read with them in place:
#   EVPN_ECO_HOLD_RESIZE       "cell=master ..." swaps each cell to the
#                              master named (same pins; a larger cell is
#                              placed again, and its nets are routed again);
#   EVPN_ECO_HOLD_CLOCK_DELAY  "cell:master:n ..." puts n cells of master in
#                              series ahead of the named clock buffer's
#                              input A, to make its registers' clock later
#                              (port skew: on T12S three leaves behind the
#                              dispatch stage's taps stood 45 to 51 ps
#                              before the port registers' mean against
#                              46.65 ps, by runs/scripts/diag/trunk_survey.tcl).
#   EVPN_ECO_HOLD_CLOCK_BYPASS "cell ..." takes each named clock buffer out
#                              of its path: its loads move to its input net,
#                              and the cell and its output net go (on T12V
#                              the clock ECO's four delay buffers in series
#                              left the intake leaves 54 ps after the port
#                              registers' mean at SS once their nets had
#                              wires).
#   EVPN_ECO_HOLD_BYPASS       "cell ..." does the same for buffers on signal
#                              nets (T13's last setup miss ran through two
#                              placement buffers behind stronger drivers);
#   EVPN_ECO_HOLD_CLOCK_MOVE   "cell ..." moves each named register's clock
#                              pin one stage up its tree, from its leaf net
#                              to the net at the leaf buffer's input, so
#                              that it launches earlier (a setup path that
#                              starts there and has no faster cell left).
#   EVPN_ECO_HOLD_CLOCK_SPLIT  "cell:master:n ..." parts a clock leaf: a new
#                              cell of master on the named leaf buffer's
#                              input net, placed at the centre of the n
#                              clock pins farthest from that buffer, takes
#                              those pins (T13: three pins at the far end of
#                              a reorder-buffer leaf read 62.8 ps of clock
#                              slew at TT against 60, 30 um of wire from a
#                              BUFx24 whose own output read 13 ps).
# Names are split on blanks, not read as Tcl lists, so that the database's
# escapes stay; a name that the database lacks stops the step.
proc eco_hold::find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
  if {$inst eq "NULL"} { error "eco_hold: no cell $name" }
  return $inst
}

proc eco_hold::pre_edits {} {
  variable new_insts
  variable touched
  variable count
  variable clock_nets
  set block [ord::get_db_block]
  set db [ord::get_db]
  set done 0
  if {[info exists ::env(EVPN_ECO_HOLD_RESIZE)]} {
    foreach item [split [string trim $::env(EVPN_ECO_HOLD_RESIZE)] " "] {
      if {$item eq ""} { continue }
      set cut [string last = $item]
      if {$cut < 1} { error "eco_hold: resize item '$item' is not cell=master" }
      set inst [eco_hold::find_inst [string range $item 0 [expr {$cut - 1}]]]
      set name [string range $item [expr {$cut + 1}] end]
      set master [$db findMaster $name]
      if {$master eq "NULL"} { error "eco_hold: no master $name" }
      set old [[$inst getMaster] getName]
      if {![$inst swapMaster $master]} { error "eco_hold: [$inst getName] cannot take $name" }
      lappend new_insts $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
      }
      puts "eco_hold: [$inst getName]: $old resized to $name"
      incr done
    }
  }
  foreach {variable_name kind} {EVPN_ECO_HOLD_CLOCK_BYPASS CLOCK EVPN_ECO_HOLD_BYPASS SIGNAL} {
    if {![info exists ::env($variable_name)]} { continue }
    foreach name [split [string trim $::env($variable_name)] " "] {
      if {$name eq ""} { continue }
      set inst [eco_hold::find_inst $name]
      set a [$inst findITerm A]
      set y [$inst findITerm Y]
      if {$a eq "NULL" || $y eq "NULL" || [$a getNet] eq "NULL" || [$y getNet] eq "NULL"} {
        error "eco_hold: $name is not a connected buffer"
      }
      set in [$a getNet]
      set out [$y getNet]
      if {[$in getSigType] ne $kind || [$out getSigType] ne $kind} { error "eco_hold: $name is not on [string tolower $kind] nets" }
      if {![[$inst getMaster] isCore] || [string first BUF [[$inst getMaster] getName]] != 0} { error "eco_hold: $name is not a buffer" }
      if {[$out getBTermCount] > 0} { error "eco_hold: $name drives a port" }
      set moved 0
      foreach iterm [$out getITerms] {
        if {$iterm eq $y} { continue }
        $iterm disconnect
        $iterm connect $in
        incr moved
      }
      if {[dict exists $touched [$out getName]]} { dict unset touched [$out getName] }
      set wire [$out getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      dict set touched [$in getName] 1
      puts "eco_hold: $name taken out of its [string tolower $kind] path, $moved loads moved to [$in getName]"
      incr done
    }
  }
  if {[info exists ::env(EVPN_ECO_HOLD_CLOCK_MOVE)]} {
    foreach name [split [string trim $::env(EVPN_ECO_HOLD_CLOCK_MOVE)] " "] {
      if {$name eq ""} { continue }
      set inst [eco_hold::find_inst $name]
      set clk [$inst findITerm CLK]
      if {$clk eq "NULL" || [$clk getNet] eq "NULL"} { error "eco_hold: $name has no connected CLK pin" }
      set leaf_net [$clk getNet]
      set driver ""
      foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { error "eco_hold: $name: its clock net [$leaf_net getName] has no cell driver" }
      set a [$driver findITerm A]
      if {$a eq "NULL" || [$a getNet] eq "NULL" || [[$a getNet] getSigType] ne "CLOCK"} {
        error "eco_hold: $name: [$driver getName] is not a clock buffer"
      }
      set up [$a getNet]
      $clk disconnect
      $clk connect $up
      dict set touched [$leaf_net getName] 1
      dict set touched [$up getName] 1
      puts "eco_hold: $name: clock pin moved from [$leaf_net getName] to [$up getName], ahead of [$driver getName]"
      incr done
    }
  }
  if {[info exists ::env(EVPN_ECO_HOLD_CLOCK_SPLIT)]} {
    foreach item [split [string trim $::env(EVPN_ECO_HOLD_CLOCK_SPLIT)] " "] {
      if {$item eq ""} { continue }
      set parts [split $item :]
      if {[llength $parts] != 3 || ![string is integer -strict [lindex $parts 2]] || [lindex $parts 2] < 1} {
        error "eco_hold: clock split item '$item' is not cell:master:n"
      }
      lassign $parts cell name n
      set leaf [eco_hold::find_inst $cell]
      set master [$db findMaster $name]
      if {$master eq "NULL"} { error "eco_hold: no master $name" }
      set a [$leaf findITerm A]
      set y [$leaf findITerm Y]
      if {$a eq "NULL" || $y eq "NULL" || [$a getNet] eq "NULL" || [$y getNet] eq "NULL"} { error "eco_hold: $cell is not a connected buffer" }
      if {[[$a getNet] getSigType] ne "CLOCK" || [[$y getNet] getSigType] ne "CLOCK"} { error "eco_hold: $cell is not on clock nets" }
      set box [$y getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
      set pins {}
      foreach iterm [[$y getNet] getITerms] {
        if {$iterm eq $y || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} { continue }
        set b [$iterm getBBox]
        set x [expr {([$b xMin] + [$b xMax]) / 2}]
        set yy [expr {([$b yMin] + [$b yMax]) / 2}]
        lappend pins [list $iterm [expr {abs($x - $dx) + abs($yy - $dy)}] $x $yy]
      }
      if {[llength $pins] <= $n} { error "eco_hold: $cell has [llength $pins] clock pins, not more than $n" }
      set far [lrange [lsort -integer -decreasing -index 1 $pins] 0 [expr {$n - 1}]]
      set sx 0
      set sy 0
      foreach pin $far { set sx [expr {$sx + [lindex $pin 2]}]; set sy [expr {$sy + [lindex $pin 3]}] }
      set inst [odb::dbInst_create $block $master "eco_clock_delay_$count"]
      set net [odb::dbNet_create $block "eco_clock_delay_net_$count"]
      if {$inst eq "NULL" || $net eq "NULL"} { error "eco_hold: eco_clock_delay_$count or its net could not be made" }
      incr count
      $inst setLocation [expr {$sx / $n}] [expr {$sy / $n}]
      $inst setPlacementStatus PLACED
      lappend new_insts $inst
      [$inst findITerm A] connect [$a getNet]
      [$inst findITerm Y] connect $net
      dict set touched [[$a getNet] getName] 1
      dict set touched [[$y getNet] getName] 1
      foreach pin $far {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $net
      }
      # Routed as a signal net and made a clock net again after the
      # detailed route, as the clock ECO's nets are.
      $net setSigType SIGNAL
      lappend clock_nets $net
      dict set touched [$net getName] 1
      puts "eco_hold: $cell: $n of [llength $pins] clock pins moved to [$inst getName] ($name)"
      incr done
    }
  }
  if {[info exists ::env(EVPN_ECO_HOLD_CLOCK_DELAY)]} {
    foreach item [split [string trim $::env(EVPN_ECO_HOLD_CLOCK_DELAY)] " "] {
      if {$item eq ""} { continue }
      set parts [split $item :]
      if {[llength $parts] != 3 || ![string is integer -strict [lindex $parts 2]]} {
        error "eco_hold: clock delay item '$item' is not cell:master:n"
      }
      lassign $parts cell name n
      set leaf [eco_hold::find_inst $cell]
      set master [$db findMaster $name]
      if {$master eq "NULL"} { error "eco_hold: no master $name" }
      set iterm [$leaf findITerm A]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_hold: $cell has no connected input A" }
      if {[[$iterm getNet] getSigType] ne "CLOCK"} { error "eco_hold: $cell's input is not on a clock net" }
      for {set i 0} {$i < $n} {incr i} {
        set box [$iterm getBBox]
        set inst [odb::dbInst_create $block $master "eco_clock_delay_$count"]
        set net [odb::dbNet_create $block "eco_clock_delay_net_$count"]
        if {$inst eq "NULL" || $net eq "NULL"} { error "eco_hold: eco_clock_delay_$count or its net could not be made" }
        incr count
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $inst setPlacementStatus PLACED
        lappend new_insts $inst
        set old [$iterm getNet]
        dict set touched [$old getName] 1
        $iterm disconnect
        $iterm connect $net
        [$inst findITerm A] connect $old
        [$inst findITerm Y] connect $net
        # Routed as a signal net and made a clock net again after the
        # detailed route, as the clock ECO's nets are.
        $net setSigType SIGNAL
        lappend clock_nets $net
        dict set touched [$net getName] 1
      }
      puts "eco_hold: $cell: $n $name ahead of its input"
      incr done
    }
  }
  if {$done > 0} { eco_hold::summary "with $done resizes and clock delays" }
  return $done
}

proc eco_hold::summary {label} {
  puts [format "eco_hold: %s: setup WNS %.1f ps, hold WNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Database terminals of the endpoints under the target, with their slack.
# Path ends are read and dropped before any other query.
proc eco_hold::misses {} {
  variable target
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                  -slack_max $target] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} { continue }
    lappend found [list $pin [get_property $path slack]]
  }
  set misses {}
  foreach entry $found {
    lassign $entry pin slack
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} { error "eco_hold: no database pin for [get_full_name $pin]" }
    lappend misses [list $iterm $slack [get_property $pin slack_max] [get_full_name $pin]]
  }
  return $misses
}

# The same misses, each with the pin on its hold path where a buffer costs
# least: the cell input pin (endpoint included) with the most setup slack
# through it. On T10 the worst hold miss, from the control clock's install
# queue into u_intake.word[33], ended on a D pin shared with a setup path
# from the dispatch stage that had about 20 ps to spare at the slow corner;
# the install queue's own input to the last gate had far more. Pins are read
# from each path and dropped before any other query.
# A pin where a hold buffer may stand: a cell's data input, not one of this
# stage's own buffers (which stand ahead of the pin they serve), not on a
# clock net.
proc eco_hold::site_ok {pin} {
  if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} { return 0 }
  if {[get_property $pin is_hierarchical]} { return 0 }
  if {[string match eco_hold_* [get_full_name [get_cells -of_objects $pin]]]} { return 0 }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} { return 0 }
  # A pin whose database net is not found is no site (T13's first count
  # stopped on one with "invalid command name NULL").
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    puts "eco_hold: site: [get_full_name $pin] has no database net, not a site"
    return 0
  }
  if {[$net getSigType] eq "CLOCK"} { return 0 }
  return 1
}

# Setup slack at a pin as the site choice reads it: the slow corner's from
# the slacks file less what the buffers already placed there cost, where
# there is a file; else the loaded corner's.
proc eco_hold::site_setup_of {pin} {
  variable slacks_file
  variable slacks
  variable placed
  variable buffer_cost
  if {$slacks_file eq ""} { return [get_property $pin slack_max] }
  set iterm [sta::sta_to_db_pin $pin]
  set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  if {![dict exists $slacks $key]} { return INF }
  set n [expr {[dict exists $placed $key] ? [dict get $placed $key] : 0}]
  return [expr {[dict get $slacks $key] - $buffer_cost * ($n + 1)}]
}

proc eco_hold::misses_sited {} {
  variable target
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                  -slack_max $target] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} { continue }
    # The path's points run from the clock source through the launching
    # clock tree; only those after the startpoint are data pins.
    set start [get_full_name [get_property $path startpoint]]
    set all {}
    foreach point [get_property $path points] {
      lappend all [get_property $point pin]
    }
    set pins {}
    set seen 0
    foreach p $all {
      if {$seen} { lappend pins $p } elseif {[get_full_name $p] eq $start} { set seen 1 }
    }
    if {!$seen} { error "eco_hold: startpoint $start not on its own path" }
    lappend found [list $pin [get_property $path slack] $pins]
  }
  set misses {}
  foreach entry $found {
    lassign $entry endpoint slack pins
    set best $endpoint
    set best_setup [eco_hold::site_setup_of $endpoint]
    # The nearest pin to the endpoint with at least site_setup ps of setup
    # slack serves all the branches that meet there (a queue's read
    # multiplexer has one a slot); failing that, the pin with the most.
    set near ""
    foreach pin [lreverse $pins] {
      if {[eco_hold::site_ok $pin]} {
        set setup [eco_hold::site_setup_of $pin]
        if {$setup ne "" && $setup ne "INF" && $setup >= $eco_hold::site_setup} {
          set near $pin
          set near_setup $setup
          break
        }
      }
    }
    if {$near ne ""} {
      set iterm [sta::sta_to_db_pin $near]
      lappend misses [list $iterm $slack $near_setup "[get_full_name $endpoint] at [get_full_name $near]"]
      continue
    }
    foreach pin $pins {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} { continue }
      if {[get_property $pin is_hierarchical]} { continue }
      # A buffer of this stage's own stands ahead of the pin it serves,
      # which stays on the path: the chain grows at that pin.
      if {[string match eco_hold_* [get_full_name [get_cells -of_objects $pin]]]} { continue }
      set candidate [sta::sta_to_db_pin $pin]
      if {$candidate eq "" || $candidate eq "NULL"} { continue }
      if {[[$candidate getNet] getSigType] eq "CLOCK"} { continue }
      set setup [eco_hold::site_setup_of $pin]
      if {$setup eq "" || $setup eq "INF"} { continue }
      if {$best_setup eq "" || $best_setup eq "INF" || $setup > $best_setup} {
        set best $pin
        set best_setup $setup
      }
    }
    set iterm [sta::sta_to_db_pin $best]
    if {$iterm eq "" || $iterm eq "NULL"} { error "eco_hold: no database pin for [get_full_name $best]" }
    lappend misses [list $iterm $slack $best_setup "[get_full_name $endpoint] at [get_full_name $best]"]
  }
  return $misses
}

# One buffer ahead of a pin, at the pin (the detailed placer legalizes it).
proc eco_hold::insert {iterm} {
  variable master
  variable new_insts
  variable touched
  variable count
  set block [ord::get_db_block]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [odb::dbInst_create $block $master "eco_hold_$count"]
  set net [odb::dbNet_create $block "eco_hold_net_$count"]
  if {$inst eq "NULL" || $net eq "NULL"} { error "eco_hold: eco_hold_$count or eco_hold_net_$count could not be made" }
  incr count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  set old [$iterm getNet]
  dict set touched [$old getName] 1
  $iterm disconnect
  $iterm connect $net
  [$inst findITerm A] connect $old
  [$inst findITerm Y] connect $net
  $net setSigType SIGNAL
  dict set touched [$net getName] 1
}

set step [expr {[info exists ::env(EVPN_ECO_HOLD_STEP)] ? $::env(EVPN_ECO_HOLD_STEP) : ""}]

# ============================================================================
# find
# ============================================================================

if {$step eq "find"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_hold::spef_file
  read_spef $eco_hold::spef_file
  eco_hold::summary "found"
  set handle [open $eco_hold::list_file w]
  set kept 0
  foreach miss [eco_hold::misses] {
    lassign $miss iterm slack setup name
    if {$setup eq "" || $setup eq "INF" || $setup < $eco_hold::setup} {
      puts [format "eco_hold: hold at %s: %.1f ps, left, setup slack %s ps" $name $slack $setup]
      continue
    }
    puts $handle [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slack $setup]
    puts [format "eco_hold: hold at %s: %.1f ps, setup slack %.1f ps" $name $slack $setup]
    incr kept
  }
  close $handle
  puts "eco_hold: $kept endpoints under $eco_hold::target ps listed in $eco_hold::list_file"
  # Register clock pins over the slew bound at the slow corner (the worse of
  # the two loaded), read on this route: the routed ECO routes every net
  # again, clock nets too, and F7 mac_bank's leaf
  # clknet_leaf_50_u_compare/_2964_ came out of it at 65.7 ps at SS, 60.806
  # ps at TT in sign-off, where F6H's route of the same placement read
  # 48.2 ps at TT.
  set handle [open $eco_hold::clocks_file w]
  set over 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF" || $slew <= $eco_hold::clock_slew} { continue }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} { error "eco_hold: no database pin for [get_full_name $pin]" }
    if {[$iterm getNet] eq "NULL"} { continue }
    puts $handle [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [format %.1f $slew]]
    puts [format "eco_hold: clock pin %s slew %.1f ps" [get_full_name $pin] $slew]
    incr over
  }
  close $handle
  puts "eco_hold: $over clock pins over $eco_hold::clock_slew ps listed in $eco_hold::clocks_file"
  exit 0
}

# ============================================================================
# slack
# ============================================================================

# Setup slack of every cell input pin at the loaded corner (the slow one),
# for the count step's site choice at the fast corner, where setup reads
# too kindly: on T11's first count a site with 403 ps there had less than
# 100 at the slow corner.
if {$step eq "slack"} {
  if {$eco_hold::slacks_file eq ""} { error "eco_hold: step slack without EVPN_ECO_HOLD_SLACKS" }
  eco_hold::mixed_parasitics
  set eco_hold::master [[ord::get_db] findMaster $eco_hold::buffer]
  eco_hold::pre_edits
  eco_hold::summary "slack"
  report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 12 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay max -digits 1
  set handle [open $eco_hold::slacks_file w]
  set written 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} { continue }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} { continue }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} { continue }
    puts $handle [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [format %.1f $slack]]
    incr written
  }
  close $handle
  if {$written == 0} { error "eco_hold: slack: no pin with a setup slack" }
  puts "eco_hold: slack: $written pins written to $eco_hold::slacks_file"
  exit 0
}

# ============================================================================
# count
# ============================================================================

if {$step eq "count"} {
# Under a catch, so that a failure prints its full trace (T13's first
# counts stopped with a bare "invalid command name NULL").
if {[catch {
  if {$eco_hold::counts_file eq ""} { error "eco_hold: step count without EVPN_ECO_HOLD_COUNTS" }
  eco_hold::mixed_parasitics
  set eco_hold::master [[ord::get_db] findMaster $eco_hold::buffer]
  set eco_hold::new_insts {}
  set eco_hold::touched [dict create]
  eco_hold::pre_edits
  set counts [eco_hold::read_counts]
  if {$eco_hold::slacks_file ne ""} {
    set handle [open $eco_hold::slacks_file]
    foreach line [split [read $handle] "\n"] {
      if {[string trim $line] eq ""} { continue }
      lassign $line inst pin slack
      dict set eco_hold::slacks [list $inst $pin] $slack
    }
    close $handle
    puts "eco_hold: count: [dict size $eco_hold::slacks] pins' setup slack read from $eco_hold::slacks_file"
  }
  eco_hold::summary "count: before"
  # The buffers counted before, at another corner.
  dict for {key n} $counts {
    set iterm [eco_hold::iterm_of $key]
    for {set i 0} {$i < $n} {incr i} { eco_hold::insert $iterm }
  }
  if {[dict size $counts] > 0} {
    eco_hold::summary "count: with the [dict size $counts] endpoints counted before"
    dict for {key n} $counts {
      set pin [get_pins -quiet "[string map {\\ {}} [lindex $key 0]]/[lindex $key 1]"]
      if {$pin eq ""} { error "eco_hold: count: no timing pin for [join $key /]" }
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup eq "INF" || $setup >= $eco_hold::setup_floor} { continue }
      set off [expr {min($n, int(ceil(($eco_hold::setup_floor - $setup) / 25.0)))}]
      puts [format "eco_hold: count: %s: setup %.1f ps with %d buffers here, %d taken off" [join $key /] $setup $n $off]
      dict set counts $key [expr {$n - $off}]
    }
  }
  for {set round 1} {$round <= $eco_hold::chain} {incr round} {
    set added 0
    set this_round [dict create]
    foreach miss [eco_hold::misses_sited] {
      lassign $miss iterm slack setup name
      set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      # One buffer a pin a round, where several misses share their pin.
      if {[dict exists $this_round $key]} { continue }
      dict set this_round $key 1
      if {$setup eq "" || $setup eq "INF" || $setup < $eco_hold::accept} {
        if {$round == 1} { puts [format "eco_hold: count: hold at %s: %.1f ps, left, setup slack %s ps" $name $slack $setup] }
        continue
      }
      eco_hold::insert $iterm
      dict incr counts $key
      dict incr eco_hold::placed $key
      incr added
      if {$round == 1} { puts [format "eco_hold: count: hold at %s: %.1f ps, setup slack %.1f ps" $name $slack $setup] }
    }
    eco_hold::summary "count: round $round, $added buffers"
    if {$added == 0} { break }
  }
  foreach miss [eco_hold::misses] {
    lassign $miss iterm slack setup name
    puts [format "eco_hold: count: still under the target: %s %.1f ps (setup %s ps)" $name $slack $setup]
  }
  eco_hold::write_counts $counts
  set total 0
  dict for {key n} $counts { incr total $n }
  puts "eco_hold: count: $total buffers at [dict size $counts] endpoints in $eco_hold::counts_file"
} message]} {
  puts "eco_hold: count failed: $::errorInfo"
  exit 1
}
  exit 0
}

if {$step ne "edit"} {
  error "eco_hold: EVPN_ECO_HOLD_STEP must be find, slack, count or edit, not '$step'"
}

# ============================================================================
# edit
# ============================================================================

if {[info exists ::env(EVPN_ECO_HOLD_TOUCHED)] && $::env(EVPN_ECO_HOLD_TOUCHED) ne ""} {
  eco_hold::mixed_parasitics
} else {
  read_spef $eco_hold::spef_file
}
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
eco_hold::summary "before"

set block [ord::get_db_block]
set listed {}
set counted [dict create]
if {$eco_hold::counts_file ne ""} {
  dict for {key n} [eco_hold::read_counts] {
    set iterm [eco_hold::iterm_of $key]
    lappend listed $iterm
    dict set counted $iterm $n
  }
} else {
  set handle [open $eco_hold::list_file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} { continue }
    lassign $line inst_name mterm_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco_hold: no instance $inst_name" }
    set iterm [$inst findITerm $mterm_name]
    if {$iterm eq "NULL"} { error "eco_hold: no pin $mterm_name on $inst_name" }
    lappend listed $iterm
  }
  close $handle
}
puts "eco_hold: [llength $listed] endpoints listed"
# Clock pins over the slew bound that the find step listed, by leaf net.
set clock_leaves [dict create]
if {$eco_hold::counts_file eq "" && [file exists $eco_hold::clocks_file]} {
  set handle [open $eco_hold::clocks_file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} { continue }
    lassign $line inst_name mterm_name
    set iterm [eco_hold::iterm_of [list $inst_name $mterm_name]]
    dict lappend clock_leaves [[$iterm getNet] getName] $iterm
  }
  close $handle
}
if {[dict size $clock_leaves] > 10} {
  error "eco_hold: [dict size $clock_leaves] clock leaves over $eco_hold::clock_slew ps; the tree needs building again"
}
puts "eco_hold: [dict size $clock_leaves] clock leaves over $eco_hold::clock_slew ps"

# The rest of the edit step runs under catch, so that a failure prints its
# full trace before the stage stops (T11's first edit stopped with a bare
# "can't read" message that a second run did not repeat).
if {[catch {
set repair_margin [expr {[info exists ::env(EVPN_ECO_HOLD_REPAIR)] ? $::env(EVPN_ECO_HOLD_REPAIR) : ""}]
set after_clock_eco [expr {[info exists ::env(EVPN_ECO_HOLD_TOUCHED)] && $::env(EVPN_ECO_HOLD_TOUCHED) ne ""}]
set pre_edits [expr {([info exists ::env(EVPN_ECO_HOLD_RESIZE)] && [string trim $::env(EVPN_ECO_HOLD_RESIZE)] ne "") ||
  ([info exists ::env(EVPN_ECO_HOLD_CLOCK_BYPASS)] && [string trim $::env(EVPN_ECO_HOLD_CLOCK_BYPASS)] ne "") ||
  ([info exists ::env(EVPN_ECO_HOLD_BYPASS)] && [string trim $::env(EVPN_ECO_HOLD_BYPASS)] ne "") ||
  ([info exists ::env(EVPN_ECO_HOLD_CLOCK_MOVE)] && [string trim $::env(EVPN_ECO_HOLD_CLOCK_MOVE)] ne "") ||
  ([info exists ::env(EVPN_ECO_HOLD_CLOCK_SPLIT)] && [string trim $::env(EVPN_ECO_HOLD_CLOCK_SPLIT)] ne "") ||
  ([info exists ::env(EVPN_ECO_HOLD_CLOCK_DELAY)] && [string trim $::env(EVPN_ECO_HOLD_CLOCK_DELAY)] ne "")}]
set setup_repair [expr {[info exists ::env(EVPN_ECO_HOLD_SETUP_REPAIR)] && $::env(EVPN_ECO_HOLD_SETUP_REPAIR) ne ""}]
if {[llength $listed] == 0 && [dict size $clock_leaves] == 0 && $repair_margin eq "" && !$setup_repair && !$after_clock_eco && !$pre_edits} {
  write_db $::env(ODB_OUT)
  file delete $eco_hold::spef_file
  puts "eco_hold: nothing to do"
  exit 0
}

remove_fillers
# The nets that the clock ECO changed or made (EVPN_ECO_HOLD_TOUCHED) are
# routed here too: each loses its wire, and its pins are taken off and put
# back, so that the incremental global route takes it up. On T12S, where
# only this session's own nets were taken up, the nine nets that the clock
# ECO had made (its trunk and leaf nets) were left without wires, and
# sign-off's parasitics check found them unannotated.
set eco_hold::rerouted 0
set eco_hold::as_signal {}
set eco_hold::taken_up {}
if {[info exists ::env(EVPN_ECO_HOLD_TOUCHED)] && $::env(EVPN_ECO_HOLD_TOUCHED) ne ""} {
  set handle [open $::env(EVPN_ECO_HOLD_TOUCHED)]
  foreach line [split [read $handle] "\n"] {
    set name [string trimleft [string trim $line] +]
    if {$name eq ""} { continue }
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_hold: no net $name from the clock ECO" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    # As signal nets while routed: T12T took the nine up as clock nets and
    # they stayed without wires after a clean detailed route.
    if {[$net getSigType] eq "CLOCK"} {
      $net setSigType SIGNAL
      lappend eco_hold::as_signal $net
    }
    lappend eco_hold::taken_up $name
    incr eco_hold::rerouted
  }
  close $handle
  puts "eco_hold: $eco_hold::rerouted nets of the clock ECO taken up for routing"
}
global_route -start_incremental


set eco_hold::master [[ord::get_db] findMaster $eco_hold::buffer]
if {$eco_hold::master eq "NULL"} { error "eco_hold: no master $eco_hold::buffer" }
set eco_hold::new_insts {}
set eco_hold::touched [dict create]
set chains [dict create]
foreach name $eco_hold::taken_up { dict set eco_hold::touched $name 1 }
# The resizes and clock delays that the slack and count steps read.
if {[eco_hold::pre_edits] > 0} {
  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# Clock leaves over the slew bound are parted (flow/lib/leaf_part.tcl):
# each group of far pins gets a buffer of the leaf driver's master, placed
# beside the driver on the driver's input net, so that the pins it takes
# keep their arrival. The leaf, the driver's input net
# and the new net are routed as signal nets and made clock nets again
# after the detailed route, as the clock ECO's nets are.
dict for {net_name slow} $clock_leaves {
  set net [$block findNet $net_name]
  lassign [leaf_part::plan $net $slow $eco_hold::clock_group] driver groups
  if {$driver eq ""} {
    puts "eco_hold: clock net $net_name: driver is no buffer, left"
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  foreach group $groups {
    lassign $group x y pins
    set inst [odb::dbInst_create $block [$driver getMaster] "eco_clock_part_$eco_hold::count"]
    set part [odb::dbNet_create $block "eco_clock_part_net_$eco_hold::count"]
    if {$inst eq "NULL" || $part eq "NULL"} { error "eco_hold: eco_clock_part_$eco_hold::count or its net could not be made" }
    incr eco_hold::count
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend eco_hold::new_insts $inst
    [$inst findITerm A] connect $input_net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $part
    }
    [$inst findITerm Y] connect $part
    $part setSigType SIGNAL
    lappend eco_hold::clock_nets $part
    foreach touched_net [list $net $input_net $part] {
      dict set eco_hold::touched [$touched_net getName] 1
    }
    puts [format "eco_hold: clock net %s: %d of its pins moved to %s" $net_name [llength $pins] [$inst getName]]
  }
  foreach clock_net [list $net $input_net] {
    if {[$clock_net getSigType] eq "CLOCK" && [lsearch -exact $eco_hold::as_signal $clock_net] < 0} {
      $clock_net setSigType SIGNAL
      lappend eco_hold::as_signal $clock_net
    }
  }
}
# The check on setup below judges the hold buffers alone; the new clock
# nets have no parasitics until they are routed, and sign-off reads them.
if {[dict size $clock_leaves] > 0} {
  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  eco_hold::summary "with the clock leaves parted"
}



# Design repair first, where the level asks (EVPN_ECO_HOLD_REPAIR, a margin
# in percent on slew and capacitance), on the routed parasitics: the top has
# no other repair after its global routing, and T10's final database read
# 396.3 ps of slew at SS against 320 ps at four pins. Resized and new cells
# are placed again, and every net on their pins is routed again.
if {$repair_margin ne ""} {
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_design -slew_margin $repair_margin -cap_margin $repair_margin
  set repaired 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} { continue }
    lappend eco_hold::new_insts $inst
    incr repaired
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set eco_hold::touched [$net getName] 1 }
    }
  }
  puts "eco_hold: design repair with a $repair_margin % margin: $repaired cells sized or added"
  eco_hold::summary "after the design repair"
}

# Setup repair on the routed parasitics
# Where the level asks (EVPN_ECO_HOLD_SETUP_REPAIR, a margin in ps), the
# setup misses left after the swaps are repaired by sizing alone, in the
# functional mode alone: the flow's merged mode times the scan enable over
# the core clock, where sign-off times it over the scan period. Buffer
# removal and pin swaps stay off, since the cells and nets that they change
# are not found by the master comparison below. Buffering stays off too: a
# new net has no routed parasitics in this session, and in run F15 a repair
# of 13 buffers and 143 resizes read +6.4 ps here and -45.3 ps once its 454
# nets were routed again. A resized cell keeps its nets, whose routed
# parasitics stand until they are routed again.
if {$setup_repair} {
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  # The resizer's buffering reads the wire resistance per unit length.
  source $::env(LAYER_PARASITICS_FILE)
  set test_ports [get_ports -quiet {test_mode scan_en}]
  if {[llength $test_ports] > 0} {
    set_case_analysis 0 $test_ports
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  puts [format "eco_hold: functional setup WNS %.1f ps before the setup repair" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  repair_timing -setup -setup_margin $::env(EVPN_ECO_HOLD_SETUP_REPAIR) -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_buffering -repair_tns 100
  set repaired 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} { continue }
    lappend eco_hold::new_insts $inst
    incr repaired
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set eco_hold::touched [$net getName] 1 }
    }
  }
  puts [format "eco_hold: functional setup WNS %.1f ps after the setup repair, %d cells sized or added" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] $repaired]
  if {[llength $test_ports] > 0} {
    unset_case_analysis $test_ports
  }
  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  eco_hold::summary "after the setup repair"
}

if {[dict size $counted] > 0} {
  # Counted buffers, no rounds: the hold checks between the two clocks are
  # not all timed in this session (two corners loaded).
  dict for {iterm n} $counted {
    for {set i 0} {$i < $n} {incr i} { eco_hold::insert $iterm }
    dict set chains "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $n
  }
  eco_hold::summary "counted buffers in"
  set listed {}
}
set open $listed
for {set round 1} {$round <= $eco_hold::chain && [llength $open] > 0} {incr round} {
  foreach iterm $open {
    eco_hold::insert $iterm
    dict incr chains "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set left {}
  foreach miss [eco_hold::misses] {
    lassign $miss iterm slack setup name
    if {[lsearch -exact $listed $iterm] >= 0} {
      lappend left $iterm
      puts [format "eco_hold: round %d: %s still %.1f ps" $round $name $slack]
    }
  }
  set open $left
  eco_hold::summary "round $round"
}
# Endpoints still under the target after the last round keep their buffers
# and are reported; sign-off judges them.
foreach iterm $open {
  puts "eco_hold: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] still under $eco_hold::target ps after $eco_hold::chain buffers"
}
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_after < $setup_before - 1.0} {
  error [format "eco_hold: setup WNS %.1f ps before the buffers, %.1f ps after" $setup_before $setup_after]
}
dict for {name n} $chains {
  puts "eco_hold: $name: $n buffers"
}

# Only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_hold::new_insts $inst] >= 0} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
# A site of room on each side of a new buffer, so that it does not close a
# neighbour's pin: T11's detailed route stopped after an hour with DRT-1231
# (no access point) at u_intake.word[135]/SE beside its hold buffers.
if {[llength $eco_hold::new_insts] > 0} {
  set names {}
  foreach inst $eco_hold::new_insts { lappend names [$inst getName] }
  set_placement_padding -instances [get_cells $names] -left 1 -right 1
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# The nets whose pins changed lose their wires and are routed again.
foreach name [dict keys $eco_hold::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_hold: net $name is gone" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# Cells named in EVPN_ECO_HOLD_REROUTE_CELLS lose the wires of every net on
# their pins as well: in T11 and T12 the router stopped with DRT-1231 at
# u_intake.word[135]/SE of T10's layout, a pin on no changed net, after an
# hour each.
if {[info exists ::env(EVPN_ECO_HOLD_REROUTE_CELLS)]} {
  # Split on blanks, not read as a Tcl list, so that the names' escapes
  # stay as the database has them.
  foreach name [split [string trim $::env(EVPN_ECO_HOLD_REROUTE_CELLS)] " "] {
    if {$name eq ""} { continue }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { error "eco_hold: no cell $name to route again" }
    set nets 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr nets }
    }
    puts "eco_hold: $name: the wires of $nets nets on its pins destroyed"
  }
}
puts "eco_hold: [dict size $eco_hold::touched] nets routed again"
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) eco_hold_congestion.rpt]
# The incremental global route takes up only the nets that this session
# changes: the clock ECO's nets, made in a session of their own, got no
# guides and no wires in T12S, T12T and T12U. A plain global route on T12U's
# database routed those nine nets and no other (GRT-0014, 9 nets, 239 um;
# runs/scripts/diag/full_route_test.tcl, run T12V), and every net with a
# wire keeps it; it comes here when the clock ECO's nets were taken up.
set eco_hold::unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} { continue }
  if {[$net getWire] eq "NULL"} { incr eco_hold::unwired }
}
# Only the clock ECO's nets need it: on mac_bank of run F13, with none, the
# plain global route after the incremental one stopped in OpenROAD
# (vector::_M_range_check).
if {$eco_hold::rerouted > 0} {
  puts "eco_hold: $eco_hold::unwired nets of two or more pins without a wire after the incremental global route; a plain global route follows"
  global_route -congestion_report_file [file join $::env(REPORTS_DIR) eco_hold_congestion_full.rpt]
} else {
  puts "eco_hold: $eco_hold::unwired nets of two or more pins without a wire after the incremental global route"
}

set drc [file join $::env(REPORTS_DIR) eco_hold_drc.rpt]
# The flow's detailed routing arguments (scripts/detail_route.tcl of the
# flow scripts), as flow/lib/eco_route.tcl passes them.
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# Where the router stops on a pin with no access point (DRT-1231), the
# wires of every net on that pin's cell go too and it runs again, up to
# four times, as 'signoff help closing' advises for an ECO on a routed
# block. The pins are read from this session's log.
set log [expr {[info exists ::env(EVPN_ECO_HOLD_LOG)] ? $::env(EVPN_ECO_HOLD_LOG) : [file join $::env(LOG_DIR) 6_0_eco_hold_edit.log]}]
set mended [dict create]
for {set try 1} {1} {incr try} {
  if {![catch {detailed_route -output_drc $drc -verbose 1 {*}$route_args} message]} { break }
  if {![string match *DRT-1231* $message] || $try >= 4} {
    error "eco_hold: detailed route stopped (try $try): $message"
  }
  flush stdout
  set text ""
  for {set wait 0} {$wait < 5 && ![string match "*DRT-1231\] Pin*" $text]} {incr wait} {
    after 2000
    set handle [open $log]
    set text [read $handle]
    close $handle
  }
  set found 0
  foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {[dict exists $mended $pin]} { continue }
    dict set mended $pin 1
    set cut [string last / $pin]
    set inst_name [string range $pin 0 [expr {$cut - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { error "eco_hold: DRT-1231 names $pin, whose cell is not in the database" }
    set nets 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr nets }
    }
    puts "eco_hold: DRT-1231 at $pin (try $try): the wires of $nets nets on its cell destroyed, routing again"
    incr found
  }
  if {$found == 0} { error "eco_hold: DRT-1231 with no new pin in $log" }
}
proc eco_hold::drc_report {drc} {
  set violations 0
  set nets [dict create]
  if {[file exists $drc]} {
    set handle [open $drc]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type:*" $line]} { incr violations }
      if {[string match "*srcs:*" $line]} {
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] { dict set nets $name 1 }
      }
    }
    close $handle
  }
  return [list $violations [dict keys $nets]]
}

# Violations that the router leaves (resolve's clean build: 45, 24 of them
# shorts, after the DRT-1231 retry) go with the wires of every signal net
# that they name, and the router runs again, up to twice.
lassign [eco_hold::drc_report $drc] violations named
for {set again 1} {$violations > 0 && $again <= 2} {incr again} {
  set nets 0
  foreach name $named {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr nets }
  }
  if {$nets == 0} { break }
  puts "eco_hold: $violations routing violations left; the wires of the $nets signal nets they name destroyed, routing again ($again)"
  detailed_route -output_drc $drc -verbose 1 {*}$route_args
  lassign [eco_hold::drc_report $drc] violations named
}
# Violations left stand in the database for sign-off's routing and layout
# checks to read.
puts "eco_hold: $violations routing violations left (report $drc)"

foreach net $eco_hold::as_signal { $net setSigType CLOCK }
foreach net $eco_hold::clock_nets { $net setSigType CLOCK }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ODB_OUT)
file delete $eco_hold::spef_file
set buffers 0
dict for {name n} $chains { incr buffers $n }
puts "eco_hold: $buffers hold buffers at [dict size $chains] endpoints, [llength $eco_hold::new_insts] new or resized cells in all, written"

} message]} {
  puts "eco_hold: edit failed: $::errorInfo"
  exit 1
}
