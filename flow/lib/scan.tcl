# ----------------------------------------------------------------------------
# scan.tcl  Scan flops and clock-gate test enables
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode   [[$block findBTerm test_mode] getNet]

# ============================================================================
# Scan flops
# ============================================================================

# Each DFFHQN becomes the SDFH of the same drive and Vt, under the same name.
# SI is joined to the flop's own QN until the chains are stitched, so that
# no input floats and shift paths see a realistic hold check.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([LRS]+)$} $master -> drive vt]} {
    continue
  }
  set name     [$inst getName]
  set data     [[$inst findITerm D] getNet]
  set clock    [[$inst findITerm CLK] getNet]
  set output   [[$inst findITerm QN] getNet]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$scan findITerm D]   connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN]  connect $output
  [$scan findITerm SE]  connect $scan_enable
  [$scan findITerm SI]  connect $output
  $scan setLocation {*}$location
  incr swapped
}

# ============================================================================
# Clock-gate test enables
# ============================================================================

# Synthesis tied the test enable of the gates that it inserted low. They are
# joined to test_mode, so that every register shifts and captures in the test
# modes, and the tie cells left without a load are removed.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq "NULL" || $net eq $test_mode} {
    continue
  }
  set driver_is_tie 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set driver_is_tie 1
    }
  }
  if {!$driver_is_tie} {
    continue
  }
  $enable disconnect
  $enable connect $test_mode
  incr joined
  if {[llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

puts "scan: $swapped flops replaced by SDFH, $joined clock-gate test enables joined to test_mode"
