# ----------------------------------------------------------------------------
# layout_print.tcl  Print of one layout's cells, to tie named ECO edits to it
# ----------------------------------------------------------------------------

# A routed ECO that names cells (a trunk driver, a buffer taken out, a
# resize) was chosen on one layout. The tools name cells by counters, so a
# layout built again from synthesis can carry the same name on another cell.
# The print is the SHA-256 of the sorted lines 'instance master' of every
# cell but fill, tap and decap cells, so that a database before and after
# fill gives the same print. Sourced by flow/lib/eco_clock.tcl; run alone
# (openroad -exit, with ODB set) it prints 'layout_print: SHA' for the
# ECO rounds of run T10 (runs/scripts/t10_rounds/eco_round.sh).

namespace eval layout_print {}

proc layout_print::of_block {block} {
  set lines {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
    lappend lines "[$inst getName] $master"
  }
  if {![llength $lines]} { error "layout_print: no cells in the block" }
  set path [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] layout_print.[pid].txt]
  set file [open $path w]
  puts $file [join [lsort $lines] \n]
  close $file
  set sum [lindex [exec sha256sum $path] 0]
  file delete $path
  if {![regexp {^[0-9a-f]{64}$} $sum]} { error "layout_print: no digest for $path" }
  return $sum
}

if {[info exists ::env(LAYOUT_PRINT_ODB)]} {
  read_db $::env(LAYOUT_PRINT_ODB)
  puts "layout_print: [layout_print::of_block [ord::get_db_block]]"
}
