# Clock-pin slew on a routed database with a SPEF, at the one corner that
# the session loads (ORFS run: CORNERS=typical, as sign-off's clock-slew
# bound binds at TT). Inputs ODB_IN, SPEF_IN, and any of:
#   LEAF_PATS   glob patterns of leaf buffers: each one's place, its driver,
#               its output slew and every load's place and slew;
#   SLEW_OVER   a bound in ps: every CLK pin whose slew is over it;
#   NET_PINS    net names: the slew at each pin of each net.
# A diagnostic ahead of an ECO, not a check. Run T14's edits came from it
# (runs/ninth_pass.rst).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
set ::evpn_one_corner 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)
set block [ord::get_db_block]
proc um {dbu} { return [expr {$dbu / 1000.0}] }
if {[info exists ::env(LEAF_PATS)]} {
  foreach pat $::env(LEAF_PATS) {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match $pat [$inst getName]]} continue
      incr found
      set b [$inst getBBox]
      set net [[$inst findITerm Y] getNet]
      puts "leaf_slew: leaf [$inst getName] [[$inst getMaster] getName] at [um [$b xMin]] [um [$b yMin]] net [$net getName]"
      set innet [[$inst findITerm A] getNet]
      foreach it [$innet getITerms] {
        if {[$it isOutputSignal]} {
          set di [$it getInst]; set db [$di getBBox]
          puts "leaf_slew:   fed by [$di getName] [[$di getMaster] getName] at [um [$db xMin]] [um [$db yMin]], [llength [$innet getITerms]] pins on its net"
        }
      }
      puts "leaf_slew:   output slew [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter direction==output] slew_max]"
      foreach it [$net getITerms] {
        if {[$it isOutputSignal]} continue
        set si [$it getInst]; set sb [$si getBBox]
        set pin [get_pins "[$si getName]/[[$it getMTerm] getName]"]
        puts "leaf_slew:   load [$si getName]/[[$it getMTerm] getName] [[$si getMaster] getName] at [um [$sb xMin]] [um [$sb yMin]] slew [get_property $pin slew_max]"
      }
    }
    if {$found == 0} { error "leaf_slew: no cell matches $pat" }
  }
}
if {[info exists ::env(SLEW_OVER)]} {
  set n 0
  foreach pin [get_pins -hierarchical */CLK] {
    set s [get_property $pin slew_max]
    if {$s ne "" && $s ne "INF" && $s > $::env(SLEW_OVER)} {
      puts "leaf_slew: over [get_full_name $pin] $s [get_full_name [get_nets -of_objects $pin]]"
      incr n
    }
  }
  puts "leaf_slew: $n clock pins over $::env(SLEW_OVER) ps"
}
if {[info exists ::env(NET_PINS)]} {
  foreach name $::env(NET_PINS) {
    foreach p [get_pins -of_objects [get_nets $name]] { puts "leaf_slew: net $name pin [get_full_name $p] [get_property $p slew_max]" }
  }
}
