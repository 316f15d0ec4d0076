# Places where two different M5 to M6 via kinds of the supply grid stand at
# one location (the V5.S.1-2-3 markers of T8), on the database named by ODB:
#   ODB=... openroad -no_init -exit runs/scripts/diag/v5_pairs.tcl
read_db $::env(ODB)
set b [ord::get_db_block]
set seen [dict create]
set dups 0
foreach net {VDD VSS} {
  foreach sw [[$b findNet $net] getSWires] {
    foreach s [$sw getWires] {
      if {![$s isVia]} continue
      set v [$s getTechVia]; if {$v eq "NULL"} { set v [$s getBlockVia] }
      if {![string match via5_6* [$v getName]]} continue
      set key "[$s xMin],[$s yMin]"
      if {[dict exists $seen $key] && [dict get $seen $key] ne [$v getName]} { incr dups; if {$dups < 4} { puts "dup at $key [dict get $seen $key] [$v getName]" } }
      dict set seen $key [$v getName]
    }
  }
}
puts "V5 vias [dict size $seen], locations with two kinds: $dups"
