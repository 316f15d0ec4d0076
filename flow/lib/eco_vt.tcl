# ----------------------------------------------------------------------------
# eco_vt.tcl  Timing ECO on the routed database: threshold-voltage swaps
# ----------------------------------------------------------------------------

# The last setup misses of a routed level are repaired here by swapping cells
# on the failing paths to a faster threshold voltage of the same footprint:
# RVT to LVT, then LVT to SLVT while the level's SLVT share stays below
# EVPN_ECO_SLVT_CAP (the specification's 28 %). A swap keeps every pin where
# it was, so the routing stands as it is and no cell moves. A cell is swapped
# only where its output keeps EVPN_ECO_HOLD_GUARD ps of hold slack at every
# loaded corner, so that the faster cell cannot open a hold miss; hold is
# checked again after each pass and a pass that leaves a new hold miss is
# taken back. Parasitics are extracted from the routed database, and the
# swaps are written on a fresh copy of it, since extraction drops the
# router's patches. It runs in
# the final stage on the filled database, before the final report writes the
# level's database, netlist, DEF and parasitics. Input ODB_IN, output
# ODB_OUT; the report goes to the log. EVPN_ECO_VT_SWAPS names swaps that
# are made first (below).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
# Extracted as the final report extracts, and read back so that every
# corner is annotated.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join [file dirname $::env(ODB_OUT)] eco_vt.spef]
write_spef $spef
read_spef $spef
file delete $spef

namespace eval eco_vt {
  variable cap   [expr {[info exists ::env(EVPN_ECO_SLVT_CAP)] ? $::env(EVPN_ECO_SLVT_CAP) : 0.28}]
  variable guard [expr {[info exists ::env(EVPN_ECO_HOLD_GUARD)] ? $::env(EVPN_ECO_HOLD_GUARD) : 15.0}]
  variable endpoints [expr {[info exists ::env(EVPN_ECO_VT_ENDPOINTS)] && $::env(EVPN_ECO_VT_ENDPOINTS) eq "1"}]
}

# Standard cells and SLVT cells, counted as flow/lib/judge.tcl counts them.
proc eco_vt::counts {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  return [list $cells $slvt]
}

# The faster twin of a master, or "" where there is none.
proc eco_vt::faster {name} {
  if {[regexp {^(.*)_R$} $name -> stem]} {
    set twin "${stem}_L"
  } elseif {[regexp {^(.*)_L$} $name -> stem]} {
    set twin "${stem}_SL"
  } else {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
  return $twin
}

# Worst hold slack at an instance's output pins, over the loaded corners.
proc eco_vt::hold_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} { continue }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc eco_vt::summary {label} {
  puts [format "eco_vt: %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

proc eco_vt::run {} {
  variable cap
  variable guard
  variable endpoints
  set block [ord::get_db_block]
  summary "before"
  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  lassign [counts] cells slvt
  set swapped 0
  for {set pass 1} {$pass <= 8} {incr pass} {
    set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 \
                -endpoint_path_count 1 -slack_max 0]
    if {[llength $ends] == 0} { break }
    # The cells on the failing paths are listed first: a swap invalidates
    # the path ends found before it.
    set listed {}
    set gates {}
    foreach end $ends {
      # The cell at a failing endpoint, a register or a clock gate, may take
      # its faster twin too, for its shorter setup time. In F16 mac_bank's
      # worst miss after the swaps (-11.9 ps) was the enable of an RVT
      # ICGx1 in u_decide, with 54.6 ps of setup time, on a path already
      # SLVT; its SLVT twin took it to +9.8 ps on the same parasitics.
      # Only where the level asks (EVPN_ECO_VT_ENDPOINTS = 1).
      set end_cell ""
      if {$endpoints} {
        catch {set end_cell [get_cells -quiet -of_objects [get_property $end endpoint]]}
      }
      if {$end_cell ne ""} {
        dict set gates [get_full_name $end_cell] 1
        dict set listed [get_full_name $end_cell] 1
      }
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} { continue }
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $listed $name]} { dict set listed $name 1 }
      }
    }
    set candidates {}
    dict for {name _} $listed {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { continue }
      # Clock tree cells and clock gates keep their threshold voltage: a
      # swap there would move the tree's balance. A gate whose enable is a
      # failing endpoint is the exception (above); its registers' clock
      # comes a few ps earlier, which the next pass and the hold check see.
      set clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
      }
      if {[string match ICG* [[$inst getMaster] getName]]} {
        if {![dict exists $gates $name]} { continue }
      } elseif {$clock} {
        continue
      }
      set master [[$inst getMaster] getName]
      set twin [faster $master]
      if {$twin eq ""} { continue }
      # A clock gate's output is a clock net, whose hold slack is that of
      # every path that its registers launch; the check after the pass
      # judges its swap instead.
      if {![string match ICG* $master]} {
        set hold [hold_slack $inst]
        if {$hold ne "" && $hold < $guard} { continue }
      }
      lappend candidates [list $name $master $twin]
    }
    set done {}
    foreach candidate $candidates {
      lassign $candidate name master twin
      if {[string match *_SL $twin] && ($slvt + 1) > $cap * $cells} { continue }
      replace_cell [get_cells $name] $twin
      dict set done $name $master
      if {[string match *_SL $twin]} { incr slvt }
    }
    if {[dict size $done] == 0} { break }
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$hold < min(0.0, $hold_before)} {
      puts [format "eco_vt: pass %d opened a hold miss (%.1f ps); taken back" $pass $hold]
      dict for {name master} $done {
        replace_cell [get_cells $name] $master
      }
      break
    }
    incr swapped [dict size $done]
    summary "pass $pass, [dict size $done] cells swapped"
  }
  lassign [counts] cells slvt
  puts [format "eco_vt: %d cells swapped; SLVT %.1f %% of %d cells" $swapped [expr {100.0 * $slvt / $cells}] $cells]
  summary "after"
}

# Slew. After the routed ECO (flow/lib/eco_route.tcl) routed every net
# again, F5E mac_bank read 0.3952 ns of slew against 0.32 ns at 4 pins
# whose global routes had shown no miss with a 20 % margin: a hold buffer
# (BUFx2, RVT) on 31 fF of wire to an SRAM pin and a buffer 80 um away,
# and an INVx1 on 21 fF. The driver of each net with a load over its limit
# takes its faster twin, once or twice, within the SLVT share.
proc eco_vt::slew {} {
  variable cap
  lassign [counts] cells slvt
  set swapped 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    sta::with_output_to_variable report {
      report_check_types -max_slew -violators -digits 3
    }
    set drivers [dict create]
    foreach line [split $report "\n"] {
      if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} { continue }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { continue }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} { continue }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    if {[dict size $drivers] == 0} { break }
    set done 0
    dict for {name _} $drivers {
      set inst [sta::sta_to_db_inst [get_cells $name]]
      if {$inst eq "NULL" || $inst eq ""} { continue }
      set twin [faster [[$inst getMaster] getName]]
      if {$twin eq ""} { continue }
      if {[string match *_SL $twin] && ($slvt + 1) > $cap * $cells} { continue }
      replace_cell [get_cells $name] $twin
      if {[string match *_SL $twin]} { incr slvt }
      puts "eco_vt: slew pass $pass: $name takes $twin"
      incr done
    }
    incr swapped $done
    if {$done == 0} { break }
  }
  puts [format "eco_vt: %d drivers swapped for slew; %d slew misses left" $swapped [sta::max_slew_violation_count]]
}

# Hold. After the routed ECO, F6 mac_bank read -9.6 ps of hold at FF. The
# cells on each failing hold path whose outputs keep EVPN_ECO_SETUP_GUARD
# ps (30) of setup slack take their slower twin (SLVT to LVT, LVT to RVT),
# which keeps every pin and wire where it is. A pass that costs setup below
# zero is taken back.
proc eco_vt::slower {name} {
  if {[regexp {^(.*)_SL$} $name -> stem]} {
    set twin "${stem}_L"
  } elseif {[regexp {^(.*)_L$} $name -> stem]} {
    set twin "${stem}_R"
  } else {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
  return $twin
}

proc eco_vt::hold {} {
  set guard [expr {[info exists ::env(EVPN_ECO_SETUP_GUARD)] ? $::env(EVPN_ECO_SETUP_GUARD) : 30.0}]
  set swapped 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count 200 \
                -endpoint_path_count 1 -slack_max 0]
    if {[llength $ends] == 0} { break }
    # The path ends are read whole first: a timing query while they are
    # held ends the session. Pins stay valid.
    set pins {}
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} { lappend pins $pin }
      }
    }
    set ends {}
    set names {}
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $names $name]} { continue }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "" || $inst eq "NULL"} { continue }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { continue }
      if {[string match ICG* [[$inst getMaster] getName]]} { continue }
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF" || $slack < $guard} { continue }
      set twin [slower [[$inst getMaster] getName]]
      if {$twin eq ""} { continue }
      dict set names $name [list [[$inst getMaster] getName] $twin]
    }
    if {[dict size $names] == 0} { break }
    dict for {name masters} $names {
      replace_cell [get_cells $name] [lindex $masters 1]
    }
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.0} {
      puts "eco_vt: hold pass $pass cost setup below zero; taken back"
      dict for {name masters} $names {
        replace_cell [get_cells $name] [lindex $masters 0]
      }
      break
    }
    incr swapped [dict size $names]
    summary "hold pass $pass, [dict size $names] cells slowed"
  }
  puts "eco_vt: $swapped cells slowed for hold"
}

# Named swaps (EVPN_ECO_VT_SWAPS, "cell=master ..."), made ahead of the
# passes: T14B's sign-off run read two input-port paths short at SS that
# this stage's session read as met (the port budgets' reference register,
# chosen in each session by /opt/signoff/sdc.tcl, differed), and the hold
# slack that sign-off read on them at FF left room for faster cells there.
if {[info exists ::env(EVPN_ECO_VT_SWAPS)] && [string trim $::env(EVPN_ECO_VT_SWAPS)] ne ""} {
  foreach item [split [string trim $::env(EVPN_ECO_VT_SWAPS)] " "] {
    if {$item eq ""} { continue }
    set cut [string last = $item]
    if {$cut < 1} { error "eco_vt: swap item '$item' is not cell=master" }
    set name [string range $item 0 [expr {$cut - 1}]]
    set master [string range $item [expr {$cut + 1}] end]
    set cell [get_cells -quiet $name]
    if {$cell eq ""} { error "eco_vt: no cell $name" }
    if {[[ord::get_db] findMaster $master] eq "NULL"} { error "eco_vt: no master $master" }
    set old [get_property $cell ref_name]
    replace_cell $cell $master
    puts "eco_vt: named swap $name: $old to $master"
  }
  eco_vt::summary "with the named swaps"
}
eco_vt::run
if {[info exists ::env(EVPN_ECO_SLEW)] && $::env(EVPN_ECO_SLEW)} {
  eco_vt::slew
  eco_vt::hold
  eco_vt::summary "after the slew and hold swaps"
}

# Extraction drops the router's patches from the wires of the database it
# reads (sign-off of F5 resolve read 6,586 minimum-area misses on M2 where
# this stage had written the extracted database), so the swaps are made
# again on a fresh copy of the input, and that copy is written.
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(ODB_IN)
set fresh_block [[$fresh getChip] getBlock]
set carried 0
foreach inst [[ord::get_db_block] getInsts] {
  set other [$fresh_block findInst [$inst getName]]
  if {$other eq "NULL"} {
    error "eco_vt: [$inst getName] is not in the input database"
  }
  set name [[$inst getMaster] getName]
  if {[[$other getMaster] getName] eq $name} { continue }
  set master [$fresh findMaster $name]
  if {$master eq "NULL" || ![$other swapMaster $master]} {
    error "eco_vt: [$inst getName] could not take $name in the input database"
  }
  incr carried
}
puts "eco_vt: $carried swaps written on the input database"
odb::write_db $fresh $::env(ODB_OUT)
