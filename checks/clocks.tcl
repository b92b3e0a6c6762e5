source [file join [file dirname [info script]] common.tcl]

set corner $::env(CHECK_CORNER)
set tag [corner_name $corner]
load_level $corner func

foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [register_clock_pins $clock]
  if {[llength $pins] == 0} {
    continue
  }
  lassign [clock_figures $pins] latest earliest
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  set targets [clock_targets $name]
  if {[llength $targets] == 0} {
    report_line [format "%s %s at %s: insertion %.1f ps, skew %.1f ps over %d registers, no target" \
      $level $name $tag $insertion $skew [llength $pins]]
    continue
  }
  lassign $targets insertion_limit skew_limit
  judge "$name insertion at $tag" $insertion ps max $insertion_limit
  judge "$name skew at $tag" $skew ps max $skew_limit
  report_line [format "  %d registers, latest %s, earliest %s at %.1f ps" [llength $pins] \
    [get_full_name [lindex $latest 1]] [get_full_name [lindex $earliest 1]] [lindex $earliest 0]]
}

finish
