# the flow's libraries, corners and level settings
source [file join [file dirname [info script]] .. flow common.tcl]

set check_failed 0
set check_report $::env(CHECK_REPORT)
file mkdir [file dirname $check_report]

proc report_line {text} {
  global check_report
  puts $text
  set file [open $check_report a]
  puts $file $text
  close $file
}

# one line a figure, against an upper (max) or lower (min) bound
proc judge {figure value unit bound limit} {
  global level check_failed
  if {$bound eq "max"} {
    set good [expr {$value <= $limit}]
    set words "at most"
  } else {
    set good [expr {$value >= $limit}]
    set words "at least"
  }
  if {!$good} {
    incr check_failed
  }
  set gap [expr {$unit eq "%" ? "" : " "}]
  report_line [format "%s %s: %.1f%s%s, target %s %s%s%s: %s" $level $figure $value $gap $unit \
    $words $limit $gap $unit [expr {$good ? "PASS" : "FAIL"}]]
  return $good
}

proc fail {figure reason} {
  global level check_failed
  incr check_failed
  report_line "$level $figure: $reason: FAIL"
}

# a missed target ends with 3, so that a crash, which ends with 1, stays apart
proc finish {} {
  global check_failed
  exit [expr {$check_failed > 0 ? 3 : 0}]
}

# a missing input ends the session as a failure
proc need_files {args} {
  set missing 0
  foreach path $args {
    if {![file isfile $path]} {
      fail inputs "there is no file $path"
      set missing 1
    }
  }
  if {$missing} {
    finish
  }
}

proc corner_name {corner} {
  return $::corner_tag($corner)
}

proc mode_constraints {mode} {
  return [file join $::env(CHECK_CONSTRAINTS) $mode.sdc]
}

proc load_netlist {corner} {
  global level
  need_files $::env(CHECK_NETLIST)
  read_libraries [list $corner]
  read_physical
  read_verilog $::env(CHECK_NETLIST)
  link_design $level
}

# a level as the router left it: its netlist, its constraints and its parasitics
proc load_level {corner mode} {
  set sdc [mode_constraints $mode]
  need_files $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $sdc
  load_netlist $corner
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $::env(CHECK_SPEF)
}

# cells of the level as instance, master and area in um2. taps, fill and
# decap have no timing view and macros are blocks, so all of these stay out
proc level_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counted [dict create]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $counted $name]} {
      dict set counted $name [expr {![$master isBlock] && [llength [get_lib_cells -quiet */$name]] > 0}]
    }
    if {[dict get $counted $name]} {
      lappend cells [list $inst $name [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]]
    }
  }
  return $cells
}

# SRAMs and hardened blocks are timed by their views, so their clock pins
# are left out of the registers
proc is_macro {cell} {
  return [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}]
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![is_macro [get_cells -of_objects $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# targets of a clock by name: insertion and skew in ps, none for a clock
# that the plan gives no target
proc clock_targets {name} {
  if {[string match core_clk $name]} {
    return [list $::env(CORE_INSERTION_PS) $::env(CORE_SKEW_PS)]
  }
  if {[string match rx_clk* $name]} {
    return [list $::env(RX_INSERTION_PS) $::env(RX_SKEW_PS)]
  }
  return {}
}

# latest clock edge at each register and the spread of the edges, all read
# late, so the spread is the tree's own skew under one derate
proc clock_figures {pins} {
  set latest ""
  set earliest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $pin]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $pin]
    }
  }
  return [list $latest $earliest]
}

# worst slack of one side at the session's corner, with its path
proc worst_path {delay} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [lindex $paths 0]
}

proc path_text {path} {
  return [format "%s to %s" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
