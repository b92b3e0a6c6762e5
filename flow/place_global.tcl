source [file join [file dirname [info script]] common.tcl]

load_stage scan_swap

global_placement -timing_driven -density $place_density

report_design_area
save_stage place_global
