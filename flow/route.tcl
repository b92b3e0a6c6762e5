source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage route_global
hook repair_start
set block [ord::get_db_block]

# detailed route on the level's own layers
lassign [split $routing_layers -] bottom_layer top_layer
# a level that sets a time limit gets it for new starts, since the router
# rests after two restarts without gain unless it has more time than that
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/route_drc.rpt -or_seed 1 -verbose 1]
if {[info exists route_time_limit]} {
  lappend route_options -droute_time_limit $route_time_limit
}
detailed_route {*}$route_options

# setup and hold on the routed wires, by resizing and by cells in the free rows
if {![hook repair_routed]} {
  estimate_parasitics -global_routing
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
}

# fillers only: decap cells dropped between routed wires can break spacing
filler_placement $filler_cells
global_connect
check_placement

# the router's own count of what is left, and the antenna rules of the kit
detailed_route -check_only -output_drc $report_dir/route_drc_final.rpt
puts "route: [check_antennas -report_file $report_dir/route_antenna.rpt] antenna violations"

report_design_area
report_corner_slack route
save_stage route
