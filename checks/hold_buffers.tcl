source [file join [file dirname [info script]] common.tcl]

# hold cells are found by name, since hold repair names every cell it adds
# holdN, and by the list that the clock tree step writes of the cells that
# its hold repair added
set hold_list $::env(CHECK_HOLD_LIST)
set listed [dict create]
if {[file isfile $hold_list]} {
  set file [open $hold_list]
  foreach name [split [read $file] "\n"] {
    if {$name ne ""} {
      dict set listed $name 1
    }
  }
  close $file
}

load_level fast func

set cell_area 0.0
set hold_cells {}
set by_name 0
set by_list 0
foreach entry [level_cells] {
  lassign $entry inst master area
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  set named [regexp {^hold\d+$} [lindex [split $name /] end]]
  set in_list [dict exists $listed $name]
  if {$named || $in_list} {
    lappend hold_cells [list $name $area]
    incr by_name $named
    incr by_list $in_list
  }
}

# endpoint group: the clocks or ports at the two ends of the worst hold path
# through the cell, and whether it ends on a scan input
proc end_name {object clock} {
  if {[get_property $object is_port]} {
    return "port [regsub {\[\d+\]$} [get_full_name $object] {}]"
  }
  if {$clock eq ""} {
    return unclocked
  }
  return [get_name $clock]
}

proc endpoint_group {cell} {
  set output [get_pins -of_objects [get_cells $cell] -filter "direction==output"]
  set worst ""
  foreach path [find_timing_paths -through $output -path_delay min] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    return "no timed path"
  }
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  set group "[end_name $start [get_property $worst startpoint_clock]] to [end_name $end [get_property $worst endpoint_clock]]"
  if {![get_property $end is_port] && [get_property [get_property $end liberty_port] name] eq "SI"} {
    append group ", scan"
  }
  return $group
}

set groups [dict create]
set hold_area 0.0
foreach entry $hold_cells {
  lassign $entry name area
  set group [endpoint_group $name]
  dict update groups $group found {
    if {![info exists found]} {
      set found {0 0.0}
    }
    lassign $found count sum
    set found [list [incr count] [expr {$sum + $area}]]
  }
  set hold_area [expr {$hold_area + $area}]
}

set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
judge "hold cell area" $share % max $::env(HOLD_BUFFER_PCT)
report_line [format "  %d hold cells, %.1f um2 of %.1f um2 of cells (%d by name, %d in the flow's list)" \
  [llength $hold_cells] $hold_area $cell_area $by_name $by_list]
report_line [format "  %-44s %7s %9s %7s" "endpoint group" cells um2 "% area"]
set rows {}
dict for {group found} $groups {
  lappend rows [list $group {*}$found]
}
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row group count area
  report_line [format "  %-44s %7d %9.1f %7.2f" $group $count $area [expr {100.0 * $area / $cell_area}]]
}

finish
