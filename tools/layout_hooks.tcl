# repairs aim at sign-off's timing by tables on placed wires, and leave out
# laypnr's allowance for crosstalk, which no limit asks for
proc hook_repair_start {} {
  set_signoff_aim -placed
}

# laypnr leaves nets under case analysis unbuffered, and scan_en is one
proc hook_repair_design {} {
  repair_design -case_ports
}

# cause of each failing path by register: logic, buffers, wire or skew
proc hook_repair_reports {} {
  global report_dir
  report_failing_paths -format tsv -slack_max 0 -file $report_dir/place_failing.tsv
}

# the tree builder spends skew on timing unless a limit bounds it, and takes
# a level's own slew aim where the level sets one
proc hook_clock_tree_synthesis {args} {
  if {[info exists ::tree_slew]} {
    lappend args -max_slew $::tree_slew
  }
  if {[info exists ::tree_cluster_diameter]} {
    lappend args -sink_clustering_max_diameter $::tree_cluster_diameter
  }
  clock_tree_synthesis {*}$args -max_skew $::tree_skew
}

# repair on extracted wires, routed again after each round, with bad rounds undone
proc hook_repair_routed {} {
  repair_routed_timing -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
}

# a level's own clock trunk keeps to the layers that it names, and estimates
# price its wires by them
proc hook_clock_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
