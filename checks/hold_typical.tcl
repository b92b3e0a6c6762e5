source [file join [file dirname [info script]] common.tcl]

set mode $::env(CHECK_MODE)
load_level typical $mode

set path [worst_path min]
if {$path eq ""} {
  fail "worst hold slack at TT in $mode" "no timed path"
  finish
}
judge "worst hold slack at TT in $mode" [get_property $path slack] ps min $::env(HOLD_SLACK_PS)
set failing [find_timing_paths -path_delay min -slack_max [expr {$::env(HOLD_SLACK_PS) - 1e-3}] \
  -group_path_count 100000 -endpoint_path_count 1]
report_line [format "  %s, %d endpoints under the target" [path_text $path] [llength $failing]]

finish
