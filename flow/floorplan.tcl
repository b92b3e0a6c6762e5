source [file join [file dirname [info script]] common.tcl]

read_libraries {slow fast}
read_physical
read_verilog $level_dir/synth.v
link_design $level
read_constraints
wire_models

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set found [$lib findSite asap7sc7p5t]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# in database units: the nearest value at or above, or at or below, that lies on origin + k * step
proc align_up {value origin step} {
  return [expr {$value + ($origin - $value) % $step}]
}

proc align_down {value origin step} {
  return [expr {$value - ($value - $origin) % $step}]
}

proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# the area of a cell once its flop has been swapped for the scan twin
proc scan_area {master} {
  global db
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_R$} [$master getName] -> size]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_R]
  }
  return [master_area $master]
}

# measured netlist
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set scan_area [expr {$scan_area + [scan_area $master]}]
}
set planned_area [expr {$scan_area * $area_growth}]
puts [format "floorplan: cells %.1f um2, %.1f um2 with scan, planned %.1f um2, macros %.1f um2" \
  $cell_area $scan_area $planned_area $macro_area]

# outline
if {$level eq "client_partition"} {
  set core_area [expr {$planned_area / $core_utilization}]
  set core_height [expr {sqrt($core_area / $aspect_ratio)}]
  set core_height [snap $core_height [expr {2 * $row_height}]]
  # equal lane slices on whole sites
  set slice_width [snap [expr {$core_area / $core_height / $lane_count}] $site_width]
  set core_width [expr {$slice_width * $lane_count}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
} else {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[regexp $partition_pattern [$inst getName] -> index]} {
      lappend partitions [list $index $inst]
    }
  }
  set partitions [lsort -integer -index 0 $partitions]
  set partition_master [[lindex $partitions 0 1] getMaster]
  set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
  set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
  set sram_master [$db findMaster $sram_cell]
  set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
  set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
  set count [llength $partitions]

  # on sites and on M5 tracks alike, so the partition pins meet the top's tracks
  set partition_step [expr {8 * $site_width}]
  set least_pitch [expr {ceil(($partition_width + $partition_gap) / $partition_step - 0.001) * $partition_step}]
  set row_width [expr {($count - 1) * $least_pitch + $partition_width}]

  # the area that the utilization target asks for, at the outline's aspect
  # ratio, but never narrower than the partition row
  set partition_outline [expr {$count * $partition_width * $partition_height}]
  set top_content [expr {$planned_area + $macro_area - $partition_outline}]
  set die_area [expr {$top_content / $top_utilization + $partition_outline}]
  set die_width [expr {max(sqrt($die_area * $outline_aspect), $west_space + $row_width + $east_space)}]
  set die_width [snap $die_width $site_width]

  # the partitions spread along the die at one pitch, so that each column's
  # top logic lies in the street and the channels beside it
  set partition_pitch [expr {floor(($die_width - $west_space - $east_space - $partition_width) / ($count - 1) / $partition_step) * $partition_step}]
  set partition_pitch [expr {max($partition_pitch, $least_pitch)}]
  set row_width [expr {($count - 1) * $partition_pitch + $partition_width}]

  # the height that the area asks for, but never less than the bands need
  set target_height [expr {$die_area / $die_width}]
  set least_height [expr {$north_gap + $partition_height + $least_street + $sram_height + 2 * $core_margin}]
  set pair_rows [expr {2 * $row_height}]
  set core_height [expr {ceil((max($target_height, $least_height) - 2 * $core_margin) / $pair_rows) * $pair_rows}]
  set core_width [expr {$die_width - 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]

  # the partitions' south edge stays clear of the M6 strap pairs, which run
  # along the die at a fixed pitch, so the die grows by pairs of rows until
  # the edge falls inside the window
  lassign $partition_edge_window strap_pitch least most
  while {fmod($die_height - $north_gap - $partition_height - $least, $strap_pitch) > $most - $least} {
    set core_height [expr {$core_height + $pair_rows}]
    set die_height [expr {$core_height + 2 * $core_margin}]
  }
  set street [expr {$die_height - $north_gap - $partition_height - $sram_height - $core_margin}]
  set outside [expr {$die_width * $die_height - $partition_outline}]
  puts [format "floorplan: target height %.1f um, least %.1f um, street %.1f um, planned utilization %.1f%%, aspect %.2f" \
    $target_height $least_height $street [expr {100 * $top_content / $outside}] [expr {$die_width / $die_height}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# macros
if {$level eq "skeena_map"} {
  set north_y [expr {$die_height - $north_gap - $partition_height}]
  # the row is centred on the die, where the core trunk turns east and west
  set row_x [expr {max([snap [expr {($die_width - $row_width) / 2.0}] $partition_step], [snap $west_space $partition_step])}]
  set column_x {}
  foreach entry $partitions {
    lassign $entry index inst
    set x [expr {$row_x + $index * $partition_pitch}]
    lappend column_x $x
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
  }

  # sram pins by query, on M4 at the pin edge, all of one width and pitch
  set sram_pin [lindex [[lindex [[$sram_master findMTerm {rdata_out[0]}] getMPins] 0] getGeometry] 0]
  set sram_pin_x [expr {([$sram_pin xMin] + [$sram_pin xMax]) / 2}]
  set sram_pin_y [expr {([$sram_pin yMin] + [$sram_pin yMax]) / 2}]
  set sram_dbu_width [$sram_master getWidth]
  set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
  set m4_origin [lindex $m4_tracks 0]
  set m4_step [expr {[lindex $m4_tracks 1] - $m4_origin}]
  set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
  set m5_origin [lindex $m5_tracks 0]
  set m5_step [expr {[lindex $m5_tracks 1] - $m5_origin}]

  # pins centred on M4 tracks, so that the router reaches them along M4
  set sram_y [align_up [expr {round($core_margin * $dbu)}] [expr {$m4_origin - $sram_pin_y}] $m4_step]

  # pins centred between two M5 tracks. With a track across a pin, the router
  # drops its via onto the pin, and the via's M4 enclosure then breaks spacing
  # to the sram's own supply stripes, which start 24 nm inside the pin edge
  set pin_between [expr {$m5_origin + $m5_step / 2}]
  set sram_pair_gap [expr {round(0.04 * $dbu)}]

  # back-to-back pairs, pins outward, one pair a quarter of the column
  set pair_pitch [expr {$partition_width / 4.0}]
  foreach inst [$block getInsts] {
    if {![regexp $sram_pattern [$inst getName] -> column lane]} {
      continue
    }
    set pair [expr {$lane / 2}]
    set centre [expr {round(([lindex $column_x $column] + ($pair + 0.5) * $pair_pitch) * $dbu)}]
    if {$lane % 2 == 0} {
      set x [align_down [expr {$centre - $sram_dbu_width}] [expr {$pin_between - $sram_pin_x}] $m5_step]
      set orient R0
    } else {
      # the pair's blockages on M1 to M3 reach their edges: a gap between them
      # must be wider than the spacing rule
      set partner [align_down [expr {$centre - $sram_dbu_width}] [expr {$pin_between - $sram_pin_x}] $m5_step]
      set least [expr {max($centre, $partner + $sram_dbu_width + $sram_pair_gap)}]
      set x [align_up $least [expr {$pin_between - $sram_dbu_width + $sram_pin_x}] $m5_step]
      set orient MY
    }
    place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$sram_y / double($dbu)}]] \
      -orientation $orient -exact
  }
}

# pins
proc place_pin_row {ports edge start pitch layer} {
  global die_width die_height
  set position $start
  foreach port $ports {
    switch $edge {
      north {set location [list $position $die_height]}
      south {set location [list $position 0]}
      west {set location [list 0 $position]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc bus_bits {names} {
  set bits {}
  foreach name $names {
    lappend bits {*}[lsort -dictionary [lmap port [get_ports $name] {get_name $port}]]
  }
  return $bits
}

if {$level eq "client_partition"} {
  set core_left $core_margin
  set lane_bits [expr {[llength [get_ports lane_data*]] / $lane_count}]
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set ports {}
    for {set bit [expr {$lane_bits * $lane}]} {$bit < $lane_bits * ($lane + 1)} {incr bit} {
      lappend ports "lane_data\[$bit\]"
    }
    lappend ports "lane_valid\[$lane\]"
    set centre [expr {$core_left + ($lane + 0.5) * $slice_width}]
    set start [expr {$centre - ([llength $ports] - 1) * $pin_pitch / 2.0}]
    place_pin_row $ports north $start $pin_pitch $pin_layer
  }
  place_pin_row [bus_bits $north_pins] north [expr {$core_left + 4 * $slice_width}] $pin_pitch $pin_layer

  set ports [bus_bits $south_pins]
  set start [expr {$die_width / 2.0 - ([llength $ports] - 1) * $pin_pitch / 2.0}]
  place_pin_row $ports south $start $pin_pitch $pin_layer
} else {
  # client pins straight above the partition pins that they feed. the rx
  # clock pins too: each drives its partition pin 1.5 um below it with no
  # buffer of the top's, since no rows lie between a partition and the
  # north edge
  foreach port [get_ports {lane_* rx_clk* rx_rst_n*}] {
    set net [$block findNet [get_name $port]]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        place_pin -pin_name [get_name $port] -layer $north_pin_layer \
          -location [list [expr {$x / double($dbu)}] $die_height] -force_to_die_boundary
      }
    }
  }

  # line pins under their column
  foreach x $column_x line {0 1 2 3} {
    set ports [bus_bits [lmap name $line_pins {string cat $name $line}]]
    set centre [expr {$x + $partition_width / 2.0}]
    set start [expr {$centre - ([llength $ports] - 1) * $line_pin_pitch / 2.0}]
    place_pin_row $ports south $start $line_pin_pitch $south_pin_layer
  }

  place_pin_row [bus_bits $clock_pins] south $clock_pin_x $pin_pitch $south_pin_layer
  set ports [bus_bits $west_pins]
  set start [expr {$die_height - $north_gap - ([llength $ports] * $pin_pitch)}]
  place_pin_row $ports west $start $pin_pitch $west_pin_layer
}

# placement groups
if {$level eq "client_partition"} {
  set strip_area 0.0
  set lane_area 0.0
  set lane_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set area [scan_area [$inst getMaster]]
    if {[regexp $lane_pattern $name -> lane]} {
      dict lappend lane_insts $lane $inst
      set lane_area [expr {$lane_area + $area}]
    } else {
      set strip_area [expr {$strip_area + $area}]
    }
  }

  # the strip along the south edge takes its share of the height, so both parts fill alike
  set strip_height [snap [expr {$core_height * $strip_area / ($strip_area + $lane_area)}] $row_height]
  set strip_top [expr {$core_margin + $strip_height}]
  puts [format "floorplan: lane slices %.3f um wide, strip %.3f um high (%.0f of %.0f um2)" \
    $slice_width $strip_height $strip_area [expr {$strip_area + $lane_area}]]

  # lanes are fenced; buffers and tree cells, which join no region, use the channels between them
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set region [odb::dbRegion_create $block lane$lane]
    set x1 [expr {$core_margin + $lane * $slice_width + $lane_channel / 2.0}]
    set x2 [expr {$x1 + $slice_width - $lane_channel}]
    set y2 [expr {$die_height - $core_margin}]
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($strip_top * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    foreach inst [dict get $lane_insts $lane] {
      $region addInst $inst
    }
  }
  set fence_width [expr {$slice_width - $lane_channel}]
  set fence_height [expr {$core_height - $strip_height}]
  puts [format "floorplan: lane fences %.3f x %.3f um, %.1f%% full with scan" $fence_width $fence_height \
    [expr {100 * $lane_area / $lane_count / $fence_width / $fence_height}]]
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo

report_design_area
save_stage floorplan
