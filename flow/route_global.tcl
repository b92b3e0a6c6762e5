source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage cts
hook repair_start

# sram pins are reached along their own M4 tracks from the channel, never
# from above. the pins are 24 nm squares on the edge with the supply stripes
# 24 nm further in, and the vias that the router put on them, and the wires
# it ran over the pin edge, held its last shorts and spacing faults
if {[info exists sram_pattern]} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set depth [expr {round(2.0 * $dbu)}]
  foreach inst [$block getInsts] {
    if {![regexp $sram_pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set x1 [expr {[$box xMax] - $depth}]
      set x2 [$box xMax]
    } else {
      set x1 [$box xMin]
      set x2 [expr {[$box xMin] + $depth}]
    }
    foreach layer {V4 M5 V5} {
      odb::dbObstruction_create $block [$tech findLayer $layer] $x1 [$box yMin] $x2 [$box yMax]
    }
  }
}

# overflow is reported rather than fatal, so that a crowded run still shows where
global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/route_global_congestion.rpt

estimate_parasitics -global_routing
report_design_area
report_corner_slack route_global
report_wns -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $report_dir/route_global_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $report_dir/route_global_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_global_limits.txt

save_stage route_global
