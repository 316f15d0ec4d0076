foreach f $::env(FILES) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $f
  set b [[$db getChip] getBlock]
  set n 0; set maxk 0
  foreach i [$b getInsts] {
    if {![string match TIE* [[$i getMaster] getName]]} continue
    incr n
    foreach it [$i getITerms] { if {[$it isOutputSignal] && [$it getNet] ne "NULL"} { set k [llength [[$it getNet] getITerms]]; if {$k > $maxk} {set maxk $k} } }
  }
  puts "[file tail $f] ties $n max_iterms $maxk"
  odb::dbDatabase_destroy $db
}
