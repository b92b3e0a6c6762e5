source [file join [file dirname [info script]] common.tcl]

load_netlist typical

set flavors [dict create R 0 L 0 SL 0]
set cells [level_cells]
foreach entry $cells {
  if {[regexp {_(R|L|SL)$} [lindex $entry 1] found flavor]} {
    dict incr flavors $flavor
  }
}

set share [expr {[llength $cells] > 0 ? 100.0 * [dict get $flavors SL] / [llength $cells] : 0.0}]
judge "SLVT share" $share % max $::env(SLVT_PCT)
report_line [format "  %d cells: %d RVT, %d LVT, %d SLVT" [llength $cells] \
  [dict get $flavors R] [dict get $flavors L] [dict get $flavors SL]]

finish
