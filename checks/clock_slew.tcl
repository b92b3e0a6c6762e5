source [file join [file dirname [info script]] common.tcl]

# clock path limits as the constraints set them. the command is wrapped while
# they are read, since the timer keeps the limit but gives no way to read it back
set clock_path_limits {}
rename set_max_transition constraints_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_path_limits $args
  }
  uplevel 1 [list constraints_set_max_transition {*}$args]
}

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set tag [corner_name $corner]
load_level $corner $mode

# the value is the first word that is no option, the clocks the last
set limits [dict create]
foreach entry $clock_path_limits {
  set words [lsearch -all -inline -not -regexp $entry {^-[a-z]}]
  set value [lindex $words 0]
  foreach clock [lindex $words end] {
    set name [get_name $clock]
    if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
      dict set limits $name $value
    }
  }
}

# pins of a clock's tree from its source through buffers, inverters and gates
# to the clock pins of registers and macros
proc tree_pins {clock} {
  set found {}
  set queue {}
  foreach source [get_property $clock sources] {
    lappend found $source
    lappend queue [get_nets -quiet -of_objects $source]
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      lappend found $pin
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
        continue
      }
      if {[is_macro $cell]} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        lappend found $output
        lappend queue [get_nets -quiet -of_objects $output]
      }
    }
  }
  return $found
}

set worst [dict create]
set over [dict create]
set count [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [tree_pins $clock] {
    set slew [get_property $pin slew_max]
    dict incr count $name
    if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slew $pin]
    }
    if {[dict exists $limits $name] && $slew > [dict get $limits $name]} {
      dict incr over $name
    }
  }
}

foreach name [lsort [dict keys $count]] {
  lassign [dict get $worst $name] slew pin
  set figure "$name clock path slew at $tag in $mode"
  if {[dict exists $limits $name]} {
    judge $figure $slew ps max [dict get $limits $name]
    report_line [format "  %d pins, %d over the limit, worst %s" [dict get $count $name] \
      [expr {[dict exists $over $name] ? [dict get $over $name] : 0}] [get_full_name $pin]]
  } else {
    report_line [format "%s %s: %.1f ps at %s over %d pins, the constraints set no clock path limit: N/A" \
      $level $figure $slew [get_full_name $pin] [dict get $count $name]]
  }
}
foreach name [dict keys $limits] {
  if {![dict exists $count $name]} {
    fail "$name clock path slew at $tag in $mode" "the clock reaches no pin"
  }
}

finish
