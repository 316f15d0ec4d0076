# ----------------------------------------------------------------------------
# load.tcl  Netlists, parasitics and constraints of one timing session
# ----------------------------------------------------------------------------

# A failed step ends the session with status 3, which the driver reports as a
# run that did not load.
proc timing_stop {message} {
  puts "timing: load FAIL $message"
  exit 3
}

# ============================================================================
# Libraries
# ============================================================================

# The standard cells come first, since the first library sets the units in
# which the SDC is read (ps, fF), while the SRAM views are in ns and pF.
set library_list [open $::env(TIMING_LIBS)]
foreach library [split [string trim [read $library_list]] \n] {
  if {[catch {read_liberty $library} message]} { timing_stop "liberty $library: $message" }
}
close $library_list
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} { timing_stop "time unit is not 1ps" }

# ============================================================================
# Netlists
# ============================================================================

foreach netlist $::env(TIMING_NETLISTS) {
  if {[catch {read_verilog $netlist} message]} { timing_stop "verilog $netlist: $message" }
}
if {[catch {link_design $::env(TIMING_TOP)} message] || [sta::top_instance] eq "NULL"} {
  timing_stop "link $::env(TIMING_TOP): $message"
}
puts "timing: instances [llength [get_cells -hierarchical *]]"

# ============================================================================
# Parasitics
# ============================================================================

# The top's SPEF is read first: a partition's SPEF read under its instance
# joins each port net to the top's network of the same net, while a later
# read at the top would replace the joined network.
foreach entry $::env(TIMING_SPEFS) {
  set split [string first : $entry]
  set path  [string range $entry 0 [expr {$split - 1}]]
  set spef  [string range $entry [expr {$split + 1}] end]
  if {![file readable $spef]} { timing_stop "spef $spef not readable" }
  if {$path eq ""} {
    set status [catch {read_spef $spef} message]
  } else {
    set status [catch {read_spef -path $path $spef} message]
  }
  if {$status} { timing_stop "spef $spef at '$path': $message" }
  puts "timing: spef [expr {$path eq "" ? "top" : $path}] $spef"
}

# A driver without a load has no wire and so no SPEF net; such drivers are
# counted apart and do not fail the check.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set dangling 0
set partial 0
foreach line [split $annotation \n] {
  if {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
    continue
  }
  if {[regexp {Found \d+ unannotated drivers} $line] || ![regexp {^\s+(\S+)} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set port [sta::find_port [sta::top_instance_cell] [string map {\\ ""} $name]]
    if {$port ne "NULL"} { set pin [sta::get_port_pin $port] }
  }
  set loads 0
  if {$pin ne "NULL"} {
    foreach vertex [$pin vertices] {
      if {$vertex eq "NULL"} continue
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} { incr loads }
      }
      $edges finish
    }
  }
  if {$pin ne "NULL" && $loads == 0} {
    incr dangling
  } else {
    lappend unannotated $name
  }
}
puts "timing: annotation unannotated [llength $unannotated] partial $partial dangling $dangling"
foreach name [lrange $unannotated 0 19] { puts "timing: unannotated $name" }

# ============================================================================
# Constraints
# ============================================================================

# The SDC is read after the parasitics, so the register that it picks as the
# mean clock arrival is chosen on the real wires.
set ::SIGNOFF_MODE    $::env(TIMING_MODE)
set ::clock_tree_built 1

# Transition limits are recorded as the SDC sets them, with the objects
# already turned into handles, whose names carry their type (_p_Clock).
set ::timing_slew_limits {}
rename set_max_transition timing_set_max_transition
proc set_max_transition {args} {
  lappend ::timing_slew_limits $args
  uplevel 1 [list timing_set_max_transition {*}$args]
}

if {[catch {read_sdc $::env(TIMING_SDC)} message]} { timing_stop "sdc $::env(TIMING_SDC): $message" }
set_propagated_clock [all_clocks]

# In the test modes the SDC holds test_mode at 1, which reaches the SE pin of
# every clock gate. This STA then drops the gate's rising arc, and the
# registers behind the gates get falling edges only and go untimed (27,999
# of 31,326 on the first flat run). test_mode is left free here instead: it
# drives nothing but those SE pins, and a free gate still passes every pulse.
if {$::env(TIMING_MODE) in {shift capture}} {
  unset_case_analysis [get_ports test_mode]
  puts "timing: test_mode left free in $::env(TIMING_MODE)"
}
puts "timing: sdc $::env(TIMING_SDC) mode $::env(TIMING_MODE) clocks [lmap clock [all_clocks] {get_full_name $clock}]"

# The SRAM views are typical only, and the partitions' constraints derate
# them by 10% instead of 5%. The top's constraints see no SRAM and set no
# such derate, so it is set here for every session alike.
set sram_cells [get_lib_cells -quiet {*/fakeram_*}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late  1.10 -cell_delay $sram_cells
}
puts "timing: section load"
