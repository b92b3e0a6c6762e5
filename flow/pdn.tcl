source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_connects {grid connects} {
  foreach connect $connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid $grid -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}

proc add_straps {grid straps} {
  foreach {layer strap} $straps {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
      -pitch [dict get $strap pitch] -offset [dict get $strap offset]
  }
}

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_straps core $strap_layers
add_connects core $grid_connects

# macros
foreach {name grid} $macro_grids {
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells [dict get $grid cells] \
    -orient {R0 R180 MX MY} -halo [dict get $grid halo]
  add_straps $name [dict get $grid straps]
  add_connects $name [dict get $grid connects]
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn
