# The top's tree steps without timing repair, with readings at each step:
# given as POST_CTS_TCL to a tree stage outside make (a trial, not the
# flow). Readings at the slow corner on placement parasitics: the partitions'
# and register trees' arrivals, the clocks' mean register arrival, the port
# registers' spread about it, worst setup slack and its startpoints, and
# the slew at every pin of a clock net.
source $::env(EVPN_TOP_CLOCK_TCL)

proc trial_readings {label} {
  set block [ord::get_db_block]
  puts "trial: ---- $label"
  foreach clock {core_clk ctl_clk} {
    set mean [mean_clock_arrival $clock slow]
    puts [format "trial: %s: mean register arrival %.1f ps" $clock $mean]
    set bound [expr {$clock eq "core_clk" ? 46.65 : 93.3}]
    set regs [dict create]
    set ports [expr {$clock eq "core_clk" ? [get_ports {desc_* res_* ntf_*}] : [get_ports axi_*]}]
    foreach port $ports {
      if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
      } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
      }
      foreach pin $pins {
        if {[get_property $pin is_port]} { continue }
        set inst [get_full_name [get_cells -of_objects $pin]]
        if {[get_pins -quiet $inst/CLK] ne ""} { dict set regs $inst 1 }
      }
    }
    set over 0
    set low ""
    set high ""
    foreach name [dict keys $regs] {
      set arrival [top_clock::mid_arrival [get_pins $name/CLK] $clock]
      if {$arrival eq ""} { continue }
      set off [expr {$arrival - $mean}]
      if {$low eq "" || $off < $low} { set low $off }
      if {$high eq "" || $off > $high} { set high $off }
      if {abs($off) > $bound} { incr over }
    }
    puts [format "trial: %s: %d port registers, %.1f to %.1f ps from the mean, %d over %.2f" \
      $clock [dict size $regs] $low $high $over $bound]
  }
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  set starts [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -slack_max 0] {
    set start [get_full_name [get_property $path startpoint]]
    regsub {\[[0-9]+\]} $start {[*]} start
    if {![dict exists $starts $start]} { dict set starts $start [get_property $path slack] }
  }
  dict for {start slack} $starts { puts [format "trial: setup miss from %s, worst %.1f ps" $start $slack] }
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew eq "INF"} { continue }
      if {$slew > 60.0} { lappend slow [list $slew [get_full_name $pin]] }
    }
  }
  set slow [lsort -real -decreasing -index 0 $slow]
  puts "trial: clock-net pins over 60 ps: [llength $slow]"
  foreach entry [lrange $slow 0 9] { puts [format "trial:   %.1f %s" {*}$entry] }
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    puts "trial: clock gate clone [$inst getName] (cts_post.tcl takes it out; the trial leaves it)"
  }
}
set ::clock_tree_built 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
trial_readings "tree builder's"
tree_trim::run
detailed_placement
estimate_parasitics -placement
source $::env(FLOW_LIB)/leaf_split.tcl
if {[leaf_split::run $::env(EVPN_LEAF_SLEW)] > 0} {
  detailed_placement
  estimate_parasitics -placement
}
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
trial_readings "trimmed"
if {[top_clock::spread_taps] > 0} {
  detailed_placement
  estimate_parasitics -placement
}
trial_readings "taps laid"
tree_trim::run
detailed_placement
top_clock::spread_taps
detailed_placement
estimate_parasitics -placement
trial_readings "trimmed again"
top_clock::balance_ports
top_clock::spread_taps
detailed_placement
estimate_parasitics -placement
trial_readings "port leaves"
write_db $::env(RESULTS_DIR)/4_trial.odb
