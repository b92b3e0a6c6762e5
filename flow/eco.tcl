source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage route
set block [ord::get_db_block]

lassign [split $routing_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed 1 -verbose 1]

# nets that a router report names, supplies left as the grid drew them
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

# nets and box of each violation in a router report, as a flat list
proc report_markers {file} {
  set markers {}
  set names {}
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[regexp {srcs:(.*)$} $line -> sources]} {
      set names {}
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && [lsearch -exact {VDD VSS} $name] < 0} {
          lappend names $name
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend markers $names [list $x0 $y0 $x1 $y1]
    }
  }
  close $report
  return $markers
}

proc violation_count {file} {
  set count 0
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $report
  return $count
}

# setup at SS on extracted wires. the logic cells of each path within the
# margin take their slvt twin, which has the same footprint and pins, so no
# wire moves. the margin covers flat timing, whose port budgets count from an
# earlier register than the level's (15 ps on a line output of T25). a round
# that leaves hold at FF negative and worse is undone
set setup_margin 20.0
set swap_rounds 3

proc worst_slack {side scene} {
  set found [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1]
  return [get_property [lindex $found 0] slack]
}

# logic cells only: no register, gate, delay cell or clock tree cell
proc slvt_twin {cell} {
  if {[regexp {clkbuf|clkload|_trunk_} [get_full_name $cell]]} {
    return ""
  }
  if {![regexp {^(.+)_ASAP7_75t_[RL]$} [get_property $cell ref_name] -> base]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP|TIE|HB)} $base]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
}

proc extract_level {} {
  global platform_dir level_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $level_dir/eco.spef
  read_spef $level_dir/eco.spef
}
extract_level

# trunk taps evened out on extracted wires
# the trunk is balanced on placement estimates, and routing left T31's taps
# west of the centre up to 68 ps after those beside it. each early tap gets
# delay cells in front of it, so that its first register comes within the
# skew goal of the level's last one, while its own last register stays short
# of that one
if {[info exists trunk_clock]} {
  source [file join [file dirname [info script]] clock_trunk.tcl]
  set tap_skew_goal 45.0
  set tap_step 13.0

  set tap_ranges [dict create]
  foreach inst [$block getInsts] {
    if {![regexp "^${trunk_clock}_trunk_tap\\d+\$" [$inst getName]]} {
      continue
    }
    set arrivals [lmap pin [trunk_registers [[$inst findITerm Y] getNet]] {get_property $pin arrival_max_rise}]
    if {[llength $arrivals] == 0} {
      continue
    }
    dict set tap_ranges [$inst getName] [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  set latest [tcl::mathfunc::max {*}[lmap {name range} $tap_ranges {lindex $range 1}]]
  set earliest [tcl::mathfunc::min {*}[lmap {name range} $tap_ranges {lindex $range 0}]]
  puts [format "eco: trunk taps' registers %.1f to %.1f ps at SS" $earliest $latest]

  # only the new cells move
  remove_fillers
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  global_route -start_incremental
  set added 0
  set moved_nets {}
  dict for {tap range} $tap_ranges {
    lassign $range first last
    set wanted [expr {int(ceil(($latest - $tap_skew_goal - $first) / $tap_step))}]
    set room [expr {int(floor(($latest - $last) / $tap_step))}]
    set count [expr {max(0, min($wanted, $room))}]
    if {$count == 0} {
      continue
    }
    # the cells go in below the first cell of the tap's chain, so that the
    # sram branches that hang on the chain keep their lead over the tap's
    # registers. in front of the tap itself they cost T33's column writes
    # into the srams 16 ps of setup. the trunk stays out of the repairs, so
    # its cells and nets are freed for the insertion alone
    set head $tap
    while {1} {
      set driver [[[[$block findInst $head] findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![regexp "^${tap}_delay\\d+\$" [[$driver getInst] getName]]} {
        break
      }
      set head [[$driver getInst] getName]
    }
    set before [llength $trunk_cells]
    if {$head eq $tap} {
      set input_net [[[$block findInst $tap] findITerm A] getNet]
      lappend moved_nets $input_net
      unset_dont_touch [get_cells $tap]
      unset_dont_touch [get_nets [$input_net getName]]
      trunk_delay $tap $count
      set_dont_touch [get_nets [$input_net getName]]
    } else {
      set head_net [[[$block findInst $head] findITerm Y] getNet]
      lassign [[$block findInst $head] getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set head_net [[[$block findInst $head] findITerm Y] getNet]
        lappend moved_nets $head_net
        unset_dont_touch [get_nets [$head_net getName]]
        # the loads, chain cells and sram branch buffers, are all held by the
        # tree stage
        set loads {}
        set load_cells {}
        foreach iterm [$head_net getITerms] {
          if {[$iterm isInputSignal]} {
            set name [[$iterm getInst] getName]
            lappend loads [get_pins "$name/[[$iterm getMTerm] getName]"]
            lappend load_cells $name
            unset_dont_touch [get_cells $name]
          }
        }
        set cell [insert_buffer -buffer_cell $trunk_delay_cell -load_pins $loads \
          -location [list [trunk_um $x] [trunk_um $y]] -buffer_name ${tap}_delay -net_name ${tap}_delay]
        lappend trunk_cells [get_full_name $cell]
        set_dont_touch [get_nets [$head_net getName]]
        foreach name $load_cells {
          set_dont_touch [get_cells $name]
        }
      }
    }
    foreach name [concat [lrange $trunk_cells $before end] $tap] {
      set_dont_touch [get_cells $name]
      set_dont_touch [get_nets -of_objects [get_pins $name/Y]]
    }
    incr added $count
    puts [format "eco: %s, registers %.1f to %.1f ps, %d delay cells" $tap $first $last $count]
  }
  # a delay cell's short net takes the wide rule of the trunk net that it was
  # inserted on, and the router's wide jogs beside such pins broke the M6
  # rules in T31's ECO. only the long wires keep the rule
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "${trunk_clock}_trunk_wide"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {_delay\d+$} [[$driver getInst] getName]]} {
      $net setNonDefaultRule NULL
      lappend moved_nets $net
    }
  }
  puts "eco: [llength $moved_nets] trunk nets routed again"

  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  foreach net $moved_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_options -output_drc $report_dir/eco_drc_taps.rpt
  puts "eco: $added delay cells at the trunk's taps"

  # setup and hold of the moved registers on the new wires. sign-off read
  # T33's hold at FF 3.9 ps under the flow's reading, so this repair aims at
  # 8 ps there
  set hold_margin 8.0
  extract_level
  if {![hook repair_routed]} {
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
  }
  filler_placement $filler_cells
  global_connect
  extract_level
}

puts [format "eco: before the swap, setup %.1f ps at SS, hold %.1f ps at FF" [worst_slack max slow] [worst_slack min fast]]
set swapped 0
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set close [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
    -group_path_count 100000 -endpoint_path_count 1]
  set hold_before [worst_slack min fast]
  set changes [dict create]
  foreach path $close {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $changes $name]} {
        continue
      }
      set twin [slvt_twin $cell]
      if {$twin ne ""} {
        dict set changes $name [get_property $cell ref_name]
        replace_cell $cell $twin
      }
    }
  }
  set hold_after [worst_slack min fast]
  if {$hold_after < 0 && $hold_after < $hold_before} {
    dict for {name master} $changes {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
    puts [format "eco: round %d undone, hold at FF %.1f ps" $round $hold_after]
    break
  }
  incr swapped [dict size $changes]
  puts [format "eco: round %d, %d paths within %.0f ps, %d cells to slvt, setup %.1f ps at SS, hold %.1f ps at FF" \
    $round [llength $close] $setup_margin [dict size $changes] [worst_slack max slow] $hold_after]
  if {[dict size $changes] == 0} {
    break
  }
}
puts "eco: $swapped cells to slvt"

# scan inputs held to 16 ps at FF
# sign-off reads the trunk's wide wires at the least width, which moved T31's
# taps' registers at FF by up to 15 ps against each other, and its hold
# misses were on scan inputs, whose paths from the neighbouring register
# have setup to spare. a repair of every end to that margin cost T33 setup,
# so each scan input short of it gets delay cells in front of it instead
set scan_hold_margin 16.0
set scan_delay_cell HB1xp67_ASAP7_75t_L
set scan_rounds 3
unset_dont_use [get_lib_cells $scan_delay_cell]

proc short_scan_inputs {margin} {
  set pins [dict create]
  foreach scene {fast fast_shift} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "SI"} {
        continue
      }
      dict set pins [get_full_name $pin] 1
    }
  }
  return [dict keys $pins]
}

remove_fillers
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
global_route -start_incremental
set scan_delays 0
for {set round 1} {$round <= $scan_rounds} {incr round} {
  set short [short_scan_inputs $scan_hold_margin]
  if {[llength $short] == 0} {
    break
  }
  foreach name $short {
    set pin [get_pins $name]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $scan_delay_cell -load_pins $pin \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name scan_hold -net_name scan_hold
  }
  incr scan_delays [llength $short]
  puts [format "eco: scan round %d, %d scan inputs under %.0f ps, hold %.1f ps at FF" \
    $round [llength $short] $scan_hold_margin [worst_slack min fast]]
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
filler_placement $filler_cells
global_connect
puts "eco: $scan_delays delay cells at scan inputs"

# round 1: the router goes on from its own wires
detailed_route {*}$route_options -output_drc $report_dir/eco_drc_1.rpt
detailed_route -check_only -output_drc $report_dir/eco_drc_check_1.rpt
set left [violation_count $report_dir/eco_drc_check_1.rpt]
puts "eco: $left violations after round 1"

# round 2: the nets still named lose their wires and are routed anew
if {$left > 0} {
  set names [report_nets $report_dir/eco_drc_check_1.rpt]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name of the router's report is not in the layout"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: wires of [llength $names] nets taken up"
  detailed_route {*}$route_options -output_drc $report_dir/eco_drc_2.rpt
  detailed_route -check_only -output_drc $report_dir/eco_drc_check_2.rpt
  set left [violation_count $report_dir/eco_drc_check_2.rpt]
  puts "eco: $left violations after round 2"
}

# round 3: the cells of the named nets beside each marker move 2 um west,
# and their nets are routed anew. T35's top kept a spacing fault on M6,
# where a wide trunk wire jogs beside a delay cell's pin, through both
# rounds, and routed clean once the cell had moved
if {$left > 0} {
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  remove_fillers
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  global_route -start_incremental
  set moved [dict create]
  foreach {names box} [report_markers $report_dir/eco_drc_check_2.rpt] {
    lassign [lmap value $box {expr {round($value * [$block getDbUnitsPerMicron])}}] x0 y0 x1 y1
    foreach name $names {
      foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        set cell [$inst getBBox]
        if {[[$inst getMaster] isBlock] || [dict exists $moved [$inst getName]]
            || [$cell xMax] < $x0 - $reach || [$cell xMin] > $x1 + $reach
            || [$cell yMax] < $y0 - $reach || [$cell yMin] > $y1 + $reach} {
          continue
        }
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - $reach}] $y
        dict set moved [$inst getName] $inst
      }
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  dict for {name inst} $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
  puts "eco: [dict size $moved] cells beside the markers moved: [dict keys $moved]"
  detailed_route {*}$route_options -output_drc $report_dir/eco_drc_3.rpt
  filler_placement $filler_cells
  global_connect
}

detailed_route -check_only -output_drc $report_dir/eco_drc_final.rpt
puts "eco: [violation_count $report_dir/eco_drc_final.rpt] violations left"
puts "eco: [check_antennas -report_file $report_dir/eco_antenna.rpt] antenna violations"

save_stage eco
