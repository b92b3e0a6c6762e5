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
}

detailed_route -check_only -output_drc $report_dir/eco_drc_final.rpt
puts "eco: [violation_count $report_dir/eco_drc_final.rpt] violations left"
puts "eco: [check_antennas -report_file $report_dir/eco_antenna.rpt] antenna violations"

save_stage eco
