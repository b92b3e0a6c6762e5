source [file join [file dirname [info script]] common.tcl]

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set tag [corner_name $corner]
set partition client_partition

# the partitions are read as netlists, so their views stay out. no LEF is
# read, which keeps the hierarchy that the parasitics of each copy need
foreach corner_key [dict keys $macro_libs] {
  dict set macro_libs $corner_key [lsearch -all -inline -not -glob [dict get $macro_libs $corner_key] $partition_views/*]
}

# the top's constraints, and those that flat timing needs beside them
set sdc_files [list [mode_constraints $mode]]
set extra [file join $::env(CHECK_FLAT_CONSTRAINTS) flat_$mode.sdc]
if {[file isfile $extra]} {
  lappend sdc_files $extra
}
need_files $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_PARTITION_NETLIST) $::env(CHECK_PARTITION_SPEF) {*}$sdc_files

read_libraries [list $corner]
read_verilog $::env(CHECK_PARTITION_NETLIST)
read_verilog $::env(CHECK_NETLIST)
link_design $level
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}

# each copy of the partition takes the partition's own parasitics
read_spef $::env(CHECK_SPEF)
set copies [lsort [lmap cell [get_cells -filter "ref_name==$partition" *] {get_full_name $cell}]]
if {[llength $copies] == 0} {
  fail "flat $mode at $tag" "the top holds no $partition"
  finish
}
foreach copy $copies {
  read_spef -path $copy $::env(CHECK_PARTITION_SPEF)
}
report_line "  flat $mode at $tag: [llength $copies] copies of $partition ([join $copies {, }])"

# setup and hold at the slow corner, hold at the others
set sides [expr {$corner eq "slow" ? {max min} : {min}}]
foreach side $sides {
  if {$side eq "max"} {
    set figure "flat setup slack at $tag in $mode"
  } else {
    set figure "flat hold slack at $tag in $mode"
  }
  set path [worst_path $side]
  if {$path eq ""} {
    fail $figure "no timed path"
  } else {
    judge $figure [get_property $path slack] ps min 0
    report_line "  [path_text $path]"
  }
}

# clocks across the levels, in functional mode
if {$mode eq "func"} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set targets [clock_targets $name]
    set pins [register_clock_pins $clock]
    if {[llength $targets] == 0 || [llength $pins] == 0} {
      continue
    }
    lassign $targets insertion_limit skew_limit
    if {$name eq "core_clk"} {
      set skew_limit $::env(LEVELS_SKEW_PS)
      set skew_figure "flat $name skew across levels at $tag"
    } else {
      set skew_figure "flat $name skew at $tag"
    }
    lassign [clock_figures $pins] latest earliest
    set insertion [lindex $latest 0]
    judge "flat $name insertion at $tag" $insertion ps max $insertion_limit
    judge $skew_figure [expr {$insertion - [lindex $earliest 0]}] ps max $skew_limit

    # each level's own share of the registers
    set by_level [dict create]
    foreach pin $pins {
      set owner [lindex [split [get_full_name $pin] /] 0]
      if {$owner ni $copies} {
        set owner top
      }
      dict lappend by_level $owner $pin
    }
    dict for {owner owned} $by_level {
      lassign [clock_figures $owned] owned_latest owned_earliest
      report_line [format "  %s: %d registers from %.1f to %.1f ps" $owner [llength $owned] \
        [lindex $owned_earliest 0] [lindex $owned_latest 0]]
    }
  }
}

finish
