source [file join [file dirname [info script]] common.tcl]

load_stage place
hook repair_start
estimate_parasitics -placement
set block [ord::get_db_block]

# sram clock gates off the tree
# each gate is hung on the built tree further up than its registers, so the
# sram clock leads them, and the tree builder must not balance it with them
set sram_gates {}
if {$sram_gate_pattern ne ""} {
  foreach inst [$block getInsts] {
    if {[regexp $sram_gate_pattern [$inst getName]]} {
      [$inst findITerm CLK] disconnect
      lappend sram_gates $inst
    }
  }
  puts "cts: [llength $sram_gates] sram clock gates taken off the tree"
}

# tree
set tree_masters [get_lib_cells $tree_cells]
unset_dont_use $tree_masters
set tree_options [list -buf_list $tree_cells -root_buf $tree_root_cell -sink_clustering_size $tree_cluster_size]
if {![hook clock_tree_synthesis {*}$tree_options]} {
  clock_tree_synthesis {*}$tree_options
}

# a clock of a few sinks gets no tree, so one buffer at its port stands in
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set net [$block findNet [get_name $port]]
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $tree_cells} {
        set buffered 1
      }
    }
    if {!$buffered} {
      # halfway to the first sink, which keeps it in the gap above a partition
      set name [get_name $port]
      set port_box [[$block findBTerm $name] getBBox]
      lassign [[lindex [$net getITerms] 0] getAvgXY] found sink_x sink_y
      set dbu [$block getDbUnitsPerMicron]
      set x [expr {([$port_box xMin] + [$port_box xMax] + 2 * $sink_x) / 4.0 / $dbu}]
      set y [expr {([$port_box yMin] + [$port_box yMax] + 2 * $sink_y) / 4.0 / $dbu}]
      insert_buffer -net $name -buffer_cell $tree_root_cell -location [list $x $y] \
        -buffer_name ${name}_root -net_name ${name}_root
      puts "cts: $name had no tree, buffered at its port"
    }
  }
}
restrict_cells

set ::clock_tree_built 1
read_constraints
hook repair_start
estimate_parasitics -placement

# sram clocks back on the tree
# each sram gets a buffer of its own beside its two gates, fed from the
# ungated tree above its nearest interface register. the first pick goes by a
# nominal delay of gate and buffer, then the tap moves up or down until the
# lead at FF fits
proc interface_registers {ram} {
  global sram_cell
  set cells {}
  foreach pin [get_fanin -to [get_pins "$ram/waddr_in* $ram/wdata_in* $ram/raddr_in*"] -startpoints_only] {
    lappend cells [get_cells -quiet -of_objects $pin]
  }
  foreach pin [get_fanout -from [get_pins $ram/rdata_out*] -endpoints_only] {
    lappend cells [get_cells -quiet -of_objects $pin]
  }
  set clock_pins {}
  foreach cell [lsort -unique [concat {*}$cells]] {
    if {[get_property $cell ref_name] eq $sram_cell} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  return $clock_pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# tree nets above a register up to the first gate, leaf first. the port net is
# left out, because only the input driver drives its long wire
proc ungated_tree_nets {clock_pin} {
  global tree_cells
  set found {}
  set net [get_nets -of_objects $clock_pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      return $found
    }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell ref_name] in $tree_cells} {
      lappend found [list $net [get_property $driver arrival_min_rise]]
    } else {
      set found {}
    }
    set input [get_pins -of_objects $cell -filter "direction==input"]
    set net [get_nets -of_objects [lindex $input 0]]
  }
}

proc sram_lead {gate registers} {
  set ram_pin [get_pins -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] -filter "direction==input"]
  set arrival [get_property $ram_pin arrival_min_rise]
  return [expr {[mean_arrival $registers] - $arrival}]
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

set ram_gates [dict create]
foreach inst $sram_gates {
  set gate [$inst getName]
  set ram [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] -filter "direction==input"]]
  dict lappend ram_gates [get_name $ram] $inst
}
set dbu [$block getDbUnitsPerMicron]
set sram_joined {}
set sram_taps {}
dict for {ram gates} $ram_gates {
  # each gate goes beside the sram pin that it drives, so its edge stays sharp
  set ram_inst [$block findInst $ram]
  foreach inst $gates {
    set ram_pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/GCLK]] -filter "direction==input"]
    lassign [[$ram_inst findITerm [get_property $ram_pin lib_pin_name]] getAvgXY] found pin_x pin_y
    $inst setLocation $pin_x $pin_y
  }
  lassign [[lindex $gates 0] getLocation] gate_x gate_y
  set registers [interface_registers $ram]
  set nearest [lindex $registers 0]
  foreach pin $registers {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[distance $inst $gate_x $gate_y] < [distance [$block findInst [get_full_name [get_cells -of_objects $nearest]]] $gate_x $gate_y]} {
      set nearest $pin
    }
  }
  # taps far from the gates would load the trunk with their wire
  set candidates {}
  foreach entry [ungated_tree_nets $nearest] {
    set driver [[$block findNet [get_name [lindex $entry 0]]] getFirstOutput]
    if {[llength $candidates] == 0 || [distance [$driver getInst] $gate_x $gate_y] <= $sram_tap_reach * $dbu} {
      lappend candidates $entry
    }
  }
  if {[llength $candidates] == 0} {
    puts "cts: $ram has no ungated tree net above its registers, left unclocked"
    continue
  }
  set target [expr {[mean_arrival $registers] - $sram_clock_lead - $sram_gate_delay}]
  set best 0
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    set arrival [lindex $candidates $index 1]
    if {abs($arrival - $target) < abs([lindex $candidates $best 1] - $target)} {
      set best $index
    }
  }
  set net [$block findNet [get_name [lindex $candidates $best 0]]]
  set load_pins {}
  foreach inst $gates {
    [$inst findITerm CLK] connect $net
    lappend load_pins [get_pins [$inst getName]/CLK]
    lappend sram_joined [list [$inst getName] $registers]
  }
  insert_buffer -buffer_cell $sram_buffer_cell -load_pins $load_pins \
    -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]] \
    -buffer_name sram_clock -net_name sram_clock
  set buffer [[[[lindex $gates 0] findITerm CLK] getNet] getFirstOutput]
  lappend sram_taps [list [$buffer getInst] $candidates $best $gates $registers]
}

# move each tap until the clocks of both gates lead by the window
if {[llength $sram_taps] > 0} {
  estimate_parasitics -placement
  set moved 1
  for {set round 0} {$round < 6 && $moved} {incr round} {
    set moved 0
    set index 0
    foreach entry $sram_taps {
      lassign $entry buffer candidates best gates registers
      set leads [lmap gate $gates {sram_lead [$gate getName] $registers}]
      set step 0
      if {[tcl::mathfunc::min {*}$leads] < $sram_lead_min && $best + 1 < [llength $candidates]} {
        set step 1
      } elseif {[tcl::mathfunc::max {*}$leads] > $sram_lead_max && $best > 0} {
        set step -1
      }
      if {$step != 0} {
        incr best $step
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [$block findNet [get_name [lindex $candidates $best 0]]]
        lset sram_taps $index 2 $best
        set moved 1
      }
      incr index
    }
    estimate_parasitics -placement
  }
  # repairs would otherwise resize or remove these buffers
  foreach entry $sram_taps {
    set_dont_touch [get_cells [[lindex $entry 0] getName]]
  }
}

# latest register clock edge at SS and spread of the edges at SS and FF,
# each reading under one derate, so the spread is the tree's own skew. a block
# answers for all its clock pins under every clock, so blocks are left out
# here and the clock pins of the partitions are listed apart
proc report_tree {stage} {
  set blocks {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend blocks [$master getName]
      }
    }
  }
  foreach clock [all_clocks] {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ni $blocks} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    set late [lmap pin $pins {get_property $pin arrival_max_rise}]
    set early [lmap pin $pins {get_property $pin arrival_min_rise}]
    set late_max [tcl::mathfunc::max {*}$late]
    set early_max [tcl::mathfunc::max {*}$early]
    puts [format "%s: %s insertion %.1f ps at SS, skew %.1f ps at SS, %.1f ps at FF (%d sinks)" \
      $stage [get_name $clock] $late_max [expr {$late_max - [tcl::mathfunc::min {*}$late]}] \
      [expr {$early_max - [tcl::mathfunc::min {*}$early]}] [llength $pins]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $blocks || ([info exists ::sram_cell] && $master eq $::sram_cell)} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival < 1e6} {
        puts [format "%s: block clock pin %s at %.1f ps at SS, %.1f ps at FF" $stage [get_full_name $pin] \
          $arrival [get_property $pin arrival_min_rise]]
      }
    }
  }
}

report_tree cts_tree
report_corner_slack cts_tree

# slew, load and the scan_en tree
if {![hook repair_design]} {
  repair_design
}

# setup, slvt held back for what lvt cannot close
set fastest [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $fastest
repair_timing -setup
unset_dont_use $fastest
repair_timing -setup
set_dont_use $fastest
report_corner_slack cts_setup

# hold at both corners, counted by the cells it adds
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $fastest
detailed_placement
check_placement

set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "cts: hold buffers %d, %.1f um2, %.2f%% of %.0f um2 of cells" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]

# results
estimate_parasitics -placement
report_design_area
report_tree cts
report_corner_slack cts
report_wns -digits 1
report_tns -digits 1
file delete $report_dir/cts_latency.txt $report_dir/cts_skew.txt
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner {slow fast} {
    report_clock_latency -clocks $name -scenes $corner -include_internal_latency -digits 1 >> $report_dir/cts_latency.txt
    report_clock_skew -clocks $name -scenes $corner -digits 1 >> $report_dir/cts_skew.txt
  }
}
report_clock_skew -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $report_dir/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_limits.txt
report_cts -out_file $report_dir/cts_tree.txt
foreach entry $sram_joined {
  lassign $entry gate registers
  set ram_pin [get_pins -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] -filter "direction==input"]
  set arrival [get_property $ram_pin arrival_min_rise]
  set leads [lmap pin $registers {expr {[get_property $pin arrival_min_rise] - $arrival}}]
  puts [format "cts: sram clock %s leads its %d registers by %.1f to %.1f ps at FF, %.1f on average" \
    [get_full_name $ram_pin] [llength $registers] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] \
    [sram_lead $gate $registers]]
}

save_stage cts
