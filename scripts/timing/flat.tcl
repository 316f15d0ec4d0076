# ----------------------------------------------------------------------------
# flat.tcl  Setup, hold and unconstrained endpoints of one mode and corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# ============================================================================
# Slack
# ============================================================================

foreach {side check} {max setup min hold} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "timing: %s wns %.1f tns %.1f" $check $wns $tns]
  puts "timing: section $check"
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set unchecked [sta::redirect_string_end]
set unconstrained 0
set unclocked 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $unchecked -> unconstrained
regexp {There (?:are|is) (\d+) unclocked register/latch pins?} $unchecked -> unclocked

# Registers without their launch edge
# A register whose clock pin gets only the edge it does not launch on has no
# checks, yet check_setup counts it as clocked. This STA drops the rising arc
# of an ASAP7 clock gate whose SE pin is held at 1, so such registers are
# counted here with the unclocked ones.
set edgeless {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![llength [get_property $pin clocks]]} continue
  set vertex [lindex [$pin vertices] 0]
  set launch {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      foreach arc [$edge timing_arcs] { lappend launch [$arc from_edge_name] }
    }
  }
  $edges finish
  set arrived [expr {![llength $launch]}]
  foreach edge [lsort -unique $launch] {
    if {[sta::vertex_worst_arrival_path_rf $vertex $edge max] ne "NULL"} { set arrived 1 }
  }
  if {!$arrived} { lappend edgeless [get_full_name $pin] }
}

puts "timing: unconstrained $unconstrained unclocked [expr {$unclocked + [llength $edgeless]}]"
puts $unchecked
if {[llength $edgeless]} {
  puts "Warning: There are [llength $edgeless] register clock pins without their launch edge."
  foreach name $edgeless { puts "  $name" }
}
puts "timing: section unconstrained"

# ============================================================================
# Worst paths
# ============================================================================

puts "timing: paths setup"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded -digits 1
puts "timing: paths hold"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded -digits 1
puts "timing: section paths"
