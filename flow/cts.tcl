source [file join [file dirname [info script]] common.tcl]

load_stage place
hook repair_start
estimate_parasitics -placement
set block [ord::get_db_block]

# gates with an edge slower than the limit at SS go up a size, until none is
proc size_gates {gates} {
  global gate_sizes gate_slew_limit
  if {![info exists gate_sizes]} {
    return 0
  }
  unset_dont_use [get_lib_cells $gate_sizes]
  set resized 0
  for {set round 1} {$round < [llength $gate_sizes]} {incr round} {
    estimate_parasitics -placement
    set slow {}
    foreach gate $gates {
      set size [lsearch $gate_sizes [[$gate getMaster] getName]]
      set slew [get_property [get_pins [$gate getName]/GCLK] slew_max_rise]
      if {$size >= 0 && $size + 1 < [llength $gate_sizes] && $slew > $gate_slew_limit} {
        lappend slow [list [$gate getName] [lindex $gate_sizes [expr {$size + 1}]]]
      }
    }
    foreach entry $slow {
      replace_cell {*}$entry
    }
    incr resized [llength $slow]
    if {[llength $slow] == 0} {
      break
    }
  }
  restrict_cells
  puts "cts: $resized clock gates sized up"
  return $resized
}

# the global cell derates of the constraints, early and late
proc cell_derates {} {
  set handle [open $::env(SDC)]
  set text [read $handle]
  close $handle
  set derates {1.0 1.0}
  foreach {line kind value} [regexp -all -inline -line {^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$} $text] {
    lset derates [expr {$kind eq "late"}] $value
  }
  return $derates
}

# delay from a block's clock pin to its earliest and latest register, from the
# liberty view of the corner at the slew at the pin
proc block_latency {master pin corner slew} {
  global macro_libs
  foreach file [dict get $macro_libs $corner] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp "cell *\\(\"?$master\"?\\)" $text]} {
      continue
    }
    set result {}
    regexp -indices "pin *\\(\"?$pin\"?\\)" $text start
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      regexp -start [lindex $start 1] -indices "timing_type *: *$kind" $text place
      regexp -start [lindex $place 1] {cell_rise *\(\s*"?([^")]*)"?\s*\)\s*\{\s*values *\(\s*"([^"]*)"} $text -> template values
      regexp "lu_table_template *\\(\"?$template\"?\\) *\\{\[^\\}\]*index_1 *\\(\\s*\"(\[^\"\]*)\"" $text -> index
      set index [split [string map {" " ""} $index] ,]
      set values [split [string map {" " ""} $values] ,]
      set step 1
      while {$step < [llength $index] - 1 && $slew > [lindex $index $step]} {
        incr step
      }
      set low [lindex $index [expr {$step - 1}]]
      set share [expr {double($slew - $low) / ([lindex $index $step] - $low)}]
      set before [lindex $values [expr {$step - 1}]]
      lappend result [expr {$before + $share * ([lindex $values $step] - $before)}]
    }
    return $result
  }
  error "no liberty view of $master at $corner"
}

# earliest and latest register inside a block, late at SS and early at FF, as
# flat timing would derate them
proc block_register_arrivals {pin} {
  lassign [cell_derates] early_derate late_derate
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set late_range [lmap delay [block_latency $master $name slow [get_property $pin slew_max_rise]] {
    expr {$late + $late_derate * $delay}
  }]
  set early_range [lmap delay [block_latency $master $name fast [get_property $pin slew_min_rise]] {
    expr {$early + $early_derate * $delay}
  }]
  return [list $late_range $early_range]
}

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

# own trunk
# where the level names a trunk clock, its trunk is built by script and the
# tree builder builds only below its taps. the other clocks with registers of
# the level get their trees from their ports
set tree_options [list -buf_list $tree_cells -root_buf $tree_root_cell -sink_clustering_size $tree_cluster_size]
set trunk_cells {}
if {[info exists trunk_clock]} {
  source [file join [file dirname [info script]] clock_trunk.tcl]
  set clock_nets [trunk_build]
  detailed_placement
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set own 0
      foreach iterm [[$block findNet [get_name $port]] getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
          set own 1
        }
      }
      if {$own && [get_name $port] ne $trunk_clock} {
        lappend clock_nets [get_name $port]
      }
    }
  }
  lappend tree_options -clk_nets $clock_nets
}

# tree
set tree_masters [get_lib_cells $tree_cells]
unset_dont_use $tree_masters
proc build_tree {} {
  global tree_options
  if {![hook clock_tree_synthesis {*}$tree_options]} {
    clock_tree_synthesis {*}$tree_options
  }
}
build_tree

# the tree builder builds nothing behind a gate on a tap net, so a gate with a
# slow edge is sized up, and the tree is built again for its new delay
if {[info exists trunk_clock]} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $sram_gates} {
      lappend gates $inst
    }
  }
  if {[size_gates $gates] > 0} {
    build_tree
  }
}

# a clock of a few sinks gets no tree, so one buffer at its port stands in.
# a port that feeds only block pins beside it is left to the driver outside,
# which sees no more than the pins and a short wire
set dbu [$block getDbUnitsPerMicron]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_name $port]
    set net [$block findNet $name]
    set port_box [[$block findBTerm $name] getBBox]
    set x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
    set buffered 0
    set beside 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $tree_cells || [$inst getName] in $trunk_cells} {
        set buffered 1
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set reach [expr {abs($pin_x / double($dbu) - $x) + abs($pin_y / double($dbu) - $y)}]
      if {![[$inst getMaster] isBlock] || $reach > $unbuffered_reach} {
        set beside 0
      }
    }
    if {$buffered} {
      continue
    }
    if {$beside} {
      puts "cts: $name feeds only block pins beside its port, left unbuffered"
      continue
    }
    # beside the port, so that the weak driver outside drives a short wire
    # and the buffer the long one
    set buffer [insert_buffer -net $name -buffer_cell $tree_root_cell -location [list $x $y] \
      -buffer_name ${name}_root -net_name ${name}_root]
    # with no rows above a partition the buffer may stand below it, so its
    # wires take the trunk's layers where the level has them
    if {[info exists trunk_layers]} {
      hook clock_layers $trunk_layers [get_nets -of_objects [get_pins -of_objects $buffer]]
    }
    puts "cts: $name had no tree, buffered at its port"
  }
}
restrict_cells

set ::clock_tree_built 1
read_constraints
hook repair_start
estimate_parasitics -placement

# the trunk's taps and feeds are evened out before the sram clocks look for
# their lead, and again once the sram branches load the taps' nets
if {[info exists trunk_clock]} {
  trunk_report cts_leaves
  trunk_balance
}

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

# tree nets above a register up to the first gate or the trunk's tap, leaf
# first. the port net is left out, because only the input driver drives its
# long wire
proc ungated_tree_nets {clock_pin} {
  global tree_cells trunk_cells
  set found {}
  set net [get_nets -of_objects $clock_pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      return $found
    }
    set cell [get_cells -of_objects $driver]
    if {[get_full_name $cell] in $trunk_cells} {
      # a tap and its delay cells serve one region alone, while an sram branch
      # on the shared trunk would move every tap after it
      if {![regexp {_trunk_tap\d+(_delay\d+)?$} [get_full_name $cell]]} {
        return $found
      }
      lappend found [list $net [get_property $driver arrival_min_rise]]
    } elseif {[get_property $cell ref_name] in $tree_cells} {
      lappend found [list $net [get_property $driver arrival_min_rise]]
    } else {
      set found {}
    }
    set input [get_pins -of_objects $cell -filter "direction==input"]
    set net [get_nets -of_objects [lindex $input 0]]
  }
}

# lead of an sram clock over each of its registers, early at FF or late at SS
proc sram_leads {gate registers corner} {
  set property [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
  set ram_pin [get_pins -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] -filter "direction==input"]
  set arrival [get_property $ram_pin $property]
  return [lmap pin $registers {expr {[get_property $pin $property] - $arrival}}]
}

# the trunk's tap above a register, if the level has a trunk
proc register_tap {clock_pin} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name [get_cells -of_objects $clock_pin]]]
  set net [[$inst findITerm [get_property $clock_pin lib_pin_name]] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[regexp {_trunk_tap\d+$} [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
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

# the gates drive the sram's clock pins, which are heavy
size_gates $sram_gates

# move each tap until the clocks of both gates lead by the window at both corners
if {[llength $sram_taps] > 0} {
  estimate_parasitics -placement
  set moved 1
  for {set round 0} {$round < 6 && $moved} {incr round} {
    set moved 0
    set delayed {}
    set index 0
    foreach entry $sram_taps {
      lassign $entry buffer candidates best gates registers
      set leads {}
      foreach gate $gates {
        foreach corner {fast slow} {
          lappend leads {*}[sram_leads [$gate getName] $registers $corner]
        }
      }
      set step 0
      set short [expr {[tcl::mathfunc::min {*}$leads] < $sram_lead_min}]
      set earliest 0
      for {set lead 1} {$lead < [llength $leads]} {incr lead} {
        if {[lindex $leads $lead] < [lindex $leads $earliest]} {
          set earliest $lead
        }
      }
      set earliest [lindex $registers [expr {$earliest % [llength $registers]}]]
      if {$short && $best + 1 < [llength $candidates]} {
        set step 1
      } elseif {$short && [set tap [register_tap $earliest]] ne ""} {
        # the branch stands at the top of its region already, so the region of
        # the earliest register waits a cell more, below any sram branch
        if {$tap ni $delayed} {
          trunk_delay $tap 1
          lappend delayed $tap
        }
        set moved 1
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

if {[info exists trunk_clock]} {
  estimate_parasitics -placement
  trunk_balance
  detailed_placement
  # the nets too, since a slew repair after routing put a buffer on the wire
  # to the west partition's feed and made it 30 ps later than the others
  foreach name $trunk_cells {
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets -of_objects [get_pins $name/Y]]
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

  # registers inside the blocks, by clock
  set inside [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $blocks || ([info exists ::sram_cell] && $master eq $::sram_cell)} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival >= 1e6} {
        continue
      }
      lassign [block_register_arrivals $pin] late early
      puts [format "%s: block clock pin %s at %.1f ps at SS, %.1f ps at FF, its registers %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
        $stage [get_full_name $pin] $arrival [get_property $pin arrival_min_rise] {*}$late {*}$early]
      set clock [get_name [get_property $pin clocks]]
      dict lappend inside $clock {*}[list $late $early]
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
    if {[dict exists $inside [get_name $clock]]} {
      foreach {block_late block_early} [dict get $inside [get_name $clock]] {
        lappend late {*}$block_late
        lappend early {*}$block_early
      }
      set late_max [tcl::mathfunc::max {*}$late]
      set early_max [tcl::mathfunc::max {*}$early]
      puts [format "%s: %s with the blocks' registers, insertion %.1f ps at SS, skew %.1f ps at SS, %.1f ps at FF" \
        $stage [get_name $clock] $late_max [expr {$late_max - [tcl::mathfunc::min {*}$late]}] \
        [expr {$early_max - [tcl::mathfunc::min {*}$early]}]]
    }
  }
}

report_tree cts_tree
if {[info exists trunk_clock]} {
  trunk_report cts_tree
}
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
if {[info exists hold_only_cells]} {
  unset_dont_use [get_lib_cells $hold_only_cells]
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
if {[info exists trunk_clock]} {
  trunk_report cts
}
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
  set fast [sram_leads $gate $registers fast]
  set slow [sram_leads $gate $registers slow]
  puts [format "cts: sram clock %s leads its %d registers by %.1f to %.1f ps at FF, %.1f to %.1f ps at SS" \
    [get_full_name $ram_pin] [llength $registers] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] \
    [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow]]
}

# a net that bears the name of a cell reads in SPEF as that cell's pins
# (NAME:1 is node 1 of the net, or pin 1 of the cell), so a timer that
# resolves pins first drops its wires. the trunk names its nets after their
# drivers, so these are renamed last
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL"} {
      error "cts: net $new_name exists already"
    }
    $net rename $new_name
    incr renamed
  }
}
puts "cts: $renamed nets that bore the name of a cell renamed"

save_stage cts
