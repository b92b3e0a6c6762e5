set level $env(LEVEL)
set out $env(LEVEL_DIR)
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set lef_dir $env(PLATFORM_DIR)/lef

set_thread_count $env(THREADS)

# slow corner libraries
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}

# cell choice
# flops only where a scan twin exists, so the swap after the floorplan is one for one
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R

# rvt buffers are read for the constraints' driving cell and kept for the clock tree
set_dont_use {BUFx*_ASAP7_75t_R INVx*_ASAP7_75t_R CKINV*_ASAP7_75t_R HB*_ASAP7_75t_R}

# a leakage price keeps slvt to the paths that need it
set_layout_estimate -figures [list leak_price $env(SLVT_PRICE)]

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# modules kept apart are found by name at the floorplan
if {$env(KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$env(KEEP_MODULES)
}

# units proved apart keep the ports of the text, and nothing passes their
# borders, so that the proof of each unit and of the rest adds up to the design
if {$env(UNIT_MODULES) ne ""} {
  set_keep_hierarchy -ports {*}$env(UNIT_MODULES)
}

foreach box $env(BLACK_BOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $level {*}$env(RTL_FILES)

read_sdc -read_dir $env(SDC_HELPERS) $env(SDC)

# instantiated gates stay, also those with a tied enable
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
puts "synth: [llength $gates] instantiated clock gates kept"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# the reset bypass selects stay as instantiated, so the pin reaches the
# output only through the select that test_mode drives
set selects [get_cells -hierarchical -filter "ref_name == AO22x1_ASAP7_75t_L || ref_name == INVx1_ASAP7_75t_L"]
puts "synth: [llength $selects] reset bypass cells kept"
if {[llength $selects] > 0} {
  set_dont_touch $selects
}

# inferred gates get their test enable joined to scan_en after the floorplan
if {$env(CLOCK_GATING)} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -auto
}

synthesize -effort high -stages $out/synth_stages

report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_estimate > $out/reports/synth_estimate.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat -paths $out/synth.v
if {$env(UNIT_MODULES) ne ""} {
  write_netlist $out/synth_units.v
}
