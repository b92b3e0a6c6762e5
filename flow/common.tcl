set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set report_dir $level_dir/reports
file mkdir $report_dir

set_thread_count $::env(THREADS)

source [file join [file dirname [info script]] $level.tcl]

# additions of the layout tool, kept beside the tool's other files
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# a hook runs where the tool has one for the step, and may stand in for it
proc hook {step args} {
  if {[info commands hook_$step] eq ""} {
    return 0
  }
  hook_$step {*}$args
  return 1
}

# corner name to liberty file tag
set corner_tag(slow) SS
set corner_tag(fast) FF
set corner_tag(typical) TT

proc corner_libraries {corner} {
  global lib_dir corner_tag macro_libs
  set tag $corner_tag($corner)
  set files [glob $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib]
  lappend files {*}[glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_*.lib.gz]
  foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]
    }
  }
  foreach lib [dict get $macro_libs $corner] {
    lappend files $lib
  }
  return $files
}

proc read_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical {} {
  global lef_dir macro_lefs
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# cell choice, as in synthesis; rvt buffers stay out of repair
proc restrict_cells {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DHL* DLL* SDFL*}]
  set_dont_use [get_lib_cells {BUFx*_ASAP7_75t_R INVx*_ASAP7_75t_R CKINV*_ASAP7_75t_R HB*_ASAP7_75t_R}]
  # lvt delay cells give hold repair about twice the delay of a buffer for its area
  unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
  if {[info exists ::hold_only_cells]} {
    set_dont_use [get_lib_cells $::hold_only_cells]
  }
}

proc wire_models {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # the platform's clock estimate is far above the M5 wire that the tree is routed on
  set_wire_rc -clock -layer M5
}

proc read_constraints {} {
  set ::layout_flow 1
  if {[info exists ::env(SHIFT_SDC)]} {
    set_mode func
  }
  read_sdc $::env(SDC)
  if {[info exists ::env(SHIFT_SDC)]} {
    read_sdc -mode shift $::env(SHIFT_SDC)
    set_mode func
  }
}

# shift mode gets scenes of its own beside the functional ones, so that hold
# repair also sees the paths that only the test clock times. the scenes come
# before its constraints, which place port budgets by the tree's arrivals
proc define_shift_scenes {corners} {
  if {![info exists ::env(SHIFT_SDC)]} {
    return
  }
  set_mode func
  set_mode shift
  foreach corner $corners {
    define_scene ${corner}_shift -mode shift -liberty [corner_libraries $corner]
  }
  set_mode func
}

proc load_stage {stage {corners {slow fast}}} {
  global level_dir routing_layers clock_routing_layers
  read_libraries $corners
  read_db $level_dir/$stage.odb
  define_shift_scenes $corners
  read_constraints
  wire_models
  restrict_cells
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
}

proc save_stage {stage} {
  global level_dir
  write_db $level_dir/$stage.odb
  write_def $level_dir/$stage.def
}

# worst setup at the slow corner and worst hold at the fast one
proc report_corner_slack {stage} {
  set setup [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1]
  set hold [find_timing_paths -path_delay min -scenes fast -sort_by_slack -group_path_count 1]
  puts [format "%s: worst setup slack %.1f ps at SS, TNS %.1f ps, worst hold slack %.1f ps at FF" $stage \
    [get_property [lindex $setup 0] slack] [total_negative_slack -max] [get_property [lindex $hold 0] slack]]
}
