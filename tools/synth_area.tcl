# area-driven synthesis of one unit alone: gatesyn tools/synth_area.tcl UNIT OUT_DIR
set unit [lindex $argv 0]
set out [lindex $argv 1]
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set lef_dir $env(PLATFORM_DIR)/lef

set_thread_count $env(THREADS)

read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# cell choice and registers as for the levels
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set_dont_use {BUFx*_ASAP7_75t_R INVx*_ASAP7_75t_R CKINV*_ASAP7_75t_R HB*_ASAP7_75t_R}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# no clock, so the unit is built for area
read_rtl -top $unit [lsort [glob rtl/*.sv]]
synthesize -effort high -goal area

file mkdir $out
report_results > $out/area_results.txt
report_cell_usage > $out/area_cells.txt
