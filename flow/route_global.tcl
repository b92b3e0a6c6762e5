source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage cts
hook repair_start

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
