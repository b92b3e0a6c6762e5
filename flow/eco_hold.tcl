source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage eco {fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

lassign [split $routing_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed 1 -verbose 1]

# sign-off's own extraction of the ECO's layout. it reads the trunk's wide
# wires at the least width, so a tap's first delay cell on a long spine net
# switches later, and T35's hold at FF read 10.6 ps under the flow's; its
# worst ends went from one tap's registers to another's. the corner is read
# alone, as sign-off reads it, so that the port budgets count from the mean
# clock arrival at FF
read_spef $::env(SIGNOFF_PARASITICS)/FF.spef

# ends short of setup at SS, from the stage's first session
set no_room [dict create]
set list [open $level_dir/eco_hold_room.txt]
while {[gets $list line] >= 0} {
  dict set no_room [lindex $line 0] [lindex $line 1]
}
close $list

proc worst_slack {side scene} {
  set found [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1]
  return [get_property [lindex $found 0] slack]
}

# register inputs and outputs under the margin at FF in either mode
proc short_ends {margin} {
  set ends [dict create]
  foreach scene {fast fast_shift} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      dict set ends [get_full_name [get_property $path endpoint]] 1
    }
  }
  return [dict keys $ends]
}

# registers short of setup at SS take a buffer in front of their clock pin
# where hold into them at FF keeps the margin over the buffer's delay there,
# taken as 10 ps
set clock_delay_cell BUFx2_ASAP7_75t_SL
set clock_delay_fast 10.0
set late_registers {}
set list [open $level_dir/eco_hold_late.txt]
while {[gets $list line] >= 0} {
  lappend late_registers [lindex $line 0]
}
close $list

# hold at FF on sign-off's wires to 6 ps. each short end gets a delay cell
# in front of it where its setup at SS has 40 ps to give, about twice what
# the cell costs there
set hold_margin 6.0
set delay_cell HB1xp67_ASAP7_75t_L
set rounds 3
unset_dont_use [get_lib_cells $delay_cell]

puts [format "eco_hold: on sign-off's wires, hold %.1f ps at FF in func and %.1f ps in shift" \
  [worst_slack min fast] [worst_slack min fast_shift]]

remove_fillers
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
global_route -start_incremental
set clock_delays 0
foreach register $late_registers {
  set hold [find_timing_paths -path_delay min -to [get_pins $register/D] -scenes {fast fast_shift} -sort_by_slack]
  if {[llength $hold] > 0 && [get_property [lindex $hold 0] slack] < $hold_margin + $clock_delay_fast} {
    puts [format "eco_hold: clock of %s kept, with %.1f ps of hold at FF" $register [get_property [lindex $hold 0] slack]]
    continue
  }
  set inst [$block findInst $register]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $register/CLK] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name signoff_skew -net_name signoff_skew
  incr clock_delays
}
puts "eco_hold: $clock_delays registers take their clock later"
set added 0
set left_short {}
for {set round 1} {$round <= $rounds} {incr round} {
  set delays 0
  set left_short {}
  foreach name [short_ends $hold_margin] {
    if {[dict exists $no_room $name]} {
      lappend left_short $name
      continue
    }
    if {[llength [get_ports -quiet $name]] > 0} {
      # an output: the delay cell goes in front of the cell that drives it
      set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_ports $name]] -filter "direction == output"] 0]
      set cell [get_cells -of_objects $driver]
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    } else {
      set pin [get_pins $name]
      set cell [get_cells -of_objects $pin]
    }
    set inst [$block findInst [get_full_name $cell]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name signoff_hold -net_name signoff_hold
    incr delays
  }
  incr added $delays
  puts [format "eco_hold: round %d, %d delay cells, hold %.1f ps at FF in func and %.1f ps in shift" \
    $round $delays [worst_slack min fast] [worst_slack min fast_shift]]
  if {$delays == 0} {
    break
  }
}
foreach name $left_short {
  puts "eco_hold: short end left, with [dict get $no_room $name] ps of setup at SS: $name"
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
filler_placement $filler_cells
global_connect
puts "eco_hold: $added delay cells"

# the router goes on from its own wires, then the nets still named lose
# their wires and are routed anew
proc report_nets {file} {
  set nets {}
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {![regexp {srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && [lsearch -exact {VDD VSS} $name] < 0} {
        dict set nets $name 1
      }
    }
  }
  close $report
  return [dict keys $nets]
}

detailed_route {*}$route_options -output_drc $report_dir/eco_hold_drc_1.rpt
detailed_route -check_only -output_drc $report_dir/eco_hold_drc_check_1.rpt
set names [report_nets $report_dir/eco_hold_drc_check_1.rpt]
if {[llength $names] > 0} {
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco_hold: wires of [llength $names] nets taken up"
  detailed_route {*}$route_options -output_drc $report_dir/eco_hold_drc_2.rpt
}
detailed_route -check_only -output_drc $report_dir/eco_hold_drc_final.rpt
set left 0
set report [open $report_dir/eco_hold_drc_final.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr left
  }
}
close $report
puts "eco_hold: $left violations left"
puts "eco_hold: [check_antennas -report_file $report_dir/eco_hold_antenna.rpt] antenna violations"

save_stage eco_hold
