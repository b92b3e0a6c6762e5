source [file join [file dirname [info script]] common.tcl]

set views $level_dir/abstract
file mkdir $views
set view $::env(VIEW)

# the views are of the functional mode alone
unset -nocomplain ::env(SHIFT_SDC)

# the constraints leave out the driving cell of the inputs, which the model would count into every arc
set ::writing_views 1

# from the clock tree on, the model carries the partition's own clock latency
set source $::env(ABSTRACT_SOURCE)
if {$source ne "place"} {
  set ::clock_tree_built 1
}

if {$view eq "lef"} {
  load_stage $source {slow}
  # the top routes over the partition above its own layers only
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
} else {
  set corner [dict get {SS slow TT typical FF fast} $view]
  load_stage $source [list $corner]
  if {$source eq "final"} {
    read_spef $level_dir/final.spef
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -corner $corner -library_name ${level}_$view -cell_name $level $views/${level}_$view.lib
}
