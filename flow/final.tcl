source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $::env(ROUTED_STAGE) {slow typical fast}

# views written before extraction, which drops the router's patches
write_def $level_dir/final.def
write_verilog $level_dir/final.v
write_db $level_dir/final.odb

# parasitics by the kit's rules, one model for every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/final.spef
read_spef $level_dir/final.spef

foreach corner {slow typical fast} {
  set setup [find_timing_paths -path_delay max -scenes $corner -sort_by_slack -group_path_count 1]
  set hold [find_timing_paths -path_delay min -scenes $corner -sort_by_slack -group_path_count 1]
  puts [format "final: %s worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
}
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $report_dir/final_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $report_dir/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.txt
