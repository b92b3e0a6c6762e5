source [file join [file dirname [info script]] common.tcl]

# register inputs and outputs with less than 40 ps of setup at SS on
# sign-off's own parasitics, which the hold ECO leaves alone. the corner is
# read alone, as sign-off reads it, so that the port budgets count from the
# mean clock arrival at SS
set ::clock_tree_built 1
load_stage eco {slow}
read_spef $::env(SIGNOFF_PARASITICS)/SS.spef

set setup_room 40.0
set found [dict create]
foreach scene {slow slow_shift} {
  foreach path [find_timing_paths -path_delay max -scenes $scene -slack_max $setup_room \
      -group_path_count 100000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
}
set worst [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1]
puts [format "eco_hold: on sign-off's wires, setup %.1f ps at SS, %d ends within %.0f ps" \
  [get_property [lindex $worst 0] slack] [dict size $found] $setup_room]

set list [open $level_dir/eco_hold_room.txt w]
dict for {name slack} $found {
  puts $list [format "%s %.1f" $name $slack]
}
close $list
