# ----------------------------------------------------------------------------
# tree_shape.tcl  Clock path of each gate, partition and register tree root
# ----------------------------------------------------------------------------

# A diagnostic of the top's tree (runs/thirteenth_pass.rst): for every clock
# gate, partition clock pin and register tree root, the cells from the clock
# port, the delay buffers among them, the arrival at SS with placement
# parasitics, and how many of its cells it shares with the path to the
# register tree root. Inputs: ODB_IN, ROOT_NET (the net at the clock port).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
set ::evpn_one_corner 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set root [$block findNet $::env(ROOT_NET)]
if {$root eq "NULL"} {
  error "tree_shape: no net $::env(ROOT_NET)"
}

# Breadth-first walk through buffers and inverters, recording each cell's
# parent, stopping at gates, partitions and registers
set parent [dict create]
set elements {}
set queue [list [list $root ""]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net driver
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      if {![string match fakeram* $name]} {
        dict set parent [$inst getName] $driver
        lappend elements [list block [$inst getName] "[$inst getName]/clk"]
      }
    } elseif {[string match ICG* $name]} {
      dict set parent [$inst getName] $driver
      lappend elements [list gate [$inst getName] "[$inst getName]/CLK"]
    } elseif {[string match BUF* $name] || [string match INV* $name] || [string match CLKBUF* $name]} {
      dict set parent [$inst getName] $driver
      if {[string match clkbuf_regs_0* [$inst getName]]} {
        lappend elements [list regs [$inst getName] "[$inst getName]/A"]
      }
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend queue [list [$out getNet] [$inst getName]]
      }
    }
  }
}

proc path_of {parent name} {
  set path {}
  set current [dict get $parent $name]
  while {$current ne ""} {
    set path [linsert $path 0 $current]
    set current [dict get $parent $current]
  }
  return $path
}

set register_paths {}
foreach element $elements {
  if {[lindex $element 0] eq "regs"} {
    lappend register_paths [path_of $parent [lindex $element 1]]
  }
}
if {[llength $register_paths] == 0} {
  error "tree_shape: no register tree root (clkbuf_regs_0*) under $::env(ROOT_NET)"
}

foreach element $elements {
  lassign $element kind name pin
  set path [path_of $parent $name]
  set delays [llength [lsearch -all -glob $path delaybuf_*]]
  set shared 0
  foreach register_path $register_paths {
    set common 0
    foreach a $path b $register_path {
      if {$a ne $b || $a eq ""} {
        break
      }
      incr common
    }
    if {$common > $shared} {
      set shared $common
    }
  }
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  lassign [[$block findInst $name] getLocation] x y
  puts [format "tree_shape: %-5s %-40s cells %3d delay %3d shared %3d arrival %7.1f at (%.1f, %.1f)" \
    $kind $name [llength $path] $delays $shared $arrival [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "tree_shape: [llength $elements] elements"
