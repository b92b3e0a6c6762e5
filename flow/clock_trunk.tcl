set trunk_block [ord::get_db_block]
set trunk_dbu [$trunk_block getDbUnitsPerMicron]
set trunk_cells {}
set trunk_taps [dict create]
set trunk_feeds [dict create]

# the trunk's long wires on its own layers are 0.16 um wide, the kit's next
# width on M6 and M7 after the least, at the kit's spacing for wires wider
# than the least. at 0.032 um a 115 um stage of T30 had 1.56 kohm and 15 fF,
# about 12 ps of wire delay, and the far partitions' pins were reached 13 ps
# later than over T31's wide wires. with the taps' spines at the least width
# (T32) the far taps came later, the taps near the centre took chains of up
# to 18 delay cells, and the derates on those unshared chains cost setup 40
# ps. a level may set other values before the trunk is built
if {![info exists trunk_wire_width]} {
  set trunk_wire_width 0.16
  set trunk_wire_spacing 0.072
}

proc trunk_wide {net} {
  global trunk_wire_width trunk_wire_spacing trunk_layers
  set rule ${::trunk_clock}_trunk_wide
  if {[[ord::get_db_block] findNonDefaultRule $rule] eq "NULL"} {
    set layers [string map {- :} $trunk_layers]
    create_ndr -name $rule -width [list $layers $trunk_wire_width] -spacing [list $layers $trunk_wire_spacing]
  }
  assign_ndr -ndr $rule -net $net
}

proc trunk_um {value} {
  return [expr {$value / double($::trunk_dbu)}]
}

# one trunk cell at x, y in microns, named like the net that it drives
proc trunk_buffer {name cell net x y {layers ""} {wide 0}} {
  global trunk_block trunk_dbu trunk_cells
  set die [$trunk_block getDieArea]
  set x [expr {max([trunk_um [$die xMin]] + 1.0, min($x, [trunk_um [$die xMax]] - 3.0))}]
  set y [expr {max([trunk_um [$die yMin]] + 0.5, min($y, [trunk_um [$die yMax]] - 1.0))}]
  set inst [odb::dbInst_create $trunk_block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [expr {round($x * $trunk_dbu)}] [expr {round($y * $trunk_dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $trunk_block $name]
  [$inst findITerm Y] connect $output
  if {$layers ne ""} {
    hook clock_layers $layers [get_nets $name]
  }
  if {$wide} {
    trunk_wide $name
  }
  lappend trunk_cells $name
  return $output
}

# repeaters from x0, y0 to x1, y1, the last one at the end
proc trunk_edge {name net x0 y0 x1 y1 {first horizontal}} {
  global trunk_cell trunk_spacing trunk_layers
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $trunk_spacing)))}]
  set x_step [expr {$x1 > $x0 ? 1 : -1}]
  set y_step [expr {$y1 > $y0 ? 1 : -1}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    if {$first eq "horizontal"} {
      set corner [expr {abs($x1 - $x0)}]
      set x [expr {$x0 + $x_step * min($along, $corner)}]
      set y [expr {$y0 + $y_step * max(0.0, $along - $corner)}]
    } else {
      set corner [expr {abs($y1 - $y0)}]
      set y [expr {$y0 + $y_step * min($along, $corner)}]
      set x [expr {$x0 + $x_step * max(0.0, $along - $corner)}]
    }
    set net [trunk_buffer ${name}_$index $trunk_cell $net $x $y $trunk_layers 1]
  }
  return $net
}

# a spine from the centre along the street to the last of its sinks on one
# side. each sink hangs on the net of the repeater just before it, and comes
# back with that net. the last repeater may be up to a quarter of a spacing
# further from its last sink than the others are apart, since one placed just
# beside that sink only adds its own delay, as a fifth stage of 2 um did on
# the west spine of the taps in T32's trial
proc trunk_spine {name net centre_x direction sinks wide} {
  global trunk_cell trunk_spacing trunk_layers trunk_street_y
  set reach 0.0
  foreach sink $sinks {
    set reach [expr {max($reach, abs([lindex $sink 0] - $centre_x))}]
  }
  set count [expr {max(1, int(ceil($reach / $trunk_spacing - 0.25)))}]
  set nets {}
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$centre_x + $direction * $index * $trunk_spacing}]
    set net [trunk_buffer ${name}_$index $trunk_cell $net $x $trunk_street_y $trunk_layers $wide]
    lappend nets $net
  }
  set ends {}
  foreach sink $sinks {
    set index [expr {min($count - 1, int(abs([lindex $sink 0] - $centre_x) / $trunk_spacing))}]
    lappend ends [list [lindex $nets $index] $sink]
  }
  return $ends
}

# the street is the widest band free of macros below the partitions
proc trunk_street {partitions} {
  global trunk_block
  set die [$trunk_block getDieArea]
  set top [trunk_um [$die yMax]]
  foreach inst $partitions {
    set top [expr {min($top, [trunk_um [[$inst getBBox] yMin]])}]
  }
  set spans {}
  foreach inst [$trunk_block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $partitions} {
      set box [$inst getBBox]
      lappend spans [list [trunk_um [$box yMin]] [trunk_um [$box yMax]]]
    }
  }
  lappend spans [list $top $top]
  set low [trunk_um [$die yMin]]
  set best [list $low $low]
  foreach span [lsort -real -index 0 $spans] {
    lassign $span y0 y1
    if {$y0 <= $top && $y0 - $low > [lindex $best 1] - [lindex $best 0]} {
      set best [list $low $y0]
    }
    set low [expr {max($low, $y1)}]
  }
  return $best
}

proc trunk_build {} {
  global trunk_block trunk_clock trunk_cell trunk_port_cell trunk_tap_cell trunk_region_width \
    trunk_layers trunk_street_y trunk_taps trunk_feeds sram_cell
  set die [$trunk_block getDieArea]
  set die_x0 [trunk_um [$die xMin]]
  set die_x1 [trunk_um [$die xMax]]
  set clock_net [$trunk_block findNet $trunk_clock]

  # partition pins, and the registers and gates of the level by region
  set partitions {}
  set feeds {}
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    lassign [$iterm getAvgXY] found x y
    if {[$master isBlock] && [$master getName] ne $sram_cell} {
      lappend partitions [$iterm getInst]
      lappend feeds [list [trunk_um $x] [trunk_um $y] $iterm]
    } elseif {![$master isBlock]} {
      lappend sinks [list [trunk_um $x] [trunk_um $y] $iterm]
    }
  }
  lassign [trunk_street $partitions] street_y0 street_y1
  set trunk_street_y [expr {($street_y0 + $street_y1) / 2.0}]
  set regions [expr {max(2, int(round(($die_x1 - $die_x0) / $trunk_region_width)))}]
  set width [expr {($die_x1 - $die_x0) / $regions}]
  set members [dict create]
  foreach sink $sinks {
    dict lappend members [expr {min($regions - 1, int(([lindex $sink 0] - $die_x0) / $width))}] $sink
  }
  set taps {}
  dict for {region entries} $members {
    set x [trunk_mean [lmap entry $entries {lindex $entry 0}]]
    set y [trunk_mean [lmap entry $entries {lindex $entry 1}]]
    lappend taps [list $x $y $region]
  }
  puts [format "trunk: %d partition pins, %d sinks in %d regions of %.1f um, street from y %.1f to %.1f um" \
    [llength $feeds] [llength $sinks] $regions $width $street_y0 $street_y1]

  # stem from the pin up to the street and along it to the centre
  set port_box [[$trunk_block findBTerm $trunk_clock] getBBox]
  set port_x [trunk_um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set port_y [trunk_um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set centre_x [expr {($die_x0 + $die_x1) / 2.0}]
  foreach iterm [$clock_net getITerms] {
    $iterm disconnect
  }
  set net [trunk_buffer ${trunk_clock}_trunk_port $trunk_port_cell $clock_net $port_x $port_y $trunk_layers 1]
  set centre [trunk_edge ${trunk_clock}_trunk_stem $net $port_x $port_y $centre_x $trunk_street_y vertical]

  # spines east and west from the centre, one for the partitions' pins, with a
  # feed just below each, and one for the taps in the middle of the regions
  foreach {side direction} {west -1 east 1} {
    foreach {kind sinks} [list partitions $feeds registers $taps] {
      set side_sinks {}
      foreach sink $sinks {
        if {($direction < 0) == ([lindex $sink 0] < $centre_x)} {
          lappend side_sinks $sink
        }
      }
      if {[llength $side_sinks] == 0} {
        continue
      }
      foreach end [trunk_spine ${trunk_clock}_trunk_${side}_$kind $centre $centre_x $direction $side_sinks 1] {
        lassign $end net sink
        lassign $sink x y item
        if {$kind eq "registers"} {
          set tap [trunk_buffer ${trunk_clock}_trunk_tap$item $trunk_tap_cell $net $x $y]
          foreach entry [dict get $members $item] {
            [lindex $entry 2] connect $tap
          }
          dict set trunk_taps region$item [$tap getName]
        } else {
          set partition [[$item getInst] getName]
          set feed [trunk_buffer ${trunk_clock}_trunk_feed[dict size $trunk_feeds] $trunk_cell $net \
            $x [expr {$y - 2.0}] $trunk_layers 1]
          $item connect $feed
          dict set trunk_feeds $partition [$feed getName]
        }
      }
    }
  }
  puts "trunk: [llength $::trunk_cells] cells, [dict size $trunk_taps] taps, [dict size $trunk_feeds] partition feeds"
  return [dict values $trunk_taps]
}

proc trunk_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# register clock pins below a net, through buffers and clock gates
proc trunk_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal] || [$master isBlock]} {
          continue
        }
        if {[string match ICG* [$master getName]]} {
          set output [$inst findITerm GCLK]
        } elseif {[string match BUF* [$master getName]]} {
          set output [$inst findITerm Y]
        } else {
          lappend found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
          continue
        }
        if {[$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# arrivals under one derate, late at SS and early at FF, by region and by
# partition. a partition's registers take its pin and the delay inside
proc trunk_arrivals {} {
  global trunk_block trunk_taps trunk_feeds
  estimate_parasitics -placement
  set result [dict create]
  dict for {region tap} $trunk_taps {
    set pins [trunk_registers [$trunk_block findNet $tap]]
    dict set result $region [list [lmap pin $pins {get_property $pin arrival_max_rise}] \
      [lmap pin $pins {get_property $pin arrival_min_rise}]]
  }
  dict for {partition feed} $trunk_feeds {
    foreach iterm [[$trunk_block findNet $feed] getITerms] {
      if {[[$iterm getInst] getName] eq $partition} {
        dict set result $partition [block_register_arrivals [get_pins $partition/[[$iterm getMTerm] getName]]]
      }
    }
  }
  return $result
}

proc trunk_report {stage} {
  set own_late {}
  set own_early {}
  set all_late {}
  set all_early {}
  dict for {name entry} [trunk_arrivals] {
    lassign $entry late early
    puts [format "%s: %s, %d pins, %.1f to %.1f ps at SS (mean %.1f), %.1f to %.1f ps at FF" $stage $name \
      [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [trunk_mean $late] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    lappend all_late {*}$late
    lappend all_early {*}$early
    if {[string match region* $name]} {
      lappend own_late {*}$late
      lappend own_early {*}$early
    }
  }
  set spread {values {expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}}}
  puts [format "%s: insertion %.1f ps at SS, skew %.1f ps at SS and %.1f at FF within the level, %.1f and %.1f across levels" \
    $stage [tcl::mathfunc::max {*}$all_late] [apply $spread $own_late] [apply $spread $own_early] \
    [apply $spread $all_late] [apply $spread $all_early]]
}

# delay cells in front of a trunk cell
proc trunk_delay {cell_name count} {
  global trunk_block trunk_delay_cell trunk_cells
  lassign [[$trunk_block findInst $cell_name] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set added [insert_buffer -buffer_cell $trunk_delay_cell -load_pins [get_pins $cell_name/A] \
      -location [list [trunk_um $x] [trunk_um $y]] -buffer_name ${cell_name}_delay -net_name ${cell_name}_delay]
    lappend trunk_cells [get_full_name $added]
  }
}

proc trunk_means {} {
  set means [dict create]
  dict for {name entry} [trunk_arrivals] {
    dict set means $name [trunk_mean [lindex $entry 0]]
  }
  return $means
}

# delay cells bring each region and each partition up to the latest of its
# kind, short of it by less than a cell, in rounds since the cells of a chain
# are faster than the first. that first cell, in the earliest region, gives
# the step
proc trunk_balance {} {
  global trunk_taps trunk_feeds trunk_level_skew trunk_step
  set extra 0.0
  if {![info exists trunk_step]} {
    set regions [dict filter [trunk_means] key region*]
    set earliest [lindex [lsort -stride 2 -index 1 -real $regions] 0]
    trunk_delay [dict get $trunk_taps $earliest] 1
    set trunk_step [expr {[dict get [trunk_means] $earliest] - [dict get $regions $earliest]}]
    if {$trunk_step <= 0} {
      error "trunk: a delay cell adds no delay"
    }
    puts [format "trunk: a delay cell adds %.1f ps at SS" $trunk_step]

    # at first every region gets a cell at least, so that an sram branch has a
    # net of the region's own above its tap
    set extra $trunk_step
  }
  set means [trunk_means]
  foreach kind {taps feeds} cells [list $trunk_taps $trunk_feeds] {
    dict set targets $kind [tcl::mathfunc::max {*}[lmap name [dict keys $cells] {dict get $means $name}]]
  }
  dict set targets taps [expr {[dict get $targets taps] + $extra}]
  # for a partition pin the first round stops a cell short and the second
  # tops up, since a long chain in front of one took 14 ps a cell against a
  # step of 12.4 ps and left two partitions 11 ps past the latest
  foreach spare {1 0} {
    set means [trunk_means]
    foreach kind {taps feeds} cells [list $trunk_taps $trunk_feeds] {
      dict for {name cell} $cells {
        set short [expr {[dict get $targets $kind] - [dict get $means $name]}]
        set count [expr {int(floor($short / $trunk_step))}]
        if {$kind eq "feeds"} {
          set count [expr {$count - $spare}]
        }
        trunk_delay $cell [expr {max(0, $count)}]
      }
    }
  }

  # the earlier level is delayed only as far as the skew across levels needs,
  # since each cell adds to the insertion
  set own {}
  set inside {}
  dict for {name entry} [trunk_arrivals] {
    if {[dict exists $trunk_taps $name]} {
      lappend own {*}[lindex $entry 0]
    } else {
      lappend inside {*}[lindex $entry 0]
    }
  }
  set spread [expr {max([tcl::mathfunc::max {*}$own], [tcl::mathfunc::max {*}$inside]) \
    - min([tcl::mathfunc::min {*}$own], [tcl::mathfunc::min {*}$inside])}]
  set count [expr {max(0, int(ceil(($spread - $trunk_level_skew) / $trunk_step)))}]
  set earlier [expr {[tcl::mathfunc::max {*}$inside] > [tcl::mathfunc::max {*}$own] ? "taps" : "feeds"}]
  dict for {name cell} [set trunk_$earlier] {
    trunk_delay $cell $count
  }
  puts [format "trunk: %.1f ps of skew across levels before, %d delay cells for the %s" $spread $count $earlier]
}
