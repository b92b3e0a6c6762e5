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

# registers short of setup whose own outputs have the room take their clock
# later. on sign-off's reading the trunk's taps spread over 70 ps, and T36
# missed setup by 2.4 ps from engine 2's sequencer, on a late tap, into its
# requester, whose registers had over 70 ps on their own paths
set setup_margin 3.0
set late [open $level_dir/eco_hold_late.txt w]
set count 0
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
    -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set register [get_full_name [get_cells -of_objects $pin]]
  set clock [get_pins $register/CLK]
  set onward [find_timing_paths -path_delay max -from $clock -scenes {slow slow_shift} -sort_by_slack]
  if {[llength $onward] > 0 && [get_property [lindex $onward 0] slack] < $setup_room} {
    continue
  }
  puts $late [format "%s %.1f" $register [get_property $path slack]]
  incr count
}
close $late
puts "eco_hold: $count registers short of setup with room on their own paths"
