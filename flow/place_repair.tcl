source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch
hook repair_start

estimate_parasitics -placement

# slvt is left for what lvt cannot close, which keeps its share of cells low
set fastest [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $fastest

# a buffer at every port, so that the outside sees one known cell
buffer_ports -inputs -outputs

# slew, load and the scan_en tree
if {![hook repair_design]} {
  repair_design
}

# gates of many registers drive them from a stronger cell of the same
# function, which keeps the tree below each gate to one level
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster $strong_gate_cell]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > $strong_gate_fanout} {
    $inst swapMaster $strong
    incr swapped
  }
}
puts "place: $swapped clock gates of over $strong_gate_fanout registers set to $strong_gate_cell"
detailed_placement

repair_timing -setup
unset_dont_use $fastest
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_design_area
report_cell_usage > $report_dir/place_cells.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $report_dir/place_paths.txt
hook repair_reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_limits.txt

# utilization over the level's own area, and the share of each threshold voltage
if {$utilization_area eq "die"} {
  set base [$block getDieArea]
} else {
  set base [$block getCoreArea]
}
set own_area [expr {[$base dx] * double([$base dy])}]
set used 0.0
set outlines 0
set threshold [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[$box getDX] * double([$box getDY])}]
  if {[$master getName] in $outline_macros} {
    set own_area [expr {$own_area - $area}]
    incr outlines
    continue
  }
  set used [expr {$used + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr threshold $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $threshold]]
set dbu [$block getDbUnitsPerMicron]
puts [format "place: utilization %.1f%% of %.0f um2 (%s, less the outlines of %d hardened blocks)" \
  [expr {100 * $used / $own_area}] [expr {$own_area / $dbu / $dbu}] $utilization_area $outlines]
dict for {vt count} $threshold {
  puts [format "place: %s cells %d, %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}

save_stage place
